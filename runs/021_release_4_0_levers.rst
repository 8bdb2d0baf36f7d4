.. ---------------------------------------------------------------
.. 021_release_4_0_levers.rst : release 4.0's levers, one at a time
.. ---------------------------------------------------------------

=====================================================================
Run 021: release 4.0's power levers, one at a time
=====================================================================

Release 4.0 adds three power levers to release 3.0.2's RTL. Four
variants were built on the flow of commit ``b2a8d37``, each in a scratch
copy of that commit with its own build folder, and each adding one
lever to the one before. ``v0`` holds release 3.0.2's RTL, ``v1`` adds
whole bank words (lever 1), ``v2`` adds the hub clock gates on each
partition's three clocks (lever 2) and ``v3`` adds the group clock
gates of the partition and the top (lever 3), which makes it release
4.0. Every build and sign-off run used 4 threads, and no more than two
variants ran at a time. A partition took 6 to 8 s from synthesis to its
clock stage and 9 to 13 s more to its ECO, a top 41 to 99 s, a set of
point files 267 to 276 s and a sign-off power run 87 to 122 s.

Power is sign-off's own power check (``--only power``) at 140 MHz and
the typical corner, in the readout and idle windows of the top
testbench's ``workload`` run. The partition is ``u_partition0`` in that
run, and the block is the top's own power plus four times the
partition's figure of the same window, passed in as its macro power.
Every run folder named below lies under the variant's ``build/levers/``.

1. Method
=========

The power was measured on the routed layouts after the ECO stage,
because sign-off cannot judge an unrouted database. With a copy of the
partition's configuration whose DEF was the clock stage's, the power
check of ``v0`` stopped with "extraction found no routed net"
(``v0``, ``roc_partition.clock.readout``). Each variant was then routed
and measured with the committed configurations, which read the ECO
stage's DEF. The copies (``signoff/roc_partition.clock.toml`` and
``signoff/roc_top.clock.toml``) stay uncommitted in each variant's
folder and gave no figure. Cell area, utilization and setup slack in
section 2 are the clock stage's, as the flow printed them.

Lever 1 halves the bank writes (576 instead of 1,152 on banks 0 and 1
in the readout window), so ``v1`` to ``v3`` got new point files from
``make power-point-files``. The SRAM addition of a bank falls from
1.1218 to 1.1004 mW and that of the table stays at 0.2902 mW. The
point files of the three variants are identical. ``v0`` keeps release
3.0.2's committed point files, which equal those of ``28ff4e2``.

The partition's views for the top were to come from its placement in
every variant. With those views the top of ``v3`` stopped in global
routing (setup -0.662 ns in ``func160``, below the route script's floor
of -0.5 ns, on the partitions' ``scan_in`` pins), and the top of ``v2``
routed but kept 31 timing misses after its ECO (setup -0.170 ns in
``func160``). The measured tops of ``v2`` and ``v3`` were therefore built
again with the views of the partition's ECO stage, the flow's default.
The top of ``v2`` with placement views was measured as well, on its ECO
layout with the misses, to show how far the views move the top.

2. Figures of the variants
==========================

The figures of each variant are listed below. Clock power is sign-off's
clock figure with its share of the level's power in parentheses. At
the block it holds the top's own clock network only, since each
partition's clock is inside its macro figure. The block's cell area is
that of the top's own standard cells. Setup is the worst ``func160``
slack at the slow corner at the clock stage.

=======  ======================  =======  ======  ============  =============  =========  ===========  ======  ==========================================
Variant  Level                   Readout  Idle    Clock,        Clock,         Cell area  Utilization  Setup   Runs
                                 (mW)     (mW)    readout (mW)  idle (mW)      (um2)      (%)          (ns)
=======  ======================  =======  ======  ============  =============  =========  ===========  ======  ==========================================
v0       partition               28.380   4.666   2.383 (8.4%)  1.676 (35.9%)  149,410    53.98        +0.170  ``roc_partition.readout``, ``.idle``
v1       partition               24.609   4.733   2.316 (9.4%)  1.694 (35.8%)  162,959    53.75        +0.144  ``roc_partition.readout``, ``.idle``
v2       partition               24.609   0.0027  2.316 (9.4%)  0.0001         162,959    53.75        +0.144  ``roc_partition.readout``, ``.idle``
v3       partition               24.003   0.0027  2.228 (9.3%)  0.0002         164,924    53.99        +0.114  ``roc_partition.readout``, ``.idle``
v0       block                   ---      ---     ---           ---            ---        ---          ---     top not built (section 4)
v1       block                   ---      ---     ---           ---            ---        ---          ---     top not built (section 4)
v2       block                   106.19   5.18    2.449 (2.3%)  2.200 (42.5%)  159,230    87.50        +0.345  ``roc_top.eco_views.readout``, ``.idle``
v3       block                   102.99   3.07    2.355 (2.3%)  1.640 (53.4%)  155,474    87.40        -0.037  ``roc_top.eco_views.readout``, ``.idle``
v2       block, placement views  108.26   5.17    3.750 (3.5%)  2.192 (42.4%)  179,108    88.01        -0.580  ``roc_top.place_views.readout``, ``.idle``
v3       block, placement views  ---      ---     ---           ---            183,570    88.12        -1.235  ``roc_top.place_views/clock``
=======  ======================  =======  ======  ============  =============  =========  ===========  ======  ==========================================

The partition of ``v2`` is that of ``v1``, since lever 2 changes the top
alone, and its routed DEF is the same file. The routed partition of
``v0`` equals release 3.0's byte for byte (SHA-256 ``5a801e62...``), and
its figures are run 020's (28.38 and 4.67 mW). In every run the top
counted each partition at exactly the partition's own figure. After the
ECO the ``func160`` slow setup slack is +0.212, +0.157, +0.157 and
+0.189 ns at the partition of ``v0`` to ``v3``, and +0.292 and
+0.132 ns at the top of ``v2`` and ``v3``.

3. Savings of the levers
========================

Each lever's saving is the difference between its variant and the one
before, in mW. A negative figure is a saving. The last two columns give
the change of the partition's cell area and clock-stage setup slack.

=====  =================  =========  =========  =======  ======  =========  ======  ==============================
Lever  Change             Partition  Partition  Block    Block   Cell area  Setup   Variants compared
                          readout    idle       readout  idle    (um2)      (ns)
=====  =================  =========  =========  =======  ======  =========  ======  ==============================
1      whole bank words   -3.771     +0.067     ---      ---     +13,549    -0.026  ``v1`` less ``v0``
2      hub clock gates    0.000      -4.730     ---      ---     0          0.000   ``v2`` less ``v1``
3      group clock gates  -0.606     +0.000     -3.199   -2.105  +1,965     -0.030  ``v3`` less ``v2`` (ECO views)
=====  =================  =========  =========  =======  ======  =========  ======  ==============================

Lever 1 takes 4.58 mW off the partition's SRAMs at readout (18.20 to
13.62 mW) and adds 0.81 mW of logic, against the 4.4 mW estimated in
the Specification, section 12.7. Lever 2 leaves readout untouched and
stops the whole partition at idle, so only its leakage (2.7 uW) is
left, more than the 3.0 to 3.5 mW estimated. Lever 3 saves 0.61 mW a
partition at readout, below the 0.9 to 1.5 mW estimated, and 0.78 mW
of the top's own power at readout and 2.11 mW at idle, against 1.2 and
2.1 mW estimated. At the top it removes 3,756 um2 of cells and costs
0.38 ns of ``func160`` slack at the clock stage (0.16 ns after the
ECO).

