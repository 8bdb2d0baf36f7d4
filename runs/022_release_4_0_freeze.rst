.. ---------------------------------------------------------------
.. 022_release_4_0_freeze.rst : release 4.0, the passes to RTL freeze
.. ---------------------------------------------------------------

=====================================================================
Run 022: release 4.0, the whole passes up to RTL freeze
=====================================================================

Release 4.0's RTL took its levers (run 021) and was then run whole on
the main build, ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``,
three times. Each pass found something that the next commit mended;
the RTL froze at ``9aeb05d``, and the release run (run 023) is the
first whole pass on it from a clean clone.

1. First pass (layouts of ``695eaf0``)
======================================

Sign-off of the partition failed ``structure`` and ``goals``, the top
``clocks``, ``levels`` and ``goals``:

- ``die_area_um2/max: 8.1588e+05 (at most 7.9e+05)`` at the partition
  and ``3.9542e+06 (at most 3.88e+06)`` at the top. The floorplan solves
  the outline from the netlist, and the cells of lever 1 grew it to
  1366.08 x 597.24 um. Fix (``0bbb516``): release 3.0's outline is
  held, 1343.52 x 585.90 um.
- ``listed: 1 [[allow]] names that match no finding: unread_input
  test_mode``. The partition's gates read ``test_mode`` now. Fix
  (``d412b70``): the allowance goes.
- ``port_skew/func/slow_1p08V_125C/clk_core: 0.59022 ns (at most 0.5),
  u_core_port.cfg_ratio[8]$_DFF_PN1_/CLK at 4.715, mean 4.125``. The
  group gates at the top had trees of their own behind them, so their
  registers came a gate and a tree after their branch's others. Fix
  (``bd5034e``): each gate's net gets one or two levels of buffers
  ahead of the tree builder, which then places the gate so that its
  registers arrive with the branch's (within 0.06 ns).
- ``levels``: the partition's run had failed.

2. Second pass (layouts of ``d412b70``)
=======================================

Stopped in the partition's run: the gated-against-open comparison of
the project's gating checks found that registers which loaded only
through their gate (the holding registers, the staging word, the
output stage's low half, the core port's groups, the framer numbers
and CRCs, the sequencer's capture numbers) change what the block does
when their gate is forced open. Fix (``cf31657``): every gated register
keeps its own load condition, 185 multiplexer bits in the partition.

3. Third pass (layouts of ``cf31657``)
======================================

The partition's run failed ``faults`` alone, the top's ``levels`` and
``faults``:

- ``utilization_bank_lost: the command fails without the fault``:
  ``check-utilization`` fails on the clean copy, ``FAIL utilization
  55.91% against 54.0 +- 0.5 points``. Three attempts had been made to
  pay the added cells back inside the partition (section 4). The item
  stays open in ``signoff/pending`` (``cbe366a``), with the top's
  ``levels``, which it leaves open.
- ``ped_req_pulse: the command fails without the fault``: the
  project's handshake checker failed the ``core_reset`` run,
  ``u_partition1.u_ped_handshake_check: ped_req fell before ped_ack``.
  A core reset cut a shadow write short and closed the hub gates with
  it, so the partition's checker saw no edge during the reset. Fix
  (``9aeb05d``): the hub gates stay open while their partition is held
  in reset; ``make check-handshake`` then checked 3,588 handshakes with
  no error.
- Coverage fell to 95.96% of the partition's branches and 96% of the
  top's: the branches that keep a value behind a gate are reached only
  with the gate forced open. Fix (``3b48798``): they are left out with
  that reason (93 of 95 branches at the partition).

Otherwise every check passed in the third pass: the partition 29 and
the top 29 of their checks, ``power_mw`` 23.18 mW (partition, readout,
140 MHz, typical) and 99.75 mW (block), setup +0.350 / +0.135 ns and
hold +0.093 / +0.072 ns (partition / top, worst mode), insertion 4.357 ns,
skew within a partition 0.296 ns and the scan shift through 16 chains.

4. Utilization
==============

The partition is filled to 55.91% at release 3.0's outline, against
53.97% in release 3.0 and a target of 54.0 +- 0.5 points. Against the
same flow on release 3.0.2's RTL (run 021, ``v0``), the cells grew by
about 15,000 um2: 172 flops (the 128 holding bits, their key and the
small registers of the gates' enables), 142 logic cells, 213 buffers,
69 delay cells, 11 gates and 64 tie cells, and the 185 multiplexer bits
of the kept load conditions came after that. The attempts:

===  ==============================================  ==================================================
No.  Attempt                                         Result
===  ==============================================  ==================================================
1    a full flag per holding register in place of    31 flops and a comparator fewer, about 2,000 um2
     its pair and address (``7b2a24a``)              (55.50% measured with the flags, before the load
                                                     conditions)
2    sizing down after routing, keeping 0.30 ns of   166 cells down (-0.1% of the cell area), taken
     ``func160`` setup slack (``695eaf0``)           back by the repair: one end already lay under
                                                     the margin
3    useful skew in the partition's tree             none applied: the tree builder takes no skew on
     (``-useful_skew 0.3``), for the hold delay      purpose where hold at a clock gate or a port
     cells on the crossing paths                     cannot be checked; the layout came out the same
===  ==============================================  ==================================================

The outline cannot grow: the partition's die is 787,168 um2 against
the locked goal of at most 790,000 um2, and the top's outline is
kept.
