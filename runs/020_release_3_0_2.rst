.. ---------------------------------------------------------------
.. 020_release_3_0_2.rst : release 3.0.2, power at readout and idle
.. ---------------------------------------------------------------

=====================================================================
Run 020: release 3.0.2, the power at readout and idle
=====================================================================

Release 3.0.2 measures the power of release 3.0's layouts at readout
and idle, at both grades, and changes nothing in them. The RTL,
constraints, flow scripts and layouts are release 3.0's. The testbench
gained the two windows in its ``workload`` run, and sign-off's power and
IR checks take them.

The release ran from a clean clone of ``4e08515`` placed beside the
lock, with 6 threads. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
both levels from RTL to GDS and gave "signoff passed" in 55 min 13 s,
and ``make power-points`` then gave "power-points passed" in
18 min 24 s. The routed DEFs equal release 3.0's byte for byte (SHA-256
``5a801e62...`` for ``roc_partition`` and ``7bdc91bc...`` for
``roc_top``). ``make release`` in the same clone then gave "release passed" in
69 min:
``SIGNOFF PASS`` with ``--release`` at both levels (31 and 32 checks,
faults 12 of 12 and 18 of 18, ``lock`` and ``record`` included), the
views equal to release 3.0's (48 of 48 files), the view check (252 of
252 within 20 ps), the power points again with the same figures, and
the simulations with delays (28 of 28 runs as expected and the
scan shift at both corners, 16 chains, 0 violations). CI (``.ci/run`` on a clean clone with an empty ``HOME``)
gave "ci: 14 passed, 0 failed" on ``4e08515`` in 20 min 28 s.

1. Sign-off
===========

``make signoff`` gave ``SIGNOFF PASS roc_partition: 30 passed`` and
``SIGNOFF PASS roc_top: 31 passed`` (``lock`` among them; ``record``
was renewed by ``--record``, so it stands as not applicable), then
every project check passed, ``bench-grades``, ``signoff-bench160``,
``check-power-points``, ``check-macro-energy-input``,
``power-breakdown`` and its fault among them. The renewed figures of
``runs/signoff.csv`` differ from run 019's in power and in the bench's
figures alone, as the table below gives. The workload run is longer by
its idle window and its larger first burst, so ``bench_cycles`` moves.

=============  ===================  ==========  ==========
Level          Figure               Run 019     Run 020
=============  ===================  ==========  ==========
roc_partition  ``power_mw``         5.185       28.380
roc_partition  ``bench_cycles``     94,167      96,423
roc_top        ``power_mw``         25.972      121.006
roc_top        ``bench_cycles``     94,167      96,423
=============  ===================  ==========  ==========

Every slack is release 3.0's (setup +0.221 / +0.143 ns and hold
+0.061 / +0.060 ns, partition / top, worst mode), and so are the cell
counts, areas and wire lengths. Sign-off's bench holds 12 runs and
takes 22.6 s of the 40 s allowed. Coverage and mutants are run 019's.

=============  =====  ========  =================  =====================
Level          Lines  Branches  Mutants            Control mutants
=============  =====  ========  =================  =====================
roc_top        100%   98.8%     93.3% (28 of 30)   95% (19 of 20)
roc_partition  100%   97.8%     100% (30 of 30)    95% (19 of 20)
=============  =====  ========  =================  =====================

The power check of each main run reads::

    roc_partition  PASS power  28.38 mW on the run test=workload, mode func, corner typ_1p20V_25C
                   note: activity is counted from 358741 to 375256 ns of the run's 689140
    roc_top        PASS power  121 mW on the run test=workload, mode func, corner typ_1p20V_25C
                   note: each roc_partition counts with the 28.38 mW of its own run
    roc_partition  PASS ir     drop/VDD 0.060833 % (at most 1.5), 0.73 mV at clkbuf_1_0__f_clk_core
    roc_top        PASS ir     drop/VDD 0.53867 % (at most 1.5), 6.46 mV at clock_col_leaf_4

2. Testbench windows
====================

