.. ---------------------------------------------------------------
.. 023_release_4_0.rst : release 4.0, the release run
.. ---------------------------------------------------------------

=====================================================================
Run 023: release 4.0
=====================================================================

Release 4.0 ran from a clean clone of ``3b48798`` placed beside the
lock, with 6 threads. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
both levels from RTL to GDS in 71 min 32 s. Sign-off gave ``SIGNOFF
OPEN roc_partition`` (29 checks passed, open: ``faults``, the
utilization fault alone) and ``SIGNOFF OPEN roc_top`` (30 passed, open:
``levels``, which the partition's open run leaves open), ``lock``
included at both levels, and renewed the record. Of the project's
checks, three failed: ``check-utilization`` (55.91% against 54.0 +-
0.5%), ``check-flat-timing`` (``func160`` slow setup -0.273 ns) and
``check-spare-reach`` (the list of release 3.0's layouts, written again
for these by ``make spare-reach`` and committed). ``make power-points``
ran the six other points of both levels in 22 min ("power-points
passed"; the power summary: "14 runs, every point in its mode and
corner, partitions taken from their own runs"). The clone was then
brought to ``3dfe00d`` (the point runs judge their goals; the gating
checks and the spare-reach list named for release 4.0, which the
sign-off run does not read), and ``make release`` ran in it:
``SIGNOFF FAIL`` with ``--release`` at both levels (30 checks passed
at each; the partition failed ``faults`` on the open utilization fault,
the top ``levels`` and ``faults``, the latter on the release-only flat
setup fault, whose clean copy needs ``check-flat-timing`` to pass), the
views of both levels in all three modes and three corners, and the
view check "252 passed, 0 failed (tolerance 20 ps)"; the power points again with the same figures (the six top point runs
failed their goals check on the bench figures that they did not
measure; their power goals passed, and from ``3b455a6`` on they take
the bench: a trial of the top's idle point passed goals 5 of 5); and
the simulations with delays, 27 of 28 runs as expected. The planted
reset fault at 6.25 ns, slow (``reset_plant``), calibrated on release
3.0's layout, gave no failing violation on these layouts ("362
violations, 8 by list, 354 by window, 0 failing") and is left to be
calibrated again. The target stopped there, before the scan shift with
delays, since its recipe ended at the first failed step (mended in the
commit after the records: the scan shift and the summary now run after
a failed run). ``make release`` ended "release failed:
release:roc_partition release:roc_top power-points gatesim" in
81 min 45 s. CI (``.ci/run`` on a clean clone with an empty ``HOME``)
gave "ci: 14 passed, 0 failed" on ``3ca296f`` in 32 min 39 s.

1. Sign-off
===========

The two runs of ``make signoff`` gave the verdicts below; every other
check of both levels passed, ``record`` renewed ``runs/signoff.csv``.

=============  ====================  ====================  ====================  ===============
Level          Setup, slow (ns)      Hold, fast (ns)       Recovery / removal    Verdict
               func / func160 /      all modes             (ns), func160 slow /
               shift                                       fast
=============  ====================  ====================  ====================  ===============
roc_partition  +0.797 / +0.351 /     +0.093                +0.753 / +0.246       OPEN (faults)
               +13.861
roc_top        +0.818 / +0.167 /     +0.071                +1.166 / +0.261       OPEN (levels)
               +13.950
=============  ====================  ====================  ====================  ===============

The partition's only open item is ``faults:utilization_bank_lost``,
whose clean copy fails ``check-utilization`` (55.91%), and the top's is
``levels``, which reads the partition's run as open; both stand in
``signoff/pending`` with their reasons. Coverage: partition lines 100%
and branches 93 of 95 (97.9%), top 100% and 256 of 259 (98.8%), with
the kept load conditions left out (run 022). Mutants: partition 30 of
30 and control 19 of 20; top 26 of 30 and control 19 of 20. The top's
survivors: hub 0's reset term and hub 2's ``clk_col`` enable held high
(power only), the core synchronizer's lost reset and the read control's
stuck sum bit (proved by ``make prove-mutants`` and ``make
prove-survivors``), and, among the control mutants, a lane CRC's kept
load condition held high (with the gate open it is the CRC update held
high, which ``make prove-survivors`` proves unable to change the
design). The partition's control survivor, ``input_valid``'s lost
reset, is proved by ``make prove-mutants``. Both power-only survivors
were planted in copies of the RTL and ``make gating-check`` (the
``workload`` run at 7.1429 ns) failed on each: "u_gating_quiet0
u_core_gate open from 3.571 to 689136.278 ns in the idle window" and
"u_gating_quiet2 u_col_gate open from 639.290 to 689114.849 ns in the
idle window".

2. Power
========

Every point's power check and goal passed, and every static drop is
under 0.53% (Specification, section 13.8; ``doc/power/points.tsv``).

=========  ====================  ========  ========  =======  ======
Level      Point                 Power     Target    Clock    Drop
                                 (mW)      (mW)      (mW)     (%)
=========  ====================  ========  ========  =======  ======
partition  readout, 140, typ     23.18     24.0      2.10     0.043
partition  idle, 140, typ        0.0027    0.5       0.00     0.000
partition  readout, 160, typ     26.67     27.5      2.40     0.049
partition  idle, 160, typ        0.0027    0.6       0.00     0.000
partition  readout, 140, fast    29.41     ---       2.57     0.043
partition  readout, 160, fast    33.83     ---       2.94     0.049
partition  idle, 140, slow       0.013     ---       0.00     0.000
block      readout, 140, typ     99.82     103       2.40     0.443
block      idle, 140, typ        3.14      5.0       1.71     0.133
block      readout, 160, typ     114.75    118       2.74     0.507
block      idle, 160, typ        3.55      5.7       1.95     0.152
block      readout, 140, fast    126.31    ---       2.96     0.456
block      readout, 160, fast    145.18    ---       3.38     0.523
block      idle, 140, slow       2.58      ---       1.39     0.133
=========  ====================  ========  ========  =======  ======

In the first ``make power-points`` (of ``3b48798``) the point runs took
power and IR alone, so the goals were judged only in the main runs; the
release's own ``make power-points`` (of ``3dfe00d``) runs each point
with its goals.

3. Project checks
=================

``check-insertion`` 4.325 ns (shift 4.654 ns), ``check-skew`` 0.296 ns
in a partition, 0.336 ns block-wide and 0.262 ns across crossings,
``check-path-report`` (1 path with a negative slack, the one that the
flat check judges), ``reset-network`` 5.370 ns of 5.99 and 1.603 ns of
1.42, ``check-channels`` 20.16 um, ``check-outline`` 8.0000:1,
``check-power-sources``, ``check-tm2-spacing``, ``check-scan-shift`` (16
chains at both corners), ``check-antenna`` (no marker),
``sim-xcheck``, ``prove-mutants`` (three lost resets), ``prove-survivors``
(top104 and top30), ``check-handshake`` (3,588 handshakes),
``check-spares`` (both levels, 8 of 8 items each; worst register
226.6 um from a group), ``bench-grades`` (96 runs), ``signoff-bench160``,
``check-power-points``, ``check-macro-energy-input``,
``power-breakdown`` and its fault passed. Three failed:

- ``check-utilization``: ``FAIL utilization 55.91% against 54.0 +- 0.5
  points`` (run 022, section 4).
- ``check-flat-timing``: ``roc_top func160 slow -0.273``, from
  ``scan_in[2]`` to ``u_partition0/u_capture.capture_high[57]``'s scan
  input, through the top's scan input buffer and a long wire to the
  left end; the hierarchical sign-off passes (+0.167 ns), the same path
  had +0.019 ns flat on run 022's third layout, and the shift mode's
  flat setup is +8.181 ns. Not repaired.
- ``check-spare-reach``: the committed list was release 3.0's. ``make
  spare-reach`` wrote it again from these layouts: 34 of the
  partition's 1,399 timed registers are out of reach at 160 MHz
  (65 in release 3.0), none of the top's.

4. Gating checks
================

The gating checks ran on the main build of the frozen RTL (the same
sources as the clone), with Verilator, 4 jobs:

- ``make gating-check``: "34 runs, 25 groups, 44140025 reads compared,
  no checker error, hub gates closed in the idle window" (51 s).
- ``make gating-compare``: "FAIL, 7 of 34 runs differ, 0 bench
  failures" (125 s after the builds). The block's ports and every SRAM
  write are equal in all 34 runs; the 7 runs (``core_reset`` at
  7.1429 ns, ``both_resets``, ``idle_word`` and ``tail_reset`` at both
  periods) differ at a partition's own ``row_data`` while its
  ``row_valid`` is low, for example ``6.25/idle_word: first difference
  roc_tb.dut.u_partition0.u_gating_trace.u_core at clk_core edge 98408
  (615053.125 ns): row_data ffffffff00000000 gated, 00000000ffff0000
  open``. The hub gates close one ``clk_word`` edge before the output
  register would take its idle value (upper half 0, lower half the last
  even word), so the partition's ``row_data`` keeps an even word in its
  upper half, against the Interface's section 7; the framer reads
  ``row_data`` only with ``row_valid``, so no packet changes. A few
  cycles of tail on the burst flag would mend it; the RTL was frozen by
  then, and it stays open.
- ``make check-gating-fault``: "passed" (24 min). With the staging
  gate's enable one ``clk_core`` cycle late, ``gating-compare`` found
  28 of 34 runs changed from the clean verdicts (28 bench failures as
  well) and ``gating-check`` 21,710 checker errors; with the hub gates'
  enable two cycles late, 20 of 34 runs changed and no bench run
  failed, and ``gating-check`` gave 1,821 checker errors. A hub enable
  one cycle late changes nothing: ``ped_wake`` leads ``ped_req`` by
  that cycle.
- ``make sim-xcheck-gates`` (four states): every enable known at every
  edge after reset.

5. What stays open
==================

- The partition's utilization (55.91%) and with it both levels'
  sign-off, open and failing with ``--release``.
- Flat ``func160`` setup -0.273 ns on a shift-mode scan input path.
- The gated-against-open comparison differs at the partitions'
  internal ``row_data`` after a burst's end or a reset in 7 of 34 runs.
- Top mutants 26 of 30, below release 3.0.2's 28 of 30 (each survivor
  accounted for above).
- The planted reset fault of the simulations with delays needs a new
  calibration on these layouts, and the scan shift with delays did not
  run in the release.
- As release 3.0.2: no glitch power, the SRAM addition as a mean figure
  on the clock pin, the workload's few pedestals and random data, thin
  160 MHz margins on the classes of section 10.3, no ATPG, no metal
  fill.
