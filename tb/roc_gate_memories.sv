// ---------------------------------------------------------------
// roc_gate_memories.sv : SRAM contents at power-up, netlist runs
// ---------------------------------------------------------------
`timescale 1ns / 1ps

// The kit's SRAM model starts with every word unknown, while the RTL
// runs start it at random values as the silicon does. A word that the
// block reads before writing (an unloaded pedestal, the unused half of
// a bank word) would otherwise carry X into logic that discards it,
// so each word of the 20 macros is drawn from the seed at time 0.
module roc_gate_memories;

  int seed = 1;

  `define ROC_FILL(PART, PATH, WIDTH) \
    initial begin \
      void'($value$plusargs("seed=%d", seed)); \
      for (int word = 0; word < 256; word++) \
        roc_tb.dut.PART.PATH.i_SRAM_1P_behavioral_bm_bist.memory[word] = \
          WIDTH'({$urandom(seed + 7919 * word), $urandom, $urandom}); \
    end

  `define ROC_FILL_PARTITION(PART) \
    `ROC_FILL(PART, \u_pedestal_table.u_table.u_macro , 48) \
    `ROC_FILL(PART, \u_buffer.g_bank[0].u_bank.u_macro , 32) \
    `ROC_FILL(PART, \u_buffer.g_bank[1].u_bank.u_macro , 32) \
    `ROC_FILL(PART, \u_buffer.g_bank[2].u_bank.u_macro , 32) \
    `ROC_FILL(PART, \u_buffer.g_bank[3].u_bank.u_macro , 32)

  `ROC_FILL_PARTITION(u_partition0)
  `ROC_FILL_PARTITION(u_partition1)
  `ROC_FILL_PARTITION(u_partition2)
  `ROC_FILL_PARTITION(u_partition3)

endmodule
