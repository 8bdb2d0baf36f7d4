.. ---------------------------------------------------------------
.. 013_metal_trial.rst : metal-only trial on release 2.0's top
.. ---------------------------------------------------------------

==========================================
Run 013: metal-only trial on release 2.0
==========================================

Release 2.0 places spare-cell groups in the base layers of ``roc_top``
so that a later change can be made in the metal layers alone. This run
tries one such change on a copy of release 2.0's routed top after its
ECO stage (``build/roc_top/eco/roc_top.odb``). Two spare inverters are
put in series into a lane register's D input, and a spare flop is
joined to that register's clock leaf, reset and output as a shadow
copy. The function of the block is kept, and no cell is added,
removed, moved or resized. The trial is a test of the base layout, not
a release. The runs were made in the working checkout at ``caa2483``
with the trial's files added, with 4 threads for the flow and
``-j 4`` for sign-off, and repeated on release 2.0's commit
(``d1aef5b``): ``make trial-metal`` gave the same figures file byte for
byte and ``make signoff-trial-metal`` the same verdict. The trial's
files (``flow/roc_top_trial``, ``signoff/roc_top_trial.toml`` and the
two make targets) left the main line with release 2.1, whose change
covers the same steps (run 015); they build from release 2.0's commit.

The commands and their results are given below. The sign-off target
runs ``signoff run signoff/roc_top_trial.toml --only frozen,timing
--out build/signoff/roc_top_trial -j 4``.

=====  ===========================================  =================================================
Step   Command                                      Result
=====  ===========================================  =================================================
1      ``make gds-roc_top THREADS=4``               release 2.0 rebuilt to GDS at both levels; the
                                                    top's ECO stage had nothing to repair
2      ``make trial-metal THREADS=4``               6 pins joined, 9 nets routed again, no router or
                                                    antenna violation, no cell changed
3      ``make signoff-trial-metal THREADS=4``       ``SIGNOFF FAIL``: frozen ``clock_tree`` found the
                                                    new sink, before ``frozen.except`` named it
4      ``make signoff-trial-metal THREADS=4``       ``SIGNOFF PARTIAL``: frozen and the 8 timing
                                                    checks pass
5      ``signoff run signoff/roc_top.toml``         release 2.0's own timing, for comparison
       ``--only frozen,timing``
       ``--out build/signoff/roc_top_base_timing``
=====  ===========================================  =================================================

1. The change
=============

The change stage (``flow/roc_top_trial/change.tcl``) takes the pair of
a quarter 0 group (``u_spare_q0_*``) and a slice 0 lane register whose
outlines lie closest. ``u_spare_q0_left`` and
``u_framer_slice0.lane_data[7]`` are 2.40 um apart. The next pair,
``u_spare_q0_centre`` and ``lane_data[49]``, is 3.78 um apart
(``build/roc_top_trial/change/reports/nearest.tsv``).

The pin joins are given below (``reports/joins.tsv`` in the same
folder). ``_05317_`` is the group's tie-low net of its inverters,
``_00655_`` that of its flops and ``_00656_`` its tie-high net.

===================================  ===========  =======================================  =============================
Pin                                  Net before   Net after                                Driver after
===================================  ===========  =======================================  =============================
``u_spare_q0_left.u_inv0/A``         ``_05317_``  ``_00761_``                              ``_05629_/Y`` (a22oi_1)
``u_spare_q0_left.u_inv1/A``         ``_05317_``  ``_05342_``                              ``u_inv0/Y``
``lane_data[7]/D``                   ``_00761_``  ``_05318_``                              ``u_inv1/Y``
``u_spare_q0_left.u_flop0/CLK``      ``_00655_``  ``clknet_leaf_1_clock_word_leaf_0_net``  ``clkbuf_leaf_1_...`` (buf_4)
``u_spare_q0_left.u_flop0/RESET_B``  ``_00656_``  ``net290``                               ``rebuffer290/X`` (buf_1)
``u_spare_q0_left.u_flop0/D``        ``_00655_``  ``u_out_lane_data_7_net``                ``lane_data[7]/Q``
===================================  ===========  =======================================  =============================

