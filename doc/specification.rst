.. ---------------------------------------------------------------
.. specification.rst : Bidasoa-ROC design specification
.. ---------------------------------------------------------------

==========================================
Bidasoa-ROC Specification
==========================================

1. Design
=========

Bidasoa-ROC is the readout controller of a 1,024-column X-ray imaging
detector chip. It lies in an 8:1 strip between the column ADC array
above it and 16 serializers below it, in IHP SG13G2. One layout is
signed off in two speed grades at the slow corner (1.08 V, 125 C):
140 MHz, the mission's clock, and 160 MHz from release 3.0 on
(section 10). Both grades run the same cycle schedule. Four identical
partitions (``roc_partition``, instances ``u_partition0`` to
``u_partition3``, column quarters 0 to 3 from left to right) each serve
256 columns through eight ADC groups. The top (``roc_top``) holds the four partitions, five clock
hubs, the reset tree, the row sequencer, the framer and the master of
the slow-control ring.

A partition takes two samples per ``clk_core`` cycle, picks the
unsaturated conversion of each, subtracts the column's pedestal, scales
low-gain samples by a programmed ratio and writes the 16-bit results
into a corner-turn buffer. The buffer turns the group-parallel arrival
into raster rows, which the framer sends as one packet per row over the
16 lanes. What is seen at the ports and in the registers is given in the
Bidasoa-ROC Interface document; this document gives the structure, the
cycle of every stage, the clocking, the floorplan and the budgets.

1.1 Levels
----------

The two levels and their names are fixed as below.

==================  =========================================================
Item                Name
==================  =========================================================
Top level           ``roc_top``
Partition           ``roc_partition``, placed four times
Modes               ``func`` (140 MHz), ``func160`` (160 MHz, release 3.0),
                    ``shift`` (scan shift at 25 MHz)
Sizing parameter    ``LANES`` of ``roc_partition``, 2 to 4
==================  =========================================================

1.2 Throughput
--------------

A row is 32 conversions in each of the 32 groups, followed by a pause of
two ``clk_col`` cycles, so it takes 34 ``clk_col`` cycles or 136
``clk_core`` cycles. Each partition receives eight samples per
``clk_col`` cycle during conversions, which is two samples per
``clk_core`` cycle (35 Msample/s per group at 140 MHz, 40 Msample/s at
160 MHz). Every stage of the partition runs at that rate with no stall,
and the framer sends a row in 66 of the 68 ``clk_word`` cycles that the
array takes to deliver it.

2. Clocks and resets
====================

2.1 Clocks
----------

The block has two speed grades on one layout, 140 MHz (mode ``func``)
and 160 MHz (mode ``func160``). The clocks are listed below with their
names in the constraints and their periods in each grade.

====================  =======  =======  ========================================  =====================================
Clock                 140 MHz  160 MHz  Source                                    Drives
                      (ns)     (ns)
====================  =======  =======  ========================================  =====================================
``clk_core``          7.1429   6.25     pin ``clk_core``                          lanes, buffers, table, control
``clk_word_N``        14.2858  12.5     divide-by-2 of hub N, after its mux       output stage, framer, lane registers
``clk_col_N``         28.5716  25.0     divide-by-4 of hub N, after its mux       capture, sequencer, array control
``clk_word_outQ``     14.2858  12.5     port ``clk_word_out[Q]``                  forwarded with lanes 4Q to 4Q+3
``clk_col_outQ``      28.5716  25.0     port ``clk_col_out[Q]``                   forwarded to quarter Q
``clk_ring``          100      100      pin ``clk_ring``                          ring master
====================  =======  =======  ========================================  =====================================

The divider pair is built five times, one clock hub under each partition
(hubs 0 to 3) and one at the centre (hub 4, for the sequencer and the
framer control). Each hub takes ``clk_core`` from a balanced trunk along
the bottom band whose root is the ``clk_core`` pin, so all hubs see one
arrival. A hub holds two divider registers clocked from its trunk tap:

- ``word`` toggles on every ``clk_core`` edge;
- ``col`` toggles on every edge at which ``word`` is 0.

Both are cleared through their next-state logic by the hub's
``clock_run`` register, which samples the hub's reset stage and has no
asynchronous clear. Their inputs and outputs therefore change only on
``clk_core`` edges, also when ``rst_n`` falls, and every high or low
phase lasts at least one ``clk_core`` period. ``clock_run`` is the one
register of the hub whose input follows the assertion of ``rst_n`` at
any time, and it has a ``clk_core`` period to settle before the dividers
take it. It rises at the edge at which the hub's ``reset_n`` rises, and
falls at the first edge after ``rst_n`` falls. After power-up, with
``rst_n`` asserted, the dividers are low from the second ``clk_core``
edge. After release they rise together at the first ``clk_core`` edge,
and then
every rising edge of ``clk_col`` is a rising edge of ``clk_word``. A
clock multiplexer after each divider selects ``clk_core`` when
``test_mode`` is 1, and the generated clocks are declared at the
multiplexer outputs. ``clk_ring`` passes through a clock multiplexer of
its own ahead of its tree, with the same select.

All paths among ``clk_core``, ``clk_word`` and ``clk_col`` are
single-period paths timed at their tightest edge pair. There is no
synchronizer, false path or multicycle path between them. ``clk_ring``
is asynchronous to them and is crossed only by the handshakes of
section 5.4.

2.2 Resets
----------

``rst_n`` is synchronized to ``clk_core`` at the centre by two registers
with asynchronous clear, then passes two pipeline stages to each hub, so
that every hub releases on the same edge. The last stage of each hub
sits on the hub's trunk tap beside the dividers. Registers on
``clk_word`` and ``clk_col`` that must be cleared have an asynchronous
clear with synchronous release, because their clocks are stopped while
``rst_n`` is low. ``ring_rst_n`` is synchronized to ``clk_ring`` in the
same way. The minimum lengths (400 ns and 200 ns) and the effect of each
reset alone are given in the Interface document, section 6.

A ``core_ready`` register, cleared by the core reset and set in the
first ``clk_core`` cycle after release, passes a two-register
synchronizer into ``clk_ring``. While it reads 0 the ring master answers
every core access ``NOT_EXEC`` and drops the request it has outstanding.
Because ``rst_n`` lasts four ``clk_ring`` cycles, the ring side has
dropped its request before the core leaves reset.

3. Partition
============

3.1 Pipeline
------------

Conversion *k* (0 to 31) of a row is captured at ``clk_core`` edge
``4k``, which is a ``clk_col`` edge. Dispatch cycle *j* (0 to 3) of that
conversion handles groups ``2j`` and ``2j + 1``. The table below gives
the edge at which each stage's register loads the samples of
conversion *k*, dispatch cycle *j*.

=======================  =========  ===========  ==========================================================
Stage                    Clock      Edge         Function
=======================  =========  ===========  ==========================================================
Capture                  clk_col    ``4k``       208-bit register at the top edge, with the ``seq_*`` markers
Transfer                 clk_core   ``4k+1``     208-bit copy of the capture register
Table address            clk_core   ``4k+1+j``   ``128h + 32j + k`` for active half ``h``
Dispatch                 clk_core   ``4k+2+j``   groups ``2j`` and ``2j+1``; the table latches the address
Lane input, table read   clk_core   ``4k+3+j``   sample into its lane; table word into the register at the macro
Lane stage 1             clk_core   ``4k+4+j``   select by the flags, subtract the pedestal
Lane stage 2             clk_core   ``4k+5+j``   multiply low-gain differences by the ratio
Lane stage 3             clk_core   ``4k+6+j``   shift, clamp to 0 to 65535
Buffer write             clk_core   ``4k+7+j``   the bank latches the half-word
=======================  =========  ===========  ==========================================================

The partition numbers its samples ``s = 8k + 2j + b`` within the row,
with ``b`` 0 for group ``2j`` and 1 for group ``2j+1``. Sample *s* goes to
lane ``s mod LANES``. A lane takes up to one sample per cycle and keeps
its registers through a clock gate in the cycles in which it is not fed,
so every lane has the same latency and the two samples of one dispatch
cycle leave their lanes together.

3.2 Lane arithmetic
-------------------

The lane computes the pixel value of the Interface document, section 2.4.
The ratio is the working copy ``cfg_ratio`` (unsigned 8.4). In stage 1
the difference of the chosen conversion and its pedestal is formed as a
signed 13-bit value, and a negative difference becomes 0. Stage 2 forms
the 24-bit product of the 12-bit difference and the ratio, or passes the
high-gain difference unchanged. Stage 3 drops the four fraction bits of
a product and clamps the result to 16 bits. A sample with both flags set
is 65535.

3.3 Corner-turn buffer
----------------------

Four 256 x 32 single-port banks hold eight rows. Bank pair A is banks 0
and 1 and pair B banks 2 and 3; each pair holds four row slots of 64
words per bank. The partition counts the rows written since the burst
started, ``w``. Row ``w`` goes to pair ``w mod 2`` and slot
``(w / 2) mod 4``, whatever its row and frame number, so a frame with an
odd number of rows never puts two consecutive rows in one pair. The
sample of column ``c = 32g + k`` of row ``w`` is written as follows.

=========  ================================================
Item       Value
=========  ================================================
Bank       ``2 (w mod 2) + (g mod 2)``
Address    ``64 slot + 16 (g / 2) + k / 2``
Half       bits 15:0 for even ``k``, bits 31:16 for odd ``k``
=========  ================================================

In one dispatch cycle the two samples come from groups of opposite
parity and so go to the two banks of the pair. From release 4.0 on a
word is written once, whole: the samples of an even ``k`` wait in the
holding register of their dispatch cycle (four registers of two
16-bit halves), and the write of ``k + 1`` in the same dispatch cycle,
one conversion later, takes them as bits 15:0 with every mask bit set
(section 13.2). A reset empties the holding registers. An odd write
whose even conversion fell into the reset then finds its register empty
and writes bits 31:16 alone, leaving bits 15:0 of the word as they were.
That needs a partition driven alone, whose conversions go on through
the reset. In the block the sequencer is reset with the partitions, so
after a reset a partition sees conversions only from a new burst's
first row (Interface, section 7).
While row ``w`` is written into one pair, row ``w - 1`` is read from
the other, so no bank ever sees a read and a write in one cycle.

Reading a row produces words ``m`` = 0 to 127 in raster order, word
``m`` holding columns ``2m`` (bits 15:0) and ``2m + 1`` (bits 31:16). It
comes from bank ``2 (w mod 2) + (m / 16) mod 2``, address
``64 slot + 16 (m / 32) + m mod 16``. One word is read per ``clk_core``
cycle.

3.4 Read start and margin
-------------------------

A row waits until its last buffer write is done (edge 134 after the
capture of its conversion 0). ``row_ready`` rises at the next
``clk_word`` edge (136), and the framer control launches ``row_start``
at the following one (*W* = 138). The read sequence is shown below,
as ``clk_core`` edges after *W*.

=========================  ============  =========================================
Step                       Edge          Register
=========================  ============  =========================================
``row_start`` seen         ``W+1``       read control
Address of word *m*        ``W+2+m``     bank address register
Bank latches word *m*      ``W+3+m``     macro
Word *m* at macro          ``W+4+m``     read register along the bank's pin edge
Word ``2n`` held           ``W+5+2n``    low half of the output stage (``clk_core``)
Words ``2n``, ``2n+1``     ``W+6+2n``    64-bit output register (``clk_word``)
=========================  ============  =========================================

