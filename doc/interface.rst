.. ---------------------------------------------------------------
.. interface.rst : ports, registers and protocols of Bidasoa-ROC
.. ---------------------------------------------------------------

==========================================
Bidasoa-ROC Interface
==========================================

Bidasoa-ROC reads a 1,024-column X-ray detector array through 32 ADC groups
and sends each row as one packet over 16 lanes to the serializers. A
register ring on its own clock configures it, starts bursts and loads
pedestals. This document gives everything that is seen at the ports of
``roc_top`` and ``roc_partition`` and in the registers, cycle by cycle
where the order matters.

Time is counted in ``clk_core`` cycles unless stated. Edge *n* is the
*n*-th rising edge of ``clk_core`` and cycle *n* is the period that it
starts. ``clk_word`` and ``clk_col`` rise on ``clk_core`` edges, so every
stage below is given as a ``clk_core`` edge. From release 3.0 the block
has two speed grades on one layout, 140 MHz and 160 MHz (section 1.6).
They are the same cycle for cycle, so every count of cycles below holds
in both.

1. Block ports
==============

1.1 Port list
-------------

The ports of ``roc_top`` are listed in the table below. Bit ``b`` of a
column bus belongs to column quarter ``Q = b / (width / 4)``.

================  =====  ===  ===============================================
Port              Width  Dir  Function
================  =====  ===  ===============================================
``clk_core``      1      in   master clock, 140 MHz or 160 MHz (section 1.6)
``rst_n``         1      in   core reset, active low, asynchronous assertion
``clk_ring``      1      in   10 MHz ring clock, asynchronous to ``clk_core``
``ring_rst_n``    1      in   ring reset, active low, asynchronous assertion
``ring_in``       1      in   serial ring input, sampled on ``clk_ring``
``ring_out``      1      out  serial ring output, launched on ``clk_ring``
``adc_high``      384    in   high-gain conversions, 12 bits per group
``adc_low``       384    in   low-gain conversions, 12 bits per group
``adc_flag``      64     in   two flags per group
``array_ctl``     24     out  six array control lines per quarter
``clk_col_out``   4      out  forwarded ``clk_col``, one per quarter
``lane_data``     256    out  16 lanes of 16 bits
``clk_word_out``  4      out  forwarded ``clk_word``, one per four lanes
``test_mode``     1      in   selects ``clk_core`` for every clock (scan)
``scan_en``       1      in   scan shift enable
``scan_in``       16     in   scan chain inputs
``scan_out``      16     out  scan chain outputs
================  =====  ===  ===============================================

1.2 ADC inputs
--------------

Group ``G`` (0 to 31) serves columns ``32G`` to ``32G + 31``. Quarter
``Q = G / 8`` holds groups ``8Q`` to ``8Q + 7``, and its local group
number is ``g = G mod 8``. The bits of group ``G`` are shown below.

==========  ========================  ==============================
Field       Bits                      Meaning
==========  ========================  ==============================
high gain   ``adc_high[12G+11:12G]``  unsigned 12-bit conversion
low gain    ``adc_low[12G+11:12G]``   unsigned 12-bit conversion
``hg_sat``  ``adc_flag[2G]``          high-gain conversion saturated
``lg_sat``  ``adc_flag[2G+1]``        low-gain conversion saturated
==========  ========================  ==============================

Conversion *k* (0 to 31) of a row comes from column ``32G + k`` of every
group. The inputs of quarter ``Q`` are valid from 2.0 ns to 11.4 ns after
the rising edge of ``clk_col_out[Q]`` in both grades and are captured at
the next rising edge of ``clk_col``.

1.3 Array control outputs
-------------------------

``array_ctl[6Q+i]`` drives line *i* of quarter ``Q``. The four quarters
carry the same waveforms. Each line is launched from a register on
``clk_col`` and is valid 11.4 ns before the next rising edge of
``clk_col_out[Q]`` (an output delay of 11.4 ns), and it does not change
before the rising edge that launches it. Cycle *n* below is the ``clk_col`` cycle of a row
(0 to 33) in which the line is high at the pins.

