.. ---------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ---------------------------------------------------------------

==========================================
Bidasoa-ROC Design Review
==========================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix that the specification carries and the test
or run that covers it. No requirement was eased. A second reading of the
plan added the cases D1 to D5.

1.1 Ordinary operation
----------------------

The findings on ordinary operation are listed below.

===  ========  =====================================================  =============================================  ============================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ============================================
R1   minor     Dispatch counted from the capture edge takes groups    Dispatch cycle *j* is ``4k+1+j``; every stage  bench ``test=workload``: each sample encodes
               0 and 1 from conversion ``k-1``                        has its cycle (Specification, section 3.1)     frame, row and column, checked on every word
R2   minor     ``LANES`` = 3 feeds lane 0 twice in a row and stalls   A lane takes one sample per cycle, sample      bench ``test=workload`` at the chosen
                                                                      *s* to lane ``s mod LANES``, unfed lanes       ``LANES``; the ``LANES`` = 2, 3, 4 build
                                                                      gated                                          (``make sim-lanes``)
R3   serious   Bank pair chosen by row number: with five rows per     Pair and slot advance on every row written     bench ``test=rows`` (five rows a frame);
               frame, row 4 and the next frame's row 0 meet on one    in a burst                                     assertion that no bank reads and writes in
               single-port bank                                                                                      one cycle
R4   minor     Bank read registers at the bottom centre, 785 um from  Read register along each bank's pin edge       placed slack of the macro read paths (run
               the far output pin                                                                                    record); floorplan check in CI
===  ========  =====================================================  =============================================  ============================================

1.2 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are listed below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
R5   serious   The ring cannot see a core reset: a write is executed  ``core_ready`` into ``clk_ring``; core         bench ``test=core_reset`` and
               after release, a cleared read returned as valid        accesses answered ``NOT_EXEC``; response       ``test=both_resets``: ``rst_n`` in each phase of
                                                                      register outside ``rst_n``; ``rst_n`` at       a ring write and read, access in the first
                                                                      least 400 ns                                   cycle after release
R6   serious   A configuration write during a burst changes a frame   Holding copy; working copy loads only at       bench ``test=config``
               midway                                                 an accepted START
R7   serious   Shadow writes during a pending swap reach the half     Shadow writes refused while a swap is          bench ``test=swap``
               about to go live                                       pending
R8   serious   A ring reset during a deferred table write corrupts    The core copies address and data when it       bench ``test=ring_reset``: ``ring_rst_n`` in
               a word                                                 first sees the request, acknowledges after     each cycle of a pedestal write
                                                                      the write
R9   minor     Partitions decide a swap separately, one frame apart   The sequencer decides once and tags the        bench ``test=swap``: swap requested around a
                                                                      row; every quarter flips on the tag            frame boundary
R10  minor     A synchronous reset in a stopped divided clock loads   Asynchronous clear, synchronous release on     four-state reset simulation
               X at the first edge                                    ``clk_word`` and ``clk_col`` registers         (``make sim-xcheck``)
R11  minor     ``test_mode`` changed outside reset leaves divider     ``test_mode`` changes only under both resets;  Interface, section 6.3; assertion that all
               replicas out of phase                                  ``rst_n`` clears the dividers in both modes    divider replicas hold one phase
R12  minor     A core reset alone returns the active half to 0 with   Stated in the Interface document; status       bench ``test=core_reset``: reset mid-burst,
               a partly loaded set                                    shows the half; reload after a core reset      reload, check
===  ========  =====================================================  =============================================  ================================================

1.3 Budgets
-----------

The findings on budgets are listed below.

===  ========  ==================================================  ============================================  ===========================================
Row  Severity  Failing case                                        Fix                                           Covered by
===  ========  ==================================================  ============================================  ===========================================
R13  serious   No buffer on the 832 ADC inputs: 832 electrical     Top band with one buffer per ADC input        top-level electrical check at sign-off;
               failures                                                                                          floorplan check in CI
R14  serious   Lane hold by clock lag alone breaks the insertion   Forwarded clock about 1.8 ns ahead plus one   sign-off output hold at both corners;
               budget; -0.30 ns hold on all 256 lane outputs       delay cell per lane bit                       insertion and skew scripts