The banks latch the 128 reads of row ``w`` at edges 141 to 268 after
the capture of that row's conversion 0. Row ``w + 2`` writes into the
same pair from edge ``272 + 11 = 283`` on, its first whole word going
in with conversion 1 (edge 11 of a row; release 3.0 wrote conversion
0's halves from edge 7). The margin between the last read of a row and
the first write into its pair is therefore 15 ``clk_core`` edges (11
in release 3.0), and the testbench asserts it is at least 1 on every
row. The last write of a row stays at edge 134.

3.5 Pedestal table
------------------

One 256 x 48 single-port table holds the active and shadow pedestals of
both gains for two columns per word (Interface document, section 5).
The lanes read one word per dispatch cycle. A shadow write from the
ring (``ped_req``) is copied into a holding register when first seen
and written, with the bit mask of its 12 bits, in the next cycle in
which the table address stage is not serving a dispatch cycle. The
partition flips its active half when the capture of a row's conversion 0
carries ``seq_swap``; the flip takes effect at that conversion's
first table address (edge 1). ``rst_n`` returns the active half to 0.

3.6 Output stage
----------------

The read registers of the four banks lie along their banks' pin edges.
A bank-select multiplexer, the ``clk_core`` low-half register and the
64-bit ``clk_word`` output register sit at the bottom centre, above clock
hub ``Q``. The path from the low half and the read registers to the
output register crosses from ``clk_core`` to ``clk_word`` as a
single-period path.

4. Top
======

4.1 Row sequencer
-----------------

The sequencer at the centre runs on hub 4's ``clk_col``. At an accepted
START it waits for the next ``clk_col`` edge, then runs FRAMES frames of
ROWS rows, 34 cycles a row with no gap, and drives the six control lines
of the Interface document, section 1.3. Its decisions are registered
once more in each quarter's ``clk_col`` domain (hub ``Q``), in the
channel left of partition ``Q``, so each quarter's lines leave with its
own forwarded clock.

The sequencer also tags the data. A delay line of ``ARRAY_LAT`` stages
carries ``seq_valid``, ``seq_row_first``, ``seq_burst_first`` and
``seq_swap`` so that each partition's capture register loads them at the
same edge as the conversion they describe. ``seq_swap`` is set on the
first row of a frame when a swap is pending at that row's decision; the
swap request is then taken and cannot be taken twice.

4.2 Framer
----------

The framer control on hub 4's ``clk_word`` launches ``row_start`` to all
four partitions when all four raise ``row_ready`` and no packet is being
sent. It counts packets, keeps the frame and row numbers of the headers,
and ends the burst after the CRC word of its last row. Each quarter has a
framer slice under its partition on hub ``Q``'s ``clk_word``: four CRC
units and the four 16-bit lane registers. The slice puts the header on
the lanes at edge ``W+6``, word *n* of the row at ``W+8+2n`` and the CRC
at ``W+136``. The header of a row's packet is therefore on the lanes 20
``clk_core`` cycles after the capture of its last conversion (edge 124
to edge 144), within the specification's 28 cycles.

4.3 Ring master
---------------

The ring master runs on ``clk_ring``. It holds the receiver, the
two-frame queue, the slot transmitter, the holding registers, ``LOST``
and ``stale``, and one core request at a time. Its behaviour is given
in the Interface document, section 3.

4.4 Ring and core handshake
---------------------------

An access that needs the core is passed to the core as held address,
data and command, with a request level. The core side copies them into
its own registers in the cycle in which it first sees the synchronized
request, carries out the action, places the response (status and data)
in its response register, which ``rst_n`` does not clear, and raises
its acknowledge. The ring side takes the response after the
synchronized acknowledge and lowers the request; the core lowers the
acknowledge when it sees the request low. Request and acknowledge each
pass a two-register synchronizer. After ``ring_rst_n`` the ring side
raises no request until it sees the acknowledge low, and a core action
already taken completes. The handshake alone does not keep a new
request from meeting the end of an action taken before a ring reset:
the ring side may see the acknowledge low while that action is still
under way. The margin is in the timing instead. A new request needs a
whole frame received after the release, at least 48 ``clk_ring`` cycles
(4.8 us), while the longest core action, a pedestal write waiting for a
free table cycle, takes at most 129 ``clk_core`` cycles (0.92 us).
Where the margin is taken away, as the testbench's ``late_request`` run
does by slowing ``clk_core`` far below either grade for four cycles,
the new request arrives as the core leaves its acknowledge state, and
the core still carries out the new request with its own command,
because it copies the command in the cycle in which it first sees the
request.

Core commands reach the partitions as follows: a pedestal write becomes
the ``ped_req`` handshake of partition ``Q``; START loads the working
copy (``cfg_*``) and sets ``busy``; SWAP sets ``swap_pending``, which
the core clears once all four ``ped_half`` outputs show the new half.

5. Floorplan
============

5.1 Sizes
---------

Utilization counts standard cells (scan, tree, repair and spare cells
included, fill excluded) and macros over the core, the bounding box of
the rows. The partition's core is solved from two conditions. Its area
is the synthesized logic with its scan twins, grown by 26.55% for the
tree, repair and antenna cells, plus the spare cells and the macros,
over 54%. The growth is the one measured on release 2.0's first layout,
from 114,701 um2 synthesized with scan twins to 145,152 um2 routed,
spare cells apart (release 1.0 used 24.65%, from run 006). The width
``W`` and height ``H`` also make the block 8:1, which with the width
and height that the top adds around four partitions (159.84 um and
105.84 um) reads ``4 W + 159.84 = 8 (H + 105.84)``. The height is then
rounded to the nearest whole row, and the width taken from the same
relation, to the site.

The routed partition must read 54.0% within 0.5 points, and the block
8:1 within 0.5%. One row of the core is 0.36 points of utilization and
moves the aspect by 0.55%; one site of width is 0.04 points. Release
1.0 kept the area when it rounded, which happened to leave its block
0.36% under 8:1; release 2.0's netlist would have left it 0.56% under,
so the width now follows 8:1 and the rounding falls on the utilization
(under 0.2 points).

The following table gives the sizes of release 2.0 (run 012; release
1.0's, from run 007, in brackets).

=====================  ==============================================
Region                 Size
=====================  ==============================================
Partition core         1,339.68 x 578.34 um (1,327.20 x 574.56 um),
                       macros 268,804 um2
Partition outline      1,343.52 x 585.90 um, 787,168 um2
                       (1,331.04 x 582.12 um, 774,825 um2)
Block outline          5,533.92 x 691.74 um, 8.000:1, 3,828,034 um2
                       (5,484.00 x 687.96 um, 7.97:1)
Channels               20.16 um between partitions (25 um at most)
Top band               15.12 um: one buffer per ADC input
Bottom band            90.72 um: hubs, framer slices, lane registers
Left end               80.16 um: ring master
=====================  ==============================================

The plan's first estimate (a 1,615 x 722 um partition) assumed three
times the logic that synthesis produced; the record of the outline
decision is kept with the runs.

5.2 Partition
-------------

Data flows from top to bottom. The capture and transfer registers lie
along the top edge, each group under its own ADC pins in column order.
The pedestal table sits at the top centre below them with its pins
facing down. The four banks form two back-to-back pairs in the lower
left and lower right corners with their pins facing the logic, and a
30 um channel below the lower bank. The lanes fill the centre, the
output stage sits at the bottom centre above hub ``Q``, and ``clk_core``,
``clk_word``, ``clk_col``, the ``row_*`` port and the scan ports enter at
the bottom centre. Partitions route on Metal1 to Metal5, with their
supply grid on Metal5 and TopMetal1 and supply pins on TopMetal1. Metal5
straps cross the macros' Metal4 supply pins.

5.3 Top
-------

The four partitions lie in a row with their ADC pins facing the top
edge. Every switching port has a buffer of its own: the 832 ADC inputs
in the top band, the array outputs in the channels and the lane outputs
in the bottom band. Each quarter's framer slice and lane registers lie
under its partition, its array control registers in the channel to its
left, and the ring master at the left end. The top adds TopMetal1 for
signals and TopMetal2 for power; TopMetal2 lines wider than 5 um keep
5 um apart where they run side by side for over 50 um.

The TopMetal2 straps (10 um wide on a 30 um pitch) run the length of the
block. The chip's supply trunks run up the left and right ends of the
strip and meet every strap at both of its ends, so the static drop is
judged with the feed points there and nowhere else. Each partition is
fed through its TopMetal1 supply pins from the top's grid.

5.4 Antennas
------------

The GDS of each level is checked by a stricter copy of the kit's
antenna deck, which counts diffusion as a protecting diode only where
the layers up to the one evaluated reach it. A driver that joins a gate
only through a higher metal therefore protects none of the metal below
it, and nets that cross the partition edge are judged in the top's GDS.
The cumulative metal ratio of a net may reach 220 against the kit's
limit of 200, and such nets are listed. A higher ratio, or a marker of
any other antenna rule, fails.

6. Budgets
==========

6.1 Timing
----------

Setup is checked at the slow corner and hold at the slow and fast
corners, with 5% on-chip variation, 0.2 ns setup and 0.05 ns hold
uncertainty. The budgets of this section are those of the 140 MHz
grade, and section 10.3 derives them again for 160 MHz. The main
budgets follow.

============================================  ======================
Item                                          Budget
============================================  ======================
Insertion, ``clk_core`` pin to any sink       5.1 ns: trunk 2.0, hub and divider 0.8, partition tree 1.6, reserve 0.7
Skew within a partition, per domain           0.6 ns
Skew block-wide and at crossing registers     0.8 ns
Row latency                                   28 ``clk_core`` cycles (20 by design)
Static drop                                   1.5% in the partition, 1.5% at the top
============================================  ======================

Skew is the spread of late clock arrivals at one corner, without the
derates that the timing checks apply themselves. It counts the clock
pins of registers and macros that launch or capture data: the divider
registers (clock generators), the reset pipeline (the centre
synchronizer, the pipeline stages and each hub's last stage, whose paths
are timed by recovery and removal) and the registers of the ``clk_ring``
tree are left out. At a crossing between ``clk_core`` and a divided
clock, skew is the difference of the two registers' arrivals.
Insertion counts every clock pin, dividers included.

6.1.1 Path report
~~~~~~~~~~~~~~~~~

The path report lists the worst setup and the worst hold path to every
endpoint of the top among ``clk_core``, the divided clocks and the
forwarded clocks, in both modes, with the slow and fast corners side by
side. It is read from the same flat timing sessions as the skew check,
and each column is computed as the following table gives.

================  =====================================================================
Column            Content
================  =====================================================================
level, mode       Level and constraint mode of the session
check             ``setup`` or ``hold``, the worst path of that kind to the endpoint
endpoint          Data pin of the capturing register, clock gate or output port
start_slow        Startpoint of the worst path at the slow corner (register output or input port)
launch, capture   Launching and capturing clock of the slow corner's path
slack_slow        Slack of that path in ns, with derates, uncertainty and CRPR
skew_slow         Skew of that path in ns at the slow corner, as defined below
start_fast        Startpoint of the worst path at the fast corner
slack_fast        Slack of that path in ns
skew_fast         Skew of that path in ns at the fast corner
================  =====================================================================

Skew is the capturing register's late clock arrival less the launching
register's, both at their clock pins and taken with unit derates, which
are the arrivals that the skew check judges. A positive skew therefore
helps setup and hurts hold. Where the path starts or ends at a port the
column holds ``port``, and where it ends at a clock gate it holds
``gate``, because no second register exists. Paths launched by the
reset pipeline keep their figure, which is large because those
registers are clocked near the root, but they stand outside the skew
budget and are timed by recovery and removal. OpenSTA's own path skew
is not used, because it removes a generated clock's source latency on
the launch side only and includes CRPR and the clock uncertainty.

The worst path of each pair of clocks, mode, check and corner is also
written beside the report (``path_report_summary.tsv``), and the
integration notes' summary table is generated from it.

6.2 Memories
------------

At the slow corner with a 0.15 ns clock slew the clock-to-data delay of
the banks is 5.19 ns and of the table 5.32 ns. With 5% derate, 0.2 ns
uncertainty and 0.34 ns of scan register setup, about 1.0 ns (table) to
1.1 ns (banks) remain for wire and skew. Every data output is therefore
registered along the macro's own pin edge with no logic in front, and a
macro's clock may lead its neighbours by up to 0.3 ns. The input hold of
the banks is 0.85 to 0.91 ns at the slow corner and up to 1.08 ns on the
table's data and mask pins; the early macro clock relieves part of it,
and the rest is met with delay cells.

6.3 Lane outputs
----------------

The lane outputs must change between 1.0 ns and 7.69 ns after the
forwarded clock edge at the pin. At the fast corner that needs about
0.97 ns between the forwarded clock and the lane registers' clock, which
is 2.1 to 2.4 ns at the slow corner and would break the insertion
budget. The forwarded ``clk_word_out[Q]`` therefore leaves hub ``Q``
2.0 ns (slow) ahead of the lane registers' clock, and each lane bit
carries one delay cell (about 0.27 ns fast, 0.7 ns slow). The first
estimate of 1.8 ns left 87 lanes short of hold once the 5% derates on
the clock paths that the two do not share were counted.

6.4 Port drivers and loads
--------------------------

The constraints drive every input through ``sg13g2_buf_4`` and load
every output with 10 fF, the input capacitance of a few gates of the
neighbouring block over a short wire. The ring ports, which leave the
strip, are loaded with 20 fF.

6.5 Partition scan inputs
-------------------------

The top's scan ports get half the period on each side, counted from its
registers' mean clock, which the clock pads of the centre put 1.7 ns
(slow) and 0.7 ns (fast) after a partition's ``clk_core`` pin. A
partition's own registers' mean clock lies within 0.1 ns of it at both
corners (flat timing, run 017), so a partition's ``scan_in`` budget
counts from that mean clock too: 0.0 ns to half the period plus 1.2 ns,
which covers the difference of the two mean clocks and the top's port
buffer and wire (up to 0.9 ns). That is 0.0 to 4.77 ns at 140 MHz,
0.0 to 4.32 ns at 160 MHz and 0.0 to 21.2 ns in the shift mode.

Up to release 2.1 the budget counted from the partition's pin, 0.7 to
6.07 ns (0.85 of the period) in the functional mode and 0.7 to 20 ns in
the shift mode. Its minimum is right at the fast corner alone, and at
the slow corner it had the hold repair put two delay cells (about
1.1 ns slow) in front of every chain, which the functional modes paid
for in setup (run 017). With half the period from the pin, as the other
ports have, the partition kept up to 1.2 ns between the pin and the
first flop of a chain, and the top's functional timing missed by up to
0.11 ns (release 2.0's first layouts).

7. Release 1.1
==============

7.1 Change
----------

Release 1.1 differs from release 1.0 in one function. Each lane register
loads the idle word ``0xAAAA`` in every ``clk_word`` cycle that loads no
header, pixel word or CRC, where release 1.0 loads ``0x0000`` (Interface,
section 1.4). The lane registers are cleared by their hub's reset as
before, so the lanes of quarter ``Q`` are ``0x0000`` in reset and carry
the idle word from the first rising edge of ``clk_word`` after the
release, which is also the first rising edge of ``clk_word_out[Q]``.
Packets, their timing, the CRC and the ports are unchanged, and in scan
shift the lane registers shift as in release 1.0. The change is made as
an ECO on release 1.0's routed top. The partitions, their GDS, abstract
and views are release 1.0's.

7.2 Gate patch
--------------

In the RTL the change is the last term of the lane register's
next-state choice (in release 1.1's commit, ``d586fe3``, a patch in
``eco/`` that make applied to a copy of release 1.0's RTL; release 2.0
carries it in ``rtl/``). Only the 128 lane
registers whose bit of the idle word is 1 change (bits 1, 3, ..., 15 of
each of the 16 lanes). A changed register must now load 1 where it
loaded 0 whenever ``header_strobe``, ``crc_strobe`` and the quarter's
``row_valid`` are all low, and keep its next state otherwise.

Copying the changed registers' fan-in cones from a new synthesis would
bring the framer control's counters and comparators, which sit at hub
4 in the centre of the strip, into the patch. Bit 1 of lane ``4Q+2``,
for example, takes ``last_of_burst``, a decrement and compare of the
row and frame numbers. Such a copy hangs new loads on registers 1.3 to
2.7 mm from slices 0 and 3. The patch therefore changes one gate in
each changed register's D input, in place, on nets that the cone
already uses. ``scripts/eco_gate_patch.py`` (release 1.1's commit) finds it from release 1.0's
netlist and layout. For each changed register it takes the D cone back
to registers and partition pins and computes, for each gate that feeds
that register alone, the value that the gate's output must take for the
new next state. It then looks for one kit cell on nearby nets that gives
that value, and where none exists for two cells, the first of them a
gate of two strobe nets. The search prefers

- one cell to two,
- the gate's own input nets, then those of the gates that drive them,
  then other nets of the cone,
- nets that already have a pin within 40 um of the gate, then 120 um
  and 250 um, so that no control net gets a new load across the strip,
- nets that stay within Liberty's fanout limit of 8.

Candidates are judged by simulating the whole cone on 4,096 random
vectors, half of them with the three strobes low. Sign-off's
equivalence check proves the patched layout equal to the synthesized
patched RTL.

The patch (``eco/idle_word_gates.tsv`` in release 1.1's commit) replaces 128 gates by 149 cells
(107 registers take one cell, 21 take two) and removes 4 gates that the
change leaves without a load. 77 patches use nets within 40 um, 29
within 120 um and 22 within 250 um. For 29 registers no patch within
the fanout limit exists, and 25 nets end over it.

7.3 ECO targets
---------------

The ECO's own targets come from the gate patch and its first placement
and routing, before any repair (run 010).

============================  ===========  =============================================
Figure                        Target       Derivation
============================  ===========  =============================================
``cells_removed``             132          128 replaced gates and 4 dead gates
``cells_added``               at most 174  149 patch cells, and one repair buffer for
                                           each of the 25 nets over the fanout limit
``cells_moved``               0            every release 1.0 cell stays locked
``nets_rerouted``             at most 600  489 nets touched by the patch, two for each
                                           repair buffer, and 10% for neighbours that
                                           the router moves
============================  ===========  =============================================

The limits of release 1.0 hold unchanged, and the ECO's sign-off
configuration includes them. Its ``[frozen]`` table keeps release 1.0's
ports, pins, pin order, outline, placement and clock tree, and names
each removed cell.

8. Release 2.0
==============

8.1 Change
----------

Release 2.0 is the next base revision of both levels, built in full from
RTL to GDS. Its RTL carries release 1.1's function: every lane loads the
idle word ``0xAAAA`` in each functional ``clk_word`` cycle that loads no
header, pixel word or CRC (Interface, section 1.4; section 7.1 above).
The bench checks every lane in every ``clk_word`` cycle and has the run
``test=idle_word``. Its base layers carry groups of spare cells at both
levels, so that a later change can be made in the metal layers alone,
and every net has room for one more load (section 8.3). Packets, ports,
modes, clocks and every target of release 1.0 are unchanged.

8.2 Spare cells
---------------

A group is one instance of ``roc_spare_group``, a wrapper of kit cells
named ``u_spare_<site>``, so that its cells keep their names through
synthesis and layout and the hand-off netlists list them.

=====================  =====  ==================================================
Cell                   Count  Use
=====================  =====  ==================================================
``sg13g2_sdfrbpq_1``   2      a register with reset, joined to a clock leaf
``sg13g2_nand2_2``     2      logic
``sg13g2_nor2_2``      2      logic
``sg13g2_inv_4``       2      logic, or a strong driver
``sg13g2_a21oi_2``     1      logic
``sg13g2_o21ai_1``     1      logic
``sg13g2_xor2_1``      1      logic
``sg13g2_mux2_2``      1      logic
``sg13g2_buf_4``       2      a net that needs more than one new load
``sg13g2_buf_8``       1      a long or heavily loaded new net
``sg13g2_antennanp``   2      diodes for the long wires of a change
``sg13g2_tielo``       4      32 low inputs, 8 a tie
``sg13g2_tiehi``       1      the 2 reset pins
=====================  =====  ==================================================

A group holds 22 cells, 350.18 um2. Data, scan-enable, scan-in and
clock pins are tied low and reset pins high; outputs and the diodes'
pins are open. A spare flop's clock pin is tied, so it is no sink of the
tree and draws no clock power; it is in no scan chain. The floorplan
places each group before global placement as a cluster of fixed cells,
in rows of at most 80 sites (three rows, 37.44 x 11.34 um) or, in the
20 um columns beside the partitions, 36 sites (six rows). Its gates,
ties and its own nets are dont_touch, so that neither the placer nor a
repair moves, resizes, buffers or replaces them; its flops are not,
because the tree builder stops on a dont_touch flop.

Every step and check that collects flops or registers leaves out the
cells of ``u_spare_*`` by that name and nothing else: the scan swap and
stitching, the chain coverage of the floorplan check and of the chain
trace, the flow's check of unconstrained endpoints and unclocked
registers, the scan shift simulation and the clock sink list of the
insertion and skew checks. A metal-only change names the cells that it
puts to use in one list (section 9.2), and the project's checks read it:
a used flop is then a clock sink and a register outside the chains, and
used cells leave the spare-cell items. Sign-off's coverage and mutant
runs find no point and no instance in ``roc_spare_group`` (kit cells
only), so it needs no entry there. Spare cells are counted apart from the function's
cells in every table and are no part of the planned size.

Sites follow two rules: every register of a level lies within 300 um of
a group of that level, and every register that ended a path with under
0.6 ns of setup slack in release 1.0 lies within 100 um. A join of
300 um (about 52 fF) costs 0.5 to 0.65 ns at the slow corner on a
spare's output and on the driver it loads, more than release 1.0's
worst flat setup slack of +0.309 ns. The critical registers were
listed from release 1.0's flat timing at the slow corner
(``flow/spare_critical_registers.txt``): five partition registers,
``u_capture.capture_burst_first``, ``u_capture.capture_high[49]`` and
``[60]`` (ends of the scan inputs), ``u_pedestal_table.held_data[5]``
and ``u_read_control.pending[3]``, and none at the top. The sites were
placed by hand on release 1.0's layouts, one where the plan puts logic
and as many more as the rules needed, with about 60 um kept under the
300 um rule for registers that move in a new layout, and each site is
found in the floorplan from the outline, the macros and the pins:

=================================  ========================================================
Site                               Found from
=================================  ========================================================
``capture1, 3, 4, 5, 7``           under the boundary between ADC groups k-1 and k, 25 um
                                   below the core's top edge; site 4 for
                                   ``capture_high[49]``
``channel0``, ``channel2``         the outer end of each lower bank's channel, where the
                                   banks' outer read registers lie 400 um and more from the
                                   lane area
``bank1``, ``bank3``               over the middle of each upper bank's pin edge
``lane0``, ``lane1``               the lane area between the bank pairs, at 37% and 63% of
                                   the width, 110 um up
``output``                         50 um left of the ``clk_core`` pin and 60 um up: output
                                   stage, read control and table registers
``q<Q>_left, _centre, _right``     under partition Q's centre, 160 um apart and 30 um up:
                                   framer slice, lane registers, hub Q
``centre_left, centre, _right``    200 um left of the centre pins, 60 um and 220 um right
                                   of them: row sequencer, core port, framer control, hub 4
``array<Q>``                       the 20 um column left of partition Q, 75 um under the
                                   top band: array control registers
``ring_low``, ``ring_high``        the left end at 28% and 72% of the height: ring master
=================================  ========================================================

The first five rows are the partition's 12 groups and the last four the
top's 21. The block holds
4 x 12 + 21 = 69 groups, 1,518 cells and 24,162 um2, 3.5% of its placed
cells. In the final layouts every partition register lies within
232.7 um of a group (``g_lane[0].u_lane.stage1_saturated``) and every
top register within 179.7 um (``u_ring_master.held_frames[4]``); the
five critical registers lie within 37.0 um (``held_data[5]`` from
``u_spare_output``). ``make check-spares`` measures both rules on the
placed and final layouts of both levels.

8.3 Load margin
---------------

A metal-only change cannot add a buffer, so the base leaves room for
new loads. The flow repairs every net, the clock leaves and the reset
distribution included, to at most 7 loads, one under Liberty's limit of
8: the placement and repair stages hold a maximum fanout of 7, the tree
builder clusters 7 sinks a leaf, and the top's own trunk, tap and scan
enable splits take 7. The sign-off constraints keep Liberty's 8. Any
net can then take one more load, such as a spare flop's clock or reset
pin; a net that needs more takes one of the group's buffers. The
groups' own tie nets stay at 8 loads, since a change only takes loads
off them.

The margin's cost was measured against a build of the same netlists
with a limit of 8 (``LOAD_LIMIT=8``, run 012):

=================================  =============  =============  ===============
Figure                             Limit 8        Limit 7        Cost
=================================  =============  =============  ===============
Partition cells (spares apart)     7,693          7,900          +207
Partition buffers, clock buffers   1,932, 271     2,056, 321     +124, +50
Partition cell area, um2           146,783        148,547        +1,764
Top cells (spares apart)           10,297         10,585         +288
Top buffers, clock buffers         2,729, 513     2,904, 569     +175, +56
Block buffers (four partitions)    10,457         11,128         +671
Partition power, clock power, mW   5.135, 1.638   5.205, 1.687   +0.070, +0.049
Top's own power, clock power, mW   5.144, 2.144   5.254, 2.247   +0.110, +0.103
Block power, clock power, mW       25.68, 8.70    26.08, 8.99    +0.39, +0.30
=================================  =============  =============  ===============

Power is sign-off's, on its workload at the typical corner; the top's
own figure leaves out the four partitions, which the block's adds.

8.4 Sizes
---------

The partition outline is solved again from release 2.0's netlist as
section 5.1 describes, with two changes. The spare cells are added at
their own area and not grown by the tree and repair growth, which is
measured again on release 2.0's first layout: 26.55%, from 114,701 um2
synthesized with scan twins (spares apart) to 145,152 um2 routed. And
once the height is rounded to whole rows, the width is taken from 8:1
again rather than from the area, since one row moves the block's aspect
by 0.55%, over its 0.5% tolerance, and the utilization by only 0.2
points. The partition is 1,343.52 x 585.90 um (787,168 um2, goal
770,000 to 790,000 um2) at 53.87%, and the block 5,533.92 x 691.74 um
(3,828,034 um2, goal 3,720,000 to 3,880,000 um2) at 8.000:1.

9. Release 2.1
==============

9.1 Change
----------

Release 2.1 is a metal-only change of release 2.0's routed ``roc_top``.
``BURST`` (line 5 of every quarter) falls one ``clk_col`` cycle later
than in release 2.0, so that the array's column circuits, which it
enables, stay on through the cycle after the last pixel reset
(Interface, section 1.3). Its rise, the other five lines, packets,
lanes, ports, budgets and the partitions are unchanged, and the
partitions keep release 2.0's layouts and views.

Each quarter gets one register, ``burst_tail``, that holds the line's
decision for one ``clk_col`` cycle and is reset by ``rst_n`` through the
same reset as the line's register, and an OR in front of that register.
The line register takes ``array_decision[5] | burst_tail``, so the line
still comes straight from a register and is cleared at once by
``rst_n``. Release 2.1 is built from its own commit (``72efd6b``), in
which ``rtl/``, ``tb/`` and ``model/`` are release 2.0's and ``eco/``
holds the patches of the RTL and the bench, which the build applies to
a copy. Release 3.0 carries the same function in its RTL (section
10.1). The reference model does not describe the array lines, so it
needs no patch: the bench works out ``BURST`` in every
``clk_col`` cycle from the bursts that it starts and the resets that it
applies, and checks it at the pins. The RTL patch is written on the spare
instances themselves (``roc_spare_group_burst``, the same cells under
the same names), so that the tail register and the OR are the same
named cells in the patched RTL, its synthesized netlist and the
changed layout.

9.2 Cells and joins
-------------------

Each quarter ``Q`` takes its cells from its own array-control group
``u_spare_array<Q>``, which lies 16 to 98 um from the quarter's control
registers. The cells used are listed in ``eco/burst_tail_spares.txt``
of release 2.1's commit, which the change stage and every check that
leaves spare cells out by name read.

============================  ====================  ==============================================
Cell                          Kit cell              Role
============================  ====================  ==============================================
``u_spare_array<Q>.u_flop0``  ``sg13g2_sdfrbpq_1``  ``burst_tail``: clock on the line register's
                                                    ``clk_col`` leaf, reset on its reset net, D on
                                                    the decision net; scan pins stay tied low
``u_spare_array<Q>.u_nor0``   ``sg13g2_nor2_2``     decision NOR ``burst_tail``
``u_spare_array<Q>.u_inv0``   ``sg13g2_inv_4``      the OR's output, into the line register's D
============================  ====================  ==============================================

No tie cell takes a load, and every unused pin of the group stays on
its tie. The joins, found by query from the port ``array_ctl[6Q+5]``
through its output buffer to the line register, are given below.

=============================  =====================================  =================
Pin                            Net after the change                   Loads before,
                                                                      after
=============================  =====================================  =================
``u_flop0/CLK``                the line register's ``clk_col`` leaf   6, 7
``u_flop0/RESET_B``            the line register's reset net          2 to 5, 3 to 6
``u_flop0/D``, ``u_nor0/A``    the decision net (one for quarters 0   2 and 3, 4 and 5
                               and 1, one for 2 and 3)
``u_nor0/B``                   ``u_flop0/Q``                          0, 1
``u_inv0/A``                   ``u_nor0/Y``                           0, 1
line register ``D``            ``u_inv0/Y``                           0, 1
=============================  =====================================  =================

Each join adds one load to a net that the flow left at 7 at most
(section 8.3), so every net stays within Liberty's 8; the decision nets
take two quarters' joins and lose two line registers. No cell is added,
removed, moved or resized, and the router draws each net whose pins
changed anew. That bounds the nets rerouted: in each quarter the leaf,
the reset net, the three new nets (tail, NOR output, OR output) and the
four tie nets that lose pins (the flops' low tie, the NAND/NOR low tie,
the inverters' low tie and the reset tie), 9 a quarter, and the two
decision nets, 4 x 9 + 2 = 38 (the goal ``nets_rerouted`` of at most 38).
The stage checks the antenna rule on the new wires and fails on a
violation rather than let the router's repair add a diode cell; a
violation would take one of the group's two ``antennanp`` diodes. None
arose, and the group's diodes stay open.

9.3 Masks
---------

The change needs nine mask layers: Metal1 to Metal5 and Via1 to Via4.
Pin access and the short joins take Metal1 to Metal3 with Via1 and
Via2, and some joins climb to Metal4 through Via3. The two decision
nets run about 1.5 and 2.1 mm from the sequencer on Metal4 and Metal5,
and the router, which redraws a net whose pins changed, gives them new
Metal4 and Metal5 segments and Via4 cuts. The base layers, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are release 2.0's. Sign-off's
``[frozen]`` table keeps the base layers, ports, pins, pin order,
outline, placement and clock tree, with the four tail flops as new sinks
of the ``clk_col`` trees, and the top metals, and that commit's
``make check-burst-masks`` compares the two GDS layer by layer.

9.4 Cost
--------

At the slow corner, by the flow's own extraction (run 015), the OR
takes 0.31 to 0.33 ns and the decision driver slows by 0.15 to 0.16 ns
for 78 to 146 fF more, so the line register's setup slack falls by 0.37
to 0.58 ns, from about 25 ns of the 28.57 ns ``clk_col`` period. Its hold
slack is now set by the tail flop's path on the same leaf, +0.60 ns slow
and +0.22 ns fast. The leaf drivers slow by 5 to 6 ps and the reset
drivers by 46 to 72 ps. The block's worst setup and hold slacks are
those of release 2.0, since no path of the change comes near them. The
four tail registers are in no scan chain (section 9.5).

9.5 Test
--------

The chains are release 2.0's. The four tail registers are clocked by
``clk_core`` through their quarter's clock multiplexer in shift mode
like every ``clk_col`` register, but they can be neither loaded nor
observed by scan, and the OR's inputs from them are controlled only
through functional cycles. Their stuck-at faults and those of the OR
stay untested by scan.

10. Release 3.0
===============

10.1 Change
-----------

Release 3.0 is the next base revision of both levels, built in full from
RTL to GDS, and adds a faster speed grade. The same layout is signed
off at 140 MHz in mode ``func`` and at 160 MHz in mode ``func160``, and
in mode ``shift`` at 25 MHz as before. Its function is release 2.1's.
Each quarter's ``roc_array_control`` (``u_array_control0`` to
``u_array_control3``) holds ``burst_tail`` as an ordinary register and
the OR in front of the ``BURST`` line register (section 9.1), so the
spare-cell groups of both levels are all unused again. Packets, ports,
port budgets in ns and every other target of release 2.1 are unchanged.

The cycle schedule of releases 2.0 and 2.1 is kept exactly. The two
grades are therefore the same machine cycle for cycle, and the array
and the readout system see the same sequence at either clock. The
schedule is given below as ``clk_core`` edges, and the testbench checks
the last four events to the cycle.

===================================  =================================================
Event                                Edge
===================================  =================================================
Capture of conversion *k*            ``4k`` (a ``clk_col`` edge)
Transfer                             ``4k+1``
Dispatch cycle *j*                   ``4k+2+j``
Buffer write                         ``4k+7+j``
``row_start`` launched (*W*)         138 after the capture of conversion 0
First word on ``row_data``           ``W+6``
Header on the lanes                  20 cycles after the capture of conversion 31
First rise of the forwarded clocks   edge 5 after ``rst_n`` rises
===================================  =================================================

Timing at 160 MHz is bought without adding a cycle. Each long path is
fixed at its cause, as the path report at 160 MHz shows it, by moving
logic across the existing registers, by the macro clock lead (section
6.2), by placement and sizing, or by correcting a wrong constraint. No
exception is added between the synchronous clocks, and a multicycle
path inside one clock carries its proof. The partition's reset release
stays on its edge. The shift mode's hold repair is kept off the
functional reset paths, and the partition's reset distribution is a
buffered tree with the budget of section 10.3.

The testbench and the reference model are release 2.1's and are not
changed for this release. The bench is cycle-based and runs without
delays, so sign-off runs it at the ``func`` period, 7.1429 ns, which
covers both grades because they share every cycle. At 6.25 ns three of
its runs fail on the bench's own event timing (Design Review, section
1.8, F4). Release 3.0.1 mends the bench (section 11).

Release 3.0 is built in two steps. The first ends at RTL freeze with a
full pass at 160 MHz through sign-off in every mode, and the second
closes the layouts and releases them. Releases 2.0 and 2.1 are built
from their own commits (``d1aef5b`` and ``72efd6b``).

10.2 Grades
-----------

The two grades are compared below. Uncertainty, on-chip variation,
corners, utilization, aspect, channels, the static drop limit and the
routing layers are the same in both.

============================================  ===================  =====================
Figure                                        140 MHz (``func``)   160 MHz (``func160``)
============================================  ===================  =====================
``clk_core`` period                           7.1429 ns            6.25 ns
``clk_word``, ``clk_word_out``                14.2858 ns           12.5 ns
``clk_col``, ``clk_col_out``                  28.5716 ns           25.0 ns
``clk_ring``                                  100 ns               100 ns
Group rate                                    35.0 Msample/s       40.0 Msample/s
Partition samples per ``clk_core`` cycle      2                    2
Row, 136 ``clk_core`` cycles                  971.4 ns             850.0 ns
Row latency, 20 cycles by design              142.9 ns             125.0 ns
Row latency limit, 28 cycles                  200.0 ns             175.0 ns
Insertion limit                               5.1 ns               5.1 ns
Skew within a partition, per domain           0.6 ns               0.6 ns
Skew block-wide and at crossings              0.8 ns               0.8 ns
============================================  ===================  =====================

10.3 Budgets at 6.25 ns
-----------------------

The budgets of section 6 are derived again for a 6.25 ns ``clk_core``
period. Every figure in ns that the constraints give against a port or
a forwarded clock keeps its value, and a budget given as a share of a
period scales with it. The derived figures are given in the following
table, beside those of the 140 MHz grade.

===================================================  ===============  ===============  ================================================
Item                                                 140 MHz          160 MHz          Derivation at 160 MHz
===================================================  ===============  ===============  ================================================
Table read, left for wire and skew                   1.02 ns          0.12 ns          6.25 - 1.05 x 5.32 - 0.2 - 0.34
Bank read, left for wire and skew                    1.15 ns          0.26 ns          6.25 - 1.05 x 5.19 - 0.2 - 0.34
Table and bank read, with the macro clock lead       1.32, 1.45 ns    0.42, 0.56 ns    the same with the macro clock 0.3 ns early
Macro inputs, with the lead                          5.64 ns          4.75 ns          6.25 - 0.3 - 1.0 setup - 0.2
Crossing ``clk_core`` to ``clk_word``, ``clk_col``   7.1429 ns        6.25 ns          one ``clk_core`` period, the tightest edge pair
Lane outputs, change after ``clk_word_out``          1.0 to 7.69 ns   1.0 to 6.1 ns    12.5 less the 6.4 ns output delay, 1.0 ns hold
Partition reset distribution, fast / slow            1.42 / 6.88 ns   1.42 / 5.99 ns   below
Insertion, 5.1 ns                                    71%              82%              5.1 / 6.25 of the period
Partition ``scan_in``, from its mean clock           0.0 to 4.77 ns   0.0 to 4.32 ns   half the period and 1.2 ns
===================================================  ===============  ===============  ================================================

The memory reads bind. The clock-to-data delays (5.32 ns table, 5.19 ns
banks, at a 0.15 ns clock slew) take the 5% derate, and 0.2 ns of
uncertainty and 0.34 ns of scan register setup follow. The table's read
registers and the banks' therefore stay on the macro's own pin edge, and
the macro clock takes up to 0.3 ns of lead, which leaves 0.42 ns on the
table. The lead is paid by the macro's inputs, whose setup in the kit's
slow Liberty is at most 0.97 ns (``A_MEN`` and ``A_WEN`` at the largest
slews), taken as 1.0 ns. The macro's only clock limit is a 0.4 ns
minimum pulse width, against phases of at least 3.1 ns.

``rst_n`` reaches a partition between 0.8 ns before and 1.0 ns after
its ``clk_core`` edge, so the partition's reset distribution, from the
port to the registers' ``RESET_B`` pins, is held to a window on both
sides. Removal at the fast corner asks that the release reach no
register before its clock does: the distribution's shortest delay must
be at least 0.8 ns, plus the earliest register clock (0.65 ns), the
0.05 ns hold uncertainty and the removal time (about -0.07 ns), which
is 1.42 ns. Recovery at the slow corner allows at most one ``clk_core``
period less the 1.0 ns arrival, the 0.2 ns setup uncertainty and the
recovery time of ``sg13g2_sdfrbpq_1`` (0.31 ns), plus the earliest
capturing register's early clock (1.25 ns with its derate), which is
5.99 ns. Recovery is timed against the early clock, so the late
arrival of 1.47 ns that release 3.0's first step took here overstated
the window by 0.22 ns (6.21 ns). The window does not depend on the
period at the fast end, so the faster grade takes its 0.89 ns from the
slow end alone. Delay cells are up to 2.6 times slower at the slow
corner than at the fast one, so the 1.42 ns that removal needs costs up
to about 3.7 ns of the 5.99 ns. The
distribution is therefore a chain of delay cells at the port, sized by
the functional modes' removal repair, followed by a buffered tree, and
the shift mode's hold repair leaves it alone. The recovery time is
0.20 ns with sharp edges and 0.29 to 0.31 ns at the slews of the tree's
last stage, in the kit's slow Liberty.

The top's scan ports count half the period from its registers' mean
clock, which lies 1.7 ns (slow) behind a partition's ``clk_core`` pin.
Counted from the pin, as up to release 2.1, a partition's ``scan_in``
would arrive about 5.35 ns after its edge at 160 MHz, 0.04 ns past a
budget of 0.85 of the period (5.31 ns). The first pass of release 3.0
kept that budget and its 0.7 ns minimum, and the top's flat timing
missed by 0.092 ns at 160 MHz on these paths, of which 1.1 ns was the
delay cells that the minimum called for at the slow corner. Counted
from the partition's mean clock (section 6.5), the same paths keep
+0.66 ns (run 017).

Release 2.0's worst setup slacks over both corners (path summary and
sign-off of run 014) show where the faster grade binds on its layouts.
One ``clk_core`` period is 0.893 ns shorter, one ``clk_word`` period
1.786 ns and one ``clk_col`` period 3.572 ns. The slacks that release
2.0 would have at 160 MHz are listed below.

==================================  ===========  ============
Paths                               140 MHz      At 6.25 ns
==================================  ===========  ============
Top, ``clk_core`` to ``clk_core``   +0.696 ns    -0.197 ns
``clk_core`` to ``clk_col``         +1.110 ns    +0.217 ns
``clk_word`` to ``clk_core``        +1.293 ns    +0.400 ns
``clk_core`` to ``clk_word``        +1.419 ns    +0.526 ns
Lanes, to ``clk_word_out``          +3.711 ns    +1.925 ns
Array outputs, to ``clk_col_out``   +13.995 ns   +10.423 ns
ADC inputs, from ``clk_col_out``    +17.132 ns   +13.560 ns
Partition, reset recovery           +0.602 ns    -0.291 ns
==================================  ===========  ============

The partition's recovery paths lost 0.20 ns in release 2.0 to the shift
mode's hold repair. Keeping that repair off them alone leaves about
-0.09 ns, so the reset distribution is budgeted and built as above. In
release 3.0's first layouts the functional modes' removal repair sets
its delay chain, and recovery keeps +0.42 ns at 160 MHz and removal
+0.29 ns (run 017). Static drop
scales with the clock, from release 2.0's 0.26% at the top (run 014) to
about 0.30%, against the 1.5% limit. On release 3.0's layouts sign-off
gives 25.97 mW and 0.26% at 140 MHz and 29.62 mW and 0.30% at 160 MHz
for the block (typical corner, run 018).

Tight paths
~~~~~~~~~~~

Four path classes keep under 0.4 ns at 160 MHz on release 3.0's final
layouts, and the worst path of each ends in partition 0. ``make
path-detail`` times each of them again in the flat ``func160`` session
at the slow corner and takes it apart, as given in the following table
(ns, run 018). The skew on the path is the capture clock less the
launch clock with the derates, and the lead is the nominal clock
difference, positive where the macro's clock is the earlier one.

============================  ==================  ==================  ==================  ==================
Item                          Pedestal write      Table read          Bank read           Lane arithmetic
============================  ==================  ==================  ==================  ==================
Launch                        ``u_core_port``     table ``A_DOUT``    bank 1 ``A_DOUT``   ``ratio[2]``
Capture                       ``held_data[11]``   ``pedestal_word``   ``bank_data[32]``   ``stage2_value``
Launch clock                  4.188               3.930               3.958               4.188
Clock to output, access       0.665               5.557               5.417               0.437
Cells (count)                 4.239 (8)           0 (0)               0.097 (2)           4.731 (30)
Delay cells among them        1.608 (3)           0                   0                   0
Wire                          0.154               0                   0                   0.025
Capture clock                 3.659               3.634               3.611               3.724
Skew on the path, CRPR        -0.529, +0.023      -0.296, +0.331      -0.347, +0.362      -0.464, +0.331
Macro clock lead, nominal     \-                  +0.133              +0.074              \-
Setup, uncertainty            0.331, 0.200        0.324, 0.200        0.315, 0.200        0.344, 0.200
Slack                         +0.156              +0.204              +0.236              +0.380
Distance, end to end (um)     1,988               23                  19                  321
============================  ==================  ==================  ==================  ==================

The pedestal write crosses 1,988 um from the core port to partition
0's holding register. Its top part takes 2.169 ns in a ``buf_2`` and
two inverters of drive 1 and 2 on the long net, and its partition part
2.224 ns, of which 1.608 ns are three delay cells that the hold repair
put behind the register's enable multiplexer. The two ends share little
of the tree, so the clock derates cost about 0.42 ns and CRPR returns
0.02 ns. The delay cells answer the partition's own input hold at
``ped_data`` (0.0 ns at the pin, +0.17 ns left at the fast corner with
them in place), while in the block this path keeps +1.62 ns of hold.
A later change can buy margin here by counting the partition's core
inputs' minimum from its registers' mean clock, as ``scan_in`` does
(section 6.5), which lets the repair drop up to 1.6 ns of delay. The
register's enable loop runs through the same cells and would then keep
about 0.36 ns of hold at the fast corner, which a partition build must
confirm. Sizing the two inverters or placing the core port's pedestal
registers nearer partition 0 buys a smaller share of the 2.17 ns.

The table and bank reads are set by the access time. Their registers
sit 23 um and 19 um from the macro pin. The table's has no cell in
front, and the bank's has a pair of ``inv_1`` that the repair added
(0.097 ns), although section 6.2 keeps these registers free of logic.
Of the 0.3 ns clock lead that the budget allows, the table takes 0.133
ns and the bank 0.074 ns, so about 0.17 ns and 0.23 ns are left for a
later clock tree to take, paid from the macro inputs' setup slack
(at least +3.92 ns table and +2.97 ns bank). Removing the bank's
inverter pair adds 0.1 ns.

The lane arithmetic path runs from ``ratio[2]`` through 30 cells of
the stage 2 multiply, 23 of them of drive 1, over 491 um of cell to
cell distance for 321 um end to end. Sizing this cone or a copy of the
ratio register nearer each lane buys margin. A later capture clock is
limited by the end's worst hold, +0.315 ns at the fast corner.

Reset network as built
~~~~~~~~~~~~~~~~~~~~~~

The partition's ``rst_n`` reaches its 155 ``RESET_B`` pins through a
trunk of seven delay cells (six ``dlygate4sd3_1`` and one
``dlygate4sd2_1``) and a ``buf_8`` at the port, followed by a tree of
30 ``buf_1``. There is no inverter, ``SET_B`` pin or other load. Every
pin lies 9 to 12 cells from the port. ``make reset-network`` traces it
in the partition's ``func160`` session, and its figures (run 018) are
given below against the window derived above.

=======================================  ==============  ==============  ===================
Figure                                   Slow            Fast            Window at 160 MHz
=======================================  ==============  ==============  ===================
Trunk delay, shortest to longest         3.759 - 4.173   1.601 - 1.781
Port to pin, shortest                    3.950           1.683           at least 1.42 (fast)
Port to pin, longest                     5.590           2.346           at most 5.99 (slow)
Register clock, early                    1.251 - 1.381   0.483 - 0.550
Recovery slack, worst                    +0.391          +3.080
Removal slack, worst                     +1.841          +0.272
=======================================  ==============  ==============  ===================

The trunk sets the short end, since the tree adds 0.08 ns to it at the
fast corner, and the window is met with 0.26 ns at the fast end and
0.40 ns at the slow end. The trunk was sized by the functional modes'
removal repair and not built to a delay target, and the shift mode's
hold repair leaves these nets alone. The slacks here lie 0.014 to
0.027 ns under sign-off's for the same checks (recovery +0.418 ns,
removal +0.286 ns), a difference that was not traced.

10.4 Spare cells at 160 MHz
---------------------------

The spare-cell groups stay at release 2.0's sites, under its rules and
with the 7-load margin (sections 8.2 and 8.3). At 160 MHz a join can
cost more than a register's slack, so the cost of a join by distance
is given below, at the slow corner. The load is the wire at about
0.17 fF/um and one input pin, taken as 3 fF (2.6 fF for a flop's ``D``,
5.3 fF for a two-input gate, 10.6 fF for ``inv_4``). The driver columns
use release 2.1's joins in quarter 0 (run 015), where the ``inv_4``
decision driver slowed by 0.163 ns for 77 fF (2.1 ps/fF) and the reset
driver by 60 ps for 13 fF (4.6 ps/fF). The last column scales section 8.2's 0.5 to
0.65 ns for 52 fF to the load, for a path through both the spare and
the driver it loads.

============  ===========  ==============  ==============  ==============
Distance      Load         Strong driver   Reset driver    Spare and
                                                           driver
============  ===========  ==============  ==============  ==============
50 um         12 fF        0.03 ns         0.06 ns         0.12 to 0.15 ns
100 um        20 fF        0.04 ns         0.09 ns         0.19 to 0.25 ns
200 um        37 fF        0.08 ns         0.17 ns         0.36 to 0.46 ns
300 um        54 fF        0.11 ns         0.25 ns         0.52 to 0.68 ns
============  ===========  ==============  ==============  ==============

Clock leaves cost less, and release 2.1's slowed by 5 to 6 ps for a
flop's clock pin. A weak gate costs more, and the trial change of run
013 slowed an ``a22oi_1`` by 0.167 ns for 15 fF. Release 2.0's 100 um
rule was set for registers under 0.6 ns of slack at 140 MHz, and a
register that closes at 160 MHz with less slack than a join from its
nearest group costs will fail setup once it is joined. Taking the rule
from the 160 MHz slacks instead would take in every register under
about 1.5 ns at 140 MHz (0.6 ns and 0.893 ns), a partition's 176 macro
read registers among them. That needs about eleven more groups a
partition, most of the area that keeps release 2.0's outline.

The registers whose final ``func160`` setup slack cannot pay for a join
from their nearest group, by the last column's upper figure, are listed
in Spare Reach at 160 MHz, generated from the final ``func160`` slacks
at the slow corner and the distances that the spare-cell check
measures. On release 3.0's layouts these are 65 of the partition's
1,249 timed registers (48 of the table's read registers, 14 bank read
registers and 3 lane product registers) and none of the top's 828
(run 018). The integration notes give that list as a limit of a
metal-only change in the 160 MHz grade.

10.5 Outline
------------

Release 2.0's outline, pins and pin order stay if release 3.0's netlist
fills the partition to 54.0% within 0.5 points (section 5.1), so the
160 MHz grade drops into the same chip floorplan. Otherwise the
partition's outline is solved again at 54% and 8:1 as section 5.1
describes, and its die-area goals follow at RTL freeze. Release 3.0's
final partition is filled to 53.97%, and the outline solved from its
netlist is release 2.0's (1,343.52 x 585.90 um, the block 5,533.92 x
691.74 um at 8.000:1), so outline, pins and pin order stay (run 017).

11. Release 3.0.1
=================

Release 3.0.1 verifies release 3.0's layouts at both grades and changes
nothing in them. The RTL, constraints, flow scripts, routed layouts and
hand-off views are release 3.0's, and so are its sign-off figures. The
testbench is mended at both periods, and the final netlists are
simulated with the layout's delays.

11.1 Testbench at both grades
-----------------------------

Every stimulus of the testbench lies at least a quarter period from the
rising edges of the clock that samples it, and the bench fails
otherwise. Both resets are released a quarter ``clk_core`` period after
a ``clk_core`` rise, every guard that keeps a stimulus off an edge is
computed from the clock's own formula, and exact ring frames and the
swap's first target frame are placed from the period in use. The ADC
inputs change midway between two ``clk_col_out`` rises. ``clk_ring``
is detuned from 100 ns by 0.2 to 0.8% and its first edge drawn across a
``clk_core`` period, both from the seed, so that every run sweeps the
ring's phase. The bench places each crossing's capture (request,
acknowledge, ``core_ready``) in 16 bins of the ``clk_core`` period from
pin events alone, and every bin must be filled at each grade over the
runs of that grade. ``make bench-grades`` runs every test at 7.1429 ns
and 6.25 ns from seeds 1 to 3, and ``make signoff-bench160`` runs
sign-off's own bench at 6.25 ns from a copy of the design file with
that period.

11.2 Simulation with delays
---------------------------

The final netlists of both levels run with SDF written from sign-off's
parasitics at the slow corner (maximum delays) and the fast corner
(minimum delays), with the kit's own cell and SRAM models. The
testbench then samples at the pins. Each output is read just before the
next forwarded edge and checked against its output delay and hold
budget, the ADC inputs change at a point drawn inside their window, and
``ring_in`` changes at a point drawn inside its 50 ns. A reset release
is counted from the ``clk_core`` edge at which its synchronizer sees
it, which is the release's pin time plus the reset input's delay,
against the clock's insertion to the synchronizer. Timing checks are
turned off only by the lists and windows that the Integration Notes,
section 12.3, give.

Static timing on the SDF's own delays, with no uncertainty and no
derate, gives the slow corner's shortest ``clk_core`` period. The run
at that period less 0.2 ns must fail, at endpoints that static timing
lists.


12. Release 3.0.2: power
========================

Release 3.0.2 measures the power of release 3.0's layouts where the
block spends it, at readout and at idle, at both grades. The RTL,
constraints, flow scripts, routed layouts and views are release 3.0's.
The figures below are sign-off's, from run 020, at the typical corner
unless a corner is named.

12.1 Operating points
---------------------

Both points are windows of the top testbench's ``workload`` run, at
whatever period it runs, and the run prints each window as FIGURE lines
(``readout_start_ns``, ``readout_end_ns``, ``idle_start_ns``,
``idle_end_ns``). Sign-off's power and IR checks take the window named
by the point.

========  ======================================================================================
Point     Window
========  ======================================================================================
Readout   A burst of 20 rows (5 rows in each of 4 frames) at the full rate, rows back to back
          with the array's two-cycle pause and conversions drawn as in the rest of the run. The
          next pedestal load (32 shadow writes) is queued behind START and arrives over the ring
          during the burst. The window runs from the first capture edge of row 2 to that of row
          19: 17 rows, 16.514 us at 140 MHz and 14.450 us at 160 MHz, with one shadow write
          acknowledged inside it.
Idle      Both resets released, pedestals loaded and SWAP answered, clocks running, no burst and
          no access frame on the ring, the ADC inputs held. The window is one ring slot period
          (64 ``clk_ring`` cycles, about 6.37 us) and holds one ``EMPTY`` slot, which the ring
          master sends whatever it has to send.
========  ======================================================================================

Inside the readout window the testbench checks that each row's capture
followed the one before by exactly 136 ``clk_core`` cycles with the
array lines in sequence, that exactly one packet left per row with its
header and CRC on time, and that a shadow write was acknowledged.
Inside the idle window it checks that only ``EMPTY`` slots pass on the
ring, that the lanes carry the idle word and ``array_ctl`` stays low,
and that every forwarded clock keeps its period.

The partition's power is that of ``u_partition0`` in the same run and
window, where it reads out with the other three. The bench's own fifth
partition idles clocked and reset through the ``workload`` run and its
outputs are checked quiet, because sign-off's power check reads a
block's clock period from the copy that reports last in the bench.

Seven points are run at both levels. The first is the main sign-off
run of each level (``make signoff``), and ``make power-points`` runs
the others, each under a run name of its own.

========================  =======  =======  ===========  ============================
Point                     Window   Mode     Corner       Partition at the top
========================  =======  =======  ===========  ============================
``readout_func_typ``      readout  func     typical      the partition's whole run
``idle_func_typ``         idle     func     typical      passed in from its point run
``readout_func160_typ``   readout  func160  typical      passed in from its point run
``idle_func160_typ``      idle     func160  typical      passed in from its point run
``readout_func_fast``     readout  func     fast 1.32 V  passed in from its point run
``readout_func160_fast``  readout  func160  fast 1.32 V  passed in from its point run
``idle_func_slow``        idle     func     slow 125 C   passed in from its point run
========================  =======  =======  ===========  ============================

The block's figure is the top's own power in the window plus each
partition's power from the partition's run of the same point. In the
main run sign-off takes it from the partition's whole sign-off run. It
takes a block's own figure only from a whole run that passed, so at the
other points the partition's figure is passed in as its macro power.
``make power-summary`` checks at every point that the top counted each
partition at exactly that figure, that each run took the ``workload``
run at the grade's period with its window, and that ``clk_core`` of the
measured copy runs at the grade's period in the window.

12.2 Figures
------------

The power of each point is given below, with sign-off's clock and
macro figures and the static drop. The top's figures are the block's;
its macro figure holds the four partitions.

=============  ========================  ======  ======  ======  ========  =======
Level          Point                     Power   Clock   Macro   Leakage   Drop
                                         (mW)    (mW)    (mW)    (mW)      (%)
=============  ========================  ======  ======  ======  ========  =======
roc_partition  ``readout_func_typ``      28.38   2.38    18.20   0.0026    0.061
roc_partition  ``idle_func_typ``         4.67    1.68    0.00    0.0025    0.058
roc_partition  ``readout_func160_typ``   32.64   2.72    20.80   0.0026    0.070
roc_partition  ``idle_func160_typ``      5.33    1.91    0.00    0.0025    0.066
roc_partition  ``readout_func_fast``     36.12   2.92    23.81   0.0058    0.059
roc_partition  ``readout_func160_fast``  41.53   3.34    27.21   0.0058    0.067
roc_partition  ``idle_func_slow``        3.75    1.36    0.00    0.0124    0.060
roc_top        ``readout_func_typ``      121.01  2.23    113.52  0.0022    0.539
roc_top        ``idle_func_typ``         23.83   2.23    18.66   0.0022    0.259
roc_top        ``readout_func160_typ``   139.05  2.54    130.55  0.0022    0.617
roc_top        ``idle_func160_typ``      27.19   2.54    21.32   0.0022    0.296
roc_top        ``readout_func_fast``     153.62  2.73    144.48  0.0047    0.556
roc_top        ``readout_func160_fast``  176.50  3.11    166.12  0.0047    0.638
roc_top        ``idle_func_slow``        19.16   1.80    15.00   0.0097    0.258
=============  ========================  ======  ======  ======  ========  =======

Every static drop is within the 1.5% of each level. The top's leakage
is its own cells', and the partitions' leakage is inside its macro
figure, so the block's leakage at 125 C is 0.0097 + 4 x 0.0124 =
0.059 mW. A partition at readout draws 6.1 times its idle power at
140 MHz, and the block 5.1 times.

The power figures of releases 1.0 to 3.0 are of another workload. Their
partition figure (5.18 mW in release 3.0) is ``u_partition0`` idle in
the run ``partition_workload``, which reads out the bench's fifth
partition, and their block figure (25.97 mW) is the top averaged over a
673 us run that mostly loads pedestals over the ring.

12.3 SRAM power
---------------

Sign-off prices an SRAM's clock energy by the conditions of its
Liberty over ``A_MEN``, ``A_WEN`` and ``A_REN``, weighted by the product
of the pins' duties as if they switched independently. The wrapper
raises ``A_MEN`` exactly when one of the other two is high. The project
counts each SRAM's clock edges in the window by the state of the three
pins (``make macro-count``) and prices each edge at its own condition
(``scripts/macro_energy.py``). In the readout window at 140 MHz each
partition makes 2,176 table reads, 4,352 bank half-word writes and
2,176 bank reads in 2,312 cycles (128, 256 and 128 a row). The table
below compares the figures for bank 0 and the table of ``u_partition0``
at the typical corner.

=================  ======  ======  ============  ==============  ============
SRAM               Reads   Writes  Counted (mW)  Weighted (mW)   Sign-off (mW)
=================  ======  ======  ============  ==============  ============
Bank 0             512     1152    3.140         2.032           2.265
Table              2176    2       4.989         4.699           4.702
=================  ======  ======  ============  ==============  ============

The counted and weighted figures are of the clock pin's access energy
alone. Sign-off's figure adds the other pins' energy (about 0.23 mW on a
bank) to its weighted clock energy. Its weighting counts 65% of a bank's
access energy at the clock pin and 94% of the table's. The mean difference of counted and
weighted power of each macro of ``u_partition0`` is added to every
instance of that macro at each readout point through sign-off's
per-macro power setting (``signoff/power/``, written by
``scripts/power_points.py`` and checked by ``make check-power-points``),
so that power and drop are judged at the higher current. The difference
is 1.122 mW on a bank and 0.290 mW on the table at 140 MHz and typical,
4.78 mW a partition, and 1.282 / 0.332 mW at 160 MHz, 1.423 / 0.381 mW
fast at 140 MHz and 1.627 / 0.436 mW fast at 160 MHz. Together with the
SRAMs' own figures, the macros of a partition at readout cost
18.20 mW, 64% of the partition.

12.4 Breakdown
--------------

Every instance is placed in one unit by its hierarchy and its role in
the netlist (``make power-breakdown``, ``scripts/power_breakdown.py``),
and the script stops on an instance that it cannot place. A cell that
synthesis or the router added joins the unit of the registers it
drives. The units of the partition at 140 MHz are listed below, in mW.
The banks and the table hold their SRAMs, and the per-macro addition of
section 12.3 is listed apart.

==============================  =======  ======
Unit                            Readout  Idle
==============================  =======  ======
Banks and read registers        10.41    1.03
Pedestal table                  5.23     0.50
SRAM addition (12.3)            4.78     0.00
Clock tree and gates            2.38     1.68
Lanes                           2.08     0.15
Capture and transfer            1.12     0.33
Dispatch                        1.04     0.46
Output stage                    0.72     0.26
Write merge                     0.31     0.27
Hold and delay cells            0.30     0.00
Reset network, scan, spares     0.00     0.00
Total                           28.38    4.67
==============================  =======  ======

The top's own units at 140 MHz are listed below, in mW. The four
partitions add 113.52 mW at readout and 18.66 mW at idle.

==============================  =======  ======
Unit                            Readout  Idle
==============================  =======  ======
Clock trunk and hubs            2.39     2.39
Framer control and slices       2.08     0.89
Lane registers and delay cells  1.53     0.78
Core port                       0.63     0.62
Port buffers                    0.31     0.00
Sequencer and array control     0.27     0.24
Ring master                     0.16     0.15
Reset tree                      0.11     0.11
Top's own total                 7.49     5.17
==============================  =======  ======

At readout the five largest consumers of the block are the four banks
and their read registers (4 x 10.41 mW), the four tables (4 x 5.23 mW),
the SRAM addition (4 x 4.78 mW), the partitions' clock trees
(4 x 2.38 mW) and the lanes (4 x 2.08 mW). At idle they are the
partitions' clock trees (4 x 1.68 mW), the banks' read registers
(4 x 1.03 mW), the pedestal table's registers (4 x 0.50 mW), the
dispatch registers (4 x 0.46 mW) and the top's clock trunk and hubs
(2.39 mW). The SRAMs draw almost nothing at idle, since an unselected
SRAM's clock has no energy in their Liberty.

12.5 Register groups
--------------------

A register group is the bits of one RTL register. Of the partition's
1,232 clocked register pins 544 (44%) are behind a clock gate: 93% of
the lanes', 49% of capture and transfer, 30% of the output stage and
none elsewhere. None of the top's 1,176 is. The change share of a group
is the share of its clock's rising edges at which its output changes.
The units of the partition are summarized below, at 140 MHz.

========================  ====  =====  ========  ==========  ========  ==========
Unit                      Bits  Gated  Change,   Clock pins  Change,   Clock pins
                                (%)    readout   readout     idle      idle
                                       (%)       (uW)        (%)       (uW)
========================  ====  =====  ========  ==========  ========  ==========
Capture and transfer      422   49     44        543         0.9       357
Dispatch                  76    0      35        400         0         499
Lanes                     328   93     42        907         0         158
Pedestal table            82    0      3         506         0         540
Write merge               45    0      21        241         0         296
Banks and read registers  172   0      12        917         0         1126
Output stage              107   30     38        307         0         279
========================  ====  =====  ========  ==========  ========  ==========

The ungated groups that change at fewer than 10% of their edges in both
windows are the candidates for a clock gate: 42 groups of 167 bits in
the partition, whose clock pins draw 0.94 mW at readout and 1.07 mW at
idle, led by ``u_pedestal_table.pedestal_word`` (48 bits, 0.31 mW),
``held_data``, ``ratio`` and ``held_column``; and 86 groups of 532 bits
at the top (1.21 mW and 1.25 mW), led by the core port's configuration
and response registers and the sequencer's marker line. The bank read
registers (``u_buffer.bank_data``, 128 bits, 0.68 mW at readout and
0.84 mW at idle) change at 10% of their edges at readout and never at
idle. ``make power-breakdown`` lists every group in each window.

12.6 What the figures leave out
-------------------------------

- Glitch power. The activity comes from a simulation without cell
  delays, so the lanes' arithmetic and the multiplexers count one
  transition where the netlist may make several.
- The SRAMs' access energy that sign-off's duty weighting misses is
  added from the project's count (section 12.3), at the window's mean
  rate and as the same figure on every instance of a macro. The
  counted figure prices the clock pin alone, so the address, data and
  mask pins stay at sign-off's weighting.
- The workload loads 32 pedestal words a partition, so most table reads
  return a word the bank has never written, and the pedestal registers
  and the lanes' stage 1 change less often than with a full pedestal
  load. The conversions are drawn at random, so the data registers
  change at about half their edges, which a real image need not do.
- Wire power of the chip's connections to the block's pins, the pads
  and the supply network's own losses.

12.7 Levers for the next base revision
--------------------------------------

The levers below are estimated from the breakdown of run 020 at the
typical corner and 140 MHz, per partition unless stated. The savings
scale with the clock rate at 160 MHz.

===  ======================================  ===============  ===============  ================================  ====================================
No.  Lever                                   Readout          Idle             Cost in area and at 160 MHz       Risk to function
===  ======================================  ===============  ===============  ================================  ====================================
1    Bank words written whole, once both     -4.4 mW          0                128 holding flops (about 4% of    the corner-turn addressing and
     columns of a word have arrived (half                                      the partition's cells); a         masks; the read margin widens from
     the bank writes)                                                          multiplexer on the bank write     11 to 15 edges (section 13.2)
                                                                               path (bank class +0.236 ns)
2    A clock gate near the root of the       0                -3.0 to -3.5 mW  a few gates and a registered      the gate must open before a burst's
     partition's groups that idle together                                     burst flag; skew to the ungated   first capture and after a reset
     (capture, dispatch, table, banks,                                         registers
     write merge, output stage)
3    Clock gates on partition groups that    -0.9 to -1.5 mW  in lever 2       one gate a group; enables on the  a missed enable drops an update,
     hold their value (pedestal staging,                                       table and bank read classes       which the pixel and packet checks
     bank read registers, ``ratio``)                                                                             see
4    Clock gates at the top: core port,      -1.2 mW          -2.1 mW          one gate a group; the lane        as lever 3; the idle word must still
     sequencer, framer numbers, ring                                           registers' gate on the lane       leave every ``clk_word`` cycle
     master, and the lane registers between                                    output class
     packets (block)
5    A clock tree with fewer buffers and     -0.3 to -0.5 mW  -0.3 to -0.5 mW  insertion and skew move, and the  none in function
     its gates near the root                                                   thin 160 MHz classes with them
6    Fewer hold delay cells (770 a           -0.1 to -0.3 mW  0                skew on the pedestal write path   none in function
     partition, 0.30 mW at readout), by                                        (+0.156 ns flat at 160 MHz)
     clock skew toward the capturing
     registers
7    Operand isolation of the lanes'         up to -0.3 mW    0                an AND level before lane stage 2  none if the gated operands are
     arithmetic when not fed                                                   (lane class +0.380 ns)            unused
8    SRAM clocks only for a real access      about -0.02 mW   about -0.02 mW   a gate on each SRAM clock; the    the SRAM's clock lead (0.13 of 0.3
                                                                               SRAM read paths                   ns used on the table)
9    Sizing down on paths with slack at 160  -0.1 to -0.2 mW  small            no area; the slack of classes     none in function
     MHz after routing                                                         above +0.6 ns
===  ======================================  ===============  ===============  ================================  ====================================

Lever 8 saves little by these figures because the SRAMs'
Liberty gives an unselected SRAM's clock no energy; in silicon its
clock input buffer may draw more. Levers 1 and 2 are the large ones.
The bank writes alone would take the block at
readout from 121.0 mW to about 103 mW, and the idle gate would take it
at idle from 23.8 mW to about 11 mW.

13. Release 4.0: power recovery
===============================

Release 4.0 is a base revision that recovers the power that release
3.0.2 measured (section 12), on release 3.0.2's locked testbench and
model. Its function, both grades, every target of release 3.0, the
outline, the pins and the spare-cell rules are kept, and no port sees
a cycle move.

13.1 Change
-----------

Three levers of section 12.7 are taken in the RTL, and the clock trees
are built again behind the new gates.

===  ================================================  ==========================================================
No.  Lever                                             RTL
===  ================================================  ==========================================================
1    Whole bank words (12.7, lever 1)                  ``roc_buffer``: four holding registers and one write a word
2    Partition clock gates in the hubs (lever 2)       ``roc_clock_hub``, ``roc_core_port`` (burst flag, wake)
3    Group gates (levers 3 and 4)                      ``roc_buffer``, ``roc_pedestal_table``, ``roc_partition``,
                                                       ``roc_core_port``, ``roc_framer_control``, ``roc_crc16``,
                                                       ``roc_sequencer``
===  ================================================  ==========================================================

Every gate is the clock-gate wrapper ``roc_clock_gate`` (a latch-based
integrated gate), open when ``scan_en`` or ``test_mode`` is high, so
scan shift is unchanged and every gated register stays in its chain.
Each gate's enable is the load condition of its group in that cycle,
never a registered copy of it, so no group loads a cycle late. Every
gated register keeps that load condition in its own logic as well, so
a gate only takes away the edges at which its registers would take
their own value again: forced open, a gate changes nothing that the
block does (section 13.5), and a fault that holds a gate's enable high
costs power alone. The partition's ports and the SRAM wrappers' signal
names are release 3.0.2's.

13.2 Whole bank words
---------------------

A bank word holds the samples of conversions ``k`` (bits 15:0) and
``k + 1`` (bits 31:16) of one column pair. Release 3.0 wrote it twice,
each half under its bit mask, one conversion apart. The buffer now
holds the two samples of an even conversion's dispatch cycle *j* in
holding register *j* (two 16-bit halves; 4 x 32 bits, one clock gate
each, clocked only in the cycle that loads it) and writes each word
once, with every mask bit set, in the odd conversion's dispatch cycle
*j*, one conversion (four ``clk_core`` cycles) later. The writes of a
row halve, from 256 to 128 bank writes (64 cycles, each writing both
banks of a pair). The last write of a row stays at edge 134, so
``row_written``, ``row_start`` at edge 138 and the row latency of 20
``clk_core`` cycles do not move; the first write of a row moves from
edge 7 to edge 11, which widens the read margin of section 3.4 from 11
to 15 edges. The bench's margin figure counts the first write at edge
7, as release 3.0 made it, and so stays a bound (11).

A flag beside each holding register, cleared by reset and set with
every load, marks it full. An odd write whose register is empty (its
even conversion fell into a reset, which flushes the dispatch pipeline)
takes bits 31:16 alone under the mask, so that the bank holds what
release 3.0's half-word writes would have left in it. The mask's low
half is then driven by that flag; its high half is tied high. Such a
write needs a partition driven alone, whose conversions go on through
the reset, as in the partition bench's ``partition_reset`` run, which
reads such a row. In the block no conversion follows a reset before a
new burst's first row (section 3.3). A reset short enough to fall
between the even and the odd write of one word, which the Interface's
400 ns minimum excludes, would lose the even half.

13.3 Partition clock gates
--------------------------

Hub Q gates the three clocks that it sends to partition Q (``clk_core``,
``clk_word`` and ``clk_col``) after the test multiplexers, with the gate
in place of the pin buffer's input (the buffer follows the gate to the
partition's pin). The hub's own branches (framer slice Q, array control
Q, the lane registers) and the forwarded ``clk_word_out[Q]`` and
``clk_col_out[Q]`` stay free, so the forwarded clocks run between bursts
while the partition's clocks stop.

The enable of hub Q's three gates is
``burst_active | ped_wake[Q] | ~clock_run[Q]``. The three terms are
registers on ungated leaves of the top's tree with no asynchronous
clear, so the enable changes only at ``clk_core`` edges, also when
``rst_n`` falls at any time, and never inside a gate's setup or hold
window. ``burst_active`` and ``ped_wake`` take their next state from
registers that ``rst_n`` clears, so like ``clock_run`` they sample the
assertion, and each has a ``clk_core`` period to settle before a gate
takes it. The three hold unknown values until their first ``clk_core``
edge after power-up, and the gates' enable is known from that edge on:

- ``burst_active`` takes the next state of the core port's burst flag
  ``busy``, so it equals ``busy`` but falls at the first edge after
  ``rst_n`` falls. ``busy`` rises at the ``clk_core`` edge that accepts
  a START and falls once the framer control's ``end_toggle`` reports
  the burst's last CRC word. With the array latency clipped to at least
  2, the partition's clocks run at least two ``clk_col`` edges before
  the burst's first valid capture.
- ``ped_wake[Q]`` rises as the core port enters its pedestal wait for
  quarter Q, one cycle before ``ped_req[Q]`` rises, and falls at the
  edge after ``ped_req[Q]`` falls, at which the partition drops
  ``ped_ack``. The partition's staging registers thus see their load
  edge in the cycle in which ``ped_req`` is first seen.
- ``clock_run[Q]`` (section 2.1) is low while hub Q holds its partition
  in reset, so the gates stay open and a core reset that cuts a burst
  or a shadow write short reaches the partition with its clocks
  running (with the clocks stopped by the reset, the project's handshake
  checker at the partition's ports sees ``ped_req`` fall before
  ``ped_ack`` in the ``core_reset`` run). The gates open at the first
  edge after ``rst_n`` falls, and close at the edge that releases the
  reset unless a burst or a wake holds them open. When the core port
  takes the fall one edge before hub Q, the gates skip one whole
  ``clk_core`` cycle during a burst; they never pass a short pulse.

A pending swap is not a term: it is taken only at a row start inside a
burst, when the gates are open, and no shadow write is accepted while
it waits.

13.4 Group gates
----------------

The group gates and the rule that the gating checker holds for each
are listed below. A gate's enable is the group's own load condition;
the rule names the values of the group that its readers use while the
gate is closed, which must equal those of an ungated copy of the group
that loads under the same condition.

========================================  ===============================  ==============================================
Group (gate)                              Enable                           Read while the gate is closed
========================================  ===============================  ==============================================
Partition Q (hub Q, three gates)          ``burst_active | ped_wake[Q]``,  none: the partition is quiescent (no marker,
                                          or the partition in reset        ``ped_req`` or ``row_start`` at its inputs, no
                                                                           work in flight), and every hub gate is closed
                                                                           in the ``workload`` idle window
Holding register *j* (``u_hold_gate``)    even conversion's write, slot    by the odd write of slot *j*: halves and
                                          *j*                              full flag
Bank read register *b* (``u_read_gate``)  a read of bank *b* in the        by the output stage where its word select of
                                          previous cycle                   bank *b* is high
Table read register (``u_word_gate``)     a table read in the previous     by the lanes' stage 1 where a lane's input
                                          cycle                            stage is valid
Staging word (``u_staging_gate``)         ``ped_req`` seen while idle      while ``held`` is high and in the table write
                                                                           cycle
``ratio`` (``u_ratio_gate``)              the working copy differs, or     by the lanes' stage 2 where it is valid
                                          the first edge after reset
Core port request (``u_request_gate``)    request taken in ``IDLE``        in every state after ``IDLE``
Working copy (``u_config_gate``)          START accepted while not busy    always (ports of the core port)
Response (``u_response_gate``)            ``EXECUTE``                      while ``core_acknowledge`` is high
Framer numbers (``u_number_gate``)        ``crc_strobe``                   always
Lane CRCs (``u_crc_gate``, 16)            a word taken (header or row)     at ``crc_strobe`` and at the next word
Sequencer position (``u_position_gate``)  START seen or running            always
Marker line (``u_line_gate``)             a marker in the line or taken    always
Capture numbers (``u_capture_gate``)      ``seq_row_first``                always
========================================  ===============================  ==============================================

Release 3.0's gates stay: the lanes' input and stage gates and the
output stage's low-half gate, whose registers now keep their load
condition too.

The enables of the group gates come from registers that ``rst_n``
clears asynchronously, so they can move at any time when it falls, and
a gate can then pass a short pulse. Each such pulse reaches only
registers held in that same reset, or registers whose value no reader
uses after it: the holding, read and staging registers of a cut burst
or write, and a response that was never acknowledged. The output
stage's low half moves only if the reset cuts a row read, and it keeps
its value through a reset in idle (Interface, section 7). The hub
gates, whose clocks reach every register and SRAM of a partition, have
enables that change at clock edges alone (section 13.3). The lane registers at the top are not gated: their clock
arrival sets the lane outputs' hold at the serializers (section 6.3).
Operand isolation in the lanes and gates on the SRAM clocks were not
taken (section 13.7).

13.5 Checks of the gating
-------------------------

A clock gate drops an update when its enable is late, and the locked
bench sees that only where the lost value reaches a port within its
runs. Two project checks, bound from ``verif/gating/`` outside the
locked bench, therefore cover the gating:

- ``make gating-compare`` repeats every run of both benches at both
  grades (seed 1) with every gate forced open (a model of
  ``roc_clock_gate`` that passes its clock) and compares the port
  values of the top and of every partition at every edge and the
  SRAM write sequence of every macro.
- ``make gating-check`` binds a checker to every gated group that holds
  the rule of section 13.4 at every edge of the ungated clock at which
  the gate is closed, and checks that every hub gate is closed
  throughout the ``workload`` idle window.

``make gating-check`` also holds each hub's ``clk_core`` gate open at
every edge from the second of a partition's reset on (section 13.3).
``make check-gating-fault`` plants a late enable and sees both fail,
and a copy whose partition 3 gates lack their reset term, which only
``make gating-check`` sees. ``make sim-xcheck-gates`` checks in the
four-state bench that every clock-gate enable is known at every edge
after reset.

13.6 Clock trees
----------------

The partition's tree is built by the tree builder as before, now with
its gates among the sinks; the builder counts the delay behind each
gate. At the top the trunk, taps and pin branches stay hand-built
(section 10.3): each hub's partition gates stand a row below the pin
buffers that they now drive, so that a partition's clock pins keep one
arrival against the hub's ungated branches, and each group gate's
registers get one or two levels of ``buf_8`` (seven registers or fewer
a buffer) ahead of the tree builder, which then places the gate among
its branch's leaves so that its registers arrive with the branch's
other registers (within 0.06 ns in run 022). The enable registers of
the hub gates are ordinary registers, ``burst_active`` and ``ped_wake``
on the core port's leaves and each hub's ``clock_run`` on the hub's
leaf branch, since the hub's tap holds seven loads already.

The figures below are the project's own, from the flat timing of the
release run (run 023), with the limits of section 6.1.

==========================================================  =========  =================
Figure                                                      Limit      Release 4.0
==========================================================  =========  =================
Insertion, ``clk_core`` pin to any sink (func / shift)      5.1 ns     4.325 / 4.654 ns
Skew per domain within a partition (worst, ``clk_core``)    0.6 ns     0.296 ns
Skew block-wide per clock (worst, ``clk_core``)             0.8 ns     0.336 ns
Skew across crossing paths                                  0.8 ns     0.262 ns
Registers on port paths against their mean arrival (top)    0.5 ns     0.399 ns (sign-off)
==========================================================  =========  =================

The enable paths of the gates meet setup at both grades; the tightest
at 160 MHz (slow corner, flat) run from the working copy to the
partition's ``ratio`` gate (+0.131 ns) and from ``ped_wake[0]`` in the
core port at the centre to hub 0's ``clk_core`` gate at the left end
(+0.170 ns). A hub gate's enable is timed against the tap's early
clock, so the 3.7 ns that the plan expected shrink by the leaf's
insertion and the run across the block.

13.7 Levers
-----------

Each lever was built and judged on its own before the release, on
routed layouts of release 3.0.2's RTL with one lever added at a time
(run 021): sign-off's power check cannot judge an unrouted layout, and
a partition routes in about a minute. The table gives each lever's
saving at 140 MHz and the typical corner, per partition unless marked,
beside the estimate of section 12.7, with its cost in cell area and in
``func160`` setup slack at the partition's clock stage.

===  ==========================  =============  ===========  ==============  ==============  =========  =========
No.  Lever                       Estimate       Estimate     Readout         Idle            Area       ``func160``
                                 readout        idle         saving          saving          (um2)      setup
===  ==========================  =============  ===========  ==============  ==============  =========  =========
1    whole bank words            -4.4 mW        0            -3.77 mW        +0.07 mW        +13,549    -0.026 ns
2    hub clock gates             0              -3.0 to      0               -4.73 mW        0          0
                                                -3.5 mW
3    group gates, partition      -0.9 to        in 2         -0.61 mW        0               +1,965     -0.030 ns
                                 -1.5 mW
3    ``ratio`` gate              (in 3)         (in 3)       -0.23 mW        0               small      ---
4    group gates, top's own      -1.2 mW        -2.1 mW      -0.78 mW        -2.11 mW        -3,756     -0.16 ns
     cells                                                                                   (top)      (top)
===  ==========================  =============  ===========  ==============  ==============  =========  =========

Lever 1 takes 4.58 mW off the partition's SRAMs at readout (18.20 to
13.62 mW) and adds 0.81 mW of logic; lever 2 leaves a partition 2.7 uW
of leakage at idle. The block's savings of levers 1 and 2 are not
measured one at a time, since the release's clock script needs the hub
gates to build a top; from the top's own power of run 020 they come to
about -15.1 mW at readout and -18.9 mW at idle. The kept load
conditions of section 13.1 came after run 021 and add 185 multiplexer
bits to the partition.

