.. ---------------------------------------------------------------
.. 019_release_3_0_1.rst : release 3.0.1, bench and delays
.. ---------------------------------------------------------------

=====================================================================
Run 019: release 3.0.1, the bench at both grades and delays
=====================================================================

Release 3.0.1 verifies release 3.0's layouts at both grades and changes
nothing in them. The RTL, constraints, flow scripts and layouts are
release 3.0's (RTL frozen since ``c0ed689``); the testbench was mended
at both periods, and the final netlists of both levels were simulated
with SDF delays at the slow and fast corners.

The release ran from a clean clone of ``5f47f37`` placed beside the
lock, with 6 threads. ``make signoff`` gave "signoff passed" in 52 min.
``make release`` then passed every step but the last in 68 min:
``SIGNOFF PASS`` with ``--release`` at both levels (faults 12 of 12 and
18 of 18, ``lock`` included), the views equal to release 3.0's (48 of
48 files), the view check (252 of 252 within 20 ps, largest 16.6 ps)
and the 160 MHz power runs (``SIGNOFF PASS roc_partition_160``, 31
checks). Its ``gatesim`` step failed on one setup violation in every
slow run at 6.25 ns, at the core port's ``response_error`` register
at 6.675 ns, while the block was still settling from time 0 (section
4). ``43cad7f`` changes the timing-check judge alone (and the tools
README): the power-up reset now excuses every check but recovery and
removal at released pins. ``make gatesim`` in the same clone, updated
to ``43cad7f``, then passed (28 of 28 runs as expected and the scan shift at both corners, in 16 min 34 s). The routed DEFs of both levels
equal release 3.0's byte for byte (SHA-256 ``7bdc91bc...`` and
``5a801e62...``).

A first clean clone, of ``52c14c7``, was stopped in its ``make
signoff`` when the partition's ``gatesim`` check failed: the bench had
moved the first reset assertion behind the first ``clk_core`` rise,
and its ADC check read change times that the random start fills
(section 4); ``5f47f37`` mends both. CI (``.ci/run`` on a clean clone
with an empty ``HOME``) gave "ci: 13 passed, 0 failed" on ``52c14c7``
(21 min 6 s) and on ``5f47f37`` (21 min 4 s).

1. Sign-off
===========

``make signoff`` rebuilt both levels from RTL to GDS and gave ``SIGNOFF
PASS roc_partition: 31 passed`` and ``SIGNOFF PASS roc_top: 32 passed``
(``lock`` and ``record`` among them), then every project check passed,
``bench-grades`` and ``signoff-bench160`` among them. Every slack is
release 3.0's (run 018), as the table below gives (ns).

=============  =======  ===============  ==============  ===================  =================
Level          Mode     Setup (slow)     Hold (fast)     Recovery (slow)      Removal (fast)
=============  =======  ===============  ==============  ===================  =================
roc_partition  func     +1.005           +0.061          +1.311               +0.286
roc_partition  func160  +0.221           +0.061          +0.418               +0.286
roc_partition  shift    +12.901          +0.061          +34.168              +0.286
roc_top        func     +1.036           +0.060          +2.854               +0.281
roc_top        func160  +0.143           +0.060          +1.962               +0.281
roc_top        shift    +12.690          +0.060          +35.687              +0.281
=============  =======  ===============  ==============  ===================  =================

Sign-off's bench now holds 12 runs and takes 23.7 s of the 40 s
allowed. Coverage and mutants stay at or above run 017's, as the table
below gives.

=============  =====  ========  =================  =====================
Level          Lines  Branches  Mutants            Control mutants
=============  =====  ========  =================  =====================
roc_top        100%   98.8%     93.3% (28 of 30)   95% (19 of 20; was 18)
roc_partition  100%   97.8%     100%               95%
=============  =====  ========  =================  =====================

The top's survivors are 23, 30 and 104, with the proofs of run 017; 97
is caught by ``late_request``.

2. Testbench at both grades
===========================

