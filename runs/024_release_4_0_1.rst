.. ---------------------------------------------------------------
.. 024_release_4_0_1.rst : release 4.0.1, two mends at the top
.. ---------------------------------------------------------------

=====================================================================
Run 024: release 4.0.1
=====================================================================

Release 4.0.1 mends two faults of release 4.0's top-level RTL and lays
the top out again. The partition's RTL, constraints and scripts are
release 4.0's.

1. Faults and mends
===================

A READ of ``LOST`` that waited in the queue counted frames removed
after it arrived. ``roc_ring_master`` counted a removal at the frame's
last bit, while the read took ``lost_count`` only at the head of the
queue, and removals do not enter the queue. The read of ``LOST`` for
node 0 now takes the count into its data field as it is queued
(``9027eb3``). The bench's ``ring_loop`` run, sign-off's bench included,
queues such a read behind a write for node 5 while a frame with ``lap``
set is removed and checks every frame on ``ring_out`` in its slot. With
the ring master of release 4.0 it fails:

::

   BENCH ERROR: t=115597.556 ns lost_order: slot at cycle 1112 carried ACK lap=1 dest=3 src=0 tag=5 addr=0008 data=0001, expected ACK lap=1 dest=3 src=0 tag=5 addr=0008 data=0000 at cycle 1112

and with the mend it passes at 7.1429 and 6.25 ns. It was first a run
of its own; sign-off's design check then refused a 13th bench run
("13 runs (at most 12)"), so the rounds moved into ``ring_loop``, and
the first clean clone's sign-off was stopped for it.

