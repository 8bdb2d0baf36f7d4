.. ---------------------------------------------------------------
.. 008_eco_signoff.rst : ECO stage, faults and sign-off
.. ---------------------------------------------------------------

==========================================
Run 008: ECO stage, faults and sign-off
==========================================

Run 008 took the outline of run 007 through the new ECO stage and gave
both levels a whole sign-off run with ``--record``, the partition
first. The project's checks then ran on the same layouts, with the
parasitics that sign-off extracted, followed by the hand-off views and
their check.

ECO stage
=========

Both levels now have an ECO stage between routing and GDS
(``flow/<level>/eco.tcl``). It times the routed database with extracted
parasitics at the slow and fast corners in both modes, one corner a
session and with sign-off's capacitance scaling of each corner, repairs
what is short of the margins by sizing and buffering with the
unchanged cells locked, and routes only the touched nets again before
fill. On this outline the partition was 0.039 ns short of its 0.06 ns
hold margin at the fast corner; the top was within every margin.

=========  =============================  ==========================================
Level      Found (ECO log)                Done
=========  =============================  ==========================================
partition  fast hold +0.039 ns, both      4 hold buffers, 7 nets touched, 0 router
           modes                          markers; sign-off hold +0.041 -> +0.051 ns
top        worst setup +0.155 ns, hold    "nothing to repair", database passed on
           +0.062 ns, no electrical miss  unchanged
=========  =============================  ==========================================

With the hold margin raised to 0.15 ns on a scratch copy, the partition's
stage added 171 cells, resized 53 and touched 440 nets; the incremental
route started at 52 markers and ended at none, and fast hold rose from
0.042 to 0.149 ns.

Path report skew
================

The path report's skew column came from the timer's path skew, which
takes a generated clock's source latency off the launch side only and
also holds the pessimism removal and the uncertainty. It read
-3.519 ns for a path from the ``scan_in[14]`` port (no launch register)
and -1.657 ns between two ``clk_col_0`` registers whose clock arrivals
differ by 0.1 ps. No clock arrives 3.5 ns apart at two registers. The
column is now the capture register's late clock arrival less the launch
register's, without derates, from the same table and function as the
skew check, and ``port`` where a path has no second register. The skew
check itself read derated arrivals, against the specification; it now
reads nominal ones (crossings 0.336 ns instead of 0.351 ns).

Faults and mutants
==================

Every project check has a ``[[fault]]`` entry with a bad input in
``tests/cases``. The ones that run without a timing or simulation
session were caught in the whole runs (partition 3, top 5); the release
ones were caught in a run of ``--only faults`` with their release flag
lifted on a working copy (partition 1, top 6 of 7, the view check then
failing on its clean copy for a missing input, since mended), and all of
them run again at the release.

The partition's port cases now run in the main bench, so they count at
a release. Mutant survivors after this run are given below.

=====  ======  ==========================================  ==============================================
Level  Mutant  Change                                      Standing
=====  ======  ==========================================  ==============================================
part.  101     write merge ``input_valid`` not reset       proved equal for every reset that spans a
                                                           ``clk_core`` edge (``make prove-mutants``)
top    23      core reset synchronizer output not reset    proved as 101
top    30      bit 2 of a partition's rows-waiting count   survives: at most one row waits at the top
top    95      ``ped_req`` cut to a one-cycle pulse        survives: seen only at the partition's ports
top    97      core command copied while idle              survives: see below
top    104     a lane CRC register updates between rows    survives: every header restarts the CRC
=====  ======  ==========================================  ==============================================

Top mutants 21 and 108 of the previous draw are caught by the runs
``both_resets`` and ``ring_loop``. For mutant 97, a proof on the core
port with a free ring side found a difference: a ring reset during a
long pedestal write, then a new request whose synchronized level
arrives one cycle after the core leaves its acknowledge state. At the
ports a new request needs a whole frame after the release (at least
4.8 us), while the longest core action takes 0.92 us, so it cannot
occur. A bench run that swept the ring reset across pedestal writes in
steps of one and three ``clk_core`` cycles (112 writes, 1,302 rows
checked) passed on the RTL and on the mutant alike; it was not kept,
since it added 9 s to a bench that must stay under 40 s and caught
nothing. The margin is now stated in the specification.

Results
=======

=============================  ==================  ==================
Figure                         roc_partition       roc_top
=============================  ==================  ==================
Verdict                        PASS, 30 checks     PASS, 31 checks
Setup slack, func, slow        +0.804 ns           +0.327 ns
Hold slack, worst corner       +0.051 ns           +0.069 ns
Flat setup / hold              ---                 +0.309 / +0.051 ns
Insertion                      ---                 4.303 ns
Skew (domain, block, cross)    0.512 ns            0.586, 0.336 ns
Utilization                    53.86%              ---
Die                            1331.04 x 582.12    5484.00 x 687.96
Static IR drop                 0.040%              0.258%
Power (workload)               5.04 mW             25.35 mW
Stricter antenna deck          no marker           no marker
View check                     ---                 112 of 112
=============================  ==================  ==================

Not run: an ATPG of the scan chains and a gate simulation with delays.
The kit's density rules fail on the block, which carries no fill; its
densities are given in the integration notes for the chip's fill.
