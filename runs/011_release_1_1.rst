.. ---------------------------------------------------------------
.. 011_release_1_1.rst : release 1.1 of roc_top
.. ---------------------------------------------------------------

==========================================
Run 011: release 1.1
==========================================

Release 1.1 is commit ``d586fe3``. The repository was cloned afresh
into an empty folder, with ``build`` linked to an empty cache, and the
following was run with 6 threads.

=====  ==================  =======================================================
Step   Command             Result
=====  ==================  =======================================================
1      ``make signoff``    ``SIGNOFF PASS roc_partition`` (30 checks),
                           ``SIGNOFF PASS roc_top`` (31, release 1.0's layout),
                           ``SIGNOFF PASS roc_top_idle`` (32, release 1.1), every
                           project check of both releases passed, "signoff
                           passed" in 53 min 27 s
2      ``make release``    views of both releases; ``SIGNOFF PASS`` with
                           ``--release`` for all three configurations (faults
                           caught 4 of 4, 12 of 12 and 3 of 3); view check 112 of
                           112 within 20 ps for each release; "release passed"
                           in 37 min 6 s
=====  ==================  =======================================================

``make signoff`` rebuilt release 1.0 from its unchanged sources and then
the ECO from it. The routed DEFs of both releases are byte for byte
those of run 010, and the recorded figures of all three configurations
agree within 2% (``record`` passes). The ``lock`` check is not
applicable in a clone that has no locked limits beside it; the
configurations include the locked limits files, which equal the
locked copies (``signoff lock``, LOCK PASS, in the working checkout).

1. Verdicts
===========

The verdict lines and the faults caught are given below (without
``--release``, which adds the faults marked for a release).

=============  ===============================================  ============
Configuration  Verdict line                                     Faults
=============  ===============================================  ============
roc_partition  ``SIGNOFF PASS roc_partition: 30 passed``         3 of 3
roc_top        ``SIGNOFF PASS roc_top: 31 passed``               5 of 5
roc_top_idle   ``SIGNOFF PASS roc_top_idle: 32 passed``          3 of 3
=============  ===============================================  ============

Some lines of the ECO configuration's report follow.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 38 s
   PASS  frozen       7 of 7 items passed, 50 s
           note: placement: frozen.except allows 132 changes
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  bench        13 of 13 items passed, 162 s
   PASS  rtl          6 of 6 items passed, 167 s
   PASS  gatesim      18 of 18 items passed, 344 s
   PASS  mutants      3 of 3 items passed, 640 s
   PASS  drc          3 of 3 items passed, 741 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 267 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=25.358 period_ns=7.1429 setup_slack_ns=0.36064 hold_slack_ns=0.069054 ...
   SIGNOFF PASS roc_top_idle: 32 passed; not applicable: lock, rebuilt

The ``frozen`` check's figures in ``report.json`` are
``cells_added`` 171, ``cells_removed`` 132, ``cells_resized`` 2,
``cells_moved`` 0 and ``nets_rerouted`` 564.

2. Project checks on release 1.1
================================

Every project check ran on the ECO layout through ``TOP_LEVEL=roc_top_idle``.

The project checks' results on release 1.1's layout are given below.

=======================  ====================================================
Check                    Result
=======================  ====================================================
Insertion                4.305 ns (slow, func), limit 5.1 ns
Skew                     0.283 ns per partition domain, 0.585 ns block-wide
                         (shift), 0.336 ns at crossings
Flat timing              setup +0.341 ns, hold +0.051 ns
Path report              every register end has a clock sink
Channels                 20.16 um, at most 25
Outline                  7.9714:1, -0.36% from 8:1
Feed points              11 VDD and 11 VSS straps, fed at x 5.00 and 5479.00 um
TopMetal2 spacing        no wide line within 5.0 um over 50.0 um
Clock slew               no limit in the constraints, nothing to judge
Scan shift               all 16 chains (6,070 registers) and the partition's 4
Stricter antenna deck    0 markers at both levels
Four-state reset         no control output unknown after reset
Gate patch               equal to the patch found in release 1.0's netlist
Survivor proofs          top 104 and top 30 proved, each failing run failed
=======================  ====================================================

3. Survivors
============

The mutants of release 1.1 are those of release 1.0: 28 of 30 and 17 of
20 caught. Their survivors are answered as follows.

=====  ==========================================  ==========================================================
Top    Mutant                                      Answer
=====  ==========================================  ==========================================================
23     core reset synchronizer output not reset    proved equal for every reset spanning a ``clk_core`` edge
                                                   (``make prove-mutants``, as in release 1.0)
30     bit 2 of a partition's rows-waiting sum     proved: the sum never exceeds 3 and the read control's
       stuck at 0                                  outputs equal the RTL's, with one row written per 136
                                                   cycles and the four partitions in step (``make
                                                   prove-survivors``)
95     ``ped_req`` cut to one cycle                caught by ``make check-handshake``, a checker bound to
                                                   every ``roc_partition``; sign-off's bench may not hold it,
                                                   so the mutant still survives there
97     core command copied while idle              no test or proof; a new request needs a whole ring frame
                                                   after a ring reset (run 008)
104    a lane CRC register updates between         proved: the lanes equal the RTL's in every cycle, with the
       packets                                     Interface's ``row_valid`` window (``make
                                                   prove-survivors``)
=====  ==========================================  ==========================================================

The proof of top 30 is not shown to need its assumption that the four
partitions raise ``row_ready`` together: the counterexample without it
needs four rows (about 820 steps) and was found once by a PDR run
(389 s) but not within ten minutes in a whole run, so it was left out.

4. Not run
==========

ATPG, a gate simulation with delays and metal fill were not run, as in
release 1.0. The handshake checker runs on the RTL, not on the
netlists.
