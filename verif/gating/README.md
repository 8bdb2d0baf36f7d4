# Clock gating checks

Release 4.0 stops the clock of a register group in every cycle in which
the group does not load. Each gate is a `roc_clock_gate`, a latch-based
cell with `enable` and `test_enable`, and its enable is the group's load
condition. In the first cut of release 4.0 (commit `ed20210`) the gate
is the registers' only load enable. From commit `cf31657` on every gated
register also keeps its own load condition, and the partition's ratio
register has a gate of its own (from `a7403c0`). A gate that passes an
edge late, or drops one, leaves its group with a stale value, and the
testbench sees that only where the stale value reaches a block port.

Two checks cover the gating. Both bind their modules into the design
from this folder, outside the sign-off testbench. Both run every test of
the top testbench (`roc_tb`, the tests of `BENCH_TESTS`) and the
partition testbench (`roc_partition_tb`, LANES 4, its workload) at both
grades, 7.1429 ns and 6.25 ns, with seed 1, which makes 36 runs.

## 1. Group rules

A gated group loads at exactly those edges of its clock before which its
load condition or `test_enable` was high, and keeps its value at every
other edge. At every edge at which a reader takes the group's value, the
value must be the one loaded at the last edge at which the load
condition held. The groups are listed below with their load conditions
and readers.

| Group | Registers | Gate | Clock | Load condition | Read |
|---|---|---|---|---|---|
| `hold0` to `hold3` | `hold_even[s]`, `hold_odd[s]`, `hold_valid[s]` (`hold_key[s]` in the first cut) | `u_buffer.g_hold[s].u_hold_gate` | `clk_core` | `lower_write` with `write_slot` = s | by a bank write (`pair_write` not 0) with `write_slot` = s |
| `bank_read` | `bank_data[b]` | `u_buffer.g_bank[b].u_read_gate` | `clk_core` | `bank_read[b]` one cycle earlier | by the output stage while `word_select[b]` is high |
| `staging` | `held_column`, `held_gain`, `held_data` | `u_pedestal_table.u_staging_gate` | `clk_core` | `ped_req` with `held`, `address_write` and `ped_ack` low | while `held` is high and in the `address_write` cycle |
| `pedestal_word` | `pedestal_word` | `u_pedestal_table.u_word_gate` | `clk_core` | `address_read` one cycle earlier | by a lane in the cycle after its `lane_load`, the half of its parity |
| `ratio` | `ratio`, `ratio_known` | `u_ratio_gate` (from `a7403c0`) | `clk_core` | `ratio_known` low, or `ratio` unlike `cfg_ratio` | `ratio` by stage 2 of every lane, `ratio_known` always |
| `transfer` | `transfer_high`, `transfer_low`, `transfer_flag` | `u_transfer.u_transfer_gate` | `clk_core` | `conversion_new` | by the dispatch stage while `table_valid` is high |
| `lane_input` | `input_low_sat`, `input_high_sat`, `input_low`, `input_high` | `g_lane[l].u_lane.u_input_gate` | `clk_core` | `sample_load` | by stage 1 while `input_valid` is high |
| `lane_stage1` | `stage1_difference`, `stage1_low_gain`, `stage1_saturated` | `u_stage1_gate` | `clk_core` | `input_valid` | by stage 2 while `stage1_valid` is high |
| `lane_stage2` | `stage2_value` | `u_stage2_gate` | `clk_core` | `stage1_valid` | by stage 3 while `stage2_valid` is high |
| `lane_stage3` | `result` | `u_stage3_gate` | `clk_core` | `stage2_valid` | by the bank stage in the next cycle |
| `low_half` | `low_half` | `u_output_stage.u_low_gate` | `clk_core` | `word_select` not 0 with `word_odd` low | by the output register at a `clk_word` edge with an odd word |
| `request` | `command`, `address`, `ped_data`, `stale` | `u_core_port.u_request_gate` | `clk_core` | `state` IDLE with `request_sync` | from EXECUTE until the port is IDLE again |
| `config` | `cfg_rows`, `cfg_frames`, `cfg_ratio`, `cfg_lat` | `u_core_port.u_config_gate` | `clk_core` | EXECUTE with command START and `busy` low | always |
| `response` | `response_error`, `response_data` | `u_core_port.u_response_gate` | `clk_core` | `state` EXECUTE | by the ring master while `core_acknowledge` is high |
| `number` | `frame_number`, `row_number`, `end_toggle` | `u_framer_control.u_number_gate` | `clk_word` | `crc_strobe` | always |
| `crc` | `crc` of each lane | `u_framer_slice*.lane[i].u_crc.u_crc_gate` | `clk_word` | `header_strobe` or `row_valid` | at `crc_strobe`, and by the next update (`row_valid` without `header_strobe`) |
| `position` | `running`, `cycle`, `row`, `frame` | `u_sequencer.u_position_gate` | `clk_col` | `begin_burst` or `running` | always |
| `line` | `marker_line` | `u_sequencer.u_line_gate` | `clk_col` | `marker_line` not 0, or `conv`, `row_start`, `burst_first` or `swap` | always |
| `capture` | `capture_frame`, `capture_row` | `u_sequencer.u_capture_gate` | `clk_col` | `seq_row_first` | always |

