.. ---------------------------------------------------------------
.. integration.rst : chip integration notes for roc_top
.. ---------------------------------------------------------------

==========================================
Bidasoa-ROC Integration Notes
==========================================

1. Block
========

Bidasoa-ROC is delivered as one hard block, ``roc_top``, of
5,533.92 x 691.74 um (release 2.0). It holds four instances of the
hardened partition ``roc_partition`` (1,343.52 x 585.90 um each), 20
SRAM macros and 69 groups of spare cells (section 10). The
block is placed as a strip between the column ADC array, above it, and
the 16 serializers, below it, in orientation R0. It must not be
mirrored or rotated, because the ADC and lane pins follow the columns
from left to right.

2. Pins
=======

Every signal pin is a 0.2 x 1.0 um shape on the die edge, on Metal2 on
the top and bottom edges and on Metal3 on the left edge. The pin order
is given in the table below.

====================  ======  ==============================================================
Pins                  Edge    Order
====================  ======  ==============================================================
ADC inputs            top     each straight above the partition pin that it feeds, groups
                              in column order from left to right
``array_ctl``         top     quarter ``Q``'s six lines in the channel left of the quarter,
                              2.4 um apart, lines 0 to 2 left and 3 to 5 right of
                              ``clk_col_out[Q]``
``clk_col_out[Q]``    top     centre of the channel left of quarter ``Q``
``lane_data``         bottom  quarter ``Q``'s 64 bits under its centre, 4.8 um apart, bits 0
                              to 31 left and 32 to 63 right of ``clk_word_out[Q]``
``clk_word_out[Q]``   bottom  centre of quarter ``Q``
Core and scan         bottom  centre of the block, 2.4 um apart: ``scan_in[0:15]``,
                              ``test_mode``, ``scan_en``, ``rst_n``, ``clk_core``,
                              ``scan_out[0:15]``
Ring                  left    mid-height, 2.52 um apart, upwards: ``clk_ring``,
                              ``ring_rst_n``, ``ring_in``, ``ring_out``
====================  ======  ==============================================================

3. Power
========

The block's supply pins are its TopMetal2 straps, 10 um wide on a
30 um pitch, which run the full width of the block: 11 for VDD and 11
for VSS. The chip's supply trunks must meet every strap at both of its
ends, 5 um inside the die (x = 5.00 and x = 5,528.92 um). The static
drop figures of the sign-off assume those 44 feed points and no others.
TopMetal2 above the block belongs to its grid, and chip signals must not
cross it on TopMetal2. Where a chip line wider than 5 um runs beside a
strap for more than 50 um, the two must stay 5 um apart.

4. Clocks
=========

``clk_core`` clocks the block at 140 MHz (7.1429 ns), or at 160 MHz
(6.25 ns) in release 3.0's faster grade (section 12). Each of the four
quarters forwards its divided clocks, ``clk_col_out[Q]`` (``clk_core``
divided by four) and ``clk_word_out[Q]`` (divided by two), which are the
timing references of the array and the serializers. Each high or low
phase of a forwarded clock lasts at least one ``clk_core`` period, also
while the reset is applied or released. ``clk_ring`` (10 MHz) is
asynchronous to ``clk_core``.

The array and serializer timing is given below, at the block's pins.
Every figure in ns holds in both grades, and only the lanes' latest
change moves with the ``clk_word`` period.

============================  ==============================================================
Interface                     Timing
============================  ==============================================================
``adc_*`` of quarter Q        valid from 2.0 ns to 11.4 ns after ``clk_col_out[Q]`` rises
``array_ctl`` of quarter Q    output delay 11.4 ns before the next rising ``clk_col_out[Q]``
``lane_data`` of quarter Q    changes 1.0 ns to 7.69 ns after ``clk_word_out[Q]`` rises
                              (6.4 ns setup in 14.2858 ns, 1.0 ns hold), and 1.0 ns to
                              6.1 ns at 160 MHz (6.4 ns setup in 12.5 ns)
``ring_in``                   may change 0 ns to 50 ns after ``clk_ring`` rises
``ring_out``                  changes within 50 ns after ``clk_ring`` rises
============================  ==============================================================

5. Resets
=========

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. ``rst_n`` must stay low
for at least 400 ns with ``clk_core`` running, and ``ring_rst_n`` for at
least 200 ns. The block constrains both inputs by a maximum delay of one
``clk_core`` period from the pin, without a clock-relative budget, so
the chip drives them from its reset controller with no timing
relation to ``clk_core``.

6. Test mode and scan
=====================

