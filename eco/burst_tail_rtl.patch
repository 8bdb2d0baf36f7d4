--- a/rtl/lib/roc_spare_group.sv
+++ b/rtl/lib/roc_spare_group.sv
@@ -55,3 +55,60 @@
   sg13g2_antennanp u_diode1 (.A());
 
 endmodule
+
+// ---------------------------------------------------------------
+// Array-control group with the BURST tail of release 2.1
+// ---------------------------------------------------------------
+// The same cells under the same names. u_flop0 holds the BURST
+// decision one clk_col cycle (burst_tail), and u_nor0 with u_inv0
+// give the line register burst | burst_tail. Every other input stays
+// on its tie.
+module roc_spare_group_burst (
+  input  logic clk_col,
+  input  logic rst_n,
+  input  logic burst,
+  output logic burst_next
+);
+
+  logic low_flops;
+  logic low_nand;
+  logic low_logic;
+  logic low_drive;
+  logic high_reset;
+  logic burst_tail;
+  logic burst_idle;
+
+  sg13g2_tielo u_tie_low0 (.L_LO(low_flops));
+  sg13g2_tielo u_tie_low1 (.L_LO(low_nand));
+  sg13g2_tielo u_tie_low2 (.L_LO(low_logic));
+  sg13g2_tielo u_tie_low3 (.L_LO(low_drive));
+  sg13g2_tiehi u_tie_high (.L_HI(high_reset));
+
+  // burst tail
+  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk_col), .D(burst), .SCD(low_flops), .SCE(low_flops),
+                            .RESET_B(rst_n), .Q(burst_tail));
+  sg13g2_nor2_2  u_nor0  (.A(burst), .B(burst_tail), .Y(burst_idle));
+  sg13g2_inv_4   u_inv0  (.A(burst_idle), .Y(burst_next));
+
+  // unused
+  sg13g2_sdfrbpq_1 u_flop1 (.CLK(low_flops), .D(low_flops), .SCD(low_flops), .SCE(low_flops),
+                            .RESET_B(high_reset), .Q());
+
+  sg13g2_nand2_2 u_nand0 (.A(low_nand), .B(low_nand), .Y());
+  sg13g2_nand2_2 u_nand1 (.A(low_nand), .B(low_nand), .Y());
+  sg13g2_nor2_2  u_nor1  (.A(low_nand), .B(low_nand), .Y());
+
+  sg13g2_inv_4   u_inv1  (.A(low_logic), .Y());
+  sg13g2_a21oi_2 u_aoi   (.A1(low_logic), .A2(low_logic), .B1(low_logic), .Y());
+  sg13g2_o21ai_1 u_oai   (.A1(low_logic), .A2(low_logic), .B1(low_logic), .Y());
+
+  sg13g2_xor2_1  u_xor   (.A(low_drive), .B(low_drive), .X());
+  sg13g2_mux2_2  u_mux   (.A0(low_drive), .A1(low_drive), .S(low_drive), .X());
+  sg13g2_buf_4   u_buf0  (.A(low_drive), .X());
+  sg13g2_buf_4   u_buf1  (.A(low_drive), .X());
+  sg13g2_buf_8   u_buf2  (.A(low_drive), .X());
+
+  sg13g2_antennanp u_diode0 (.A());
+  sg13g2_antennanp u_diode1 (.A());
+
+endmodule
--- a/rtl/top/roc_array_control.sv
+++ b/rtl/top/roc_array_control.sv
@@ -5,6 +5,7 @@
   input  logic       clk_col,
   input  logic       rst_n,
   input  logic [5:0] array_decision,
+  input  logic       burst_next,
   output logic [5:0] array_ctl
 );
 
@@ -12,7 +13,7 @@
     if (!rst_n) begin
       array_ctl <= '0;
     end else begin
-      array_ctl <= array_decision;
+      array_ctl <= {burst_next, array_decision[4:0]};
     end
   end
 
--- a/rtl/top/roc_top.sv
+++ b/rtl/top/roc_top.sv
@@ -218,6 +218,7 @@
   logic       seq_row_first;
   logic       seq_burst_first;
   logic       seq_swap;
+  logic [3:0] burst_next;
 
   roc_sequencer u_sequencer (
     .clk_col         (hub_clk_col[4]),
@@ -241,6 +242,7 @@
     .clk_col        (hub_clk_col[0]),
     .rst_n          (hub_reset_n[0]),
     .array_decision (array_decision),
+    .burst_next     (burst_next[0]),
     .array_ctl      (array_ctl[5:0])
   );
 
@@ -248,6 +250,7 @@
     .clk_col        (hub_clk_col[1]),
     .rst_n          (hub_reset_n[1]),
     .array_decision (array_decision),
+    .burst_next     (burst_next[1]),
     .array_ctl      (array_ctl[11:6])
   );
 
@@ -255,6 +258,7 @@
     .clk_col        (hub_clk_col[2]),
     .rst_n          (hub_reset_n[2]),
     .array_decision (array_decision),
+    .burst_next     (burst_next[2]),
     .array_ctl      (array_ctl[17:12])
   );
 
@@ -262,6 +266,7 @@
     .clk_col        (hub_clk_col[3]),
     .rst_n          (hub_reset_n[3]),
     .array_decision (array_decision),
+    .burst_next     (burst_next[3]),
     .array_ctl      (array_ctl[23:18])
   );
 
@@ -504,10 +509,30 @@
   roc_spare_group u_spare_centre_left ();
   roc_spare_group u_spare_centre ();
   roc_spare_group u_spare_centre_right ();
-  roc_spare_group u_spare_array0 ();
-  roc_spare_group u_spare_array1 ();
-  roc_spare_group u_spare_array2 ();
-  roc_spare_group u_spare_array3 ();
+  roc_spare_group_burst u_spare_array0 (
+    .clk_col    (hub_clk_col[0]),
+    .rst_n      (hub_reset_n[0]),
+    .burst      (array_decision[5]),
+    .burst_next (burst_next[0])
+  );
+  roc_spare_group_burst u_spare_array1 (
+    .clk_col    (hub_clk_col[1]),
+    .rst_n      (hub_reset_n[1]),
+    .burst      (array_decision[5]),
+    .burst_next (burst_next[1])
+  );
+  roc_spare_group_burst u_spare_array2 (
+    .clk_col    (hub_clk_col[2]),
+    .rst_n      (hub_reset_n[2]),
+    .burst      (array_decision[5]),
+    .burst_next (burst_next[2])
+  );
+  roc_spare_group_burst u_spare_array3 (
+    .clk_col    (hub_clk_col[3]),
+    .rst_n      (hub_reset_n[3]),
+    .burst      (array_decision[5]),
+    .burst_next (burst_next[3])
+  );
   roc_spare_group u_spare_ring_low ();
   roc_spare_group u_spare_ring_high ();
 