Two more levers of section 12.7 were tried on the partition's layout
and not taken:

- Gates on the SRAM clocks (lever 8). Sign-off's figure falls by
  2.04 mW at readout, but only because it still weights each of the
  fewer clock edges by the enable duties: an edge with ``A_MEN`` low has
  no energy in the SRAM Liberty, so the access energy does not change,
  and with the 2.09 mW added back the partition draws 0.05 mW more
  (the five gates). Taking the lever would also make the per-macro
  power setting of section 12.3 read low by that amount.
- Operand isolation of the lanes (lever 7). Stage 2's and stage 3's
  operands never change while unfed (their registers are gated); stage
  1's pedestal operand changes in about 4% of the unfed cycles. Forcing
  it to zero made it swing on nearly every cycle, and the lanes drew
  2.030 mW against 1.999 mW; the best any isolation could save on the
  workload is about 0.003 mW.

13.8 Power
----------

The power of every point, from sign-off's power check on the
``workload`` windows of run 023, is given below; the readout points
carry the SRAM access energy that sign-off's duty weighting misses
(section 12.3; 1.100 / 0.290 mW per bank / table instance at 140 MHz,
typical), and every point's goal and static drop passed.

=========  =======  =====  ===========  ========  ========  ========  =======  =========
Level      Point    Grade  Corner       3.0.2     Target    4.0       Clock    Drop
                                        (mW)      (mW)      (mW)      (mW)     (%)