====  ===============  =============================================================================
Line  Name             High in
====  ===============  =============================================================================
0     ``CONV``         cycles 0 to 31 of every row: start one conversion per group
1     ``ROW_START``    cycle 0 of every row
2     ``FRAME_START``  cycle 0 of the first row of each frame
3     ``ROW_NEXT``     cycle 32 of every row: advance the row address
4     ``PIX_RESET``    cycle 33 of every row: reset the pixels just read
5     ``BURST``        every cycle from cycle 0 of the burst's first row to cycle 33 of its last row
                       (releases 1.0 to 2.0; releases 2.1 and 3.0 below)
====  ===============  =============================================================================

Outside a burst every line is low, but for ``BURST``'s last cycle in
releases 2.1 and 3.0. ``BURST`` enables the array's column circuits.
From release 2.1 on it stays high one ``clk_col`` cycle longer, so that
the column circuits stay on through the cycle after the last pixel
reset. Its rise
and the other five lines are the same in every release, as given in the
table below.

=========  ======================================================  ==========================================
Release    ``BURST`` high in                                       ``BURST`` in and after ``rst_n``
=========  ======================================================  ==========================================
1.0 - 2.0  cycle 0 of the burst's first row to cycle 33 of its     low at once while ``rst_n`` is asserted,
           last row                                                 and until the next burst's first row
2.1        cycle 0 of the burst's first row to the cycle after     as release 2.0: low at once, also in the
           cycle 33 of its last row (cycle 0 of the row that       cycle after the burst's last row if
           would follow)                                           ``rst_n`` fell before it
3.0        as release 2.1                                          as release 2.1
=========  ======================================================  ==========================================

In releases 2.1 and 3.0 ``BURST`` is high in every cycle after a cycle
in which release 2.0's ``BURST`` was high, as well as in every cycle in which
release 2.0's was high, however the burst ends. ``PIX_RESET`` and
``BURST`` are then high together in cycle 33 of the last row, and
``BURST`` alone in the next cycle, in which every other line is low. Rows follow each other with no gap,
so a row takes 34 ``clk_col`` cycles (136 ``clk_core`` cycles), and the
frames of a burst follow each other with no gap either.

A conversion requested by ``CONV`` in ``clk_col`` cycle *c* at the pins
is captured by the block at the rising edge of ``clk_col`` that ends
cycle ``c + ARRAY_LAT - 1``, so ``ARRAY_LAT`` is the number of
``clk_col`` edges from the launch of ``CONV`` to the capture of its data.
``ARRAY_LAT`` is a register (section 4), from 2 to 15, reset value 4.

1.4 Lane outputs
----------------

Lane ``L`` is ``lane_data[16L+15:16L]``. Lanes ``4Q`` to ``4Q+3`` carry
quarter ``Q`` and are timed against ``clk_word_out[Q]``. The output
delay is 6.4 ns and the hold 1.0 ns in both grades, so each lane bit
changes between 1.0 ns and 7.69 ns after the rising edge of
``clk_word_out[Q]`` at the pins at 140 MHz (14.2858 ns period), and
between 1.0 ns and 6.1 ns at 160 MHz (12.5 ns period). A word is held
for one ``clk_word`` cycle.

In every ``clk_word`` cycle in which a lane carries no header, pixel
word or CRC, it carries its idle word. The idle word depends on the
release, as given in the table below. It is sent in functional mode
(``test_mode`` low) between the packets of a running burst, before the
first burst and after a burst ends. In scan shift the lane registers
shift as members of the chains in every release.

=======  ==========  ======================================================
Release  Idle word   Lanes in and after ``rst_n``
=======  ==========  ======================================================
1.0      ``0x0000``  ``0x0000`` throughout
1.1      ``0xAAAA``  ``0x0000`` while ``rst_n`` is asserted and until the
                     first rising edge of ``clk_word_out[Q]`` after its
                     release; ``0xAAAA`` from that edge on
2.0      ``0xAAAA``  as release 1.1
2.1      ``0xAAAA``  as release 1.1
3.0      ``0xAAAA``  as release 1.1
=======  ==========  ======================================================

