.. ---------------------------------------------------------------
.. 017_release_3_0_freeze.rst : release 3.0 first pass and RTL freeze
.. ---------------------------------------------------------------

=========================================================
Run 017: release 3.0, the 160 MHz grade through sign-off
=========================================================

Release 3.0 is signed off on one layout at 140 MHz (mode ``func``) and
160 MHz (mode ``func160``), and in ``shift`` at 25 MHz (Specification,
section 10). This run took release 2.1's function into the RTL, added
the ``func160`` constraints and flow modes, placed both levels at
160 MHz, read the worst path of each class, fixed what it found and
ran the whole build through sign-off in every mode. Every layout run
used 6 threads and ``TIMING_MISSES=record``, which no layout of this run
needed: no ECO stage was left with a miss. The final pass ran from a
clean clone of ``782074c`` with ``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv``. The RTL
has not changed since ``c0ed689`` and is frozen at ``782074c``. A
second clean clone, of ``870bc2f`` with the renewed figures, ran ``make
signoff`` again: "signoff passed" in 36 min 53 s, ``record`` passed at
both levels and the routed DEFs of both levels equal the first clone's
byte for byte. CI (``.ci/run`` on a clean clone with an empty ``HOME``)
gave "ci: 11 passed, 0 failed" in 10 min 9 s on ``340a7d3``.

1. Function and locked files
============================

The locked limits (with ``func160`` at both levels), release 2.1's
bench (runs ``burst_tail`` and ``tail_reset`` and the scan flop's model
among it) and the model were copied in first (``71c223b``), and release
2.1's metal-only change left the main line with them. ``burst_tail`` and
the OR went into ``roc_array_control`` as an ordinary register, so the
spare groups are unused again (``c0ed689``). The bench passed its 14
runs at 7.1429 ns with the project's simulator, and sign-off's bench
passed 15 of 15 items at the top and 16 of 16 at the partition. The
cycle schedule of release 2.x is unchanged: no register was added, the
row latency stays 20 cycles and the bench checks ``row_start``, the
first word and the divider release to the cycle (review row F1).

2. Trial at 160 MHz
===================