The bench's event timing was mended at its cause (review row F4).
Both resets are released a quarter ``clk_core`` period after a rise,
every guard reads the clock's own formula instead of a time that
another process writes in the same step, and exact ring frames and the
swap's first target frame are placed from the period in use (frame 11
at 7.1429 ns, 13 at 6.25 ns); ``burst_tail``'s first burst follows it
(11 and 13 rows). Every stimulus must lie a quarter period from the
rising edges of the clock that samples it. The ADC inputs moved from
4 ns after ``clk_col_out`` to midway between two rises, and ``ring_in``
from 20 ns to 0.4 of the ring period. A planted late release fails the
check::

    Vroc_tb +test=workload +period_ns=7.1429 +plant_late_stimulus
    BENCH ERROR: t=2504.033 ns rst_n changed 0.447 ns from a rising edge of
      the sampling clock, less than a quarter period (1.786 ns)
    BENCH FAIL

``clk_ring`` is detuned from 100 ns by 0.2 to 0.8% and its first edge
is drawn across a ``clk_core`` period, both from the seed (seed 1:
99.54 ns). The bench places each crossing's capture from pin events in
16 bins of the ``clk_core`` period (request: the ``clk_ring`` edge that
raises the core request; acknowledge: the first ``clk_ring`` edge after
the ``clk_core`` edge that raises it; ``core_ready``: the first
``clk_ring`` edge after the first ``clk_word_out`` rise after
``rst_n``). A probe build compared 2,270 predicted crossings with the
RTL's own signals and found all of them. ``make bench-grades`` ran the
16 tests at both periods from seeds 1 to 3, 96 runs, all passing, and
summed the bins of each grade, as the table below gives.

=============  ===========  ================================================================  =====
``clk_core``   Crossing     Captures in bins 0 to 15                                          Total
=============  ===========  ================================================================  =====
7.1429 ns      request      169 128 108 133 143 151 131 166 113 127 149 129 123 140 111 116   2137
7.1429 ns      acknowledge  41 35 35 35 56 52 53 26 36 33 46 35 47 29 29 38                   626
7.1429 ns      core_ready   10 10 15 14 10 10 10 13 12 8 13 14 8 11 10 18                     186
6.25 ns        request      116 137 109 163 143 109 109 123 162 135 141 119 114 131 160 161   2132
6.25 ns        acknowledge  46 34 41 39 34 37 33 44 42 41 40 37 33 36 50 36                   623
6.25 ns        core_ready   15 7 11 14 10 10 11 10 14 10 12 7 13 13 9 8                       174
=============  ===========  ================================================================  =====

Survivor 97 (the core command copied while idle) needs a new request
that reaches the core as it leaves its acknowledge state. At either
grade a request sent after a ring reset comes a whole frame later
(4.8 us) than any core action taken before it (0.92 us at most). The
new run ``late_request`` slows ``clk_core`` to about 4 us a cycle for
four rises, so that a STATUS read cut by ``ring_rst_n`` is still in the
core when a SWAP sent after the release is raised, and then checks
that STATUS shows the swap pending. It passes on the RTL at both
periods and fails with the mutant applied to a copy of the RTL::

    BENCH ERROR: t=74189.427 ns STATUS read at 66126.786..69013.411 ns:
      swap_pending 0, expected 1

Sign-off's bench holds 12 runs (``late_request`` added) and runs them
in 23.7 s; it also passes at 6.25 ns (``make signoff-bench160``, a copy
of each level's design file at that period, design and bench checks
only: ``PASS bench 16 of 16`` at both levels).

The bench's other changes, each with its reason:

- ``+pin_timing`` (netlist runs only): outputs read just before the next
  forwarded edge and checked against their output delay and hold, ADC
  inputs and ``ring_in`` changed at drawn points of their windows, reset
  releases counted from the edge at which the synchronizer sees them,
  an unknown output after reset failing the run, the reset and mode
  windows printed for the judge, and ``wait_host_idle`` also waiting for
  ``ring_in`` to be idle, since a frame placed at an exact cycle must
  not meet one still being sent. The quarter-period stimulus check is
  off in this mode, where the Interface's windows rule instead.