The idle word of releases 1.1 and later alternates ones and zeros, so a lane
toggles in every bit time also between packets, and its first bit out
(bit 15) is a one. It is not part of a packet: the CRC covers the
header and the 64 data words only, and the packet timing is the same in
every release. Note that a header, pixel or CRC word can equal
``0xAAAA``.

1.5 Forwarded clocks
--------------------

``clk_col_out[Q]`` and ``clk_word_out[Q]`` are the divided clocks of
clock hub ``Q``, forwarded with their own quarter. Each high or low
phase lasts at least one ``clk_core`` period (7.14 ns at 140 MHz,
6.25 ns at 160 MHz), also when ``rst_n`` is asserted or released. While
the dividers are held in reset both forwarded clocks are low, after
power-up from the second ``clk_core`` edge.

1.6 Speed grades
----------------

Release 3.0 is signed off in two speed grades on one layout. A chip
uses one of them, and its clocks are given below.

==================  ==========================  ==========================
Clock               140 MHz grade               160 MHz grade
==================  ==========================  ==========================
``clk_core``        7.1429 ns                   6.25 ns
``clk_word_out``    14.2858 ns                  12.5 ns
``clk_col_out``     28.5716 ns                  25.0 ns
``clk_ring``        100 ns                      100 ns
==================  ==========================  ==========================

The two grades are the same cycle for cycle. Packets, the cycle of
every stage, the latency in cycles and the reset sequence are
identical, and only the time of a cycle differs. Every port budget
given in ns (sections 1.2 to 1.4 and 3.4) has the same value in both,
so of the port windows only the lanes' latest change moves with the
``clk_word`` period. Releases 1.0 to 2.1 have the 140 MHz grade only.

2. Packets
==========

2.1 Packet format
-----------------

Each row read out of the array leaves as one packet of 66 ``clk_word``
cycles on all 16 lanes at once. Packets of successive rows are 68
``clk_word`` cycles apart in a running burst.

==========  =========================================================
Word        Content of lane ``L = 4Q + i``
==========  =========================================================
0 (header)  header word ``H_i`` of quarter ``Q``
1 to 64     pixel value of column ``256Q + 4(n-1) + i``, for word *n*
65 (CRC)    CRC-16 of words 0 to 64 of this lane
==========  =========================================================

Every lane therefore carries the columns ``c`` of its quarter with
``c mod 4 = i``, in raster order.

2.2 Header words
----------------

The header words of one quarter are given in the table below.

====  =======================================================
Word  Content
====  =======================================================
H0    frame number within the burst, from 0
H1    row number within the frame, from 0
H2    ``{4'hA, L[3:0], 6'b0, last_of_burst, first_of_frame}``
H3    ``16'h5AC3``
====  =======================================================

``last_of_burst`` is 1 in the packet of the burst's last row and
``first_of_frame`` is 1 in the packet of row 0 of each frame.

2.3 CRC
-------

The CRC of a lane is CRC-16 with polynomial ``0x1021``, initial value
``0xFFFF``, no reflection and no final inversion. It runs over the
header and the 64 data words of that lane, each word shifted in most
significant bit first. As an example, the single word ``0x0000`` gives
``0x1D0F``. The value is sent as it stands in the register.

2.4 Pixel value
---------------

Each conversion becomes one unsigned 16-bit pixel value. ``hg`` and
``lg`` are the two conversions, ``P_hg`` and ``P_lg`` the active
pedestals of the column (section 5) and ``R`` the register ``RATIO``
(unsigned, 8 integer and 4 fraction bits).

==========  ==========  ==============================================
``hg_sat``  ``lg_sat``  Pixel value
==========  ==========  ==============================================
0           any         ``max(hg - P_hg, 0)``
1           0           ``min(max(((lg - P_lg) * R) >> 4, 0), 65535)``
1           1           ``65535``
==========  ==========  ==============================================

The differences are signed 13-bit values, the product is exact, and the
shift discards the four fraction bits (a floor for the positive values
that are kept).

2.5 Latency
-----------

The header of a row's packet is on the lanes 20 ``clk_core`` cycles
after the ``clk_col`` edge that captured the row's last conversion,
142.9 ns at 140 MHz and 125.0 ns at 160 MHz. The specification's bound
is 28 cycles.

3. Ring
=======

3.1 Ring topology
-----------------