=========  =======  =====  ===========  ========  ========  ========  =======  =========
partition  readout  140    typical      28.38     24.0      23.18     2.10     0.043
partition  idle     140    typical      4.67      0.5       0.0027    0.00     0.000
partition  readout  160    typical      32.64     27.5      26.67     2.40     0.049
partition  idle     160    typical      5.33      0.6       0.0027    0.00     0.000
partition  readout  140    fast         36.12     ---       29.41     2.57     0.043
partition  readout  160    fast         41.53     ---       33.83     2.94     0.049
partition  idle     140    slow, 125 C  3.75      ---       0.013     0.00     0.000
block      readout  140    typical      121.0     103       99.82     2.40     0.443
block      idle     140    typical      23.8      5.0       3.14      1.71     0.133
block      readout  160    typical      139.1     118       114.75    2.74     0.507
block      idle     160    typical      27.2      5.7       3.55      1.95     0.152
block      readout  140    fast         153.6     ---       126.31    2.96     0.456
block      readout  160    fast         176.5     ---       145.18    3.38     0.523
block      idle     140    slow, 125 C  19.16     ---       2.58      1.39     0.133
=========  =======  =====  ===========  ========  ========  ========  =======  =========

The block's clock is the top's own; each partition's tree is in its
figure. At readout the partition's SRAMs draw 13.45 mW with the
addition (18.20 mW in release 3.0.2): bank 0 makes 512 reads and 576
whole-word writes in the window, against 1,152 half-word writes. The
largest units at readout are the banks with their read registers
(5.76 mW), the table (5.11 mW), the SRAM addition (4.69 mW), the clock
tree and gates (2.10 mW) and the lanes (1.99 mW). At idle a partition
keeps its leakage alone, and the top draws 3.14 mW: its trunk and
hubs (1.88 mW), the lane registers, which keep loading the idle word
(0.77 mW), the ring master on ``clk_ring`` (0.15 mW) and the core port
(0.12 mW). The tables of ``doc/power/`` give every point by unit and by
register group.