R15  minor     Partition utilization 54.2% before any core margin  Outline about 1,615 x 722 um                  utilization script on the final layout
R16  minor     SRAM figures read at an 8 ps clock slew             Figures at 0.15 ns; hold delay on the table   sign-off setup and hold on the macro pins
                                                                   inputs; macro clock may lead by 0.3 ns
R17  minor     Divider registers counted in the skew               Last reset stage on the same tap; skew over   skew script (states its sink set); sign-off
                                                                   sinks that launch or capture data             recovery on the divider registers
R18  minor     ``clk_col`` period rounded to 28.5715 ns            28.5716 ns; divided clocks by ``-divide_by``  sign-off ``sdc`` check
===  ========  ==================================================  ============================================  ===========================================

1.4 Second reading
------------------

The cases of the second reading are listed below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
D1   serious   A ring master that only repeats frames starts none     The master originates every frame as a slot,   bench ``test=ring_loop``: closed loop with a
               and removes none; a returning START runs twice         executes node-0 accesses once and removes      host node; lap-marked frames removed and
                                                                      frames that come round again                   counted, each access executed once
D2   serious   A START accepted while the last row is still in the    A burst ends with its last CRC word; START     bench ``test=config``: START
               lanes scales that row with the new ratio               is refused until then                          issued right after the sequencer goes idle
D3   serious   A shadow write between the sequencer's swap decision   The swap stays pending, and writes refused,    bench ``test=swap``: shadow write retried
               and the partitions' flip lands in the new active half  until all four quarters have flipped           through the flip
D4   serious   Scan capture runs in a clock configuration that no     The ``shift`` mode leaves ``scan_en`` free     sign-off timing in mode ``shift`` at both
               mode times (ring to core paths, capture to transfer)   with ``test_mode`` = 1, so capture paths are   corners; flat timing across the hierarchy
                                                                      timed; each hub's test clock input is delayed  in ``shift`` (``make check-flat-timing``),
                                                                      as its divider's clock-to-output               which found 818 capture-to-transfer hold
                                                                                                                     misses before that delay
D5   minor     Asserting ``rst_n`` can put runt pulses on the         Dividers cleared synchronously; every phase    bench ``test=core_reset``: ``rst_n`` asserted in
               forwarded clocks                                       of a forwarded clock lasts one ``clk_core``    each divider phase with the forwarded
                                                                      period                                         clocks' pulse widths measured
===  ========  =====================================================  =============================================  ================================================

1.5 Release 1.1
---------------

The change plan of release 1.1 (the lane idle word as an ECO) was
reviewed against the released framer RTL, the Interface and the
Specification. Back-to-back packets, burst start and end, the first
edge after ``rst_n``, the CRC and the lane output timing were worked
through and hold. The findings are listed below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
E1   medium    Copying the changed registers' fan-in cones by         Only the idle term of each changed lane        the ECO's ``[frozen]`` figures and goals, and
               register name duplicates the framer control's          register's D input changes, in place on        sign-off's equivalence of the layout with the
               ``last_of_burst`` comparator at hub 4 and hangs new    existing nets near the gate; goals from the    patched netlist (Specification, section 7.2
               loads 1.3 to 2.7 mm from slices 0 and 3                gate patch and a measured repair allowance     and 7.3)
E2   low       "Whenever no burst runs" is false in scan shift,       The idle word is specified in functional       bench ``test=idle_word`` in functional mode,
               where the lane registers shift as chain members        mode, outside reset                            and the scan shift simulation of the ECO
                                                                                                                     layout (``make check-scan-shift``)
E3   low       A proof for mutant top 104 on the framer slice with    The proof assumes the Interface's              ``make prove-survivors``, which also shows the
               ``row_valid`` free fails on a gap in ``row_valid``     ``row_valid`` window after ``row_start``       miter failing with ``row_valid`` free
               inside a packet, which the block cannot make           (section 7)
===  ========  =====================================================  =============================================  ================================================

1.6 Release 2.0
---------------

