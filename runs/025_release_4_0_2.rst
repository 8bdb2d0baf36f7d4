.. ---------------------------------------------------------------
.. 025_release_4_0_2.rst : release 4.0.2, the top's view within 20 ps
.. ---------------------------------------------------------------

=====================================================================
Run 025: release 4.0.2
=====================================================================

Release 4.0.2 changes release 4.0.1's routed top in its ECO stage, so
that the hand-off timing view agrees with the block's flat timing
within 20 ps again. The RTL, constraints, partition and every stage of
the top up to routing are release 4.0.1's (run 024).

1. Miss and cause
=================

On release 4.0.1's layout ``make check-views`` gave "250 passed, 2
failed (tolerance 20 ps)": ``array_ctl[23]`` setup at the slow corner
in ``func`` and ``func160``, +0.0217 ns (view 14.2052 ns less its credit
0.0040 ns against block 14.3869 ns less 0.2074 ns). Every port group
timed through a hub's clock mux had moved against release 4.0 (array
21.7, ADC 18.5, forwarded clocks 13.6, lanes 11.0 ps at most).

The two sides' paths to ``array_ctl[23]``, stage by stage, differ at one
cell: the first pad cell of quarter 3's ``clk_col`` branch
(``clock_pad_24``, a ``dlygate4sd3_1``) takes 0.6388 ns flat and
0.5914 ns (0.6210 ns derated) in the session that writes the view,
because its input transition is 0.129 ns flat against 0.095 ns there.
That transition is the output of ``u_hub3.u_col_mux.u_mux``, whose
select ``S`` carries ``test_mode``. Flat timing gives ``S`` a transition
of 1.737 ns, the view's session none, since it gives the driver of a
held net no edge. Static timing counts the held select's arc into the
mux output's transition: with ``set_disable_timing -from S -to X`` on
the mux in a scratch session the flat transition falls to 0.094 ns and
the launch arrival by 18.1 ps.

The slow edges come from the ``test_mode`` distribution: the port
buffer ``u_in_test_mode`` and five cells behind it (``rebuffer68`` to
``rebuffer72``). At placement the five were ``buf_4``, ``inv_2`` and
``inv_4`` cells; the timing repair after the clock tree, which sees
``test_mode`` held and so no slack to keep, sized them down for area to
``buf_1``, ``inv_1`` and ``inv_2``.

2. Mend
=======

Two ways were tried on the main build, each judged by sign-off's
timing alone (``signoff run --only timing``) and ``make check-views`` on
that run's parasitics:

- Holding the six cells through the repairs after the clock tree (the
  top laid out again from the clock stage): 252 of 252 within 20 ps,
  worst 9.0 ps, but the repair then took other paths elsewhere and
  the top's ``func160`` setup fell from +0.360 to +0.135 ns
  (``u_core_port.ped_data[6]`` to partition 3). Not taken.
- Sizing the five cells behind the port buffer to strength 4 in the
  ECO stage on the routed top, and holding them through its repair
  (``dcabf57``): 252 of 252, worst 9.4 ps, top ``func160`` setup
  +0.380 ns. Taken. The port buffer stays, since it sits in its fenced
  place at the centre and a larger cell there overlapped
  ``u_in_scan_en`` in the first try.

The ECO stage reported "2 cells added, 8 resized, 261 moved, 0
removed; 521 nets touched, 518 wires destroyed" and no router marker:
its hold repair is release 4.0.1's (2 added, 3 resized) and five cells
are the ``test_mode`` ones. The hubs' select pins then see 0.20 to
0.67 ns (flat, slow corner, against 0.20 to 1.74 ns), and the held
select still adds 5.5 ps to ``array_ctl[23]``'s launch clock.

3. Runs
=======

Run 025 is made of the runs below, all with 6 threads.

- The main build of ``dcabf57`` and ``a6a27e0``: the ECO stage, ``signoff
  run signoff/roc_top.toml --only timing``, ``make check-views`` on its
  parasitics, ``make spare-reach``, ``make spare-map`` and ``make
  images``.
- A clean clone of ``a6a27e0`` placed beside the lock: ``make signoff
  SIGNOFF_FLAGS=--record`` (60 min), then ``make release`` in the same
  clone.

