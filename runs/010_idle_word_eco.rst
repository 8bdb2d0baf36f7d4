.. ---------------------------------------------------------------
.. 010_idle_word_eco.rst : release 1.1 ECO on the routed top
.. ---------------------------------------------------------------

==========================================
Run 010: lane idle word as an ECO
==========================================

Release 1.1 sends the idle word ``0xAAAA`` on every lane outside a
packet (Interface, section 1.4). It was put into release 1.0's routed
top (``build/roc_top/eco``) by the ECO stages of ``flow/roc_top_idle``
and signed off with ``signoff/roc_top_idle.toml``. The runs below were
made in the working checkout with 6 threads for the flow and 8 for
sign-off; run 011 repeats them from a clean clone.

1. First attempts
=================

The gate patch is found by ``scripts/eco_gate_patch.py`` (Specification,
section 7.2). Three of its rules come from failed attempts.

- The first search could use any net of a register's D cone. It joined
  new gates to ``u_framer_control.crc_strobe`` and its first buffers at
  hub 4, 2.7 mm from slice 3. After the incremental route that net
  carried 0.78 pF with a 4.9 ns slew, and setup at the slow corner fell
  to -0.811 ns (``crc_strobe`` to ``u_framer_slice3.lane_data[62]``).
  New inputs now only join nets that already have a pin within 40, 120
  or 250 um of the replaced gate.
- The search took a gate to feed its register alone when its own loads
  lay in the cone. Sign-off's equivalence check then found 227
  registers whose next states differed from the patched netlist, CRC
  registers among them, reached through a gate further down that has
  loads outside the cone. A gate now qualifies only when every path from
  it ends at the register's D input.
- With no regard to fanout, the patch took 46 nets over Liberty's
  limit of 8, and the repair added 47 buffers. Patches within the limit
  now come first; 25 nets remain over it, for 22 repair buffers.

The sign-off bench could not hold the handshake checker for mutant top
95: a ``bind`` into ``roc_partition`` fails the design check ("1 places
where the bench reaches inside the design"). The checker runs as the
project's ``make check-handshake`` instead.

2. The patch and its repair
===========================

The gate patch replaces 128 gates by 149 cells and removes 4 gates that
it leaves without a load. The patch stage placed the new cells with
every other cell locked, destroyed the wires of the 489 nets whose pins
changed (468 had wires) and routed them again with no router marker and
no antenna violation. Judged one corner a session, the patched database
had no timing miss and 44 fanout violations over both modes (22 nets),
which the repair stage mended with 22 ``sg13g2_buf_1`` and 2 resized
cells. The figures of the stages are given below.

=====================  =========  ======  ======  =================================
Figure                 Release    Patch   Repair  Sign-off (``[frozen]``)
                       1.0
=====================  =========  ======  ======  =================================
Cells added            ---        149     22      171 (goal at most 174)
Cells removed          ---        132     0       132 (goal 132)
Cells resized          ---        0       2       2
Cells moved            ---        0       0       0 (goal 0)
Nets rerouted          ---        489     47      564 (goal at most 600)
Router markers         0          0       0       ---
=====================  =========  ======  ======  =================================

The timing of the ECO's own sessions (extracted, one corner a session,
worst slack in ns) is given below, beside release 1.0's database judged
the same way.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
======  ======  ==============  ==============  ==============  ==============
func    slow    0.155           0.153           0.231           0.231
func    fast    2.028           2.027           0.064           0.064
shift   slow    11.161          11.189          0.231           0.231
shift   fast    16.643          16.614          0.062           0.062
======  ======  ==============  ==============  ==============  ==============

The lane outputs, timed against the forwarded ``clk_word`` at the pins
(6.4 ns output delay, 1.0 ns hold), keep their margins: functional setup
at the slow corner 3.649 ns before and 3.659 ns after, hold at the fast
corner 0.140 ns before and after (``build/roc_top_idle/eco/reports/timing.txt.lanes``).

3. Sign-off
===========

The whole sign-off run of ``roc_top_idle.toml`` passed every check but
``faults``, whose handshake fault looked for the checker's message on
the command's output while ``make check-handshake`` left it in the run
logs. After the target printed it, a run of ``--only faults`` caught
both faults. Its figures, recorded with ``--record``, are given below
beside release 1.0's (run 008).

=========================================  ================  ================
Figure                                     Release 1.0       Release 1.1
=========================================  ================  ================
Setup slack, worst mode and corner         +0.327 ns         +0.361 ns
Hold slack, worst mode and corner          +0.069 ns         +0.069 ns
Flat setup / hold with the partitions      +0.309 / +0.051   +0.341 / +0.051
Insertion, slow                            4.303 ns          4.305 ns
Skew block-wide, at crossings              0.586, 0.336 ns   0.585, 0.336 ns
IR drop VDD / VSS                          0.258 / 0.187%    0.259 / 0.187%
Power, workload                            25.353 mW         25.358 mW
Cell area                                  157,348 um2       158,259 um2
Wire length                                1,051,704 um      1,059,522 um
=========================================  ================  ================

The project checks on the ECO layout (``TOP_LEVEL=roc_top_idle``) all
passed: insertion, skew, flat timing, path report, channels, outline
(7.9714:1), feed points, TopMetal2 spacing, scan shift through all 16
chains, the stricter antenna deck (0 markers), the four-state check and
the gate patch check. The clock slew check has no limit to judge, as in
release 1.0. ``make views`` of the ECO database and the view check gave
112 of 112 items within 20 ps.

4. Bench
========

The bench patch of release 1.1 was run with the idle-word run on
release 1.0's RTL (``SIM_ROOT`` a copy with the bench patch alone). It
fails there, as it must, at the first rising ``clk_word_out`` edge after
the reset:

.. code-block:: text

   BENCH ERROR: t=2434.157 ns lane 0 carries 0000 at the first clk_word_out edge after rst_n, expected aaaa
   BENCH: 6 errors
   BENCH FAIL

On the patched RTL every run passes, in sign-off's bench on the RTL,
on the synthesized netlist and on the final netlist (``gatesim``, 18 of
18), and with the handshake checker bound (3,556 handshakes, 0 errors).

5. Mutants
==========

Sign-off draws the same mutants as for release 1.0: 28 of 30 caught over
all modules (one proved equal, one set aside) and 17 of 20 in control
logic (one proved equal). The survivors are top 23, 30, 95, 97 and
104. Top 95 is caught by ``make check-handshake`` and planted as the
fault ``ped_req_pulse``; sign-off's bench cannot hold that checker, so
the mutant still survives there. Top 104 and 30 are answered by the
proofs of ``make prove-survivors`` (run 011). Top 97 has no test or
proof; the ring's frame timing after a ring reset keeps it from the
ports (run 008).