The plan of release 2.0 (release 1.1's idle word in the RTL, and groups
of spare cells in the base layers of both levels for a later metal-only
change) was reviewed against the released partition and top
floorplans, the flow scripts, the sign-off command's frozen, structure
and function rules, and the slow Liberty. Area and outline, the
crossings and constraint checks on tied clock pins, the frozen
``base_layers`` comparison of a rewired spare and the cell ceilings
hold. The findings are listed below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
S1   serious   Sites along the capture band and in the lane area      A group at the outer end of each lower         ``make check-spares``: the 300 um item on the
               leave the banks' outer read registers out of reach:    bank's channel (``u_spare_channel0``,          placed and final layouts of both levels, and
               the leftmost of bank 0, near (12, 16) um, lies 411 um  ``u_spare_channel2``), and the distances       the CI floorplan check on the placed partition
               from the lane area and over 515 um from the capture    measured by the floorplan check                (Specification, section 8.2)
               band
S2   serious   A flop with a tied clock stops the placement stage's   Every step and check that collects flops or    the CI flow through placement with the spares
               unclocked-register gate; the scan stitcher takes       registers leaves out ``u_spare_*`` by name,    present, the CI floorplan check's scan
               every ``sg13g2_sdf*`` cell, so a spare joins a chain   and nothing else                               coverage, the chain total of ``make
               whose shift then fails, or, left out, the coverage                                                    check-scan-shift`` and its shift simulation
               check fails
S3   serious   Leaves clustered to 8 sinks and resets repaired to 8   The flow repairs every net, clock leaves and   ``make check-spares``: the largest load count
               loads leave no room for a spare flop's clock or reset  the reset distribution included, to 7 loads;   of each net class on the final layouts, and
               pin, which a metal-only change cannot buffer           sign-off keeps Liberty's 8; three buffers a    the trial change (run 013) and release 2.1's
                                                                      group (Specification, section 8.3)             joins (``make figures-roc_top_burst``)