Bidasoa-ROC is the master and node 0 of the slow-control ring. Its
``ring_out`` feeds the first of the other nodes, and the last node
returns to ``ring_in``. The host reaches the ring through one of those
nodes (the host bridge). The master originates every frame as an empty
slot; a node that wants to send a request fills an empty slot that
passes it. Each access to node 0 is executed exactly once, and the
master removes every frame that has been once round the ring.

3.2 Frame format
----------------

A frame is 48 bits, sent most significant bit first, one bit per
``clk_ring`` cycle. Between frames the line is 0; the first bit of a
frame (the start bit) is 1.

=====  =====  =============================================
Bits   Name   Meaning
=====  =====  =============================================
47     start  always 1
46:44  type   frame type, below
43     lap    set by the master on every frame it passes on
42:39  dest   destination node
38:35  src    source node
34:32  tag    request tag, returned in the response
31:16  addr   register address
15:0   data   write data, read data or zero
=====  =====  =============================================

The frame types are listed below.

====  ============  ===============================================================================
Type  Name          Meaning
====  ============  ===============================================================================
0     ``EMPTY``     free slot; every other field is zero
1     ``WRITE``     write ``data`` to ``addr`` of node ``dest``
2     ``READ``      read ``addr`` of node ``dest``
3     ``ACK``       access done; ``data`` holds the read value or, for a write, the request's data
4     ``ERROR``     access refused or address unknown; ``data`` is zero
5     ``NOT_EXEC``  node 0 only: the core was in reset; ``data`` is zero
6, 7  reserved      reserved; handled as section 3.3 gives
====  ============  ===============================================================================

3.3 Master behaviour
--------------------

The master sends one slot every 64 ``clk_ring`` cycles: 48 frame bits
followed by 16 zeros. The first slot starts 64 cycles after
``ring_rst_n`` is released. The master receives every frame on
``ring_in`` whatever its phase, as long as frames are at least one zero
bit apart, and handles it in arrival order:

===================================  ============================================================
Frame received on ``ring_in``        Action
===================================  ============================================================
``EMPTY``                            dropped; the master sends its own slots
``lap`` = 1, any type                removed: it has been round the ring once; ``LOST`` counts it
``dest`` = 0, ``WRITE`` or ``READ``  executed once; the response goes out with
                                     ``dest`` = request's ``src``, ``src`` = 0, same
                                     ``tag`` and ``addr``, ``lap`` = 1
``dest`` = 0, any other type         removed; ``LOST`` counts it
``dest`` not 0                       passed on unchanged but for ``lap`` = 1
===================================  ============================================================

A frame to be sent waits in a queue of two frames and takes the next
slot that starts at least 6 ``clk_ring`` cycles after the frame's last
bit. A slot that starts sooner may or may not take it. A slot with
nothing to send goes out ``EMPTY``. A frame leaves the queue as its slot
starts. A frame that arrives with the queue full is removed and counted
in ``LOST``. An access to node 0 is carried out when it reaches the head
of the queue. One that needs the core (section 4) is sent only once the
core has answered, and its slot goes out ``EMPTY`` meanwhile.

3.4 Timing
----------

``ring_in`` is sampled on the rising edge of ``clk_ring`` and may change
from 0 ns to 50 ns after it. ``ring_out`` changes within 50 ns after the
rising edge of ``clk_ring``.

4. Registers
============

4.1 Register map
----------------

Node 0 has the registers below. Holding registers are in the ring's own
domain and can be read and written at any time. Core registers need the
core: while it is in reset an access to them is answered ``NOT_EXEC``.
After release the ring side sees the core ready within three
``clk_ring`` cycles (section 6.1). An access that reaches the head of the
queue in that window is answered either ``NOT_EXEC`` or executed, and
every later one is executed. A write to a read-only address, a read of a
write-only one and an unlisted address are answered ``ERROR``, also while
the core is in reset.

