.. ---------------------------------------------------------------
.. 012_release_2_0.rst : release 2.0 layouts and sign-off
.. ---------------------------------------------------------------

==========================================
Run 012: release 2.0 layouts and sign-off
==========================================

Release 2.0 folds release 1.1's idle word into the RTL and puts spare
cells into the base layers of both levels (Specification, section 8).
This run took both levels from the new RTL to GDS in the working
checkout, fixed what the first layouts missed, and signed both levels
off with ``--record``. The flow runs used 8 and 6 threads; a partition
built with either gave a byte-identical DEF. Each level's flow takes
under a minute on this machine.

1. First layouts and their fixes
================================

The first layouts missed two targets. The causes and fixes follow.

=====  ===============================================  ===============================================
Step   Seen                                             Cause and fix
=====  ===============================================  ===============================================
1      outline check: ``FAIL  aspect 7.9556:1, -0.56%   The spares and the 7-load repair grew the
       from 8:1``; utilization 54.28%                   cells past the growth of run 006 (24.65%), and
                                                        the rounding to whole rows then fell on the
                                                        aspect. The growth was measured on this layout
                                                        (26.55%, spares apart) and the width is now
                                                        taken from 8:1 after the rounding: 8.0000:1 and
                                                        53.87%
2      top's ECO judgement: functional setup -0.329 ns  ``scan_in`` to each chain's first flop. The
       slow before repair and -0.271 ns after,          partition's view asked 1.085 ns of setup at
       ``scan_in[0]`` to ``u_partition0``               ``scan_in`` (release 1.0: 0.62 to 0.90 ns),
                                                        because its constraints gave ``scan_in`` half
                                                        the period while the top's budget leaves it
                                                        about 1.1 ns
3      chains started on ``clk_core`` (a trial)         -0.161 ns: the partition's ``clk_core`` pin is
                                                        clocked earlier than ``clk_col``; reverted
4      partition budget of ``scan_in`` 0.85 of the      partition +0.029 ns, with hold cells on the
       period, minimum 0                                ``scan_in`` paths; shift hold -0.600 ns after
                                                        routing, repaired by the ECO stage at the cost
                                                        of functional setup
5      minimum of 0.7 ns in both modes, as the top's    partition +0.519 ns and top +0.711 ns in the
       budget gives (Specification, section 6.5)        flow's judgement; sign-off's partition budget
                                                        follows (``[[timing.port]] scan_in*``)
6      sign-off: ``coverage`` and ``mutants`` fail on   the sign-off command finds no point and no
       the entries for ``roc_spare_group`` ("matches    instance in the module (kit cells only); the
       0 points", "0 instances")                        entries were removed
7      sign-off faults: ``power_sources_wide`` "fails   the feed points followed release 1.0's outline;
       without the fault"                               rewritten from the routed DEF (``make
                                                        power-sources``), straps fed at x 5.00 and
                                                        5528.92 um
=====  ===============================================  ===============================================

2. Sign-off with ``--record``
=============================

``signoff run signoff/roc_partition.toml --record`` and then the same
for ``roc_top``, each with ``-j 6`` and its own ``--out``, on commit
``d1aef5b``'s layouts:

.. code-block:: text

   SIGNOFF PASS roc_partition: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... synth_cells=5306 die_area_um2=7.8717e+05 core_area_um2=7.7479e+05
     cell_area_um2=1.4855e+05 wire_length_um=5.483e+05 power_mw=5.2055 period_ns=7.1429
     setup_slack_ns=0.60244 hold_slack_ns=0.097615 ...

   PASS  structure    6 of 6 items passed, 7 s
   PASS  slack        48 of 48 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  mutants      3 of 3 items passed, 679 s
           note: survivor 23 (all): rtl/lib/roc_reset_sync.sv:12: u_reset_tree.u_core_sync.rst_n_out is never reset
           note: survivor 30 (all): rtl/partition/roc_read_control.sv:39: bit 2 of 'pending + {3'd0, row_written}' stuck at 0 ...
           note: survivor 95 (control): rtl/top/roc_core_port.sv:168: 'ped_ack[quarter]' stuck at 1 ...
           note: survivor 97 (control): rtl/top/roc_core_port.sv:132: u_core_port.request_sync inverted ...
           note: survivor 104 (control): rtl/top/roc_crc16.sv:33: u_framer_slice3.lane[1].u_crc.update stuck at 1 ...
   PASS  drc          3 of 3 items passed, 814 s
   PASS  faults       11 of 11 items passed, 270 s
   SIGNOFF PASS roc_top: 31 passed; not applicable: frozen, rebuilt, record