The ``workload`` run now holds an idle window and a readout burst. The
idle window is one ring slot period (64 ``clk_ring`` cycles) after the
pedestals are loaded and SWAP answered, with the ADC inputs held. The
readout burst is 20 rows (5 rows in 4 frames) with the next pedestal
load queued behind START, and its window runs over rows 2 to 18. The
windows of ``make bench-grades`` are listed below (ns); every run
prints 17 rows and one acknowledged shadow write.

============  ====  ===========  ===========  ===========  ===========
``clk_core``  Seed  Idle start   Idle end     Readout      Readout
                                               start        end
============  ====  ===========  ===========  ===========  ===========
7.1429 ns     1     275456.825   281827.306   358741.438   375255.823
7.1429 ns     2     275527.766   281902.107   358848.582   375362.966
7.1429 ns     3     277533.944   283954.807   361462.883   377977.268
6.25 ns       1     275456.445   281826.926   358478.125   372928.125
6.25 ns       2     275626.526   282000.867   358684.375   373134.375
6.25 ns       3     277633.987   284054.850   361296.875   375746.875
============  ====  ===========  ===========  ===========  ===========

A shadow write over the ring takes START's place in the host's
two-request pipeline, so its acknowledgement reaches the host about
13.4 us after the first capture. A 15-row burst would have ended its
window before that at 160 MHz, hence 20 rows. The bench's row and
packet counts follow its own sequence once a burst has started, so the
window checks count only rows whose array lines were in sequence and
packets whose header and CRC were on the lanes at the framed time. Each
window check was seen to fail on a planted fault, as the table below
gives (the permanent ones through ``+plant_window=KIND``, the others
as edits to a copy of the RTL or bench).

==========================================  ===============================================================
Fault                                       Printed
==========================================  ===============================================================
``idle_access`` (a read sent in idle)       ``idle window: bit 45 of the slot in clk_ring cycle 2906 is 1``
``idle_reset`` (``rst_n`` pulsed in idle)   ``clk_word_out[0] rose 442.860 ns after its previous rise``
``idle_ring_reset``                         ``no EMPTY slot starts in clk_ring cycle 2776``
``short_burst`` (10 rows)                   ``burst 0 has 10 rows, 15 needed for 12 window rows``
``late_writes``                             ``no pedestal write acknowledged from 358741.438 to 375255.823``
sequencer holds one extra ``clk_col``       ``7 of 17 headers on time, 11 rows without their packet timing``
``clk_col_out`` loses an edge               ``captured 1000.006 ns after the row before, expected 971.434``
forwarded clocks gated in idle              ``clk_word_out[0] rose 0 times, expected 445 to 446``
==========================================  ===============================================================

Sign-off's power check first failed at the partition with the
partition measured in the top's ``workload`` run: "no clock of the mode
func runs in the workload test=workload". Its period check reads a
block's clock from the copy that reports last in the bench, which is
the bench's fifth partition, and that copy stood still in the top's
tests. The bench now keeps it clocked, reset and idle in the
``workload`` run and checks its outputs quiet; the check then read
7.142 ns, and ``make power-summary`` checks the measured copy's own
``clk_core`` in every window.

3. Power points
===============

``make power-points`` ran the six points other than the main one at
both levels, each with ``--only power,ir`` and a run name of its own,
the partition first and the top with each partition's figure of the
same point passed in as its macro power. ``make power-summary`` then
checked every run's mode, corner, run and window, the measured copy's
``clk_core`` period in the window, and that the top counted each
partition at the partition's own figure::

    power_summary: 14 runs, every point in its mode and corner, partitions taken from their own runs

The figures of every point are listed below. The main runs are
``roc_partition`` and ``roc_top``; every drop is within 1.5%.