=====================  =======  =======  ==========  ============================================================
Address                Name     Access   Reset       Content
=====================  =======  =======  ==========  ============================================================
``0x0000``             ID       R        ``0xB0C1``  block identifier
``0x0001``             ROWS     RW hold  ``0x0100``  rows per frame, 1 to 1024 (bits 10:0)
``0x0002``             FRAMES   RW hold  ``0x0001``  frames per burst, 1 to 65535
``0x0003``             RATIO    RW hold  ``0x0100``  low-gain ratio, unsigned 8.4 (bits 11:0)
``0x0004``             LAT      RW hold  ``0x0004``  ``ARRAY_LAT``, 2 to 15 (bits 3:0)
``0x0008``             LOST     R        ``0x0000``  frames removed by the master (saturates)
``0x0010``             START    W core   none        start a burst with the holding registers
``0x0011``             SWAP     W core   none        request a pedestal swap at the next frame
``0x0020``             STATUS   R core   below       burst and pedestal status
``0x0021``             FRAME    R core   ``0``       frame number of the last row whose conversion 0 was
                                                     captured, held after the burst
``0x0022``             ROW      R core   ``0``       row number of the last row whose conversion 0 was
                                                     captured, held after the burst
``0x0031``             WROWS    R core   ``0x0100``  working copy of ROWS
``0x0032``             WFRAMES  R core   ``0x0001``  working copy of FRAMES
``0x0033``             WRATIO   R core   ``0x0100``  working copy of RATIO
``0x0034``             WLAT     R core   ``0x0004``  working copy of LAT
``0x1000``-``0x17FF``  PED      W core   none        shadow pedestal, below
=====================  =======  =======  ==========  ============================================================

Bits outside a field are not stored and read as 0. Holding values
outside their range are stored as written and clipped when a burst
starts: ROWS and FRAMES of 0 count as 1, ROWS above 1024 as 1024, and
LAT below 2 as 2. WROWS to WLAT hold the clipped values. A READ of LOST
is answered with the number of frames removed before the READ arrived,
even where later ones are removed while it waits in the queue.

4.2 STATUS
----------

The bits of STATUS are listed below.

====  ================  ===========================================================
Bit   Name              Meaning
====  ================  ===========================================================
0     ``busy``          a burst runs: from START to its last CRC word on the lanes
1     ``swap_pending``  a swap was requested and not all four quarters have flipped
2     ``active_half``   pedestal half in use by all four quarters
3     ``stale``         a holding register was written since the last START
15:4  zero
====  ================  ===========================================================

``rst_n`` clears ``busy``, ``swap_pending`` and ``active_half``. ``stale``
is kept in the ring domain and cleared by ``ring_rst_n`` and by an
accepted START.

4.3 START
---------

An accepted START copies the holding registers into the working copy
(``cfg_*``), and the sequencer starts a burst of FRAMES frames of ROWS
rows at the next ``clk_col`` edge. START is refused with ``ERROR`` while
``busy`` is 1, and the working copy is then unchanged. The working copy
is used by the sequencer, the lanes and the framer, and changes only at
an accepted START.

With nothing ahead of the START in the queue and no core access under
way, the delay from the ``clk_ring`` edge that samples the START frame's
last bit to the start of cycle 0 of the burst's first row at
``array_ctl`` is 4 ``clk_ring`` cycles plus 12 to 16 ``clk_core``
cycles, which is 486 ns to 514 ns at 140 MHz and 475 ns to 500 ns at
160 MHz. The ring side raises its request 4 ``clk_ring`` cycles after
that edge. The core's synchronizer samples it at the next ``clk_core``
edge, the core accepts the START 3 cycles later, the sequencer starts at
the next ``clk_col`` edge, 1 to 4 cycles after that, and ``array_ctl``
follows 8 cycles later. A synchronizer that resolves late adds one
``clk_core`` cycle.

4.4 Pedestals and SWAP
----------------------

Address ``0x1000 + 512Q + 2c + gain`` writes the shadow pedestal of
column ``c`` (0 to 255) of quarter ``Q``, high gain for ``gain = 0`` and
low gain for ``gain = 1``, from ``data[11:0]``. The write goes to the
shadow half, which is the half not in use. It is refused with ``ERROR``
while ``swap_pending`` is 1. It is acknowledged once the word has been
written into the table.