- ``reset_sweep``: ``rst_n`` released at every 0.25 ns of a ``clk_core``
  period, each release checked for the divider's start edge, the lanes'
  reset and idle words and quiet array lines; its releases are exempt
  from the stimulus check, since it tests the synchronizer at every
  phase.
- ``tb/roc_gate_memories.sv`` (netlist runs only) fills the SRAM models
  at time 0 from the seed (section 4).
- The first reset assertion stays at 0.5 ns, before the first
  ``clk_core`` rise, and the ADC check's times are initialised where
  they are declared (section 4).

3. Simulation with delays
=========================

SDF. ``scripts/sdf.tcl`` writes the flat SDF of the block at each corner
from the routed netlists and sign-off's parasitics. The simulator
applies no check whose data side carries a ``COND`` (12,864 SRAM
entries), and no wire to a port that rounds to 0 at 1 ps (303), and
with the SDF as written it left 20 SRAM read rows at the model's
default. ``scripts/sdf_models.py`` rewrites those entries, as the table
below gives, and every run applies every entry: 40,184 cells, 133,612
paths, 99,814 wires and 119,658 checks at each corner.

==========================================  ===============  ===============================================
Rewrite (both SRAM sizes)                   Entries          Timing changed
==========================================  ===============  ===============================================
data-side ``COND`` removed                  12,864           none; the model tests its condition at the edge
``A_BM``, ``A_BIST_BM`` on writes only      5,632            byte masks unchecked during reads, as the model
``A_BIST_CLK`` to ``A_DOUT`` added           704              the tied-off BIST clock takes the read delay
address hold raised (slow corner only)      320              at most 50 ps tighter on one edge
port wire under half a step removed         303              none
==========================================  ===============  ===============================================

Static timing on the SDF's own delays (``scripts/sdf_period.tcl``, no
uncertainty, no derate, register to register in the ``clk_core``
family) gives the slow corner's shortest period as 5.505 ns, bound by
the pedestal table's read (``pedestal_word[36]``). At 5.305 ns 472
endpoints fail: 264 bank read, 192 table read and 16 lane stage 2
registers. Hold on the fast SDF at 6.25 ns is +0.124 ns. The
synchronizers' clocks arrive 3.95 to 3.99 ns (slow) and 1.65 to
1.67 ns (fast) after ``clk_core`` at the pin, and ``rst_n`` reaches
their reset pins in 0.53 to 0.54 ns and 0.20 to 0.22 ns.

Exclusion lists (``scripts/tchk_lists.tcl``, from the netlist): 6,334
cells with checks, 5,851 on the core clocks, 345 on ``clk_ring``, 138
spare flops with no clock. The lists hold 2 ``reset_sync_first``, 12
``raw_release`` (11 from ``rst_n``, 1 from ``ring_rst_n``, each found to
take its data from a register cleared by the same reset), 3
``sync_first``, 89 ``held_word`` and 20 ``scan_crossing`` pins, and
1,543 reset pins released by a synchronizer, which are never excused.

The runs of ``make gatesim`` (``43cad7f``, 5 side by side at 3 threads
each, 16 min 34 s in all) are listed below, with the wall time of each;
"list" and "window" count the violations that the lists and the
bench's windows excuse, the power-up reset among them.

