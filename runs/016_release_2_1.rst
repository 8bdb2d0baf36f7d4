.. ---------------------------------------------------------------
.. 016_release_2_1.rst : release 2.1 from a clean clone
.. ---------------------------------------------------------------

==========================================
Run 016: release 2.1
==========================================

Release 2.1's change and figures are those of commit ``72efd6b``;
later commits change documents only. The repository was cloned afresh into an empty folder, with ``build`` linked
to an empty cache, and the following was run with 6 threads.

=====  ==================  =======================================================
Step   Command             Result
=====  ==================  =======================================================
1      ``make signoff``    release 2.0 rebuilt from RTL to GDS at both levels and
                           release 2.1's change made on a copy of its routed top;
                           ``SIGNOFF PASS roc_partition`` (30 checks),
                           ``SIGNOFF PASS roc_top`` (31) and ``SIGNOFF PASS
                           roc_top_burst`` (32); every project check of release
                           2.0 and of the changed top passed; "signoff passed"
                           in 52 min 12 s
2      ``make release``    views of both levels and of the changed top (whose
                           partition views are copies of release 2.0's);
                           ``SIGNOFF PASS`` with ``--release`` for
                           ``roc_partition`` (faults 12 of 12), ``roc_top`` (18
                           of 18) and ``roc_top_burst`` (2 of 2); view check 112
                           of 112 within 20 ps for each top (largest 16.9 ps);
                           "release passed" in 36 min 20 s
=====  ==================  =======================================================

The routed DEFs of both levels are byte for byte those of runs 012, 014
and 015, and so is the changed top's DEF of run 015, and the recorded
figures of all three configurations agree (``record`` passes). The
``lock`` check is not applicable in a clone that has no locked limits
beside it; the configurations include the locked limits files, which
equal the locked copies (``signoff lock``, LOCK PASS, in the working
checkout). CI (``.ci/run`` on a clean clone with an empty ``HOME``) gave
"ci: 12 passed, 0 failed" in 9 min 43 s on the same commit.

1. Verdicts
===========

.. code-block:: text

   PASS  faults       11 of 11 items passed, 9 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=5306 ... wire_length_um=5.483e+05 power_mw=5.2055 period_ns=7.1429
     setup_slack_ns=0.60244 hold_slack_ns=0.097615 ...
   SIGNOFF PASS roc_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels

   PASS  faults       11 of 11 items passed, 233 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=6151 ... wire_length_um=1.0552e+06 power_mw=26.076 period_ns=7.1429
     setup_slack_ns=0.73286 hold_slack_ns=0.061261 ...
   SIGNOFF PASS roc_top: 31 passed; not applicable: lock, frozen, rebuilt

   PASS  frozen       12 of 12 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  rtl          6 of 6 items passed, 161 s
   PASS  bench        15 of 15 items passed, 238 s
   PASS  mutants      3 of 3 items passed, 645 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 164 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=6160 ... wire_length_um=1.0562e+06 power_mw=26.084 period_ns=7.1429
     setup_slack_ns=0.73286 hold_slack_ns=0.061261 ...
   SIGNOFF PASS roc_top_burst: 32 passed; not applicable: lock, rebuilt

2. Project checks of release 2.1
================================

The checks of release 2.0 gave the figures of run 014. Those of the
changed top (``BURST_CHECKS``, with the list of used spare cells) are
given below.

.. code-block:: text

   pass  roc_top func slow        4.336 ns  sinks 5779 (flops 5737 with 4 spare flops in use, ...)
   insertion: PASS
   skew: PASS
   pass  roc_top        func   slow        0.696       0.000      0.205       0.000  ...
   flat: PASS
   paths: PASS
   BENCH PASS                                       (sim-xcheck, patched RTL)
   every chain traced: 16, 6070 registers, every scan register outside the spare groups
   4 registers outside every chain, the spare flops in use (eco/burst_tail_spares.txt): u_spare_array0.u_flop0, ...
   the chains hold 6070 of the 6074 scan flops in function use (99.93%)
   BENCH PASS                                       (scan shift)
   tm2-spacing: PASS (no wide line within 5.0 um of another over 50.0 um)
   antenna roc_top: 0 markers on 0 gates, 0 standing, 0 over, worst ratio none at or over 200, deck 231 s: pass
   checks: 9 passed, 0 failed                       (spare cells)
   masks that differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   gds_layer_diff: PASS

The project's clock slew check has nothing to judge, since no SDC
limits the clock network's slew.

3. Views
========

The views of the changed top differ from release 2.0's in the GDS,
netlists, SPEF, Liberty and SDCs; its LEF abstract is release 2.0's byte
for byte, as are the partition's views. The view check compared 112
items a top at the slow and fast corners, and the largest difference
was 16.9 ps at both (``adc_low[121]`` hold, slow), as in run 014.
