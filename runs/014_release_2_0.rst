.. ---------------------------------------------------------------
.. 014_release_2_0.rst : release 2.0 from a clean clone
.. ---------------------------------------------------------------

==========================================
Run 014: release 2.0
==========================================

Release 2.0's layouts and figures are those of commit ``d1aef5b``. The
repository was cloned afresh into an empty folder, with ``build`` linked
to an empty cache, and the following was run with 6 threads. The first
``make release`` found a fault whose build no longer matched the new
scan order; commit ``18731ca`` mended that script alone, and the clone
was brought to it for the second. Later commits change documents only.

=====  ==================  =======================================================
Step   Command             Result
=====  ==================  =======================================================
1      ``make signoff``    ``SIGNOFF PASS roc_partition`` (30 checks),
                           ``SIGNOFF PASS roc_top`` (31), every project check
                           passed, "signoff passed" in 33 min 5 s
2      ``make release``    views of both levels; ``SIGNOFF PASS`` with
       (``d1aef5b``)       ``--release`` for ``roc_top`` (faults 18 of 18) but
                           ``SIGNOFF FAIL roc_partition``: fault
                           ``scan_chain_cut`` "the fault's build failed"
                           (``scan_cut.py: scan link of
                           u_capture.capture_high[52] not found``), and so
                           ``levels`` at the top; view check 112 of 112 within
                           20 ps; "release failed" in 24 min 12 s
3      ``make release``    ``SIGNOFF PASS`` with ``--release`` for both levels
       (``18731ca``)       (faults 12 of 12 and 18 of 18), view check 112 of 112
                           within 20 ps, "release passed" in 23 min 59 s
=====  ==================  =======================================================

The routed DEFs of both levels are byte for byte those of run 012, and
the recorded figures agree (``record`` passes). The ``lock`` check is
not applicable in a clone that has no locked limits beside it; the
configurations include the locked limits files, which equal the locked
copies (``signoff lock``, LOCK PASS, in the working checkout).

1. Verdicts
===========

.. code-block:: text

   PASS  faults       11 of 11 items passed, 10 s
           note: 1 faults are planted only at a release
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=5306 die_area_um2=7.8717e+05 core_area_um2=7.7479e+05 cell_area_um2=1.4855e+05
     wire_length_um=5.483e+05 power_mw=5.2055 period_ns=7.1429 setup_slack_ns=0.60244 hold_slack_ns=0.097615 ...
   SIGNOFF PASS roc_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels

   figures: ... synth_cells=6151 die_area_um2=3.828e+06 core_area_um2=3.7862e+06 cell_area_um2=1.67e+05
     wire_length_um=1.0552e+06 power_mw=26.076 period_ns=7.1429 setup_slack_ns=0.73286 hold_slack_ns=0.061261 ...
   SIGNOFF PASS roc_top: 31 passed; not applicable: lock, frozen, rebuilt

2. Project checks
=================

=======================  ====================================================
Check                    Result
=======================  ====================================================
Insertion                4.336 ns (slow, func), limit 5.1 ns
Skew                     0.343 ns per partition domain, 0.470 ns block-wide
                         (shift, slow), 0.243 ns at crossings; limits 0.6 and
                         0.8 ns
Flat timing              setup +0.696 ns (func, slow), hold +0.055 ns (fast)
Path report              every register end has a clock sink
Utilization              53.87%, 54.0 +- 0.5
Channels                 20.16 um, at most 25
Outline                  8.0000:1, +0.00% from 8:1
Feed points              11 VDD and 11 VSS straps, fed at x 5.00 and 5528.92 um
TopMetal2 spacing        no wide line within 5.0 um over 50.0 um
Clock slew               no limit in the constraints, nothing to judge
Scan shift               all 16 chains (6,070 registers, every scan register
                         outside the spare groups) and the partition's 4
                         (1,232) return their pattern
Stricter antenna deck    0 markers at both levels
Four-state reset         3,524 samples checked, no control output unknown
Reset mutant proofs      top 23 and partition 101 proved for legal resets
Survivor proofs          top 104 and top 30 proved, each failing run failed
Handshake checker        3,556 pedestal handshakes checked at the partition
                         ports
Spare cells              8 of 8 items on the placed and the final layout of
                         each level: 12 and 21 groups of 22 cells, every
                         register within 232.7 um (partition) and 179.7 um
                         (top), release 1.0's critical registers within
                         37.0 um, largest load count 7 (spare ties 8)
=======================  ====================================================

3. Release
==========

.. code-block:: text

   PASS  faults       12 of 12 items passed, 21 s
   SIGNOFF PASS roc_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS roc_top: 31 passed; not applicable: lock, frozen, rebuilt
   check_views: 112 passed, 0 failed (tolerance 20 ps)
   release passed

The fault ``scan_chain_cut`` named the scan link into
``u_capture.capture_high[52]`` of release 1.0's chains, which release
2.0's stitching no longer has; it now cuts the first capture register
whose scan input comes from another register, and ``make
check-scan-shift`` then fails at both levels as it must (chain 1 ends
after 21 registers). The view check's largest difference is 16.9 ps (ADC
hold, functional mode, slow corner), with the clock reconvergence
credit taken off each side (Integration Notes, section 8.5).

4. Not run
==========

ATPG, a gate simulation with delays and metal fill were not run, as in
releases 1.0 and 1.1. The handshake checker runs on the RTL, not on the
netlists. The metal-only trial (run 013) is not part of either command.