The routed DEFs of both levels are the same in both builds (md5
``b2d8ba42...`` for the top, ``3c193c6b...`` for the partition, which
is release 4.0's).

4. Sign-off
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
roc_top        +1.059 / +0.380 /     +0.072                +1.731 / +0.133       OPEN (levels)
               +13.787
=============  ====================  ====================  ====================  ===============

The partition's figures are release 4.0's. At the top ``func`` setup
moves from +1.140 to +1.059 ns (``scan_in[1]`` to partition 0's chain
head) and ``func160`` from +0.360 to +0.380 ns. Coverage: partition
lines 100% and branches 97.9%, top 100% and 98.8%. Mutants: partition
30 of 30 and control 19 of 20; top 26 of 30 and control 19 of 20, the
same draw as release 4.0.1's release clone. The top's survivors are 9
(quarter 3's reset term of the hub gate enable stuck at 0, caught by
``make gating-check``), 21 (hub 2's ``clk_col`` gate enable held high,
power only, caught by ``make gating-check``), 24 (the core
synchronizer's lost reset, ``make prove-mutants``), 31 (the read
control's stuck sum bit, ``make prove-survivors``) and the control
mutant 105 (a lane CRC's kept load condition, ``make prove-survivors``).

Of the project's checks only ``check-utilization`` failed (``FAIL
utilization 55.91% against 54.0 +- 0.5 points``). Among those that
passed: ``check-flat-timing`` (top ``func`` +0.634 ns, ``func160``
+0.188 ns, ``shift`` +7.183 ns, hold +0.058 ns), ``check-insertion``
4.297 ns (shift 4.866 ns), ``check-skew`` 0.296 ns in a partition,
0.481 ns block-wide and 0.486 ns across crossings (both led by
``u_hub0.clock_run``), ``reset-network`` 5.370 ns of 5.99 and 1.603 ns
of 1.42, ``check-scan-shift`` (16 chains), ``check-antenna`` (no
marker), ``check-spares`` (top's worst register 179.8 um, 7 loads at
most), ``check-spare-reach`` (33 partition registers out of reach at
160 MHz, none of the top's; the committed list with the run's name
changed), ``check-handshake``, ``prove-mutants``, ``prove-survivors``,
``bench-grades`` ("every run passed") and ``signoff-bench160``.

The gating checks simulate the RTL, which is release 4.0.1's, and were
not run again; their figures are run 024's.

5. Release
==========

``make release`` in the clone ended "release failed: release:roc_partition
release:roc_top gatesim" in 62 min:

- ``SIGNOFF FAIL`` with ``--release`` at both levels. The partition
  (30 checks passed) failed ``faults`` on the open utilization fault.
  The top (31 passed) failed ``levels`` alone; its ``faults`` passed 18
  of 18, the release-only ``view_arc`` fault among them, whose clean
  copy runs the view check.
- ``make check-views``: "252 passed, 0 failed (tolerance 20 ps)", the
  largest difference +0.0094 ns (``array_ctl[23]`` setup, slow corner,
  ``func`` and ``func160``), the same table as the main build's.
- ``make power-points``: "power-points passed", its summary "14 runs,
  every point in its mode and corner, partitions taken from their own
  runs". The block's points (typical unless stated): readout 99.76 /
  114.68 mW at 140 / 160 MHz, idle 3.11 / 3.53 mW, fast readout
  126.24 / 145.10 mW, slow idle 2.56 mW, largest drop 0.510% (readout
  at 160 MHz, fast); each within 3.4 uW of release 4.0.1's. The
  partition's are release 4.0's. ``doc/power/`` holds this run's
  tables.
- ``make gatesim``: 31 of 32 runs as expected. The four
  ``assert_sweep`` runs pass with 0 failing violations; the shortest
  forwarded phases are 7.089 ns at 7.1429 ns and 6.197 ns at 6.25 ns
  at the slow corner (7.092 and 6.200 ns in release 4.0.1), 7.134 and
  6.242 ns at the fast corner. The miss is ``slow.6.25.reset_plant``
  ("184 violations, 8 by list, 176 by window, 0 failing"), the planted
  reset fault calibrated on release 3.0's layout, as in releases 4.0
  and 4.0.1. The scan shift with delays: "16 of 16 chains, 6924 bits
  checked, 0 violations" at both corners.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) gave "ci: 14
passed, 0 failed" on ``a6a27e0``.

6. What stays open
==================

- The partition's utilization (55.91%) and with it both levels'
  sign-off, open, and failing with ``--release``.
- Flat timing still counts the held ``test_mode`` select's transition
  into each divided clock (5.5 ps on ``array_ctl[23]``'s launch clock),
  which the view leaves out.
- The planted reset fault of the simulations with delays needs a new
  calibration.
- The gated-against-open comparison differs at the partitions' own
  ``row_data`` in 3 of 36 runs (run 024), each after a reset that cuts
  a row read short, as the Interface's section 7 allows.
- Top mutants 26 of 30 and control 19 of 20, each survivor accounted
  for in section 4.
- As release 4.0.1: ``clock_run``, ``burst_active`` and ``ped_wake``
  sample ``rst_n``'s fall; no glitch power, the SRAM addition as a mean
  figure, the workload's few pedestals and random data, no ATPG, no
  metal fill.
