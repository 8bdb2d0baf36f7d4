--- a/rtl/top/roc_framer_slice.sv	2026-12-25 12:02:56.223384349 +0000
+++ b/rtl/top/roc_framer_slice.sv	2026-12-25 12:02:56.411180862 +0000
@@ -27,6 +27,9 @@
 
     localparam logic [3:0] LANE_NUMBER = 4'(4 * QUARTER + i);
 
+    // idle word between packets, first bit out a one
+    localparam logic [15:0] IDLE_WORD = 16'hAAAA;
+
     logic [15:0] header_word;
     logic [15:0] next_word;
     logic [15:0] crc;
@@ -62,7 +65,7 @@
       end else if (crc_strobe) begin
         lane_data[16*i +: 16] <= crc;
       end else begin
-        lane_data[16*i +: 16] <= '0;
+        lane_data[16*i +: 16] <= IDLE_WORD;
       end
     end
 