SWAP sets ``swap_pending``. The sequencer takes the request at the start
of the next frame's first row, or at the first row of the next burst,
and tags that row. Each quarter flips its half when that row's first
conversion is captured, so every quarter uses the new half from the same
row on. ``swap_pending`` stays 1, and pedestal writes stay refused,
until all four quarters have flipped; ``active_half`` changes at that
moment. A SWAP while ``swap_pending`` is 1 is acknowledged and changes
nothing.

4.5 Conflicts
-------------

Requests that meet on one resource are resolved as listed here.

=====================================  =======================================================
Case                                   Outcome
=====================================  =======================================================
pedestal write against lane reads      the lanes read the table in every cycle that carries
                                       samples; the write waits for a free cycle (the row
                                       pause gives eight per row) and never delays a sample
pedestal write against pending swap    refused with ``ERROR``, nothing written
holding register write during a burst  stored; ``stale`` is set; the running burst is
                                       unchanged
START during a burst                   refused with ``ERROR``; working copy unchanged
buffer write against buffer read       never on one bank: a row is read from one bank pair
                                       while the next is written into the other (section 6)
ring access against ``rst_n``          core registers answer ``NOT_EXEC``; an access that was
                                       under way is answered ``NOT_EXEC`` and not executed
                                       after the reset; a pedestal write that the core had
                                       completed may be answered ``NOT_EXEC`` and still be
                                       written
ring access against ``ring_rst_n``     the access in progress is abandoned by the ring; a core
                                       action that the core had already taken (a table write)
                                       completes with the address and data that the core
                                       copied, and no response is sent
two requests in the queue              executed in arrival order
=====================================  =======================================================

5. Pedestal table
=================

Each quarter holds 512 pedestals in one 256-word table of 48 bits. Words
0 to 127 are half 0 and words 128 to 255 half 1. Column ``c = 32g + k``
of the quarter (``g`` 0 to 7, ``k`` 0 to 31) lies in word
``128h + 32(g/2) + k`` of half ``h``, at the bits below.

=====  ==========  =========
Bits   Even ``g``  Odd ``g``
=====  ==========  =========
11:0   ``P_hg``    unused
23:12  ``P_lg``    unused
35:24  unused      ``P_hg``
47:36  unused      ``P_lg``
=====  ==========  =========

So one word serves the two columns that are dispatched together. The
table is not cleared by a reset; its content after power-up is unknown,
and pedestals must be loaded before a burst. ``rst_n`` returns the
active half to 0, so after a core reset the pedestals are loaded again.

6. Resets
=========

6.1 Core reset, ``rst_n``
-------------------------

``rst_n`` must stay low for at least 400 ns (four ``clk_ring`` cycles),
so that the ring side sees the core leave service, and ``clk_core`` must
run while it is low: the dividers and the reset pipeline clear on its
edges. It is synchronized to
``clk_core`` and reaches the five clock hubs through two further
pipeline stages. While it is asserted:

- the dividers are cleared, ``clk_word`` and ``clk_col`` stop low, and
  ``clk_word_out`` and ``clk_col_out`` are low;
- every ``clk_core``, ``clk_word`` and ``clk_col`` register that holds
  state is cleared, except each partition's ``row_data`` output register
  and the low-half register behind it (section 7): the burst stops,
  ``array_ctl`` and ``lane_data`` are 0, the buffers hold no rows,
  ``busy`` and ``swap_pending`` are 0 and the active half is 0
  (releases 1.1 and later send the idle word from the first rising edge
  of ``clk_word_out`` after the release, section 1.4);
- the core registers answer ``NOT_EXEC``;
- the ring domain keeps running: holding registers, ``LOST``, ``stale``
  and frames in flight are kept, and frames for other nodes pass on.

The core leaves reset four ``clk_core`` cycles after ``rst_n`` rises.
``clk_word`` and ``clk_col`` rise together at the first ``clk_core``
edge after the dividers are released. The ring side sees ``core_ready``
within three ``clk_ring`` cycles after that and then executes core
accesses again.

6.2 Ring reset, ``ring_rst_n``
------------------------------

``ring_rst_n`` must stay low for at least 200 ns (two ``clk_ring``
cycles). While it is low, ``ring_out`` is 0, the holding registers
return to their reset values, ``LOST`` and ``stale`` are cleared and the
queue is emptied. The core keeps running: a burst continues, and a core
action already taken completes. The first frame that starts on
``ring_in`` in the first ``clk_ring`` cycle after release is received.