The flop keeps SCD and SCE on its tie-low net, and its Q stays open.
Its clock leaf is the one that clocks ``lane_data[7]``, and its reset
net is that register's, driven from quarter 0's hub reset.

The stage opened an incremental global route, cleared dont_touch on the
two inverters, the flop and the edited nets, made the joins, destroyed
the wires of the 9 nets whose pins changed (7 had wires, the inverters'
outputs none), closed the global route and ran the detailed router. The
router left no violation and ``check_antennas`` found none. The
stage's own check found no cell added, removed, resized or moved, fill
included, and the dont_touch flags were set again after the route. A
second run gave the same database and DEF byte for byte.

2. Loads and wire
=================

The loads and the routed wire of every touched net are given below
(``reports/nets.tsv``).

==============================================  ============  ===========  ===========  ==========
Net                                             Loads before  Loads after  Wire before  Wire after
                                                                           (um)         (um)
==============================================  ============  ===========  ===========  ==========
``clknet_leaf_1_clock_word_leaf_0_net`` (leaf)  7             8            64.98        96.72
``net290`` (reset)                              7             8            88.30        112.52
``u_out_lane_data_7_net`` (lane Q)              2             3            69.98        93.98
``_00761_`` (D driver to ``u_inv0``)            1             1            68.05        85.81
``_05342_`` (``u_inv0`` to ``u_inv1``)          0             1            0.00         1.44
``_05318_`` (``u_inv1`` to D)                   0             1            0.00         14.66
``_05317_`` (tie low, gates)                    8             6            47.28        43.82
``_00655_`` (tie low, flops)                    8             6            41.91        39.97
``_00656_`` (tie high)                          2             1            26.00        25.68
==============================================  ============  ===========  ===========  ==========

The clock leaf and the reset net, which the flow had repaired to 7
loads, now carry 8, Liberty's limit. Sign-off's fanout report lists
``clkbuf_leaf_1_clock_word_leaf_0_net/X`` at fanout 8 against a limit
of 8 (slack 0), where release 2.0's worst net had fanout 7. The added
wire is 31.7 um on the leaf, 24.2 um on the reset net, 24.0 um on the
lane Q net and 33.9 um on the D input (68.05 um before, 101.91 um over
the three nets after).

3. Delay of the joins
=====================

The figures below come from ``flow/roc_top_trial/figures.tcl``, run
by ``make trial-metal`` on the start and changed databases, one corner
a session, in the functional mode, with the flow's extraction
(``eco_extract``, capacitance times 1.12 at the slow corner). They are
in ``build/roc_top_trial/change/reports/figures.tsv``.

The loaded drivers at the slow corner are given below. The delays of
the buffers and the register run from a rising input to a rising
output, and that of ``_05629_`` along the lane register's worst setup
path.

=========================  ==========  ==========  ===================  ============  ===========
Join                       Wire added  Load added  Loaded driver        Delay before  Delay after
                           (um)        (fF)                             (ns)          (ns)
=========================  ==========  ==========  ===================  ============  ===========
D input (spare pair)       33.9        15.1        ``_05629_`` a22oi_1  0.391         0.558
Clock leaf                 31.7        7.2         ``clkbuf_leaf_1``    0.177         0.187
                                                   buf_4
Reset                      24.2        7.4         ``rebuffer290``      0.376         0.409
                                                   buf_1
Shadow D (lane Q)          24.0        7.7         ``lane_data[7]``     0.393         0.443
                                                   CLK to Q
=========================  ==========  ==========  ===================  ============  ===========