The hub gates follow a rule of their own. `u_hubQ.g_partition` gates
`clk_core`, `clk_word` and `clk_col` of partition Q with
`partition_enable[Q]`, which is `burst_active`, `ped_wake[Q]` or
`~clock_run[Q]` (the partition held in reset). While a hub gate is
closed, partition Q must be quiescent. At every edge of the
ungated hub clock at which the gate on that clock is closed, and outside
the partition's reset, the inputs that the partition acts on
(`seq_valid`, `seq_row_first`, `seq_burst_first`, `seq_swap`, `ped_req`,
`row_start`) must be low, and no work may be in flight. The terms of
work in flight are `ped_ack`, `held`, `address_read`, `address_write`,
`word_read`, `capture_valid`, `conversion_new`, `table_valid`,
`dispatch_valid`, the write merge's three valid bits and `row_written`,
`lower_write`, `pair_write`, `bank_read`, `bank_loaded`, `latch_select`,
`word_select`, `row_valid`, `read_request` and the pending row count,
and all must be 0. In the idle window of the `workload` run (FIGURE
`idle_start_ns` to `idle_end_ns`) every hub gate must be closed at every
edge. While hub Q holds partition Q in reset, its `clk_core` gate must
be open at every edge from the reset's second `clk_core` edge on
(group `hub_reset`); the dividers stop in reset, so the other two
clocks have no edges to judge.

## 2. Check 1, gated against forced open

Every run is made twice, once as built and once with the gates forced
open, and the two runs must give the same port values at every edge and
the same SRAM write sequence. `roc_clock_gate_open.sv` replaces
`rtl/lib/roc_clock_gate.sv` in the open build and passes `clk` straight
through. `roc_gating_trace.sv` holds the recorders, bound into
`roc_top`, into every `roc_partition` (the top's four, the top
testbench's fifth and the partition testbench's own) and into both SRAM
wrappers. Both runs take every stimulus from `+seed`, so they differ
only where the gates make them differ.

A recorder writes a line at the first edge and at every edge at which a
value differs from the edge before, with the edge's number, so the file
gives every port at every edge. The top is recorded at `clk_core` and
`clk_ring`. A partition is recorded at the ungated `clk_core`, which is
found upwards as `dut.clk_core` because every testbench names its device
`dut`. Its own clock pins carry the hub gates and are left out of the
record. The SRAM recorder writes the time, address, data and mask of
every write. `gating_compare.py` reads the two traces of a run recorder
by recorder and reports the first difference. A run also fails when a
log lacks `BENCH PASS` or a trace is missing or empty.

The simulator starts every register at zero, so the testbench's first
`rst_n` would give the hubs' reset outputs no falling edge, and a
register behind a stopped gate would miss its asynchronous reset. The
trace file therefore starts the five hub reset registers at one, as a
four-state simulator starts them from X. Without it the working copy
reads 0 until the first START in the gated build and its reset value in
the open build, and every top run differs at edge 1 (`cfg_ratio` 000
gated, 100 open).

Forced open, a gate of the first cut whose registers hold a value beyond
the cycle after the load changes the function. `GATING_FIRST_CUT=1`
keeps the cell for the gates below (`GATING_KEEP`, passed to the model
as `+gating_keep`). The table gives the number of the 34 runs that
changed on the first cut when each was forced open alone, and what
changed first.