``test_mode`` may change only while both resets are low. With
``test_mode`` high every register is clocked by ``clk_core``, including
those of the divided clocks and of the ring, and the forwarded clocks
carry ``clk_core``. The block holds 16 scan chains of 379 or 380
registers. Chain ``4Q + c`` runs from ``scan_in[4Q+c]`` through
partition ``Q`` to ``scan_out[4Q+c]``. The chains shift at 25 MHz on
``clk_core`` with ``scan_en`` high and both resets held high. The reset
synchronizers, the reset pipeline and the clock dividers are not
scanned. The chains have been shown to shift by a simulation of the
routed netlist, and no ATPG pattern set is delivered.

7. Metal fill and antennas
==========================

The block carries no metal fill and no Activ fill; the chip's fill
covers it. The kit's density check, run once on the block's GDS as
information, read the densities below (run 009, ``make density``).
Every layer below its minimum must be brought up to density by the
chip's fill.

==========  =========  ========  ========  ==============
Layer       Density    Minimum   Maximum   Fill needed
==========  =========  ========  ========  ==============
Activ       31.95%     35%       55%       yes
GatPoly     24.93%     15%       ---       no
Metal1      24.71%     35%       60%       yes
Metal2      13.63%     35%       60%       yes
Metal3      17.98%     35%       60%       yes
Metal4      16.34%     35%       60%       yes
Metal5      16.42%     35%       60%       yes
TopMetal1   9.96%      25%       70%       yes
TopMetal2   32.56%     25%       70%       no
LBE         0.00%      ---       20%       no
==========  =========  ========  ========  ==============