The two inverters take 0.180 ns from the driver's output to the second
inverter's output. The lane register's D arrival on the path from
``u_framer_control.header_strobe`` rises from 8.922 to 9.268 ns
(+0.347 ns) at the slow corner and by 0.132 ns at the fast one. The
leaf buffer's output slew rises from 0.071 to 0.081 ns and the reset
buffer's from 0.329 to 0.374 ns. The clock arrival at the lane
register, and at the six other registers of that leaf, is 9.7 ps later.

Finding S4 of the release 2.0 review estimates a 300 um join at
0.173 fF/um (52 fF), a nand2_1 spare slowed by about 0.3 ns and the
loaded driver by 0.2 to 0.35 ns at the slow corner (Design Review,
section 1.6, row S4). The joins of this trial are 24 to 34 um
long, about a tenth of the estimate's length, and add 7 to 15 fF. Their
wire adds 0.10 to 0.20 fF/um at the slow corner (4.3 fF over 31.7 um
on the leaf, 2.4 fF over 24.2 um on the reset net, 4.9 fF over 24.0 um
on the Q net), which brackets the estimate's 0.173 fF/um. The loaded
clock, reset and Q drivers slow by 10 to 50 ps, well under the
estimate, which is for about seven times their added load.

The D driver is the exception. The first inverter's input
(``sg13g2_inv_4``, 10.6 fF in Liberty) is four times the register's D
pin (2.6 fF), so ``_05629_`` carries twice its former load and slows
by 0.167 ns, about 11 ps per fF. At that rate, which was not measured
beyond 30 fF, a 52 fF join on such a driver would cost about 0.57 ns,
more than the estimate's 0.35 ns. Here most of the D path's 0.347 ns
comes from the spare gates and the inverter's input, not from the wire.

4. Slack
========

The slack of the lane register and of the spare flop in the functional
mode is given below, from the trial's own sessions and from the
sign-off runs of step 5 (before) and step 4 (after), in ns. The
spare flop has no timed end before the change.

==========================  ==================  ==================  ==================  ==================
End and check               Own, slow           Own, fast           Sign-off, slow      Sign-off, fast
==========================  ==================  ==================  ==================  ==================
``lane_data[7]/D`` setup    8.453 to 8.225      12.025 to 11.919    8.510 to 8.298      12.026 to 11.929
``lane_data[7]/D`` hold     1.157 to 1.338      0.388 to 0.469      1.167 to 1.368      0.395 to 0.481
``lane_data[7]`` recovery   4.700 to 4.659      6.025 to 6.010      4.757 to 4.719      6.052 to 6.038
``lane_data[7]`` removal    1.383 to 1.419      0.521 to 0.533      1.383 to 1.418      0.527 to 0.538
``u_flop0/D`` setup         13.280              13.772              13.287              13.775
``u_flop0/D`` hold          0.596               0.205               0.599               0.207
``u_flop0`` recovery        4.659               6.010               4.718               6.038
``u_flop0`` removal         1.419               0.533               1.418               0.539
==========================  ==================  ==================  ==================  ==================

The heavier lane Q net also moves the lane output ``lane_data[7]``
against its budget at the pin: setup at the slow corner falls from
4.410 to 4.333 ns and hold at the fast corner rises from 0.168 to
0.195 ns (sign-off). The block's worst slack is unchanged: +0.733 ns
setup and +0.061 ns hold in sign-off, in both runs. The own sessions
read the lane register's setup 57 ps (before) and 73 ps (after) below
sign-off, and agree with it within 75 ps throughout.

5. Sign-off
===========

The first sign-off run failed on the new clock sink, as intended.

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 15 s
           fail clock_tree: 1 changes: u_spare_q0_left.u_flop0 (was on u_spare_q0_left.u_tie_low0.L_LO, is on clkbuf_leaf_1_clock_word_leaf_0_net.X)

