.. ---------------------------------------------------------------
.. 018_release_3_0.rst : release 3.0 closure and release
.. ---------------------------------------------------------------

==============================================
Run 018: release 3.0, closure and release
==============================================

Run 017 took release 3.0 through sign-off at both grades and froze its
RTL. This run added what an integrator needs at either grade (views of
``func160``, a view check against flat timing at three corners, power
and static drop at 160 MHz from sign-off, the registers out of spare
reach at 160 MHz, the make-up of the tightest paths and of the
partition's reset network) and released the block. No layout changed:
the RTL, constraints and flow scripts are run 017's, and the routed
DEFs of both levels equal run 017's byte for byte.

The release ran from a clean clone of ``4d5ff4a`` placed beside the
lock, so sign-off's ``lock`` check compared it (``PASS lock 3 of 3``
at both levels), with 6 threads: ``make signoff`` ("signoff passed" in
41 min 25 s), then ``make release`` ("release passed" in 48 min 45 s).
A first clean clone, of ``9d4d908``, passed ``make signoff`` in 40 min
4 s, but its ``make release`` failed at the top: the release-only fault
``array_control_no_reset`` still held a patch written on release 2.1's
``roc_array_control``, which no longer applied ("faults 17 of 18").
``4d5ff4a`` rewrote the patch on release 3.0's RTL, and the four-state
check fails on it (109 samples with unknown control outputs). CI
(``.ci/run`` on a clean clone with an empty ``HOME``) gave "ci: 11
passed, 0 failed" in 11 min 5 s on ``9d4d908``; ``4d5ff4a`` changes a
fault patch alone.

1. Sign-off
===========

``make signoff`` rebuilt both levels from RTL to GDS and gave
``SIGNOFF PASS roc_partition: 31 passed`` and ``SIGNOFF PASS roc_top:
32 passed`` (``lock`` and ``record`` among them), then every project
check passed. The worst slacks of each mode, from sign-off's slack
items (ns), are given below.

=============  =======  ===============  ==============  ===================  =================
Level          Mode     Setup (slow)     Hold (fast)     Recovery (slow)      Removal (fast)
=============  =======  ===============  ==============  ===================  =================
roc_partition  func     +1.005           +0.061          +1.311               +0.286
roc_partition  func160  +0.221           +0.061          +0.418               +0.286
roc_partition  shift    +12.901          +0.061          +34.168              +0.286
roc_top        func     +1.036           +0.060          +2.854               +0.281
roc_top        func160  +0.143           +0.060          +1.962               +0.281
roc_top        shift    +12.690          +0.060          +35.687              +0.281
=============  =======  ===============  ==============  ===================  =================

Flat timing across the hierarchy gave +1.048 / +0.053 ns in ``func``,
+0.156 / +0.053 ns in ``func160`` and +4.951 / +0.053 ns in ``shift``
(setup slow / hold fast). Insertion is 4.25 ns (4.74 ns in ``shift``),
skew within a partition's domain 0.29 ns, block-wide 0.39 ns and at
crossings 0.16 ns. The partition is filled to 53.97%.

2. Closure items
================

Views. ``make views`` writes the views of ``func``, ``func160`` and
``shift`` at the slow, typical and fast corners (48 files). The view
check now times the block flat, each partition's netlist and sign-off
parasitics under its instance, and compares all three modes at all
three corners. Timed flat, the top's own constraints measure the
registers' mean clock over the partitions' registers too, which moved
the ring and scan budgets by 48 ps to 0.37 ns and failed 16 items in a
first trial. Both sides therefore take the view's standalone
constraints, whose budgets were measured on the top with the
partitions' views.

Power at 160 MHz. The bench runs at ``design.json``'s period, so sign-off's
power check in ``func160`` is given the workload with
``+period_ns=6.25``, and its period items confirm that the workload
runs every clock at the mode's period. The top counts each partition
with the power of a partition run that passed, so ``make
signoff-power160`` signs the partition off once more in full with its
power taken in ``func160`` (recorded as ``roc_partition_160``), and
then runs the top's ``power`` and ``ir`` against that run.