S4   medium    A 300 um join adds about 52 fF: a ``nand2_1`` spare    Stronger spares (``nand2_2``, ``nor2_2``,      ``make check-spares``: the 100 um item for
               slows by about 0.3 ns and the loaded driver by 0.2     ``inv_4``, ``a21oi_2``, ``mux2_2``,            release 1.0's critical registers, and the
               to 0.35 ns, more than release 1.0's flat setup slack   ``buf_8``), and every register that ended a    timing of the trial change (run 013)
               of +0.309 ns                                           path with under 0.6 ns of setup slack in
                                                                      release 1.0 within 100 um of a group
S5   low       32 low and 2 high inputs a group need four ``tielo``   Five ties a group; gates, ties and the         ``make check-spares``: group count and mix,
               and one ``tiehi`` at fanout 8, and the flow's tie      groups' own nets dont_touch, flops not (a      fixed places, ties and open outputs on the
               fanout repair replaces any tie cell not marked         dont_touch flop stops the tree builder)        placed and final layouts of both levels
               dont_touch
===  ========  =====================================================  =============================================  ================================================

1.7 Release 2.1
---------------

The plan of release 2.1 (``BURST`` falls one ``clk_col`` cycle later,
built from one spare flop and two spare gates of each quarter's
array-control group on release 2.0's routed top) was reviewed against
release 2.0's array control, sequencer, reset tree and clock hub RTL,
the spare-cell wrapper and map, the rules of a metal-only change
(Integration Notes, section 10), the trial of run 013, the project's
timing and spare scripts, and the sign-off command's frozen and
equivalence rules. The line's waveform for a one-row burst, across
frames, under ``rst_n`` and for back-to-back bursts, hold and setup of
the new flop on the line registers' own leaf, the added loads (7 at
most before and 8 at most after on each joined net) and the groups'
distance from the control registers hold. The findings are listed
below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
M1   serious   A separate ``burst_tail`` register in the patched RTL  The patch is written on the spare instances    sign-off ``equiv`` and ``rtl`` of
               is synthesized beside the still-tied spare flop,       themselves (``roc_spare_group_burst``): the    ``roc_top_burst`` against the patched RTL
               while the layout holds the spare flop clocked and fed  tail register is ``u_spare_array<Q>.u_flop0``  (Specification, section 9.1)
               from the decision and no ``burst_tail``; equivalence   and the OR its group's ``u_nor0`` and
               pairs registers by name and fails                      ``u_inv0``
M2   serious   Every check leaves ``u_spare_*`` out by name, used or  One committed list of the used spare cells     ``make signoff`` running every project check on
               not: paths end at used flops with no clock sink in     (``eco/burst_tail_spares.txt``), read by the   the changed top, and the fault
               the path report, skew and insertion skip four          change stage and by every check that leaves    ``burst_flop_unlisted``
               launching registers, and the spare check fails the     spares out by name
               used cells on their clock pins, ties and loads
M3   minor     The OR as ``mux2_2`` would put a load on the group's   The OR is ``nor2_2`` then ``inv_4``; every     the spare-cell check on the changed top
               tie-high, and a tie cell may lose loads but takes      unused pin stays on its tie
               none
===  ========  =====================================================  =============================================  ================================================

1.8 Release 3.0
---------------

The plan of release 3.0 (one layout signed off at 140 MHz and 160 MHz,
release 2.1's function in the RTL, release 2.1's testbench and model
unchanged for the release) was reviewed against the limits with the new
``func160`` mode, the testbench, the Specification's schedule and
budgets, release 2.0's path summary and run records, and the SRAM
Liberty. Each ``func160`` clock and port entry of the limits comes
before the shift and wildcard entries, so it binds. At 6.25 ns the
crossings from ``clk_core`` to the divided clocks keep +0.22 to
+0.53 ns, the lane outputs +1.9 ns, the ADC and array windows over
10 ns and the table read 0.12 ns (0.42 ns with the macro clock lead).
The SRAM's only clock limit is a 0.4 ns pulse width, insertion and skew
are unchanged in ns, and static drop scales to about 0.30%. The
testbench was also run on release 2.1's patched RTL at both periods.
The findings are listed below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
F1   serious   The testbench fixes the schedule to the cycle, so no   Release 2.x's cycle schedule is kept exactly,  the testbench at both levels (11 runs each,
               pipeline stage can be added. It fails any row latency  so both grades are the same machine cycle for  three of them the partition's own), run at
               other than 20, a ``row_start`` other than 138 edges    cycle. Timing is bought by moving logic        7.1429 ns by sign-off's bench item, and the path
               after the capture of conversion 0, a first word other  across the existing registers, the macro       report and path make-up at 160 MHz (runs 017 and
               than 6 edges after ``row_start`` and a divider         clock lead, placement, sizing and corrected    018)
               release other than edge 5 after ``rst_n``. A register  constraints (Specification, section 10.1)
               that splits the lane's multiply makes the latency 22,
               within the 28-cycle limit, and fails every row of
               every run
F2   medium    Release 2.0's partition reset recovery, +0.602 ns, is  The release stays on its edge. The shift       recovery and removal in sign-off's slack check,
               -0.29 ns in ``func160``. Removing the 0.20 ns that     mode's hold repair is kept off the functional  and the reset network traced against the window
               the shift mode's hold repair added leaves about        reset paths, and the partition's reset         by make reset-network (run 018)
               -0.09 ns, and an added reset stage would move the      distribution is a buffered tree budgeted
               divider release off edge 5 and fail the testbench      against 6.25 ns less the recovery time
                                                                      (Specification, section 10.3)
F3   medium    Release 2.0's 100 um spare rule does not protect a     The groups stay at release 2.0's sites and     the spare-cell check's distances, and Spare
               metal-only change at 160 MHz. It let a join of about   rules. The Specification gives a join's cost   Reach at 160 MHz from the final func160 slacks,
               17 fF cost 0.17 to 0.22 ns against registers with      by distance, and the registers whose           compared with the layouts by make
               over 0.3 ns of slack. A bank read register closed at   ``func160`` slack cannot pay for a join from   check-spare-reach (run 018)
               +0.05 ns and 90 um from a group falls to about         their nearest group are listed, as a limit of
               -0.15 ns once a spare is joined to it. Taking the      a metal-only change in the faster grade
               100 um set from the 160 MHz slacks takes in every      (Specification, section 10.4, and Integration
               register under about 1.5 ns of slack at 140 MHz, all   Notes, section 12)
               176 macro read registers among them, and needs about
               eleven more groups a partition
F4   medium    The testbench fails at 6.25 ns on its own event        Sign-off runs the testbench at the ``func``    the testbench in sign-off at 7.1429 ns (run
               timing. On release 2.1's patched RTL it passes every   period, 7.1429 ns, which covers both grades    018), and the recorded run at 6.25 ns (run 017);
               run at 7.1429 ns, but at 6.25 ns three fail: ``swap``  because they share every cycle (F1). The run   closed in release 3.0.1: every run passes at
                                                                                                                     both periods from three seeds (run 019)
               ("exact ring frame missed its cycle"), ``core_reset``  at 6.25 ns is recorded with its cause and
               and ``both_resets`` ("clk_word_out first rose at       listed as the testbench's weakness, and its
               clk_core edge 4 after rst_n rose, expected 5").        fix waits for the next update of the
               6.25 ns divides the bench's round event times (the     testbench
               100 ns ring period and the reset releases), so events
               fall in the time step of a ``clk_core`` edge, where
               the bench's guard against an event on a clock edge
               depends on the order of its processes
===  ========  =====================================================  =============================================  ================================================

Run 017 read the causes of F4 from the bench's logs. In ``core_reset``
and ``both_resets`` a 400 ns reset pulse that starts on a ``clk_core``
edge ends on one at 6.25 ns (64 periods), so ``rst_n`` rises in the
time step of a ``clk_core`` rise. The bench's guard against such a
release reads the time of the last rise, which another process writes
in the same step, so whether the release is judged depends on process
order. Once judged, the count starts one edge late and reads 4. At
7.1429 ns the release falls 2 to 3 ps before the rise. ``swap`` is no
ordering effect. Its first SWAP frame targets frame 6, whose boundary
lies 5,100 ns after the first row at 6.25 ns, and a 48-bit ring frame
with its margin needs 5,400 ns, so two of its frames are sent late. The
bench needs resets released a quarter period after a ``clk_core`` rise,
a guard computed from the clock's own formula, and a first target frame
derived from both periods. Moving the two releases by 0.1 ns, or
starting the SWAP loop at frame 7, made the runs pass on copies of the
bench that are not part of the project.

The closure step (run 018) corrected F2's window. Recovery is timed
against the capturing register's early clock, which is 1.25 ns at the
earliest at the slow corner, so the window's slow end is 5.99 ns at
160 MHz rather than the 6.21 ns that the late arrival gave. The built
distribution reaches its last pin in 5.59 ns and keeps +0.39 ns of
recovery, so the correction changes no layout. The same step found
that the flow's repair left a pair of ``inv_1`` in front of a bank read
register, which section 6.2 of the Specification keeps free of logic
(0.097 ns on a +0.236 ns path), and that the top's constraints, timed
flat, measure the registers' mean clock over the partitions' registers
as well, so the view check compares both sides under the view's
standalone constraints.

1.9 Release 3.0.1
-----------------

The plan of release 3.0.1 (release 3.0's layouts unchanged, the
testbench mended at both periods, survivor 97 tested, and the final
netlists simulated with SDF delays at the slow and fast corners) was
reviewed against the constraints of both levels, the testbench, the
simulator's settings, the kit's cell and SRAM models and their Liberty
limits, the Specification's clocking, reset and interface sections,
and runs 017 and 018. The review looked for runs that pass while the
block is wrong at one grade or corner, or fail for reasons that are not
the block's. The findings are listed below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
V1   serious   The timing-check exclusions miss events that the       Lists built from the netlist (every check      ``core_reset`` and ``both_resets`` passing at
               block allows. Both resets and the ``clk_ring``         reached from a reset port, or from another     both corners and periods, and the planted late
               crossings are timed by maximum delay with no hold      clock's register before one of the receiving   reset release in the first partition failing
               check. The raw ``rst_n`` also clears 11 registers      clock), each with its reason; during a reset   (run 019)
               and ``ring_rst_n`` one, whose removal is untimed with  or a mode change only the registers that
               D at its reset value. While the partition's clear      must keep their state are judged; recovery
               spreads over 1.68 to 5.59 ns, registers without reset  and removal stay judged at every pin that a
               and the lane clock gates see setup and hold failures   synchronizer releases
V2   serious   The testbench times its checks from the ``clk_core``   In the runs with delays every check is timed   ``reset_sweep`` (the ``core_reset`` release
               pin. At the slow corner the synchronizer's clock       from the forwarded clocks and the Interface's  swept over one period in 0.25 ns steps) at both
               arrives 3.99 ns after the pin edge, more than a        budgets, each output read just before the      corners and periods (run 019)
               quarter period, so the divider's start edge depends    next forwarded edge and checked to hold, and
               on the corner, and ``array_ctl`` changes 0.8 to        a reset release counted from the edge at
               2.5 ns after ``clk_col_out``, where it was read        which its synchronizer sees it
V3   serious   The bench's models take no delays, so the read paths   A file list of its own for the runs with       every SDF entry applied in every run; the
               pass at any period. The SRAM model takes its checks    delays, with the kit's models and no           planted slower table read (run 019)
               only without the functional switch, and the fast       functional switch, negative limits acting,
               corner's hold and removal limits are negative          and an unapplied SDF entry failing the run
V4   serious   At 160 MHz the ring crossings are simulated at one     The ring's phase drawn per seed across a       the bench's phase bins, all 16 filled for each
               phase: 100 ns is 16 periods of 6.25 ns, so every       ``clk_core`` period and ``clk_ring`` detuned   crossing at each grade over seeds 1 to 3
               ``clk_ring`` rise falls 2.042 ns after a ``clk_core``  by 0.2 to 0.8%, so that every run sweeps the   (make bench-grades, run 019)
               rise and each crossing takes one of its two            phase
               synchronizer latencies
V5   minor     The planned failing run is not calibrated. The SDF     Static timing on the SDF's own delays gives    the run at the shortest period less 0.2 ns and
               holds neither the 0.2 ns uncertainty nor the 5%        the period; the bench derives its frame        its endpoint comparison (run 019)
               derate, so a period just below the ``func160`` slack   timing for any period; the violations at that
               shows nothing                                          period less 0.2 ns must lie at endpoints
                                                                      that static timing lists
===  ========  =====================================================  =============================================  ================================================

1.10 Release 3.0.2
------------------

The plan of release 3.0.2 (the power of release 3.0's layouts at
readout and idle, at both grades, with nothing in the layouts changed)
was reviewed against sign-off's power and IR checks, the testbench, the
kit's SRAM Liberty, the Interface's ring section and the power figures
of releases 1.0 to 3.0. The review looked for figures that read as
readout or idle while the simulated block does something else, and for
energy that sign-off's power figure leaves out. The findings are listed
below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
P1   serious   Every released partition figure is an idle             Both points lie in the top bench's             the partition's readout figure against its
               partition. Sign-off takes a hardened block's power     ``workload`` run, and the partition takes      idle one and against the SRAM energy counted
               from the instance that its design file names           its power from that run and window             from its accesses (run 020)
               (``dut.u_partition0``), and the run that gave power
               (``partition_workload``) drives the bench's fifth
               partition while ``u_partition0`` only runs its
               clocks. The block's figure was low by some 70 mW, and
               the top's static drop was fed idle partition currents
P2   serious   Sign-off's SRAM power undercounts the accesses. The    Each SRAM's reads and writes in the window     the comparison on one bank and the table, with
               clock pin's energies are given per condition over      are counted and priced at the kit's Liberty    both figures, and the difference carried into
               ``A_MEN``, ``A_WEN`` and ``A_REN``, which sign-off     energies for the corner, beside sign-off's     every readout point by the per-macro power
               weights by the product of the pins' duties as if       instance figure, and the difference is         setting (run 020)
               they were independent. The wrapper raises ``A_MEN``    carried into the power and drop checks
               exactly when one of the other two is high, so a bank
               over a write row and a read row is counted at 63% of
               its access energy, the table at 94%
P3   moderate  The idle point cannot occur as planned. The ring       Idle means no access frame, and the            the idle runs at both grades printing their
               master sends a slot every 64 ``clk_ring`` cycles, an   ``EMPTY`` slots go on and are counted in the   window and passing (run 020)
               ``EMPTY`` frame when it has nothing to send, so no     figure
               2 us pass without a frame
===  ========  =====================================================  =============================================  ================================================

Two more findings came out of the work. The duties of the P2 example
were listed against the wrong pins in the plan: the 13.8 pJ a cycle
follows from ``A_MEN`` 0.706, ``A_WEN`` 0.471 and ``A_REN`` 0.235 (the
figures as listed give 10.9 pJ). Sign-off's power check reads the clock
period of a hardened block from the copy that reports last in the
bench, which is the bench's own fifth partition. That copy stood still
in the top's workload, so the partition's power check failed there
with its four measured copies running at the signed-off period. The
bench now keeps its own partition clocked, reset and idle through the
``workload`` run, and checks that its outputs stay quiet, while the
project's power summary checks the measured copy's own clock in every
window.

1.11 Release 4.0
----------------

The plan of release 4.0 (a base revision that recovers power with
whole bank words, clock gates and rebuilt clock trees, on release
3.0.2's locked testbench and model, with both grades and every target
kept) was reviewed against the locked benches and their design files,
the RTL of the write merge, buffer, pedestal table, capture, transfer,
core port and sequencer, this specification's schedule, read margin
and power sections, the project's skew scripts, run 020's register
tables and the SRAM Liberty. The review looked for a lever or check
that changes what the block does at its ports, breaks a target at
either grade, or cannot reach or measure its power target as planned.
The findings are listed below.

===  ========  =====================================================  =============================================  ================================================
Row  Severity  Failing case                                           Fix                                            Covered by
===  ========  =====================================================  =============================================  ================================================
G1   serious   A pending swap holds every activity gate open through  No swap term in the hub gates' enable: the     the idle window's gate-closed check of
               the idle window. The ``workload`` run sends SWAP and   flip happens at a capture edge inside a        ``make gating-check`` and the idle power
               opens the idle window with the swap pending, since it  burst, when the gates are open, and no shadow  points at both grades (runs 022 and 023)
               is taken only at a row start inside a burst; with the  write is accepted while a swap waits
               swap as an enable term no gate would close
G2   serious   A new partition port is left unconnected by the        The partition's ports stay; the activity       the partition's sign-off runs on the locked
               locked benches, which instantiate ``roc_partition``    gates sit in the top's clock hubs, one for     bench and ``signoff lock`` (runs 022 and 023)
               by a fixed list of named ports: a burst-flag input     each clock sent to partition Q, so the
               would float, ``clk_col`` would never run and no row    partition runs free in its own benches
               would be written
G3   serious   A shadow write at idle copied one edge late. The       The hub gate opens from the core port's wait   the pedestal loads at idle in both benches and
               partition copies column, gain and data in the cycle    state, one cycle before ``ped_req`` rises;     the gated against forced-open comparison
               in which it first sees ``ped_req``; a gate opened by   every group gate inside a level is enabled by  (``make gating-compare``)
               a registered copy of ``ped_req`` gives the staging     the group's own load condition in that cycle
               registers their first edge a cycle late
G4   serious   Enable registers clocked ahead of the tree fail the    The enable registers (``busy`` and             the project's insertion and skew figures and
               skew limits: about 1.3 ns less insertion than the      ``ped_wake`` of the core port) are clocked     the enable paths in the path report at both
               partition's leaves and 1.5 ns from the top's mean      from an ungated leaf of the top's tree         grades (runs 022 and 023)
               clock at the crossing
G5   moderate  A gate checker that asks every held value to stay      For each gated group section 13.4 states       both checks failing on a planted late enable
               unchanged at every closed edge fails on correct        which values are read while its gate is        (``make check-gating-fault``) and passing on
               gating: the capture toggle inverts at every            closed, and the checker checks only those;     every bench run at both grades
               ``clk_col`` edge and the capture registers load ADC    a second check repeats every run with every
               pins that the bench drives at random                   gate forced open and compares ports and SRAM
                                                                      writes
G6   minor     The lever table gave the read margin falling from 11   The margin is restated from the new schedule   sections 3.4 and 12.7, the bench's margin check
               to 7 edges; the first write of a row moves from edge   (15 edges), and the cells added are paid back  and the utilization check (run 022)
               7 to 11 and the margin widens to 15. The 128 holding   inside the partition
               registers take about 8,100 um2, a point of the core
               against half a point of headroom to 54.5%
===  ========  =====================================================  =============================================  ================================================

Three more findings came out of the work. A gate whose registers load
only through it (the plan's "enable is the group's load condition" with
the condition taken out of the registers' own logic) changes what the
block does when forced open, so the forced-open comparison of G5 could
not run on it; every gated register keeps its own load condition, and
the gate only takes away the edges at which the register would reload
its value (Specification, section 13.1). A core reset that cut a shadow
write short closed the hub gates with it, so the project's handshake
checker at the partition's ports saw no edge during the reset and read
``ped_req`` falling before ``ped_ack``; the hub gates stay open while
their partition is held in reset (section 13.3). The cells of lever 1
and of the kept load conditions fill the partition to 55.91% at release
3.0's outline, so the utilization target is missed after three
attempts and stays open (section 13.9); the outline that the flow would
solve for them breaks the locked die-area goals at both levels.