13.9 What stays open
--------------------

The items below stand for release 4.0.1 (run 024) as well.

- Utilization: the partition is filled to 55.91% at release 3.0's
  outline, against 54.0 +- 0.5%. Lever 1's holding registers and the
  kept load conditions add about 15,000 um2 of cells against 4,100 um2
  of headroom, and the outline cannot grow inside the locked die-area
  goals. Three attempts to pay them back (run 022) saved about
  2,000 um2. The utilization fault of the partition's sign-off needs a
  clean copy that passes, so both levels' runs are open on it.
- Mutants at the top: 26 of 30, control 18 of 20. Quarter 3's reset
  term of the hub gate enable stuck at 0 changes no port and no SRAM
  write, and ``make gating-check`` catches it (a hub gate closed while
  its partition is in reset, section 13.5). Hub 2's ``clk_col`` gate
  enable held high only costs power, and ``make gating-check`` catches
  it as a hub gate open in the idle window. The core synchronizer's
  lost reset and the read control's stuck sum bit are proved by
  ``make prove-mutants`` and ``make prove-survivors``. Of the control
  survivors, ``ped_req`` cut to one cycle is seen by ``make
  check-handshake`` at the partitions' ports, and a lane CRC's kept load
  condition held high changes nothing while its gate works (with the
  gate open it is the CRC update held high, which ``make
  prove-survivors`` proves unable to change the design).
