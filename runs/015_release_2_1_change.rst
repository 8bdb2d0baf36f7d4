.. ---------------------------------------------------------------
.. 015_release_2_1_change.rst : release 2.1 change and first sign-off
.. ---------------------------------------------------------------

==============================================
Run 015: release 2.1, BURST tail in metal only
==============================================

Release 2.1 makes ``BURST`` fall one ``clk_col`` cycle later
(Specification, section 9) by joining one spare flop, one ``nor2_2``
and one ``inv_4`` of each quarter's array-control group on a copy of
release 2.0's routed top after its ECO stage. This run built the change
and judged it in the working checkout, from release 2.0's layouts
(the routed DEFs byte for byte those of runs 012 and 014), with 6
threads. The steps are given below.

=====  ================================================  ==================================================
Step   Command                                           Result
=====  ================================================  ==================================================
1      ``make synth-roc_top_burst``                      patched RTL synthesized: 6,160 top cells (release
                                                         2.0: 6,151), the tail flops and the OR under the
                                                         spare cells' own names
2      ``make change-roc_top_burst``                     first with the routing layers cut to Metal3:
                                                         the router redrew every net of the top, 33,504
                                                         violations left (stopped); then with release
                                                         2.0's layers: 28 pins joined, 38 nets rerouted, no
                                                         cell added, removed, moved or resized, 0 router
                                                         markers, 0 antenna violations, 30 s; a second run
                                                         gave the same DEF byte for byte
3      ``signoff run ... --only frozen``                 ``frozen`` failed 9 layers with ``layers`` naming
                                                         the nine changed masks: the key names the layers
                                                         kept. With the top metals listed, 12 of 12 passed
4      ``make sim-bench`` on release 2.0's RTL with the  workload, burst_tail and tail_reset fail at the
       release 2.1 bench (``SIM_ROOT`` a copy with the   tail check: "array_ctl quarter 0: cycle after the
       bench patch alone)                                last row of burst 0: lines 000000, expected
                                                         100000"
5      ``signoff run signoff/roc_top_burst.toml``        32 checks passed, ``record`` failed: the run table
                                                         had no row for ``roc_top_burst`` (14 min 7 s)
6      the same with ``--record``                        ``SIGNOFF PASS``, the row written (section 1)
7      release 2.1's project checks (``BURST_CHECKS``)   every check passed (section 2)
=====  ================================================  ==================================================

The project's own simulations first showed no tail at all on the
patched RTL: the kit's model of ``sg13g2_sdfrbpq_1`` takes its reset
through the delayed net of a timing check, which Verilator leaves
undriven, so the used spare flop stayed in reset, and the unchanged
release 2.0 bench passed on the patched RTL. The patched bench brings a
plain model of that cell, which ``tools/sim.mk`` takes from a copy of
the sources; sign-off's bench builds kit cells from Liberty and saw the
tail from the start.

1. Verdicts
===========

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 40 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  bench        15 of 15 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  mutants      3 of 3 items passed, 612 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 162 s
           note: 1 faults are planted only at a release
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=6160 ... wire_length_um=1.0562e+06 power_mw=26.084 period_ns=7.1429
     setup_slack_ns=0.73286 hold_slack_ns=0.061261 timed_endpoints=10256 ...
   SIGNOFF PASS roc_top_burst: 32 passed; not applicable: rebuilt, record

The run took 14 min 10 s with ``-j 6``. The other 24 checks (structure,
crossings, placement, macros, grid, routing, antenna, drc, lvs, power,
ir, gatesim, the timing groups and the rest) passed as well. The
coverage run found no line or branch in the used cells' wrapper, and
the mutant draw put one mutant on its nets (``u_spare_array0.burst_idle``
stuck at 0), which ``test=tail_reset`` caught; mutants 93.3% of all
(28 of 30), control 90.0%.

2. Project checks on the changed top
====================================

=======================  =================================================================
Check                    Result
=======================  =================================================================
insertion                PASS, 4 more ``clk_col`` sinks than release 2.0
skew                     PASS, crossings 0.243 ns slow (release 2.0: 0.243 ns)
flat timing              PASS
path report              PASS; the tail flops' paths: hold +0.590 ns slow, +0.218 ns fast
                         (``u_spare_array3.u_flop0/Q`` to ``array_ctl[5]``'s register)
clock slew               not applicable: no SDC limits the clock network's slew
reset four-state check   BENCH PASS, 3,524 samples, ``array_ctl`` known after reset
scan shift               16 chains, 6,070 registers, BENCH PASS; 4 registers outside every
                         chain, the tail flops (6,070 of 6,074 scan flops in function use)
TopMetal2 spacing        PASS
stricter antenna deck    no marker
spare cells              every item passed; nets that a used cell joins at 7 loads at most
                         (limit 8), every other net at 7, spare ties at 8
masks                    Metal1 to Metal5 and Via1 to Via4 differ, exactly the expected nine
=======================  =================================================================

3. Joins
========

The figures below are the flow's own (``make figures-roc_top_burst``,
one session a stage and corner, own extraction), quarter 0; the other
quarters differ by a few per cent. Delays are from the driver's input
to its output.