========================  =============  ==========  ==========  ==========  ============  ========  ======================================
Point                     Level          Power (mW)  Clock (mW)  Macro (mW)  Leakage (mW)  Drop (%)  Run
========================  =============  ==========  ==========  ==========  ============  ========  ======================================
``readout_func_typ``      roc_partition  28.38       2.38        18.20       0.0026        0.061     ``roc_partition``
``readout_func_typ``      roc_top        121.01      2.23        113.52      0.0022        0.539     ``roc_top``
``idle_func_typ``         roc_partition  4.67        1.68        0.00        0.0025        0.058     ``roc_partition_idle_func_typ``
``idle_func_typ``         roc_top        23.83       2.23        18.66       0.0022        0.259     ``roc_top_idle_func_typ``
``readout_func160_typ``   roc_partition  32.64       2.72        20.80       0.0026        0.070     ``roc_partition_readout_func160_typ``
``readout_func160_typ``   roc_top        139.05      2.54        130.55      0.0022        0.617     ``roc_top_readout_func160_typ``
``idle_func160_typ``      roc_partition  5.33        1.91        0.00        0.0025        0.066     ``roc_partition_idle_func160_typ``
``idle_func160_typ``      roc_top        27.19       2.54        21.32       0.0022        0.296     ``roc_top_idle_func160_typ``
``readout_func_fast``     roc_partition  36.12       2.92        23.81       0.0058        0.059     ``roc_partition_readout_func_fast``
``readout_func_fast``     roc_top        153.62      2.73        144.48      0.0047        0.556     ``roc_top_readout_func_fast``
``readout_func160_fast``  roc_partition  41.53       3.34        27.21       0.0058        0.067     ``roc_partition_readout_func160_fast``
``readout_func160_fast``  roc_top        176.50      3.11        166.12      0.0047        0.638     ``roc_top_readout_func160_fast``
``idle_func_slow``        roc_partition  3.75        1.36        0.00        0.0124        0.059     ``roc_partition_idle_func_slow``
``idle_func_slow``        roc_top        19.16       1.80        15.00       0.0097        0.258     ``roc_top_idle_func_slow``
========================  =============  ==========  ==========  ==========  ============  ========  ======================================

The partition figure that the top counted at each point equals the
partition's own run to 0.1 uW (``doc/power/partition_taken.tsv``): in
the main run sign-off took it from the whole partition run ("each
roc_partition counts with the 28.38 mW of its own run"), and at the
other points from the macro power passed in (the top's ``power_mw``
less its instance table, over four copies). A partition at readout
draws 28.38 mW against 4.67 mW at idle (6.1 times), and its SRAMs
18.20 mW against the 17.23 mW of access energy counted at their clock
pins. The five largest consumers at readout are the banks with their
read registers (10.41 mW a partition), the tables (5.23 mW), the SRAM
addition (4.78 mW), the partitions' clock trees (2.38 mW) and the lanes
(2.08 mW); at idle the partitions' clock trees (1.68 mW), the banks'
read registers (1.03 mW), the table's registers (0.50 mW), dispatch
(0.46 mW) and the top's clock trunk and hubs (2.39 mW for the block).

4. SRAM power
=============

``make macro-count`` counted the SRAMs' clock edges in the readout
window (2,312 cycles at either grade). In ``u_partition0`` the table
made 2,176 reads and 2 writes, banks 0 and 1 each 512 reads and 1,152
writes, banks 2 and 3 each 576 reads and 1,024 writes. At 140 MHz and
typical, bank 0 costs 3.140 mW counted, 2.032 mW by the duty weighting
(65%) and 2.265 mW in sign-off's figure, which adds the other pins'
energy; the table 4.989, 4.699 (94%) and 4.702 mW. The differences
carried into the readout points are listed below (mW per instance).

=========  ======  ===========  =========
Grade      Corner  256 x 32     256 x 48
=========  ======  ===========  =========
140 MHz    typ     1.1218       0.2902
160 MHz    typ     1.2820       0.3316
140 MHz    fast    1.4232       0.3814
160 MHz    fast    1.6265       0.4359
=========  ======  ===========  =========

5. What was not run
===================

The runs with delays (``make gatesim``) are run 019's short runs; the
readout and idle windows were not simulated with delays, so the power
counts no glitch. The breakdowns of the fast and slow points were made
from this run's folders after the release commit (``caa63e7``), and
``0cf8bc0`` makes the power summary check each run's bench run and
window as well; it passes on this run's fourteen runs. The
levers of the Specification, section 12.7, are estimates from the
breakdown; none was tried.