- The bench's corner-turn margin counts the first write at edge 7 and
  so prints 11; the margin is 15. The bench's own count of ``LOST``
  leaves out frames removed with the queue full; the runs that make
  them (``ring_loop``, ``lost_order``) add them themselves.
- The gated-against-open comparison differs in 3 of 36 runs at a
  partition's own ``row_data`` after a reset: the hub gates close one
  ``clk_word`` edge before the output register takes its idle value
  (upper half 0, Interface, section 7), so the upper half keeps an even
  word while ``row_valid`` is low. The framer reads ``row_data`` only
  with ``row_valid``, and the block's ports and SRAM writes are equal
  in every run.
- The simulations with delays: the planted reset fault at 6.25 ns
  (slow), calibrated on release 3.0's layout, gives no failing
  violation on release 4.0's or 4.0.1's layouts. ``make gatesim``
  stops before its summary when the scan log has no result line.
- Glitch power, the SRAM addition as one mean figure on the clock pin
  only, and the workload's few pedestals and random data stay as in
  section 12.6.

14. Release 4.0.1
=================

14.1 Change
-----------

Release 4.0.1 mends two faults of release 4.0's top and lays the top
out again. The partition is built from release 4.0's RTL and scripts,
and its sign-off figures are release 4.0's. The function at every port
is release 4.0's but for the two mends, which are listed below.