6.3 Test mode
-------------

``test_mode`` may change only while both resets are asserted. With
``test_mode`` high every register is clocked by ``clk_core``: the
divided clocks and ``clk_ring`` are replaced by ``clk_core`` through a
clock multiplexer. ``scan_en`` shifts the chains; chain ``4Q + c`` runs
from ``scan_in[4Q+c]`` through chain ``c`` of partition ``Q`` and then
through registers of the top to ``scan_out[4Q+c]``. The partition's
chain comes first so that its scan inputs are the block's own ports,
as in the RTL, and the functional comparison of the partitions' inputs
holds with scan in place. Each chain holds 379 or 380 registers; the
reset synchronizers, the reset tree and the dividers are not scanned.

7. Partition ports
==================

``roc_partition`` is hardened once and placed four times. Its ports are
listed below; the clock named is the one that launches or captures the
port.

===================  =====  ===  ========  ====================================================
Port                 Width  Dir  Clock     Function
===================  =====  ===  ========  ====================================================
``clk_core``         1      in   ---       core clock of the hub
``clk_word``         1      in   ---       divided clock of the hub
``clk_col``          1      in   ---       divided clock of the hub
``rst_n``            1      in   clk_core  reset from the hub, asynchronous assertion
``adc_high``         96     in   clk_col   eight groups, as at the block
``adc_low``          96     in   clk_col
``adc_flag``         16     in   clk_col
``seq_valid``        1      in   clk_col   the ADC data captured with it is a conversion
``seq_row_first``    1      in   clk_col   it is conversion 0 of a row
``seq_burst_first``  1      in   clk_col   that row is the burst's first
``seq_swap``         1      in   clk_col   flip the active half from that row on
``row_ready``        1      out  clk_word  a written row waits to be read
``row_start``        1      in   clk_word  read the oldest written row (one ``clk_word`` cycle)
``row_valid``        1      out  clk_word  ``row_data`` carries a word of the row
``row_data``         64     out  clk_word  four columns, column ``4n+i`` at bits ``16i+15:16i``
``ped_req``          1      in   clk_core  shadow write request, held until ``ped_ack``
``ped_column``       8      in   clk_core  column of the quarter
``ped_gain``         1      in   clk_core  0 high gain, 1 low gain
``ped_data``         12     in   clk_core  pedestal value
``ped_ack``          1      out  clk_core  the word is written (held until ``ped_req`` falls)
``ped_half``         1      out  clk_core  active half
``cfg_ratio``        12     in   clk_core  working RATIO, static during a burst
``test_mode``        1      in   static
``scan_en``          1      in   clk_core
``scan_in``          4      in   clk_core
``scan_out``         4      out  clk_core
===================  =====  ===  ========  ====================================================

``row_ready`` rises at the first ``clk_word`` edge after the row's last
buffer write and falls at the ``clk_word`` edge after ``row_start`` if no
other row waits. After ``row_start`` is launched at ``clk_word`` edge
*W*, word *n* (0 to 63) of the row is on ``row_data``, with
``row_valid`` high, from edge ``W + 6 + 2n`` (``clk_core`` edges).
While ``row_valid`` is low, ``row_data[63:32]`` is 0 and
``row_data[31:0]`` keeps word 126 of the last row read, also through
``rst_n``, and is unknown after power-up. A reset that cuts a read
short can leave the last words read on both halves until the next row
is read. In the block, after ``rst_n``, conversions come only from a row
that carries ``seq_burst_first``, because the sequencer is reset with the
partitions. The buffers are not cleared by ``rst_n``, so where
conversions go on through a reset (a partition driven alone), a row
that is read after the release returns its slot's old contents for
every column that was not written since.
``ped_req`` is a four-phase handshake: the partition copies column, gain
and data in the cycle it first sees ``ped_req`` high, writes the table in
the next free cycle, then raises ``ped_ack``; the requester lowers
``ped_req`` and the partition then lowers ``ped_ack``. A new request
starts only once ``ped_ack`` is low.
