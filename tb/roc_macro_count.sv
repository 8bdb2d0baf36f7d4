// ---------------------------------------------------------------
// roc_macro_count.sv : SRAM accesses counted in a time window
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module roc_macro_count #(
  parameter string CELL  = "",
  parameter string MACRO = "u_macro"
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  // ===============================================================
  // Window
  // ===============================================================

  // Without +count_to_ns the window runs to the end of the run.
  real    from_ns = 0.0;
  real    to_ns   = 0.0;
  bit     open_end;
  string  scope;

  initial begin
    open_end = !$value$plusargs("count_to_ns=%f", to_ns);
    void'($value$plusargs("count_from_ns=%f", from_ns));
  end

  // %m is taken outside any named block, which would add a level.
  initial scope = $sformatf("%m");

  function automatic bit inside_window(realtime now);
    return now >= from_ns && (open_end || now < to_ns);
  endfunction

  function automatic realtime overlap(realtime start, realtime stop);
    realtime low, high;
    low  = (start > from_ns) ? start : from_ns;
    high = (!open_end && stop > to_ns) ? to_ns : stop;
    return (high > low) ? high - low : 0.0;
  endfunction

  // ===============================================================
  // Clock edges by condition
  // ===============================================================

  // Index {men, wen, ren}: rises[6] holds the edges at which A_MEN and
  // A_WEN were high and A_REN low.
  longint rises[8];
  longint falls[8];
  longint rises_unknown = 0;
  longint falls_unknown = 0;

  initial
    for (int condition = 0; condition < 8; condition++) begin
      rises[condition] = 0;
      falls[condition] = 0;
    end

  // The pins are read before the edge's own updates, as the macro
  // samples them.
  always @(posedge clk)
    if (inside_window($realtime)) begin
      if ($isunknown({men, wen, ren})) rises_unknown++;
      else rises[{men, wen, ren}]++;
    end

  always @(negedge clk)
    if (inside_window($realtime)) begin
      if ($isunknown({men, wen, ren})) falls_unknown++;
      else falls[{men, wen, ren}]++;
    end

  // ===============================================================
  // Time high of each pin
  // ===============================================================

  realtime high_ns[3];
  realtime changed_ns[3];
  logic    level[3];

  initial
    for (int pin = 0; pin < 3; pin++) begin
      high_ns[pin]    = 0.0;
      changed_ns[pin] = 0.0;
      level[pin]      = 1'b0;
    end

  function automatic void pin_change(int pin, logic value);
    if (level[pin] === 1'b1) high_ns[pin] += overlap(changed_ns[pin], $realtime);
    level[pin]      = value;
    changed_ns[pin] = $realtime;
  endfunction

  always @(men) pin_change(0, men);
  always @(wen) pin_change(1, wen);
  always @(ren) pin_change(2, ren);

  // ===============================================================
  // Report
  // ===============================================================

  final begin
    string   path, line;
    int      cut;
    longint  clock_rises, clock_falls;
    realtime end_ns;
    end_ns = $realtime;
    cut    = scope.len() - 1;
    while (cut > 0 && scope[cut] != ".") cut--;
    path   = {scope.substr(0, cut), MACRO};
    for (int pin = 0; pin < 3; pin++) pin_change(pin, level[pin]);
    clock_rises = rises_unknown;
    clock_falls = falls_unknown;
    line = $sformatf("MACRO_COUNT %s %s from_ns %0.3f to_ns %0.3f end_ns %0.3f", path, CELL, from_ns,
                     open_end ? end_ns : to_ns, end_ns);
    for (int condition = 0; condition < 8; condition++) begin
      line = {line, $sformatf(" rise_%03b %0d", condition[2:0], rises[condition])};
      clock_rises += rises[condition];
    end
    line = {line, $sformatf(" rise_x %0d", rises_unknown)};
    for (int condition = 0; condition < 8; condition++) begin
      line = {line, $sformatf(" fall_%03b %0d", condition[2:0], falls[condition])};
      clock_falls += falls[condition];
    end
    line = {line, $sformatf(" fall_x %0d", falls_unknown)};
    line = {line, $sformatf(" men_high_ns %0.3f wen_high_ns %0.3f ren_high_ns %0.3f", high_ns[0], high_ns[1],
                            high_ns[2])};
    line = {line, $sformatf(" clk_rises %0d clk_falls %0d", clock_rises, clock_falls)};
    $display("%s", line);
  end

endmodule

// ===============================================================
// Binds
// ===============================================================

bind roc_sram_256x32 roc_macro_count #(.CELL("RM_IHPSG13_1P_256x32_c2_bm_bist")) u_macro_count (
  .clk (clk),
  .men (enable),
  .wen (write),
  .ren (read)
);

bind roc_sram_256x48 roc_macro_count #(.CELL("RM_IHPSG13_1P_256x48_c2_bm_bist")) u_macro_count (
  .clk (clk),
  .men (enable),
  .wen (write),
  .ren (read)
);