===================================  ==================================================  ===========================
Unit                                 Change                                              Section
===================================  ==================================================  ===========================
``roc_ring_master``                  a READ of ``LOST`` for node 0 takes the count into  Interface, 3.3 and 4.1
                                     its data field as it is queued
``roc_clock_hub``                    ``clock_run`` clears the dividers                   2.1
``roc_core_port``, ``roc_top``       the partition gates' enable from ``burst_active``,  13.3
                                     ``ped_wake`` and ``~clock_run``, registers
                                     without an asynchronous clear
===================================  ==================================================  ===========================

The first rise of the forwarded clocks stays at edge 5 after ``rst_n``
rises (section 10.1), and every other register keeps its asynchronous
clear.

14.2 Tests
----------

The bench's ``ring_loop`` run, which sign-off's bench makes, queues a
READ of ``LOST`` behind a write for node 5 while a frame with ``lap``
set is removed, and checks the answer and every frame on ``ring_out``
in its slot; the ``lost_order`` test makes the same rounds alone. The
``assert_sweep`` test drops ``rst_n`` at offsets that span one
``clk_core`` period around a rise, in 10 ps steps, in each of the four
divider states, and measures every phase of the eight forwarded clock
bits. Its simulations with delays at both corners and both grades
judge setup and hold of every divider register and hub gate inside the
reset too, and excuse ``clock_run`` by name. Both fail on release
4.0's RTL and pass on release 4.0.1's (run 024).

