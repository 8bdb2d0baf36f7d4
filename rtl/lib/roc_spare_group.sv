// ---------------------------------------------------------------
// roc_spare_group.sv : one group of spare cells for metal-only changes
// ---------------------------------------------------------------
// Kit cells instantiated by hand, so that each keeps its name through
// synthesis and layout. Every input is tied: data, scan and clock pins
// low, reset pins high, at most eight loads a tie cell. Outputs and
// the antenna diodes' pins stay open. A metal-only change cuts a tie
// connection and joins the pin to the logic it needs.
//
//   2 scan flops with reset     sg13g2_sdfrbpq_1
//   2 each of nand2_2, nor2_2, inv_4
//   1 each of a21oi_2, o21ai_1, xor2_1, mux2_2
//   2 buf_4 and 1 buf_8         for nets that need more than one load
//   2 antenna diodes            for the long wires of a change
//   4 tielo and 1 tiehi         32 low and 2 high inputs
//
// The flops' clock pins are tied, so they are no sinks of the clock
// tree, and they are in no scan chain.
module roc_spare_group;

  logic low_flops;   // both flops' D, SCD, SCE and CLK
  logic low_nand;    // the nand2 and nor2 inputs
  logic low_logic;   // the inverters, a21oi and o21ai inputs
  logic low_drive;   // xor2, mux2 and buffer inputs
  logic high_reset;  // both flops' RESET_B

  sg13g2_tielo u_tie_low0 (.L_LO(low_flops));
  sg13g2_tielo u_tie_low1 (.L_LO(low_nand));
  sg13g2_tielo u_tie_low2 (.L_LO(low_logic));
  sg13g2_tielo u_tie_low3 (.L_LO(low_drive));
  sg13g2_tiehi u_tie_high (.L_HI(high_reset));

  sg13g2_sdfrbpq_1 u_flop0 (.CLK(low_flops), .D(low_flops), .SCD(low_flops), .SCE(low_flops),
                            .RESET_B(high_reset), .Q());
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(low_flops), .D(low_flops), .SCD(low_flops), .SCE(low_flops),
                            .RESET_B(high_reset), .Q());

  sg13g2_nand2_2 u_nand0 (.A(low_nand), .B(low_nand), .Y());
  sg13g2_nand2_2 u_nand1 (.A(low_nand), .B(low_nand), .Y());
  sg13g2_nor2_2  u_nor0  (.A(low_nand), .B(low_nand), .Y());
  sg13g2_nor2_2  u_nor1  (.A(low_nand), .B(low_nand), .Y());

  sg13g2_inv_4   u_inv0  (.A(low_logic), .Y());
  sg13g2_inv_4   u_inv1  (.A(low_logic), .Y());
  sg13g2_a21oi_2 u_aoi   (.A1(low_logic), .A2(low_logic), .B1(low_logic), .Y());
  sg13g2_o21ai_1 u_oai   (.A1(low_logic), .A2(low_logic), .B1(low_logic), .Y());

  sg13g2_xor2_1  u_xor   (.A(low_drive), .B(low_drive), .X());
  sg13g2_mux2_2  u_mux   (.A0(low_drive), .A1(low_drive), .S(low_drive), .X());
  sg13g2_buf_4   u_buf0  (.A(low_drive), .X());
  sg13g2_buf_4   u_buf1  (.A(low_drive), .X());
  sg13g2_buf_8   u_buf2  (.A(low_drive), .X());

  sg13g2_antennanp u_diode0 (.A());
  sg13g2_antennanp u_diode1 (.A());

endmodule