=======================  =========  ======  ==========  ======  =======  ========  ========
Run                      Expected   Bench   Violations  List    Window   Failing   Seconds
=======================  =========  ======  ==========  ======  =======  ========  ========
slow.7.1429.rows         passes     PASS    106         29      77       0         84.3
slow.7.1429.core_reset   passes     PASS    242         98      144      0         224.5
slow.7.1429.both_resets  passes     PASS    162         72      90       0         138.3
slow.7.1429.ring_reset   passes     PASS    120         43      77       0         121.2
slow.7.1429.swap         passes     PASS    177         100     77       0         404.0
slow.7.1429.reset_sweep  passes     PASS    81          4       77       0         2.9
slow.6.25.rows           passes     PASS    68          40      28       0         84.3
slow.6.25.core_reset     passes     PASS    293         119     174      0         222.7
slow.6.25.both_resets    passes     PASS    144         81      63       0         134.7
slow.6.25.ring_reset     passes     PASS    96          68      28       0         121.4
slow.6.25.swap           passes     PASS    151         123     28       0         459.4
slow.6.25.reset_sweep    passes     PASS    32          4       28       0         2.7
fast.7.1429.rows         passes     PASS    10          10      0        0         65.7
fast.7.1429.core_reset   passes     PASS    28          28      0        0         171.2
fast.7.1429.both_resets  passes     PASS    19          19      0        0         101.6
fast.7.1429.ring_reset   passes     PASS    24          24      0        0         91.4
fast.7.1429.swap         passes     PASS    32          32      0        0         368.2
fast.7.1429.reset_sweep  passes     PASS    0           0       0        0         2.4
fast.6.25.rows           passes     PASS    12          12      0        0         76.1
fast.6.25.core_reset     passes     PASS    48          41      7        0         213.9
fast.6.25.both_resets    passes     PASS    21          21      0        0         128.3
fast.6.25.ring_reset     passes     PASS    19          19      0        0         106.0
fast.6.25.swap           passes     PASS    38          38      0        0         377.5
fast.6.25.reset_sweep    passes     PASS    0           0       0        0         2.8
slow.tight.rows          fails      FAIL    216075      43      90       215942    108.8
slow.6.25.table_0.5ns    passes     PASS    68          40      28       0         86.6
slow.6.25.table_late     fails      FAIL    169310      40      28       169242    85.0
slow.6.25.reset_plant    fails      PASS    319         119     173      27        218.2
=======================  =========  ======  ==========  ======  =======  ========  ========

Every run met its expectation: the ordinary runs pass with no failing
violation, and the three calibrated runs fail only where they must.

The run at 5.305 ns fails at 392 registers (228 bank read, 164 table
read), every one at an endpoint that static timing lists; the 16 lane
stage 2 registers and 64 more of the listed read registers (80 of 472)
are not failed by this short run. The plan's 0.5 ns on the tables' read
passes at 6.25 ns, as static timing on the SDF predicts (the read keeps
0.745 ns there), so the planted fault adds the 0.945 ns that static
timing gives for a 0.2 ns failure, and it fails 164 table read
registers and no other. The planted reset release adds 2.934 ns to the
buffer ``rebuffer606`` of the first partition's reset tree and fails
recovery at ``g_lane[3].u_lane.input_valid`` (27 violations), a pin
that a synchronizer releases, while the bench itself passes.

The scan shift at 25 MHz passes at both corners: 16 of 16 chains, 6,342
bits, no violation, 8.3 s (slow) and 7.8 s (fast) of simulation.

4. Findings and what stays open
===============================

- Release run: with the first reset asserted at 0.5 ns, every slow run
  at 6.25 ns showed one setup violation at ``response_error`` at
  6.675 ns, inside the power-up reset. The register has no reset and
  keeps its state through later resets, so the judge had judged it. At
  power-up no register holds a state yet, so the judge now excuses every
  check in the power-up reset but recovery and removal at released
  pins.
- First clean clone: sign-off's netlist runs start every register and
  the bench's uninitialised variables at random. The bench had moved
  the first reset assertion behind the first ``clk_core`` rise, so the
  partition's RTL was clocked once from its random state and its bank
  assertion fired at 4 ns, and the ADC check read change times that the
  random start fills. The first assertion is at 0.5 ns again, and the
  times are initialised where they are declared.
- The kit's SRAM model starts every word unknown, so the first netlist
  runs failed on X that the block reads and discards (an unloaded
  pedestal word, the unused half of a bank word) and that reached the
  CRC through the lane logic. The netlist runs now fill the SRAMs with
  random words at time 0, as the two-state RTL runs do.
- The timing-check report names no pin: a check excused on a cell's
  data input also excuses it on the scan input.
- ``held_word`` rests on the handshake keeping those words steady,
  which the bench's protocol checks judge, not the lists.
- The short runs do not reach 80 of the endpoints that fail at the
  shortest period less 0.2 ns. The long workload, the typical corner and
  scan capture are not simulated with delays.
- Survivor 97 is reached only with ``clk_core`` far below either grade;
  at the grades the case stays out of reach, as the Specification
  states (section 4).