| Gate | Runs changed | First change |
|---|---|---|
| `u_hold_gate` | 31 | pixel words wrong, 30 testbench failures |
| `u_low_gate` | 31 | `row_data[31:0]` between rows, 8 partition testbench failures |
| `u_request_gate` | 24 | `ped_column`, `ped_gain` and `ped_data` at the partitions while `ped_req` is low |
| `u_config_gate` | 33 | `cfg_ratio` at the partitions and the working copy as read over the ring |
| `u_response_gate` | 23 | START answered ERROR, 22 testbench failures |
| `u_number_gate` | 23 | header row numbers, 22 testbench failures |
| `u_capture_gate` | 3 | FRAME read as 0x003b for 0, 2 testbench failures |
| `u_staging_gate` | 8 | partition testbench only, where a request's column and data change after its first cycle |

The partition testbench changes a request's column and data after the
cycle in which the partition copies them, as the Interface document
allows (section 7), so on the first cut its runs and the `partition_*`
runs keep the staging gate too. In the top the core port holds them
until the acknowledge. With every gate of the first cut forced open all
34 runs differ and 30 fail the testbench. From `cf31657` on no gate is
kept.

`make gating-compare` builds both variants of both testbenches, makes
the 68 runs six at a time, compares them and prints one line. A verdict
holds its run's first difference, so the traces (up to 60 MB a run) are
deleted once judged unless `GATING_KEEP_TRACES` is set. Logs and
verdicts are kept in `build/gating/compare`.

## 3. Check 2, group checkers

`roc_gating_check.sv` binds a checker to every gated group in the gated
build. For each group a shadow copy, clocked by the ungated clock, loads
with the group's load condition as listed in section 1, formed from the
RTL's own terms, and is compared with the register at every edge at
which its readers use it. A reset reaches a shadow as the simulator
takes it to the register, at a falling edge of the reset or at an edge
that the gate passes while the reset is low. The hub checker, bound
once for each quarter into `roc_top`, judges the quiescence rule at
every edge of the three ungated hub clocks at which the gate is closed,
judges the reset rule at every `clk_core` edge in the partition's
reset, and prints every stretch of open edges. The checkers follow the RTL in
`SIM_ROOT`, whose sources tell the make fragment whether the holding
registers keep a key or a full flag and whether the ratio register has
a gate.

Each run ends with the reads and errors of every group. `gating_check.py`
fails a run that did not pass the testbench or lacks the checkers'
totals, any checker error, a group that was never read over the 36
runs, and a hub gate open at an edge of a `workload` run's idle window.
`make gating-check` makes the 36 runs six at a time and prints one line.
The reads of each group are written to `build/gating/check/groups.tsv`.

## 4. Planted faults

`tests/faults/gating_late_enable.py` copies `rtl/`, `tb/` and `model/`
and delays one enable in the copy. `make check-gating-fault` runs both
checks on the sources as they are and then on each copy. A check passes
the fault test only when it fails on the copy with a verdict that
differs from the clean one in at least one run. The results on
`cf31657` are listed below.

| Fault | Check 1 | Check 2 | Testbench |
|---|---|---|---|
| `staging`, enable one `clk_core` cycle late | 28 runs differ, first at the first shadow write (data 0 in field 0 for 0x172 in field 1) | 28 runs, `staging` register 0 for shadow 0x1172 | fails in 28 runs |
| `hub2`, hub enables two cycles late | 20 runs differ, first at a shadow write one cycle late (25,375.152 ns for 25,368.009 ns) | 20 runs, `hub_core` closed with `ped_req` | passes every run |
| `hub`, hub enables one cycle late | no run changed | no run changed | passes every run |
| `reset3`, partition 3's gates without their reset term | not judged | 34 runs, `hub_reset` closed while partition 3 is held in reset | passes every run |