==============================  ===============  ===============  ===============  ===============
Figure, quarter 0               Slow, before     Slow, after      Fast, before     Fast, after
==============================  ===============  ===============  ===============  ===============
decision net wire, loads        1,529 um, 2      1,674 um, 4      as slow          as slow
decision net load               237 fF           314 fF           188 fF           254 fF
leaf net load                   25 fF            32 fF            26 fF            33 fF
reset net load                  47 fF            60 fF            45 fF            57 fF
leaf wire, loads                59 um, 6         91 um, 7         as slow          as slow
reset net wire, loads           240 um, 5        283 um, 6        as slow          as slow
decision driver (``inv_4``)     0.478 ns         0.641 ns         0.137 ns         0.182 ns
leaf driver                     0.141 ns         0.146 ns         0.056 ns         0.058 ns
reset driver                    0.315 ns         0.375 ns         0.120 ns         0.141 ns
OR (``nor2_2``, ``inv_4``)      ---              0.313 ns         ---              0.116 ns
==============================  ===============  ===============  ===============  ===============

The slacks of each line register and tail flop are given below, in ns
(line register before and after, tail flop after).

=======  ======  ====================  ==================  ==================  ==================
Quarter  Corner  Setup                 Hold                Recovery            Removal
=======  ======  ====================  ==================  ==================  ==================
0        slow    24.86, 24.28, 24.47   2.16, 0.61, 2.56    3.20, 3.11, 3.11    2.72, 2.80, 2.80
0        fast    27.09, 26.87, 26.96   0.71, 0.22, 0.84    5.44, 5.41, 5.41    1.04, 1.06, 1.07
1        slow    24.89, 24.34, 24.52   2.14, 0.61, 2.52    3.51, 3.41, 3.41    2.44, 2.53, 2.53
1        fast    27.13, 26.93, 27.01   0.68, 0.22, 0.79    5.57, 5.53, 5.53    0.93, 0.96, 0.96
2        slow    26.14, 25.77, 25.96   1.08, 0.61, 1.26    3.17, 3.09, 3.09    2.75, 2.82, 2.82
2        fast    27.53, 27.39, 27.47   0.34, 0.22, 0.39    5.40, 5.37, 5.37    1.08, 1.11, 1.11
3        slow    26.14, 25.75, 25.93   1.06, 0.60, 1.28    3.39, 3.32, 3.32    2.54, 2.59, 2.59
3        fast    27.52, 27.36, 27.44   0.34, 0.22, 0.42    5.49, 5.46, 5.46    1.00, 1.02, 1.02
=======  ======  ====================  ==================  ==================  ==================

The line register's hold slack is now set by the tail flop's short path
on the same leaf. Setup has over 24 ns of the 28.57 ns ``clk_col``
period in hand, so the joins' cost does not reach the block's worst
paths.

4. Release 2.0 against release 2.1
==================================

Sign-off's figures of ``roc_top`` (release 2.0, run 014) and
``roc_top_burst`` (this run):

================================  ==============  ==============
Figure                            Release 2.0     Release 2.1
================================  ==============  ==============
Setup slack, slow                 +0.733 ns       +0.733 ns
Hold slack, fast                  +0.061 ns       +0.061 ns
Timed endpoints                   10,240          10,256
Cells placed, area                11,047,         11,047,
                                  166,999 um2     166,999 um2
Synthesized cells                 6,151           6,160
Wire length                       1,055,205 um    1,056,171 um
Vias                              74,717          74,782
Power, clock power (typical)      26.076,         26.084,
                                  2.247 mW        2.249 mW
IR drop                           0.26%           0.26%
Mutants, all and control          93.3%, 85.0%    93.3%, 90.0%
================================  ==============  ==============

5. Not checked
==============

The clock network's slew is limited by no SDC, so the project's clock
slew check has nothing to judge on the used flops' clock pins
(sign-off's electrical check holds them to Liberty). The bench's
earliest START after a burst was found within one ``clk_ring`` cycle at
one ring phase and seed; a tail that overlaps the next burst's rise
cannot happen (bursts stand at least 42 ``clk_col`` cycles apart) and is
not exercised. No ATPG was run for the tail flops and the OR, which
scan cannot reach.