Every signal pin carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` in
the block's LEF. Inside the block, every partition input and every
gate that a partition drives has an antenna diode beside it, and the
block's GDS passes the kit's antenna deck and a stricter copy of it
that counts a driver only through the layers already evaluated.

8. Hand-off views
=================

8.1 Views and files
-------------------

``make views`` writes the hand-off views of both levels into
``build/views/`` from the final (ECO) databases and the sign-off extraction.
Nothing upstream is rebuilt, and a missing input stops the target.
``build/views/MANIFEST.tsv`` lists every file with its size, checksum,
commit and source. The views are listed in the following table.

============================  ===============================================  ================================
View                          File                                             Per
============================  ===============================================  ================================
Timing view (Liberty)         ``<level>.<mode>.<corner>.lib``                  level, mode, corner
Abstract                      ``<level>.lef``                                  level
Netlist                       ``<level>.v``                                    level
Routed netlist                ``<level>.routed.v``                             level
GDS                           ``<level>.gds``                                  level
Parasitics                    ``<level>.<corner>.spef``                        level, corner
Block constraints             ``roc_top.<mode>.<corner>.sdc``                  mode, corner
Chip constraints              ``roc_top.<mode>.chip.sdc``                      mode
Partition constraints         ``roc_partition.<mode>.sdc``                     mode
============================  ===============================================  ================================

The modes are ``func`` (140 MHz), ``func160`` (160 MHz, from release
3.0 on, section 12) and ``shift``, and the corners are ``slow``
(1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V, -40 C).
Each timing view comes from its own session of one mode and one corner,
and the top's views are built over the partition's views of the same
mode and corner.

8.2 Forwarded clocks
--------------------

The timing view relates every port of ``roc_top`` to ``clk_core`` or
``clk_ring``. Each forwarded clock output (``clk_col_out[Q]``,
``clk_word_out[Q]``) carries a late and an early arc from ``clk_core``.
In the functional mode these are ``rising_edge`` arcs, because the
clocks come from the dividers, and in the shift mode they are
combinational. The chip must define the forwarded clocks on these pins
itself, as ``roc_top.<mode>.chip.sdc`` does.

Because the view relates the ADC, array and lane ports to ``clk_core``,
a port whose register inside the block runs on ``clk_col`` or
``clk_word`` needs a multicycle of the division ratio (4 for the ADC
and array ports, 2 for the lanes). The chip constraints hold these
multicycles for the functional mode. The shift mode needs none.

8.3 Chip constraints
--------------------

``roc_top.<mode>.chip.sdc`` is generated by
``scripts/views_chip_sdc.tcl`` from the block's own constraints. The
ratios, ports and bounds are read from the block's timing. The chip
sets ``roc_top`` to the instance path and defines ``clk_core`` before
reading the file. It contains the following constraints:

- the forwarded clocks, generated from ``clk_core`` at the instance's
  ``clk_core`` pin by their ratios,
- the setup and hold multicycles of the ports on divided clocks,
- the reset bounds of section 8.4.

The block's port budgets (for example the ADC input delays) are not in
this file. At the chip they are replaced by the real paths to the
array and serializers.

8.4 Resets
----------

The block bounds ``rst_n`` and ``ring_rst_n`` only by a maximum delay of
one core period (7.1429 ns in the functional mode, 6.25 ns in
``func160``, 40 ns in the shift mode) to the reset synchronizers, with
clock latency ignored. These resets have no hold check. The view therefore gives each reset a
``setup_rising`` arc that holds the internal path plus the recovery
time of the worst synchronizer with no clock latency taken off. The
arc depends only on the reset's own transition. At 0.02 ns transition
in the functional mode it is 3.50 ns (slow) and 1.39 ns (fast) for
``rst_n``, and 0.35 ns (slow) and 0.15 ns (fast) for ``ring_rst_n``.

The chip must bound the whole path from its reset source to each reset
pin with the same maximum delay and ``-ignore_clock_latency``, and must
false-path its hold, as the chip constraints do. The chip's own delay
to the pin is then taken from the block's slack (3.63 ns at the slow
corner in the functional mode, and less by the 0.89 ns that the period
loses in ``func160``). If the view is timed against
``clk_core`` with the latency counted instead, it is optimistic by the
internal clock latency at the synchronizer (about 1.1 ns slow).

8.5 Accuracy of the timing view
-------------------------------

``make check-views`` times the top's view in a wrapper with the block's
port budgets and the chip constraints, and times the routed block flat,
with each partition's own netlist and sign-off parasitics under its
instance. For each port group, mode, corner and check, the worst slacks
are compared after each side's clock reconvergence pessimism removal
credit is taken off. The two must agree within 20 ps in every mode
(``func``, ``func160`` and ``shift``) and at every corner that the
views are written for (slow, typical and fast).

Both sides take the view's standalone constraints
(``roc_top.<mode>.<corner>.sdc``), whose scan and ring budgets count
from the registers' mean clock as measured on the top with the
partitions' views. Timed flat, the block's own constraints would take
that mean over the partitions' registers as well and move those budgets
(by 48 ps on ``ring_in`` in the shift mode and by up to 0.37 ns on the
scan ports in the functional modes), which is no error of the view.

The block takes the credit on the ADC, array and lane paths, because
the forwarded clock and the capturing or launching register share the
``clk_core`` trunk inside it. A Liberty view cannot carry it, so the
chip sees these ports pessimistic by the credit given in the following
table (run 018).

==============  ==================  ==================
Corner          Credit, setup (ns)  Credit, hold (ns)
==============  ==================  ==================
slow            0.202 to 0.218      0.204 to 0.218
typical         0.128 to 0.140      0.129 to 0.140
fast            0.087 to 0.093      0.088 to 0.094
==============  ==================  ==================

With the credit taken off, all 243 compared items agreed within 20 ps
in run 018 (81 in each mode; the reset ports' hold is untimed on both
sides). The largest difference was 16.6 ps (ADC hold, ``func`` and
``func160``, slow corner), 8.3 ps at the typical corner and 3.8 ps at
the fast one. Up to release 2.1 the check timed the block over the
partitions' views rather than flat and left the typical corner out.

8.6 Path report
---------------

``make check-path-report`` writes the report of every path among
``clk_core``, ``clk_word``, ``clk_col`` and the forwarded clocks, within
the partitions, between partitions and top, and to the forwarded
clocks, with its slack and skew at both corners and in both modes. The
views folder holds a copy (``path_report.tsv``). Skew is the capture
register's late clock arrival less the launch register's, without
derates. In the shift mode the largest skews (up to 2.9 ns) are those
of the reset pipeline's registers, which release resets near the clock
root and are timed by recovery and removal.

.. include:: path_summary.rst


9. Release 1.1
==============

Release 1.1 keeps release 1.0's outline, pins, pin order, power grid,
feed points, clock tree and partitions, and changes only what the lanes
carry outside a packet (Interface, section 1.4). An integrator that
holds release 1.0 replaces the top's GDS, netlists, SPEF and timing
views. The abstract of ``roc_top`` and the views of ``roc_partition``
are byte for byte release 1.0's (run 010).

In release 1.1's commit (``d586fe3``), ``make views
TOP_LEVEL=roc_top_idle`` writes its views into
``build/views/roc_top_idle/``, from the database after the ECO's repair
stage and the parasitics of its own sign-off run, and ``make
check-views TOP_LEVEL=roc_top_idle`` compares them with the block. The
lane output timing is unchanged within 10 ps (Specification, section
7; run 010). A receiver that found packets by a change from ``0x0000``
must find them by their timing instead, since the lanes now carry
``0xAAAA`` between packets and a header or pixel word can equal it.

10. Release 2.0: spare cells and metal-only changes
===================================================

Release 2.0 replaces both releases as the base of the block. Its RTL
carries release 1.1's idle word, so its lanes behave as release 1.1's;
everything else changes with the new outline (section 1), the feed
points (section 3) and the spare cells (sections 10.1 and 10.2). An integrator
takes all of its views anew.

10.1 Map
--------

Release 2.0 carries 12 groups of spare cells in each partition and 21
in the top's own logic, 69 in the block. The Spare-Cell Map gives each
group's site, box and cells and each partition's origin, as release
3.0's layouts place them (release 2.0's map, with the same sites, is
kept at its commit); the
Specification, section 8.2, gives the rules that placed them. A group
holds two ``sg13g2_sdfrbpq_1``, two each of ``nand2_2``, ``nor2_2`` and
``inv_4``, one each of ``a21oi_2``, ``o21ai_1``, ``xor2_1`` and
``mux2_2``, two ``buf_4``, one ``buf_8``, two ``antennanp`` diodes, four
``tielo`` and one ``tiehi``. Every register of a level lies within
300 um of a group of that level, and the registers that ended a path
with under 0.6 ns of setup slack in release 1.0 within 100 um.

10.2 Rules for a metal-only change
----------------------------------

- Layers. Only routing metal and vias change: Metal1 outside the cells
  up to Metal5 and their vias in a partition, and up to TopMetal1 at the
  top. The base layers (wells, implants, Activ, GatPoly, contacts and
  every cell's own Metal1) and every cell, fill cell included, keep their
  place, and the TopMetal2 supply straps stay as they are. Sign-off's
  ``[frozen]`` table holds such a change with ``keep = ["base_layers",
  "ports", "pins", "outline", "clock_tree"]``.
- Inputs. A spare input is taken off its tie and joined to the logic;
  the inputs that the change does not use stay tied. A tie cell may
  lose loads but takes none.
- Loads. The flow leaves every net at 7 loads or fewer, so any net can
  take one new load within Liberty's 8. A net that needs more takes one
  of the group's ``buf_4`` or ``buf_8``, and a long new net is driven by
  one of them or by ``inv_4``.
- A spare flop joins the nearest leaf net of its clock domain on its
  ``CLK`` pin (every leaf drives 7 sinks or fewer) and the reset net of
  the registers beside it on ``RESET_B``. ``SCE`` and ``SCD`` stay tied
  low, so the new register is in no scan chain, and it is named under
  ``[frozen] except`` as a new sink of the tree. Joining a leaf slows
  that leaf's other sinks; judge the skew again.
- Antennas. A long new wire to a gate can break the antenna rule. Each
  group carries two ``antennanp`` diodes, whose pins are open: join one
  to the gate's net beside the gate. The stricter antenna deck
  (Specification, section 5.4) judges the result.
- Timing. At the slow corner a join costs about 0.173 fF/um of wire;
  a 300 um join (52 fF) slows the spare by up to 0.3 ns and the loaded
  driver by 0.2 to 0.35 ns. Registers that end paths with little slack
  lie within 100 um of a group for that reason. The trial change of run
  013 (two ``inv_4`` into a lane register's D input, a spare flop on
  its clock leaf, reset and output) cost +0.347 ns on the D path; its
  weak ``a22oi_1`` driver slowed by 0.167 ns for 15 fF, so a strong
  spare on a weak driver costs more than the estimate above.
- Checks. The project's scan, skew, insertion and spare-cell checks
  leave ``u_spare_*`` out by name. A change names the cells it uses in
  one committed list (``eco/burst_tail_spares.txt`` in release 2.1's
  commit), which every such check reads, so that a used flop joins the sink
  lists and leaves the spare-cell check with the used gates.

11. Release 2.1: BURST tail
===========================

Release 2.1 is a metal-only change of release 2.0's top (Specification,
section 9). ``BURST`` (``array_ctl[6Q+5]``) stays high one ``clk_col``
cycle longer at the end of a burst (Interface, section 1.3); every other
pin, packet and timing budget is release 2.0's. The array's column
circuits, which ``BURST`` enables, see one more enabled cycle after the
last pixel reset, and an array that counted cycles from the fall of
``BURST`` sees it one cycle later. ``rst_n`` clears ``BURST`` at once,
as before.

11.1 Hand-off
-------------

The partitions' views, the top's LEF abstract, outline, pins, pin
order, power grid and feed points are release 2.0's. The top's GDS,
netlists, SPEF, Liberty views and SDCs are new. Release 2.1 is built
from its own commit (``72efd6b``), where ``make views
TOP_LEVEL=roc_top_burst VIEWS_STAGE=change`` inside ``make release``
writes them into ``build/views/roc_top_burst/`` beside copies of
release 2.0's partition files. The main line carries the same function
in its RTL from release 3.0 on (section 12). The masks that change are
the nine given below. Every other layer of the GDS, the base layers and
the top metals included, is release 2.0's, by sign-off's ``[frozen]``
check and by a comparison of the two GDS layer by layer (that commit's
``make check-burst-masks``, run 015).

=======================  ============================================================
Masks                    Why
=======================  ============================================================
Metal1, Via1             pin access of the twelve used cells and four line registers
Metal2, Via2, Metal3     the short joins, 16 to 98 um, within each quarter's corner
Via3, Metal4             joins that climb over the corner's Metal3 wiring
Via4, Metal5             the two decision nets, redrawn from the sequencer
=======================  ============================================================

11.2 Spare cells left
---------------------

Each array-control group gives up one flop, one ``nor2_2`` and one
``inv_4``, and keeps one ``sdfrbpq_1``, two ``nand2_2``, one ``nor2_2``,
one ``inv_4``, ``a21oi_2``, ``o21ai_1``, ``xor2_1``, ``mux2_2``, two
``buf_4``, one ``buf_8`` and both diodes. The other 65 groups are
untouched. The joined nets are now at 7 loads (the four ``clk_col``
leaves), 3 to 6 (the reset nets) and 4 and 5 (the two decision nets),
so each can still take one load within Liberty's 8. The Spare-Cell Map
of release 2.1 marks the used cells.

12. Release 3.0: two speed grades
=================================

Release 3.0 is the next base revision of the block, built in full, and
carries release 2.1's function in its RTL. ``BURST`` ends as in release
2.1 (Interface, section 1.3), and every other pin, packet and cycle is
release 2.1's. The spare cells that release 2.1 joined are unused
again. An integrator takes all of release 3.0's views anew.

Release 3.0's netlist fills a partition to 53.97% (run 017), within
0.5 points of 54.0%, so release 2.0's outline, pins, pin order and
feed points stay and either grade drops into the same chip floorplan
(Specification, section 10.5).

12.1 Grades
-----------

One layout is signed off in two speed grades, 140 MHz and 160 MHz. The
two are the same machine cycle for cycle, and every port budget in ns
is the same in both (Specification, section 10.2). A chip times the
block in ``func`` or in ``func160``, as its grade, with the views and
chip constraints of that mode, and in ``shift`` for scan. The views
are those of section 8, written by ``make views`` for all three modes.
The two grades are compared in the following table.

====================================  ==================================  ==================================
Item                                  140 MHz                             160 MHz
====================================  ==================================  ==================================
Mode                                  ``func``                            ``func160``
Block constraints (``constraints/``)  ``roc_top.func.sdc``                ``roc_top.func160.sdc``
Partition constraints                 ``roc_partition.func.sdc``          ``roc_partition.func160.sdc``
Timing views                          ``<level>.func.<corner>.lib``       ``<level>.func160.<corner>.lib``
Standalone and chip constraints       ``roc_top.func.<corner>.sdc``,      ``roc_top.func160.<corner>.sdc``,
                                      ``roc_top.func.chip.sdc``           ``roc_top.func160.chip.sdc``
``clk_core``                          7.1429 ns                           6.25 ns
``clk_word_out``, ``clk_col_out``     14.2858 ns, 28.5716 ns              12.5 ns, 25.0 ns
``clk_ring``                          100 ns                              100 ns
ADC inputs, after ``clk_col_out``     valid 2.0 to 11.4 ns                valid 2.0 to 11.4 ns
``array_ctl``                         11.4 ns before ``clk_col_out``      11.4 ns before ``clk_col_out``
Lanes, after ``clk_word_out``         1.0 to 7.69 ns                      1.0 to 6.1 ns
``rst_n``, ``ring_rst_n``             7.1429 ns maximum delay             6.25 ns maximum delay
Row latency, 20 cycles                142.9 ns                            125.0 ns
Power, run 018, idle partitions       25.97 mW                            29.62 mW
Static drop (run 018)                 0.26% (3.13 mV)                     0.30% (3.58 mV)
====================================  ==================================  ==================================

The power of run 018 is sign-off's on the testbench's workload at each
grade's period, the top averaged over a run that mostly loads pedestals
and each partition counted at the power of an idle copy, and the drop is
taken at the 44 feed points of section 3. Section 13 gives the power at
readout and idle. The scan shift mode is the
same in both grades (25 MHz). The chip constraints hold the forwarded
clocks, the multicycles of the divided clocks and the reset bounds of
the mode.

12.2 Metal-only changes by grade
--------------------------------

The spare-cell groups keep release 2.0's sites, and the rules of
section 10.2 hold in both grades, with the Spare-Cell Map of release
3.0's layouts (run 017). At 160 MHz a join can cost more than a
register's setup slack (Specification, section 10.4), so the faster
grade adds the following rules.

- Registers out of reach. Spare Reach at 160 MHz lists the registers
  whose final ``func160`` setup slack at the slow corner cannot pay for
  a join from their nearest group into their data input, by the cost of
  a path through a spare gate and the driver that it loads. It lists 65
  registers of ``roc_partition`` (of 1,249 timed) and none of the top's
  (of 828 timed). The partition's are 48 of the pedestal table's read
  registers, 14 bank read registers and 3 of the lanes' stage 2
  product registers. A change at 160 MHz must not add logic in front of
  them, and one that must can serve only the 140 MHz grade. The list is
  made by ``make spare-reach`` and checked against the layouts by
  ``make check-spare-reach``.
- Taps and loads. The list covers joins at a register's data input. A
  new load on a register's output, or on a net in a tight path, is
  timed in ``func160`` before the change is taken.
- Reset distribution. The partition's reset window (Specification,
  section 10.3) rests on the trunk of seven delay cells and a
  ``buf_8`` at its ``rst_n`` port, which the functional modes' removal
  repair sized and the shift mode's hold repair leaves alone. A change
  must keep that trunk and its nets, and a new reset load inside a
  partition joins the tree behind it, never the port's net.
- Timing. Both grades are signed off after a change, ``func160`` with
  its own constraints, and the views of both are written again.

At 140 MHz every timed register can pay for a join of up to 300 um,
whose cost is at most 0.68 ns, since the worst setup slack in ``func``
is +1.005 ns (run 018).

12.3 Simulation with delays
---------------------------

Release 3.0.1 simulates release 3.0's final netlists, the top with its
four partitions (``<level>.routed.v`` of section 8.1), with SDF written
from sign-off's own parasitics. An integrator can run the same
simulations on the hand-off files from the release commit:

- ``make sdf`` writes the flat SDF of the block at the slow corner
  (1.08 V, 125 C, maximum delays) and the fast corner (1.32 V, -40 C,
  minimum delays) into ``build/sdf/``. ``roc_top.<corner>.sdf`` is the
  timer's own file, and ``roc_top.<corner>.models.sdf`` the same delays
  fitted to the kit's simulation models, with every rewrite listed in
  ``roc_top.<corner>.models.tsv``. The fit drops the data-side
  condition of the SRAMs' checks (the model tests its condition at the
  clock edge), checks the byte masks on writes only as the model does,
  gives the tied-off BIST clock the read delay of the functional clock,
  and drops the wires to the top's output ports that round to zero at
  1 ps.
- ``make gatesim`` runs the short runs of the testbench in its pin-timing
  mode at 7.1429 ns and 6.25 ns at both corners, the scan shift at
  25 MHz at both corners, and the calibrated failing runs, and writes
  ``build/gatesim/summary.tsv``. A run fails on an SDF entry that the
  simulator did not apply, a timing-check violation that the lists
  below do not excuse, a testbench error or an unknown output after
  reset.

The cells and SRAMs run from the kit's own models with their timing
blocks, without the functional switch, with negative limits acting and
with timing checks that report without driving X. Every SRAM word is
drawn at random at time 0, as in the RTL runs, because the block reads
unloaded pedestal words and the unused half of a bank word and discards
them. ``make gatesim`` builds the exclusion lists from the netlist
(``build/gatesim/lists/``), and each entry carries one of the reasons
in the following table.

==================  ==============================================  ======================================================
Reason              Checks                                          Registers
==================  ==============================================  ======================================================
reset_sync_first    recovery and removal                            first stage of each reset synchronizer (2)
raw_release         recovery and removal                            registers cleared by the raw reset with D at its
                                                                    reset value: the core synchronizer's second stage,
                                                                    the hub stages and hub resets (11), the ring
                                                                    synchronizer's second stage (1)
sync_first          setup and hold on D                             first stage of the request, acknowledge and
                                                                    ``core_ready`` synchronizers (3)
held_word           setup and hold on D                             words held by the other clock across the handshake
                                                                    (core port command, address, data and settings, the
                                                                    ring master's frame and ``stale``)
scan_crossing       setup and hold on the scan input                scan inputs fed by a register of the other clock
==================  ==============================================  ======================================================

While ``rst_n`` or ``ring_rst_n`` is asserted, and while ``test_mode``
changes under both resets, the testbench prints the interval, and in it
only the registers that keep their state through it are judged (the
core port's response registers, the ring master's held words). The
``assert_sweep`` runs also judge setup and hold of every divider
register and hub partition gate inside these intervals. They excuse
each hub's ``clock_run`` register by name, as the register that samples
the hub's reset stage while ``rst_n`` clears it (``clock_run_sample``);
the core port's ``burst_active`` and ``ped_wake`` take the assertion in
the same way and are left to the interval. In the
power-up reset, asserted before any clock can rise, no register holds a
state yet, and no check is judged until it ends. Recovery and removal
are judged at every reset pin that a synchronizer releases, at all
times.

13. Release 3.0.2: power budget
===============================

Release 3.0.2 keeps release 3.0's layouts, views and pins. It gives the
block's power at two operating points of the testbench's ``workload``
run (Specification, section 12.1). Readout is a burst at the full rate
with shadow pedestal writes arriving over the ring, over 17 rows. Idle is
both resets released, pedestals loaded and clocks running, with no
burst and no access frame on the ring, over one ring slot period with
its ``EMPTY`` slot.

13.1 Block
----------

The block's power at each point is given below, from sign-off (run 020).
It is the top's own power plus each partition's at the same point. The
static drop is taken at the 44 feed points of section 3 and is within
the block's 1.5% at every point.

=======  =====  ===================  =========  =========  =========  ========
Point    Grade  Corner               Power      Clock,     SRAMs,     Drop
                                     (mW)       top (mW)   block      (%)
                                                           (mW)
=======  =====  ===================  =========  =========  =========  ========
Readout  140    typical              121.0      2.23       72.8       0.54
Idle     140    typical              23.8       2.23       0.0        0.26
Readout  160    typical              139.0      2.54       83.2       0.62
Idle     160    typical              27.2       2.54       0.0        0.30
Readout  140    fast, 1.32 V         153.6      2.73       95.2       0.56
Readout  160    fast, 1.32 V         176.5      3.11       108.8      0.64
Idle     140    slow, 125 C          19.2       1.80       0.0        0.26
=======  =====  ===================  =========  =========  =========  ========

The top's clock is its own trunk and hubs; each partition's clock tree
is in the partition's figure below. The block's leakage is 0.059 mW at
125 C (0.010 mW of the top's own cells, 0.012 mW a partition, the
SRAMs included) and 0.013 mW at 25 C.

13.2 Partition
--------------

The power of one partition at each point is given below, with its own
clock tree, its five SRAMs and its drop against the partition's own
1.5%.

=======  =====  ===================  =========  =========  =========  ========
Point    Grade  Corner               Power      Clock      SRAMs      Drop
                                     (mW)       (mW)       (mW)       (%)
=======  =====  ===================  =========  =========  =========  ========
Readout  140    typical              28.38      2.38       18.20      0.061
Idle     140    typical              4.67       1.68       0.00       0.058
Readout  160    typical              32.64      2.72       20.80      0.070
Idle     160    typical              5.33       1.91       0.00       0.066
Readout  140    fast, 1.32 V         36.12      2.92       23.81      0.059
Readout  160    fast, 1.32 V         41.53      3.34       27.21      0.067
Idle     140    slow, 125 C          3.75       1.36       0.00       0.060
=======  =====  ===================  =========  =========  =========  ========

13.3 What the figures leave out
-------------------------------

The figures count no glitch power, since the activity comes from a
simulation without cell delays. The SRAMs' access energy that sign-off's
duty weighting misses is added from the project's count of reads and
writes, at the window's mean rate (4.78 mW a partition at readout,
140 MHz, typical); sign-off's figure alone would be lower by that. The
workload loads few pedestals and draws random conversions, so the data
registers' activity is that of random data. The chip's wires to the
block, its pads and its supply network are outside the figures. A chip
budget should take the fast corner's readout figure at the grade it
runs, 153.6 mW at 140 MHz or 176.5 mW at 160 MHz.

14. Release 4.0: power recovery
===============================

Release 4.0 is the next base revision of the block, built in full. Its
pins, pin order, outline, feed points, function and cycle schedule at
every port are release 3.0's, and both grades stay (section 12). What
changes for the chip is its power and the partitions' clocks; an
integrator takes all of release 4.0's views anew.

14.1 Partition clocks between bursts
------------------------------------

Each hub now gates the three clocks that it sends to its partition
(Specification, section 13.3). A partition's clocks run while a burst
is active, from the ``clk_core`` edge that accepts its START to the
burst's last CRC word, and while the core port writes a shadow pedestal
of that quarter; between bursts they stop. The forwarded
``clk_col_out[Q]`` and ``clk_word_out[Q]``, the framer slices, the lane
registers and the array control keep running, so the array and the
serializers see the same clocks and the same idle word as in release
3.0. In ``test_mode`` and with ``scan_en`` high every gate is open.
Nothing in the chip's constraints changes with it: the gates are inside
the block and its timing views, and the block's clock pins are the
same.

14.2 Power
----------

The block's and one partition's power at each point are given below,
from sign-off (run 023), with release 3.0.2's (section 13) beside them.
The static drop is taken at the 44 feed points of section 3 and is
within 1.5% per level at every point.

=======  =====  ============  ==========  ===========  ==========  ============  ========
Point    Grade  Corner        Block,      Block,       Partition,  Partition,    Drop,
                              3.0.2 (mW)  4.0 (mW)     3.0.2 (mW)  4.0 (mW)      block (%)
=======  =====  ============  ==========  ===========  ==========  ============  ========
Readout  140    typical       121.0       99.82        28.38       23.18         0.44
Idle     140    typical       23.8        3.14         4.67        0.0027        0.13
Readout  160    typical       139.0       114.75       32.64       26.67         0.51
Idle     160    typical       27.2        3.55         5.33        0.0027        0.15
Readout  140    fast, 1.32 V  153.6       126.31       36.12       29.41         0.46
Readout  160    fast, 1.32 V  176.5       145.18       41.53       33.83         0.52
Idle     140    slow, 125 C   19.2        2.58         3.75        0.013         0.13
=======  =====  ============  ==========  ===========  ==========  ============  ========

At idle a partition keeps only its leakage (2.7 uW at 25 C, 13 uW at
125 C), and the block's 3.14 mW are the top's own clock trunk and
hubs, the lane registers and the ring master. A chip budget should
take the fast corner's readout figure at the grade it runs, 126.3 mW
at 140 MHz or 145.2 mW at 160 MHz. What the figures leave out is as in
section 13.3.

14.3 Views
----------

The views of release 4.0 are written by ``make views`` as section 8
gives, from the layouts of run 023; every file of the manifest is
new. Their accuracy against the block's flat timing is given in run
023 (``make check-views``).

15. Release 4.0.1
=================

Release 4.0.1 keeps release 4.0's pins, pin order, outline, feed points
and partition layout, and lays the top out again for two mends of its
RTL (Specification, section 14). For the chip two things change:

- Every phase of ``clk_word_out`` and ``clk_col_out`` lasts at least one
  ``clk_core`` period whatever the phase of ``rst_n``'s fall, so the
  serializers and the array need no guard against ``rst_n`` (section
  5). After power-up the forwarded clocks are low from the second
  ``clk_core`` edge with ``rst_n`` asserted.
- A READ of ``LOST`` answers the number of frames removed before it
  arrived, also when it waits in the queue (Interface, section 4.1).

The views are written anew from the layouts of run 024 by ``make
views``, and an integrator takes all of them again. Against the
block's flat timing 250 of the view check's 252 items agree within
20 ps. With each side's clock reconvergence credit taken off, the view
gives ``array_ctl[23]`` 21.7 ps more setup slack than the block at the
slow corner in ``func`` and ``func160``, and the array outputs up to
22 ps more, so there the view is the optimistic side. The power of every point is given in run 024. Release 4.0.2's views
replace them (section 16).

16. Release 4.0.2
=================

Release 4.0.2 keeps release 4.0.1's function, pins, pin order, outline,
feed points, partition layout and partition views. Its top is release
4.0.1's routed top with five ``test_mode`` buffers and inverters sized
up in the ECO stage, so that held selects of the hubs' clock muxes no
longer slow the divided clocks in flat timing (Specification, section
15). The top's views are written anew from the layouts of run 025 by
``make views``; an integrator takes the top's timing views, LEF,
netlists, GDS and parasitics again.

Against the block's flat timing all 252 items of the view check agree
within 20 ps, the largest difference being 9.4 ps (``array_ctl[23]``
setup, slow corner, ``func`` and ``func160``). The power of every point
is given in run 025.