On `cf31657` the staging registers load only under `request_take`, so
the late gate drops the update altogether. The six runs that write no
pedestal (`ring_loop`, `late_request` and `reset_sweep` at both grades)
see neither fault. `ped_wake` leads `ped_req` by one cycle, and the
burst's first markers come many cycles after `busy`, so a hub enable
one cycle late is within the design's margin and no check can see it.
The fault test therefore delays the hub enables by two cycles.
Without its reset term a hub gate closes while its partition is held
in reset, which changes no port and no SRAM write, so only check 2
judges `reset3`. On `66d4dc4` (release 4.0.1) `make check-gating-fault`
passed: the clean sources gave 3 of 36 runs different in check 1 and no
checker error in check 2; `staging` changed 28 runs in both checks,
`hub2` 20 runs in check 1 and 34 in check 2 (its delayed enable is
cleared by the reset, so it also shuts the gates in reset), and
`reset3` 34 runs in check 2 with 18,851 errors, the first "hub_reset
roc_tb.dut.u_gating_quiet3: u_core_gate closed while the partition is
held in reset" at 10.714 ns. The `lost_order` test at both grades
makes two of the 36 runs. On the first cut the same faults give the same runs, except that check 1 sees
the staging fault in the 20 top runs only, since the partition runs
keep that gate there.

## 5. Results on release 4.0

The results of `make gating-compare` and `make gating-check` are given
below for both cuts.

| RTL | Check 1 | Check 2 |
|---|---|---|
| `cf31657`, every gate forced open | 27 equal, 7 differ at a partition's `row_data`, no testbench failure | 25 groups read, no checker error, hub gates closed in both idle windows |
| `ed20210`, `GATING_FIRST_CUT=1` | 27 equal, 7 differ at a partition's `row_data`, no testbench failure | 24 groups read, no checker error, hub gates closed in both idle windows |
| `66d4dc4` (release 4.0.1), every gate forced open | 33 equal of 36, 3 differ at a partition's `row_data` (`tail_reset` at both grades, `both_resets` at 6.25 ns), no testbench failure | 26 groups read (`hub_reset` added), no checker error, hub gates closed in both idle windows |

The seven differences come from one cause, the same in both cuts. When
a core reset falls in the read of a row (runs `core_reset` at
7.1429 ns, `both_resets`, `idle_word` and `tail_reset` at both grades),
the hub gate closes with the reset and the output register of
`roc_partition` is not clocked again until the next burst.
`row_data[63:32]` then keeps an odd word while `row_valid` is low, for
example `0000ffff` in `core_reset` from 579,635.621 ns, as the
Interface document (section 7) allows after a reset that cuts a read
short. The framer takes `row_data`
only with `row_valid`, so the block ports do not change and the
testbench passes. The difference is left in the RTL and reported. On
release 4.0.1 three runs differ in the same way (`row_data`
`ffff0000ffff0000` gated against `00000000ffff0000` open); the runs
that no longer differ were not traced to a cause.

## 6. Limits

- On the first cut, check 1 does not cover the kept gates of section 2,
  nor the staging gate in the partition testbench. Check 2 covers them.
- The checks run LANES 4 only, with seed 1.
- The gate is a zero-delay model. Setup and hold of the enable at the
  latch, and a glitch on a gated clock, are left to static timing.
- The `request` group is compared over the whole action, which is wider
  than the cycles in which each register is used.
- A shadow loads at every edge while `test_enable` is high, as the first
  cut's registers do. The testbench raises `test_mode` only during a
  reset, after which every group is reset or loaded again before it is
  read.

## 7. Files and targets

The files of this folder and the targets of `scripts/gating.mk` are
listed below. The checks build with the simulator's flags and file
lists of `tools/sim.mk`. `SIM_THREADS=6` sets the build threads,
`GATING_JOBS` the runs made side by side and `SIM_ROOT` another copy of
the sources.

| File or target | Purpose |
|---|---|
| `roc_clock_gate_open.sv` | clock gate model of the open build |
| `roc_gating_trace.sv` | port and SRAM write recorders, power-up state of the hub resets |
| `roc_gating_check.sv` | group and hub checkers |
| `gating_compare.py` | verdict of check 1, one run or all |
| `gating_check.py` | verdict of check 2 |
| `make gating-compare` | check 1 |
| `make gating-check` | check 2 |
| `make check-gating-fault` | both checks on the planted faults |

The run times on this machine, with six threads, are given below.

| Step | Time |
|---|---|
| build of the top testbench, gated or open | 4 to 4.5 min |
| build of the partition testbench | 20 s |
| `make gating-compare`, 68 runs after the builds | 80 to 105 s |
| `make gating-check`, 36 runs | 30 to 45 s |
| `make check-gating-fault`, eight builds included | 23 to 26 min |