Spare reach. ``scripts/spare_reach.py`` lists the registers whose final
``func160`` setup slack at the slow corner cannot pay for a join from
their nearest group: 65 of the partition's 1,249 timed registers (48
table read registers, 14 bank read registers, 3 lane product
registers) and none of the top's 828. ``make check-spare-reach`` found
the committed list to be the layouts'. Its fault first planted a tight
register and compared the list, but a fault's copy of the project holds
no sign-off parasitics, and the list from the project's own extraction
holds 63 registers, so the fault's clean run failed and sign-off
refused it. The fault now plants an unreadable slack, which stops the
generator ("slack 'none' is no number").

Path make-up and reset network. ``make path-detail`` and ``make
reset-network`` run in ``make signoff``. Their outputs equal those of
the working build, and the Specification, section 10.3, gives them. The
reset window's slow end was corrected to 5.99 ns (recovery takes the
early clock, 1.25 ns, not the 1.47 ns late one). The network reaches its
last pin in 5.59 ns slow and its first in 1.68 ns fast. A window of
5.50 ns made the check fail ("NOT MET"), and a missing SPEF stopped it.

The project's clock slew check is gone: no SDC limits the clock
network's slew, so it could not fail.

3. Release
==========

``make release`` wrote the views of the three modes (48 files and the
manifest), ran sign-off with ``--release`` at both levels, the view
check and the 160 MHz power runs. Its verdicts are given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS roc_partition: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         3 of 3 items passed
   PASS  faults       18 of 18 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS roc_top: 32 passed; not applicable: frozen, rebuilt
   check_views: 252 passed, 0 failed (tolerance 20 ps)
   SIGNOFF PASS roc_partition_160: 31 passed; not applicable: frozen, rebuilt, levels
   figures: power_mw=29.616
   signoff-power160 passed
   release passed

The view check compared 81 items in each mode at each corner (the reset
ports' hold is untimed on both sides). The largest difference per mode
and corner is given below (ps), with the clock reconvergence credit of
the block taken off both sides.

=========  =====  =======  =====
Mode       Slow   Typical  Fast
=========  =====  =======  =====
func       16.6   8.3      3.8
func160    16.6   8.3      3.8
shift      12.0   5.3      2.1
=========  =====  =======  =====

The power and static drop of both grades, from sign-off at the typical
corner, are given below. The 160 MHz figures come from ``make
signoff-power160``: the partition's whole run in ``func160``
(``roc_partition_160``, ``SIGNOFF PASS``, its figures recorded once in
``runs/signoff.csv`` and compared here), and the top's ``power`` and
``ir`` run against it.

====================================  ================  ================
Figure                                140 MHz           160 MHz
====================================  ================  ================
Partition power (clock)               5.185 (1.666) mW  5.916 (1.903) mW
Block power (top's own clock)         25.97 (2.224) mW  29.62 (2.534) mW
Partition static drop                 0.058%, 0.69 mV   0.066%, 0.79 mV
Block static drop                     0.261%, 3.13 mV   0.298%, 3.58 mV
====================================  ================  ================

The partition's workload runs 55,724 ns at 140 MHz and 48,824 ns at
160 MHz for the same 289 nJ. The top's workload is paced by the ring
and runs 673,024 ns at both grades, so its energy grows with the
clock (17.48 to 19.93 uJ).

4. Not run or open
==================

- The bench at 6.25 ns was not run again; run 017's result stands (11
  of 14, review row F4).
- No ATPG, no gate simulation with delays, no metal fill.
- The project's reset trace reads recovery and removal 14 to 27 ps
  below sign-off's; the cause was not traced.
- None of the levers that the Specification lists for the tight
  classes was tried, since the RTL and layouts stay as released.