No structure item was raised by the spares, so no ``[[allow]]`` entry
names them. The partition's faults are 11 of 11 (one more is planted
only at a release), of which eight are the spare-cell check's; the
top's are 11 of 11 (seven more at a release), of which four are the
spare-cell check's. The survivors are those of release 1.1, answered as
its run 011 gives (README, Status).

3. Cost of the 7-load margin
============================

The same netlists were laid out with ``LOAD_LIMIT=8`` in a build of
their own (4 threads), and sign-off's power check was run on it
(``--only power``, its own ``--out``). The figures are those of the
final layouts, after the ECO stage.

==================================  ============  ============  ==============
Figure                              Limit 8       Limit 7       Cost
==================================  ============  ============  ==============
Partition cells (spares apart)      7,693         7,900         +207
Partition buffers, clock buffers    1,932, 271    2,056, 321    +124, +50
Partition cell area, um2            146,783       148,547       +1,764
Partition setup, flow judgement     +0.293 ns     +0.519 ns     ---
Top cells (spares apart)            10,297        10,585        +288
Top buffers, clock buffers          2,729, 513    2,904, 569    +175, +56
Partition power, clock power, mW    5.135, 1.638  5.205, 1.687  +0.070, +0.049
Top's own power, clock power, mW    5.144, 2.144  5.254, 2.247  +0.110, +0.103
Block power, clock power, mW        25.68, 8.70   26.08, 8.99   +0.39, +0.30
==================================  ============  ============  ==============

The setup figures are chance placements of one netlist, not a cost:
the limit of 8 came out lower.

4. Release 2.0 against releases 1.0 and 1.1
===========================================

Sign-off's figures, unless marked own. Release 1.0's are run 008's,
release 1.1's run 010's (own checks of both from run 011's rebuild,
whose layouts equal theirs); release 2.0's are this run's, repeated by
run 014.

==========================================  =================  =================  =================
Figure                                      Release 1.0        Release 1.1        Release 2.0
==========================================  =================  =================  =================
Setup, partition / top                      +0.804 / +0.327    1.0's / +0.361     +0.602 / +0.733
Hold, partition / top                       +0.051 / +0.069    1.0's / +0.069     +0.098 / +0.061
Insertion (own), ns                         4.30               4.31               4.23
Skew per partition domain (own), ns         0.28               0.28               0.34
Utilization (own)                           53.86%             1.0's              53.87%
Partition outline, um                       1331.04 x 582.12   1.0's              1343.52 x 585.90
Block outline, um                           5484.00 x 687.96   1.0's              5533.92 x 691.74
Synthesized cells, partition / top          5,037 / 5,800      1.0's / ---        5,306 / 6,151
                                                                                  (264 / 462 spare)
Placed cells, partition / top (own count)   7,719 / 10,384     1.0's / 10,423     7,900 / 10,585
                                                                                  (264 / 462 spare)
Power, partition / block, mW                5.04 / 25.35       1.0's / 25.36      5.21 / 26.08
Clock power, partition / top's own, mW      1.57 / 2.20        ---                1.69 / 2.25
IR drop, partition / top                    0.04% / 0.26%      1.0's / 0.26%      0.04% / 0.26%
Wire length, partition / top's own, um      533,931 /          1.0's /            548,304 /
                                            1,051,700          1,059,520          1,055,205
==========================================  =================  =================  =================

Release 2.0's partition carries 264 spare cells (4,202 um2) and the top
462 (7,354 um2). The top's setup is better than release 1.0's because
the worst path of release 1.0 (``u_core_port.ped_data`` to a partition's
pedestal table) fell in a new placement; the partition's is worse by
0.20 ns on the reset recovery paths that the shift mode's hold repair
pads. Both stand at the targets with OCV and uncertainty.

5. Not run here
===============

The project checks and the release ran in run 014, from a clean clone.