14.3 Figures
------------

The sign-off figures of both layouts are given below (runs 023 and
024, slow corner for setup and recovery, fast for hold and removal).

==================================================  ====================  ====================
Figure                                              Release 4.0           Release 4.0.1
==================================================  ====================  ====================
Setup, partition: func / func160 / shift            +0.797 / +0.351 /     +0.797 / +0.351 /
                                                    +13.861 ns            +13.861 ns
Setup, top: func / func160 / shift                  +0.818 / +0.167 /     +1.140 / +0.360 /
                                                    +13.950 ns            +13.784 ns
Hold, partition / top                               +0.093 / +0.071 ns    +0.093 / +0.072 ns
Recovery ``func160``, partition / top               +0.753 / +1.166 ns    +0.753 / +1.719 ns
Removal, partition / top                            +0.246 / +0.261 ns    +0.246 / +0.130 ns
Flat setup, func / func160 (own)                    +0.173 / -0.273 ns    +0.654 / +0.208 ns
Flat hold (own)                                     +0.064 ns             +0.058 ns
Insertion, func / shift (own)                       4.325 / 4.654 ns      4.300 / 4.858 ns
Skew block-wide / across crossings (own)            0.336 / 0.262 ns      0.490 / 0.500 ns
Port-path registers against their mean (top)        0.399 ns              0.329 ns
Top cell area / wire length                         170,789 um2 /         170,555 um2 /
                                                    1,099,551 um          1,073,468 um
==================================================  ====================  ====================

The block's power at each point is given below (runs 023 and 024). The
partition's figures and tables are release 4.0's (section 13.8), and
every goal and static drop passed.

=======  =====  ============  ===========  ===========  =============
Point    Grade  Corner        Target (mW)  4.0 (mW)     4.0.1 (mW)
=======  =====  ============  ===========  ===========  =============
Readout  140    typical       103          99.82        99.76
Idle     140    typical       5.0          3.14         3.11
Readout  160    typical       118          114.75       114.68
Idle     160    typical       5.7          3.55         3.52
Readout  140    fast          ---          126.31       126.24
Readout  160    fast          ---          145.18       145.10
Idle     140    slow, 125 C   ---          2.58         2.56
=======  =====  ============  ===========  ===========  =============

The largest static drop is 0.509% (block, readout at 160 MHz, fast).
The hand-off views agree with the block's flat timing within 20 ps in
250 of the view check's 252 items; ``array_ctl[23]`` setup at the slow
corner differs by 21.7 ps in ``func`` and ``func160`` (the view has
the larger slack once each side's clock reconvergence credit is taken
off); release 4.0.2 mends it (section 15).

The flat ``func160`` setup at the top, which release 4.0 missed on a
scan input path, is met on the new layout. The block-wide skew and the
crossings' skew grow: hub 0's ``clock_run``, on its hub's leaf branch,
is the earliest ``clk_core`` sink and one end of both; they stay within
0.8 ns. The
tightest gate enables at 160 MHz (slow corner, flat) are the working
copy to partition 0's ``ratio`` gate (+0.343 ns) and ``ped_wake[0]`` to
hub 0's ``clk_core`` gate (+0.505 ns).

15. Release 4.0.2
=================

15.1 Change
-----------

Release 4.0.2 is release 4.0.1's routed top changed in its ECO stage.
The RTL, the constraints, the partition and every stage of the top up
to routing are release 4.0.1's, and so is the function at every port.

``test_mode`` is held in every mode (0 in ``func`` and ``func160``, 1 in
``shift``), so the five buffers and inverters that carry it from its
port buffer to the hubs and partitions have no slack to keep, and the
timing repair after the clock tree sizes them down for area. In release
4.0.1 they were ``buf_1``, ``inv_1`` and ``inv_2`` cells, whose edges
reach the select pins of hubs 0 to 3's clock muxes in 1.1 to 1.7 ns
(flat, slow corner). Static timing counts the held select's arc into
each mux output's transition (0.129 ns at hub 3's ``clk_col`` mux
against 0.094 ns from its clock input), which slows the first cell of
every ``clk_col`` and ``clk_word`` branch: ``array_ctl[23]``'s launch
clock by 18 ps. The session that writes the timing view gives a held
net no transition, so the view's arcs lacked that delay, and every port
group timed through a hub mux moved against flat timing.

The ECO stage gives each of the five cells strength 4 again (``buf_4``
and ``inv_4``) and keeps it through its repair; the port buffer keeps
its place and cell. The hubs' select pins then see 0.20 to 0.67 ns, and
the held select still adds 5.5 ps to ``array_ctl[23]``'s launch clock
in flat timing. The stage's hold repair is release 4.0.1's (2 cells
added, 3 resized); 261 cells move in legalization and 521 nets are
routed again.

15.2 Test
---------

The view check (``make check-views``) is the test: it times the top's
view in a wrapper and the block flat, per port group, mode and corner,
and allows 20 ps. The largest differences of each group, over the
three modes and three corners (runs 024 and 025):

==================  ==================================  ==================================
Port group          Release 4.0.1                       Release 4.0.2
==================  ==================================  ==================================
``array_ctl``       21.7 ps (``array_ctl[23]`` setup,   9.4 ps (``array_ctl[23]`` setup,
                    slow, ``func``): fails              slow, ``func``)
ADC inputs          18.5 ps                             6.0 ps
Forwarded clocks    13.6 ps                             7.5 ps
Lane outputs        11.0 ps                             2.7 ps
Ring                7.9 ps                              3.3 ps
Scan                7.6 ps                              5.9 ps
Resets              0.6 ps                              0.6 ps
==================  ==================================  ==================================

Release 4.0.1's layout passes 250 of the 252 items, release 4.0.2's
all 252.

15.3 Figures
------------

The top's sign-off figures are given below (runs 024 and 025, slow
corner for setup and recovery, fast for hold and removal); the
partition's are release 4.0's (section 14.3).

==================================================  ====================  ====================
Figure                                              Release 4.0.1         Release 4.0.2
==================================================  ====================  ====================
Setup, top: func / func160 / shift                  +1.140 / +0.360 /     +1.059 / +0.380 /
                                                    +13.784 ns            +13.787 ns
Hold, top                                           +0.072 ns             +0.072 ns
Recovery ``func160`` / removal, top                 +1.719 / +0.130 ns    +1.731 / +0.133 ns
Flat setup, func / func160 (own)                    +0.654 / +0.208 ns    +0.634 / +0.188 ns
Flat hold (own)                                     +0.058 ns             +0.058 ns
Insertion, func / shift (own)                       4.300 / 4.858 ns      4.297 / 4.866 ns
Skew block-wide / across crossings (own)            0.490 / 0.500 ns      0.481 / 0.486 ns
Port-path registers against their mean (top)        0.329 ns              0.330 ns
Top cell area / wire length                         170,555 um2 /         170,586 um2 /
                                                    1,073,468 um          1,073,390 um
==================================================  ====================  ====================

The block's power at every point of section 14.3 is within 3.4 uW of
release 4.0.1's (run 025: readout 99.76 / 114.68 mW and idle 3.11 /
3.53 mW at 140 / 160 MHz, typical corner), every goal passes, and the
largest static drop is 0.510%.