Synthesis, placement, the ECO stage and the flow's own timing work in
``func160``, and hold is repaired in all three modes. Placed setup at
the slow corner in ``func160`` (the flow's placement estimate; flat
from the project's timing sessions with ideal clocks) met the aim of
-0.31 ns at the first placement, before detailed routing was tried.

==================================  ==========  ===============  ========
Placed setup, ``func160``, slow     First pass  After the fixes  Aim
==================================  ==========  ===============  ========
``roc_partition``                   +0.181 ns   +0.182 ns        -0.31 ns
``roc_top`` (partition views)       -0.303 ns   -0.083 ns        -0.31 ns
Flat, ideal clocks                  +0.181 ns   not run          -0.31 ns
==================================  ==========  ===============  ========

The worst path of each class at both grades, from the flat timing
sessions on sign-off's extraction (setup at the slow corner, ns), is
given below for the three layouts of this run: the first pass, the
pass after the reset stages were fenced (fix 1) and the final pass
after the ``scan_in`` budget (fix 3). Hold, the last column, is the
worst fast-corner hold of the final pass in ``func160``.

====================  =======  =======  =======  =======  =======  =======  =======
Class                 First             Fix 1             Final             Hold
                      140      160      140      160      140      160      fast
====================  =======  =======  =======  =======  =======  =======  =======
lane outputs          +3.564   +1.778   +3.572   +1.786   +3.601   +1.815   +0.125
array outputs         +14.319  +10.747  +14.327  +10.755  +14.508  +10.937  +0.771
other outputs         +1.860   +1.414   +1.579   +1.133   +1.715   +1.269   +0.240
scan inputs           +0.362   -0.085   +0.355   -0.092   +1.104   +0.658   +0.199
adc inputs            +17.254  +13.683  +17.248  +13.676  +17.497  +13.925  +1.349
reset release         +2.691   +1.798   +2.131   +1.238   +2.818   +1.926   +0.345
table read            +1.112   +0.219   +1.112   +0.219   +1.097   +0.204   +1.726
bank read             +1.196   +0.303   +1.196   +0.303   +1.129   +0.236   +1.678
table input           +4.973   +4.080   +4.973   +4.080   +4.810   +3.917   +0.125
bank input            +4.026   +3.133   +4.026   +3.133   +3.861   +2.968   +0.059
crossings             +1.403   +0.510   +1.313   +0.420   +1.540   +0.648   +0.057
lane arithmetic       +1.238   +0.345   +1.238   +0.345   +1.273   +0.380   +0.101
buffer write          +4.682   +3.789   +4.682   +3.789   +4.667   +3.774   +0.121
partition clk_core    +1.226   +0.333   +0.951   +0.058   +1.048   +0.156   +0.083
partition other       +13.223  +11.437  +13.223  +11.437  +13.226  +11.441  +0.139
top clk_core          +1.659   +0.766   +2.064   +1.171   +1.494   +0.602   +0.053
top other             +10.096  +8.311   +10.531  +8.745   +12.451  +10.666  +0.061
====================  =======  =======  =======  =======  =======  =======  =======

The classes are taken from each path's start, end and clocks by
``scripts/path_classes.py``. ``partition clk_core`` holds the
``clk_core`` ends inside a partition that no class above takes, the
pedestal writes and configuration from the core port among them.
Reset recovery inside the partitions is timed at the partition level
(section 4), since at the top its paths start at the hubs' ``reset_n``
registers.

3. Fixes
========

1. Top reset stages. Free, the placer at 160 MHz drew hub 0's stage of
   the reset pipeline (``u_reset_tree.hub_stage_n[0]``) half way along
   its 2.3 mm route, 421.5 um from any spare group, and the spare-cell
   check failed its 300 um rule (sign-off's fault runs found it, since
   their clean run fails). Each stage now sits in its own hub's fence:
   worst register 179.7 um from a group, as in release 2.0, at the cost
   of the longer route from the synchronizer, which keeps +1.63 ns at
   160 MHz (flat, final pass).
2. Partition reset distribution (review row F2). The shift mode's hold
   repair now holds the 39 nets from ``rst_n`` through its buffers and
   delay cells to the ``RESET_B`` pins as the functional modes left
   them. In this build it had put no cell on them before either: the
   delay chain at the port comes from the functional modes' removal
   repair, which must delay the release behind the partition's clock
   tree (``rst_n`` may arrive 0.8 ns before the port's edge). Recovery
   and removal are met in every mode (section 4), and the Specification
   gives the window (section 10.3).
3. Partition ``scan_in`` budget. The first pass missed the flat timing
   at 160 MHz by 0.085 ns (0.092 ns after fix 1), from ``scan_in`` to
   the first register of a partition chain. Its partition budget counted from the pin with a
   0.7 ns minimum, the fast corner's figure, so the slow corner's hold
   repair put two delay cells (1.1 to 1.3 ns slow) in front of every
   chain. The budget now counts from the partition's registers' mean
   clock, as the top's scan budget does: 0.0 ns to half the period and
   1.2 ns (Specification, section 6.5). The delay cells went, and the
   class keeps +0.658 ns. A first version added 1.0 ns to the half
   period (``1dbd5fc``), which the flat figures showed 0.03 ns above the
   real arrival, and sign-off's ``sdc`` check judged it against the pin
   (the wildcard entry's ``against``), so the three ``scan_in`` entries
   now say ``against = "mean"``.

No RTL change was needed for timing: every class of the final pass
keeps positive slack at 160 MHz. The tightest are the pedestal writes
from the core port into the partitions (+0.156 ns flat, into partition
0, whose pins lie 2.2 mm from the centre; +0.143 ns in the top's
sign-off), the table read (+0.204 ns, its registers on the macro's pin
edge and the macro clock leading by up to 0.3 ns), the bank read
(+0.236 ns) and the lane arithmetic (+0.380 ns). They are where the
closure step starts.

4. Sign-off
===========

``make signoff`` rebuilt both levels from RTL to GDS and gave the
verdicts below ("signoff passed" in 37 min 12 s).

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  lvs          11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       11 of 11 items passed
   figures: ... synth_cells=5311 wire_length_um=5.502e+05 power_mw=5.1846 setup_slack_ns=0.22122 hold_slack_ns=0.060935 timed_endpoints=10595 ...
   SIGNOFF PASS roc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

   PASS  slack        72 of 72 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       11 of 11 items passed
   figures: ... synth_cells=6172 wire_length_um=1.0739e+06 power_mw=25.972 setup_slack_ns=0.1435 hold_slack_ns=0.059752 timed_endpoints=14829 ...
   SIGNOFF PASS roc_top: 30 passed; not applicable: lock, frozen, rebuilt, record

The worst slacks of each mode and corner, read from sign-off's timing
reports (ns; setup and hold exclude the asynchronous checks, which are
given as recovery and removal), are given below.

=============  =======  ======  =======  =======  ========  =======
Level          Mode     Corner  Setup    Hold     Recovery  Removal
=============  =======  ======  =======  =======  ========  =======
roc_partition  func     slow    +1.005   +0.285   +1.311    +1.866
roc_partition  func     fast    +1.834   +0.061   +3.990    +0.286
roc_partition  func160  slow    +0.221   +0.285   +0.418    +1.866
roc_partition  func160  fast    +1.387   +0.061   +3.097    +0.286
roc_partition  shift    slow    +12.901  +0.285   +34.168   +1.866
roc_partition  shift    fast    +17.142  +0.061   +36.847   +0.286
roc_top        func     slow    +1.036   +0.211   +2.854    +0.820
roc_top        func     fast    +2.569   +0.060   +5.273    +0.281
roc_top        func160  slow    +0.143   +0.211   +1.962    +0.820
roc_top        func160  fast    +2.123   +0.060   +4.380    +0.281
roc_top        shift    slow    +12.690  +0.211   +35.687   +0.820
roc_top        shift    fast    +16.814  +0.060   +38.127   +0.281
=============  =======  ======  =======  =======  ========  =======

Flat timing across the hierarchy (each partition's netlist and
sign-off parasitics under its instance) is given below.

.. code-block:: text

   pass  roc_top        func   slow        1.048       0.000      0.200       0.000
   pass  roc_top        func   fast        2.446       0.000      0.053       0.000
   pass  roc_top        func160 slow        0.156       0.000      0.200       0.000
   pass  roc_top        func160 fast        2.000       0.000      0.053       0.000
   pass  roc_top        shift  slow        4.951       0.000      0.200       0.000
   pass  roc_top        shift  fast       13.770       0.000      0.053       0.000
   flat: PASS

Every other project check passed: insertion 4.253 ns in the
functional modes and 4.739 ns in shift (limit 5.1), skew block-wide
0.389 ns (limit 0.8), the path report, the
utilization (53.97%), channels, the outline (8.0000:1), the feed
points, TopMetal2 spacing, clock slew, the scan shift simulation of
both levels, the stricter antenna deck, the four-state check, the
proofs of the two reset mutants and of survivors 104 and 30, the bench
with the handshake checker and the spare-cell items of both levels.
The scan shift simulation returned every pattern on 16 chains of 379
or 380 registers (6,074, the four ``burst_tail`` registers among them)
and on the partition's 4 chains of 308.
Coverage and mutants ran on the changed RTL at the specification's
bars: lines 100%, branches 98.8% at the top; mutants 93.3% (28 of 30)
and control 90% (18 of 20) at the top, 100% and 95% at the partition.
The top's survivors are 23, 30 and 104, which the project's proofs
answer, and 97, which has no test. Mutant 95, a survivor up to release
2.1, is proved equivalent at the block's ports on this RTL. ``lock`` has
nothing to compare in a clone; in the working checkout ``signoff lock``
gives LOCK PASS.

5. Outline
==========

The partition's final layout is filled to 53.97% against 54.0 +-
0.5 points, so release 2.0's outline, pins and pin order stay: the
partition is 1,343.52 x 585.90 um (787,168 um2) and the block
5,533.92 x 691.74 um (3,828,034 um2, 8.000:1), both within their
locked goals. The outline is solved again from the netlist at every
build and came out the same.

6. The bench at 6.25 ns
=======================

The locked bench was run once at each period with the project's
simulator (``make sim-bench PERIOD_NS=6.25``, 14 runs, seed 1). At
7.1429 ns all 14 pass. At 6.25 ns 11 pass and three fail:

.. code-block:: text

   swap:        BENCH ERROR: t=1215843.917 ns bench: exact ring frame missed its cycle
   core_reset:  BENCH ERROR: t=581528.625 ns clk_word_out first rose at clk_core edge 4 after rst_n rose, expected 5
   both_resets: BENCH ERROR: t=363416.125 ns clk_word_out first rose at clk_core edge 4 after rst_n rose, expected 5

In ``core_reset`` and ``both_resets`` a 400 ns reset pulse that starts
on a ``clk_core`` edge ends on one at 6.25 ns (64 periods), so
``rst_n`` rises in the time step of a ``clk_core`` rise (581,503.125 ns
and 363,390.625 ns). The bench's guard against such a release reads the
time of the last rise, which another process writes in the same step.
A copy of the bench with prints showed it stale at the release, so the
release was judged and the count started one edge late. At 7.1429 ns
the same releases fall 2 to 3 ps before the rise. ``swap`` is not an
ordering effect. Its loop targets frame 6 first, whose boundary lies
5,100 ns after the first row at 6.25 ns, while a 48-bit ring frame and
its lead need 5,400 ns, so the frames of iterations 7 and 14 were sent
one and two ring cycles late. Moving ``clk_ring`` by 0.1 ns changed
nothing. The design is not at fault: ``clk_word_out`` rose exactly four
periods after the edge at which the design saw ``rst_n`` high, at both
periods, and every other check of the three runs matched the 7.1429 ns
runs.

Two copies of the bench outside the project confirmed the causes:
reset pulses of 400.1 ns made ``core_reset`` and ``both_resets`` pass at
both periods, and a first target frame taken from both periods (7 at
6.25 ns) made ``swap`` pass. The bench needs resets released a quarter
period after a ``clk_core`` rise, a guard computed from the clock's own
formula, and a first SWAP frame derived from the two periods; it is
locked for this release, so this stays its listed weakness (review row
F4). Also seen: at 6.25 ns ``clk_ring`` keeps one phase against
``clk_core`` (100 ns is 16 periods), so the SWAP loop reaches two ring
phases instead of seven; ``both_resets`` leaves 2 pedestal words
undecided (0 at 7.1429 ns), which the bench does not count as an
error; the 7.1429 ns passes rest on 2 to 3 ps; only seed 1 was run, and
the random, four-state, lane-count and gate-level runs were not run at
6.25 ns.

7. Pictures
===========

``make images`` drew the routed GDS of both levels with their spare
groups outlined (``doc/images/roc_top_3_0.png``,
``doc/images/roc_top_3_0_q0.png`` and ``doc/images/roc_partition_3_0.png``).

.. image:: ../doc/images/roc_partition_3_0.png
   :width: 100%

.. image:: ../doc/images/roc_top_3_0.png
   :width: 100%

8. Not done or weaker than it reads
===================================

- The hand-off views of ``func160`` are not written yet (``make views``
  writes ``func`` and ``shift``), ``make release`` was not run, and the
  view check has not judged the faster grade.
- The registers that a metal-only change cannot join at 160 MHz from
  their nearest spare group are not listed yet; they need the final
  ``func160`` slacks (review row F3).
- The partition's reset window is met with a chain of delay cells set
  by the removal repair, not with a tree built to a delay target.
- Mutant 97 still has no test or proof, the proof of 30 is not shown to
  need its assumption that the partitions are in step, and 23 and
  partition 101 are proved for legal resets only.
- The layouts move with small changes to the constraints: the
  ``scan_in`` budget's last 0.2 ns moved the top's ECO-stage slack by
  0.5 ns in a trial.
- Not run: ATPG, a gate simulation with delays, metal fill.