With ``u_spare_q0_left.u_flop0`` under ``frozen.except`` and its reason,
the second run gave the following.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 18 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  parasitics   3 of 3 items passed, 24 s
   PASS  electrical   19 of 19 items passed, 24 s
   PASS  slack        48 of 48 items passed, 24 s
           note: timed by the project's Liberty views as given, not flat: roc_partition
   PASS  corners      12 of 12 items passed, 24 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  clocks       43 of 43 items passed, 84 s
   PASS  constrained  19 of 19 items passed, 84 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 84 s
   PASS  sdc          21 of 21 items passed, 85 s
   SIGNOFF PARTIAL roc_top_trial (not signed off): 9 passed; not run: lock, design, ...

The ``frozen`` figures in ``report.json`` are ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 9, so the router moved no net beyond those that the
change touched. Against release 2.0's run of step 5, the timed
endpoints rise from 10,240 to 10,244 and the extracted wire capacitance
at the slow corner by 0.016 pF. The worst slacks of every mode and
corner are unchanged but for the shift mode's setup at the slow and
typical corners, which moves by less than 1 ps.

6. Checks seen to fail
======================

Each check of the trial's scripts was run once on a bad input, as
given below. The normal run was repeated after each, and gave the
same database again.

=========================  ===============================================  ==================================================
Check                      Bad input                                        Message
=========================  ===============================================  ==================================================
Loads after the joins      ``make trial-metal TRIAL_LOAD_LIMIT=7``          ``nets over 7 loads after the joins:``
                                                                            ``clknet_leaf_1_clock_word_leaf_0_net 8 loads``,
                                                                            ``net290 8 loads``
Base layers unchanged      the change script edited to move the spare flop  ``the change reached the base layers:``
                           by one site after the joins                      ``moved u_spare_q0_left.u_flop0``
Join timing                the start database copied over the changed one   ``u_spare_q0_left.u_inv1/Y is not on the path``
=========================  ===============================================  ==================================================

The database refuses to move a cell that is placed FIRM, as the spare
cells are, so the second bad input also set the flop PLACED. The
router then left two Metal1 spacing violations, which the base-layer
check stopped ahead of.

7. Findings
===========

The trial found no fault that stops a metal-only change at this site.
Every pin that it needed was reached, and every net could take its new
load within Liberty's limit. The points below limit later changes.

- The clock leaf and the reset net of ``lane_data[7]`` are now at
  Liberty's limit of 8 loads. A second flop on either needs a spare
  buffer that takes some of the net's loads, which delays their clock
  or reset.
- The group's only inverters are ``sg13g2_inv_4``, whose input is four
  times a flop's D pin. Put before a weak gate such as an a22oi_1, the
  pair costs 0.35 ns at the slow corner on a 34 um join (section 3).
  The lane register had 8.5 ns of setup slack, so this was harmless
  here.
- A shadow flop on a lane register's Q moves the lane output's timing
  at the pin by 77 ps (setup, slow), so the hand-off timing view of the
  block would change with such a change.
- The spare flop in use sits in no scan chain, since its SCE stays tied
  low. The project's scan chain trace, floorplan check and the clock
  sink list of the timing sessions leave ``u_spare_*`` out by name, so
  they would not see it either.
- The synthesized netlist that the configuration names has the spare
  flop's D tied low, while the trial's netlist gives it the lane
  register's Q. The ``equiv`` check was not run, and it is expected to
  find that register different.

8. Not run
==========

Sign-off ran only its ``frozen`` and timing checks. The ``equiv``,
``rtl``, ``structure``, ``crossings``, ``gatesim``, ``placement``,
``routing``, ``antenna``, ``power``, ``ir``, ``drc`` and ``lvs`` checks
were not run on the trial, and no GDS was streamed from it. The router's
own report and ``check_antennas`` in the change stage are the only
routing checks. The project's own checks (insertion, skew, flat timing,
path report, scan shift, the stricter antenna deck and the views) were
not run on the trial. The trial's own timing sessions cover the
functional mode at the slow and fast corners only. The shift mode and
the typical corner are covered by sign-off alone.