4. What failed or was not measured
==================================

- The top of ``v0`` and ``v1`` cannot be built on this flow. Its clock
  stage stops at once because a partition clock pin of hub 0 hangs on
  the ungated ``clk_core``, and the release 4.0 clock script expects a
  hub gate in front of every partition clock pin. The block figures of
  ``v0`` and ``v1`` and the block savings of levers 1 and 2 are
  therefore not measured. Since the top's RTL is the same in ``v0`` and
  ``v1``, lever 1 should save about 4 x 3.77 = 15.1 mW of the block at
  readout. Run 020's own top power (7.49 mW at readout, 5.17 mW at idle)
  with ``v1``'s partition gives about 105.9 and 24.1 mW for ``v1``'s
  block, so lever 2 would save about 18.9 mW of the block at idle.
  These are estimates, not runs.
- Lever 1 grows the outline that the flow solves from the netlist. The
  partition becomes 1366.08 x 597.24 um (815,878 um2), above the goal of
  770,000 to 790,000 um2, and the block 5624.16 x 703.08 um
  (3,954,234 um2), above its goal of 3,720,000 to 3,880,000 um2.
- With the hub gates, ``clk_core`` of ``u_partition0`` does not toggle
  in the idle window. Sign-off's period items still pass, since they
  read the testbench's fifth partition, which no hub gate reaches. The
  measured copy's clock check of ``make power-summary`` fails on every
  idle run of ``v2`` and ``v3`` ("clk_core does not toggle in the
  window", found by calling its period reader on ``v3``'s idle run). It
  needs a rule for a gated partition before ``make power-points`` can
  pass on release 4.0.
- The partition's views move the top's own power. The top of ``v2``
  draws 9.82 mW at readout with placement views and 7.75 mW with ECO
  views, a difference larger than lever 3's saving at the top.
- Not run: the static drop, the 160 MHz points and the fast and slow
  corners. Sign-off counts no glitch power.

5. What followed
================

The levers went into the release with four changes, each judged the
same way on the main build (sign-off's power check on the routed
layouts, 140 MHz, typical):

- A clock gate on the partition's ``ratio`` register, enabled where the
  working copy differs from it and at the first edge after reset
  (``a7403c0``): the partition at readout fell from 24.003 to 23.773 mW.
  The routed layout before it gave the block 102.99 mW at readout and
  3.07 mW at idle, the partition 0.0027 mW at idle.
- A full flag per holding register in place of its pair and address
  (``7b2a24a``), 31 flops fewer, for the area of section 4.
- Release 3.0's partition outline held (``0bbb516``): the solved
  outline broke the die-area goals, as section 4 gives.
- Each top group gate's registers buffered ahead of the tree builder
  (``bd5034e``): with trees of their own behind the gates, the working
  copy's registers came 0.59 ns after their branch's others, over
  sign-off's 0.5 ns for registers on port paths (the first whole pass
  of run 022 failed ``clocks`` on it); now every gate's registers lie
  within 0.06 ns of their branch's.

Run 022 gives the figures of the frozen RTL.