Asserting ``rst_n`` could cut a phase of a forwarded clock short. The
hubs cleared their dividers through the next state from ``reset_n``,
whose asynchronous clear from ``rst_n`` changed a divider flop's D input
at any time, and the partition gates' enable had ``~reset_n`` and the
asynchronously cleared ``busy`` and ``ped_wake`` among its terms. Each
hub now samples its reset stage into ``clock_run``, a register without
an asynchronous clear that rises at ``reset_n``'s edge, and only it
clears the dividers. The enable is ``burst_active | ped_wake[Q] |
~clock_run[Q]``, all three registers without an asynchronous clear
(``burst_active`` takes ``busy``'s next state). The hub taps hold
seven loads, so ``clock_run`` joins the hub's leaf branch (``74bc023``).

The assertion sweep (``assert_sweep``) drops ``rst_n`` at offsets
spanning a whole ``clk_core`` period around a rise in each of the four
divider states, in 10 ps steps, and measures every phase of the eight
forwarded clock bits. Its runs with delays judge the dividers' and the
hub gates' setup and hold inside the reset windows and excuse
``clock_run`` by name. On the layouts of ``27edcb5`` (release 4.0's
RTL, built with the new bench) and of the mended RTL:

=====================  ==========================  ===========================
Run                    Before: failing (dividers,  After: failing (clock_run
                       gates)                      excused)
=====================  ==========================  ===========================
slow, 7.1429 ns        402 (279, 123)              0 (214)
slow, 6.25 ns          395 (268, 127)              0 (220)
fast, 7.1429 ns        126 (83, 43)                0 (68)
fast, 6.25 ns          139 (90, 49)                0 (72)
=====================  ==========================  ===========================

Every failure before the mend is a setup violation, the word divider's
in states 00 and 10 and the column divider's in 00 and 11, where their
next state is 1, for example ``u_hub0.u_word_divider.u_flop setup
190/5 ps`` at step 187 (slow, 7.1429 ns). The shortest forwarded phase
was 7.136 ns and 6.244 ns in both designs, since the simulation's
checks only report. The sweep also showed setup violations at
``u_core_port.ped_wake[1]`` when ``rst_n`` falls: its next state comes
from registers that ``rst_n`` clears, as ``burst_active``'s does, so
both sample the assertion like ``clock_run`` and have a period to
settle; the reset window excuses them.

Top mutant 9 of the new sample (quarter 3's reset term stuck at 0)
survived sign-off's bench and ``make check-handshake``. ``make
gating-check`` now holds each hub's ``clk_core`` gate open while its
partition is in reset, and fails on a copy with that mutant planted
(``reset3`` in ``make check-gating-fault``: 34 of 36 runs, 18,851
errors).

2. Runs
=======

Run 024 is made of the runs below, all with 6 threads.

- The main build of ``74bc023`` (the mended RTL and the clock script;
  the bench without the ``LOST`` order rounds): ``make signoff``, then
  ``make check-gating-fault`` (of ``66d4dc4``'s checkers),
  ``make power-points``, ``make images``, ``make sim-xcheck-gates`` and
  ``make check-xcheck-gates-fault``.
- A clean clone placed beside the lock: ``make signoff
  SIGNOFF_FLAGS=--record`` of ``bfed85f``, then ``make release`` of
  ``22f45f2`` in the same clone (documents only in between).

The routed DEFs of both levels are the same in both builds (md5
``77747edd...`` for the top, ``3c193c6b...`` for the partition). The
first clean clone, of ``66d4dc4``, was stopped in the top's sign-off,
whose design check refused the 13th bench run.

3. Sign-off
===========

The clean clone's ``make signoff`` gave the verdicts below and renewed
``runs/signoff.csv``; every other check of both levels passed.

=============  ====================  ====================  ====================  ===============
Level          Setup, slow (ns)      Hold, fast (ns)       Recovery / removal    Verdict
               func / func160 /      all modes             (ns), func160 slow /
               shift                                       fast
=============  ====================  ====================  ====================  ===============
roc_partition  +0.797 / +0.351 /     +0.093                +0.753 / +0.246       OPEN (faults)
               +13.861
roc_top        +1.140 / +0.360 /     +0.072                +1.719 / +0.130       OPEN (levels)
               +13.784
=============  ====================  ====================  ====================  ===============

The partition's figures are release 4.0's (run 023); at the top setup
at 160 MHz gains 0.193 ns and removal loses 0.131 ns (from
``u_hub1.reset_n`` to a lane CRC register). Coverage: partition lines
100% and branches 97.9%, top 100% and 98.8%. Mutants: partition 30 of
30 and control 19 of 20; top 26 of 30 and control 18 of 20, on the
sample that the changed RTL draws. The top's survivors are 9 (quarter
3's reset term of the hub gate enable stuck at 0, caught by ``make
gating-check``), 21 (hub 2's ``clk_col`` gate enable held high, power
only, caught by ``make gating-check``), 24 (the core synchronizer's lost
reset, ``make prove-mutants``), 31 (the read control's stuck sum bit,
``make prove-survivors``), and among the control mutants 96 (``ped_req``
cut to one cycle, ``make check-handshake``) and 105 (a lane CRC's kept
load condition, ``make prove-survivors``). The bench's 12 runs took
45 s of a 40 s budget on the loaded machine (a note, not a failure).

Of the project's checks only ``check-utilization`` failed (``FAIL
utilization 55.91% against 54.0 +- 0.5 points``). Among those that
passed: ``check-flat-timing`` (top ``func`` +0.654 ns, ``func160``
+0.208 ns, ``shift`` +7.179 ns, hold +0.058 ns), ``check-insertion``
4.300 ns (shift 4.858 ns), ``check-skew`` 0.296 ns in a partition,
0.490 ns block-wide and 0.500 ns across crossings (both led by
``u_hub0.clock_run`` on its hub's leaf branch), ``reset-network``
5.370 ns of 5.99 and 1.603 ns of 1.42, ``check-scan-shift`` (16 chains),
``check-antenna`` (no marker), ``check-spares`` (worst register
226.6 um, top 179.8 um), ``check-spare-reach`` (the list rewritten at
``425cbbd``: 33 partition registers out of reach at 160 MHz, none of
the top's), ``check-handshake``, ``prove-mutants``, ``prove-survivors``,
``bench-grades`` and ``signoff-bench160``.

4. Gating and power
===================

``make check-gating-fault`` passed. On the clean sources ``make
gating-check`` gave "36 runs, 26 groups, 44797635 reads compared, no
checker error, hub gates closed in the idle window", and ``make
gating-compare`` 3 of 36 runs different at a partition's ``row_data``
after a reset (7 of 34 in release 4.0). The planted faults: ``staging``
28 runs in both checks, ``hub2`` 20 and 34, ``reset3`` 34 runs in the
group checkers. ``make sim-xcheck-gates``: "151 of 151 clock gates
clocked after reset, every enable known".

``make power-points`` passed, every goal met. The block's points
(typical unless stated): readout 99.76 / 114.68 mW at 140 / 160 MHz,
idle 3.11 / 3.52 mW, fast readout 126.24 / 145.10 mW, slow idle
2.56 mW, largest drop 0.509%. The partition's are release 4.0's
(23.18 / 26.67 mW readout, 0.0027 mW idle).

5. Release
==========

``make release`` in the clone, brought to ``22f45f2``, ended "release
failed: release:roc_partition release:roc_top check-views gatesim" in
71 min 16 s:

- ``SIGNOFF FAIL`` with ``--release`` at both levels (30 checks passed
  at each). The partition failed ``faults`` on the open utilization
  fault. The top failed ``levels`` and ``faults``, the latter on the
  release-only ``view_arc`` fault: "the command fails without the
  fault", since its clean copy runs the view check.
- ``make check-views``: "250 passed, 2 failed (tolerance 20 ps)". The
  two are ``array_ctl[23]`` setup at the slow corner in ``func`` and
  ``func160``, +0.0217 ns; the array outputs' setup differs by 13 to
  22 ps and their hold by 5 to 11 ps, the view being the optimistic
  side once each side's clock reconvergence credit is taken off.
  Release 4.0 was within 20 ps everywhere. The cause is not traced
  here (run 025 traces it); the item stands in ``signoff/pending``.
- ``make power-points``: "power-points passed", its summary "14 runs,
  every point in its mode and corner, partitions taken from their own
  runs", with figures equal to those of the main build's tables
  (``doc/power/`` at ``2e7f7af``).
- ``make gatesim``: 31 of 32 runs as expected. The four
  ``assert_sweep`` runs pass with 0 failing violations (``clock_run``
  excused 214, 220, 68 and 72 times; shortest forwarded phases
  7.134 ns at 7.1429 ns and 6.242 ns at 6.25 ns). The miss is
  ``slow.6.25.reset_plant`` ("183 violations, 9 by list, 174 by window,
  0 failing"), the planted reset fault calibrated on release 3.0's
  layout, as in release 4.0. The scan shift with delays: "16 of 16
  chains, 6924 bits checked, 0 violations" at both corners.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) gave "ci: 14
passed, 0 failed" on ``b7605e7``.

6. What stays open
==================

- The partition's utilization (55.91%) and with it both levels'
  sign-off, open, and failing with ``--release``.
- The view check at ``array_ctl[23]`` (+21.7 ps against 20 ps), and
  with it the top's ``view_arc`` fault with ``--release``.
- The planted reset fault of the simulations with delays needs a new
  calibration.
- The gated-against-open comparison differs at the partitions' own
  ``row_data`` after a reset in 3 of 36 runs.
- Top mutants 26 of 30 and control 18 of 20, each survivor accounted
  for in section 3.
- ``clock_run``, ``burst_active`` and ``ped_wake`` sample ``rst_n``'s
  fall and rest on a period of settling time; the power-up reset still
  excuses the dividers and gates in the simulations with delays, since
  their enable is unknown until the first edge.
- As release 4.0: no glitch power, the SRAM addition as a mean figure,
  the workload's few pedestals and random data, no ATPG, no metal fill.
