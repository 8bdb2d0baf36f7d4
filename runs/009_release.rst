.. ---------------------------------------------------------------
.. 009_release.rst : release 1.0 of roc_top
.. ---------------------------------------------------------------

==========================================
Run 009: release 1.0
==========================================

Release 1.0 is commit ``ab77e20``. The repository was cloned afresh
into an empty folder, with ``build`` linked to an empty cache, and the
following was run with 6 and 8 threads.

=====  =========================================  ====================================================
Step   Command                                    Result
=====  =========================================  ====================================================
1      ``make signoff`` (commit ``1b9a7a2``)      ``SIGNOFF PASS roc_partition`` (30 checks),
                                                  ``SIGNOFF PASS roc_top`` (31), every project check
                                                  passed, "signoff passed" in 30 min 50 s
2      ``make release`` (commit ``1b9a7a2``)      partition fault ``scan_chain_cut`` not caught
3      ``make release`` (commit ``ab77e20``)      ``SIGNOFF PASS`` at both levels with ``--release``,
                                                  view check 112 of 112, "release passed" in 21 min
=====  =========================================  ====================================================

The first release run failed at the partition: its scan-chain fault was
still planted in the routed netlist, which no check reads since the ECO
stage, so the scan shift check passed on the faulted copy. The top's
release run in the same step caught all 12 of its faults and failed
only its ``levels`` check, which reads the partition's verdict.
Commit ``ab77e20`` changes only that fault script and one sentence of
the specification, so step 1 stands for it: every stage of the flow
found its inputs unchanged, and the routed DEFs of both levels are
byte for byte those of run 008.

The release verdicts are given below.

=============  ============================================  =========================
Level          Verdict line with ``--release``                Faults caught
=============  ============================================  =========================
roc_partition  ``SIGNOFF PASS roc_partition: 30 passed``      4 of 4
roc_top        ``SIGNOFF PASS roc_top: 31 passed``            12 of 12
=============  ============================================  =========================

The checks that did not apply were ``lock`` (the clone has no locked
copy beside it; the lock was compared in the working repository,
``LOCK PASS``), ``frozen`` and ``rebuilt`` (nothing is frozen or
committed as a view) and, at the partition, ``levels``.

Lines of the project's checks in step 1, and of the view check in
step 3, are given below::

   pass  utilization 53.86% against 54.0 +- 0.5 points
   pass  aspect 7.9714:1, -0.36% from 8:1 (at most 0.5 %)
   pass  feed points match the layout: 11 VDD and 11 VSS straps, fed at x 5.00 and 5479.00 um
   pass  roc_top func slow        4.303 ns  sinks 5775 (flops 5733, macros 20, ...)
   pass  roc_top        func   fast        2.148       0.000      0.051       0.000
   antenna roc_partition: 0 markers on 0 gates, 0 standing, 0 over, worst ratio none at or over 200
   antenna roc_top: 0 markers on 0 gates, 0 standing, 0 over, worst ratio none at or over 200
   tm2-spacing: PASS (no wide line within 5.0 um of another over 50.0 um)
   check_views: 112 passed, 0 failed (tolerance 20 ps)

The figures of the release are those of run 008 (``runs/008_eco_signoff.rst``
and the README's target table), since the layouts are the same. The
kit's density check of the top's GDS (``make density``) and the path
summary of the integration notes were taken from this run.

Not run, with the reason:

- An ATPG of the scan chains: the chains are shown to shift by a
  simulation of the routed netlists, and no pattern set is delivered.
- A gate simulation with delays: the sign-off command simulates the
  netlists without delays, and the project has no delay-annotated run.
- The kit's extra DRC rules: a release of over 10,000 cells leaves them
  out; the whole runs of step 1 ran them and passed.
- Metal fill: the block carries none, and the kit's density rules fail
  on it by design; the chip's fill must bring the layers listed in the
  integration notes up to density.
- The typical corner is written in the views but not compared by the
  view check.
