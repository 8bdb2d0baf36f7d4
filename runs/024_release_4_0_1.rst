.. ---------------------------------------------------------------
.. 024_release_4_0_1.rst : release 4.0.1, two mends at the top
.. ---------------------------------------------------------------

=====================================================================
Run 024: release 4.0.1
=====================================================================

Release 4.0.1 mends two faults of release 4.0's top-level RTL and lays
the top out again. The partition's RTL, constraints and scripts are
release 4.0's.

1. Faults and mends
===================

A READ of ``LOST`` that waited in the queue counted frames removed
after it arrived. ``roc_ring_master`` counted a removal at the frame's
last bit, while the read took ``lost_count`` only at the head of the
queue, and removals do not enter the queue. The read of ``LOST`` for
node 0 now takes the count into its data field as it is queued
(``9027eb3``). The bench's ``ring_loop`` run, sign-off's bench included,
queues such a read behind a write for node 5 while a frame with ``lap``
set is removed and checks every frame on ``ring_out`` in its slot. With
the ring master of release 4.0 it fails:

::

   BENCH ERROR: t=115597.556 ns lost_order: slot at cycle 1112 carried ACK lap=1 dest=3 src=0 tag=5 addr=0008 data=0001, expected ACK lap=1 dest=3 src=0 tag=5 addr=0008 data=0000 at cycle 1112

and with the mend it passes at 7.1429 and 6.25 ns. It was first a run
of its own; sign-off's design check then refused a 13th bench run
("13 runs (at most 12)"), so the rounds moved into ``ring_loop``, and
the first clean clone's sign-off was stopped for it.

Asserting ``rst_n`` could cut a phase of a forwarded clock short. The
hubs cleared their dividers through the next state from ``reset_n``,
whose asynchronous clear from ``rst_n`` changed a divider flop's D input
at any time, and the partition gates' enable had ``~reset_n`` and the
asynchronously cleared ``busy`` and ``ped_wake`` among its terms. Each
hub now samples its reset stage into ``clock_run``, a register without
an asynchronous clear that rises at ``reset_n``'s edge, and only it
clears the dividers. The enable is ``burst_active | ped_wake[Q] |
~clock_run[Q]``, all three registers without an asynchronous clear
(``burst_active`` takes ``busy``'s next state). The hub taps hold
seven loads, so ``clock_run`` joins the hub's leaf branch (``74bc023``).

The assertion sweep (``assert_sweep``) drops ``rst_n`` at offsets
spanning a whole ``clk_core`` period around a rise in each of the four
divider states, in 10 ps steps, and measures every phase of the eight
forwarded clock bits. Its runs with delays judge the dividers' and the
hub gates' setup and hold inside the reset windows and excuse
``clock_run`` by name. On the layouts of ``27edcb5`` (release 4.0's
RTL, built with the new bench) and of the mended RTL:

=====================  ==========================  ===========================
Run                    Before: failing (dividers,  After: failing (clock_run
                       gates)                      excused)
=====================  ==========================  ===========================
slow, 7.1429 ns        402 (279, 123)              0 (214)
slow, 6.25 ns          395 (268, 127)              0 (220)
fast, 7.1429 ns        126 (83, 43)                0 (68)
fast, 6.25 ns          139 (90, 49)                0 (72)
=====================  ==========================  ===========================

Every failure before the mend is a setup violation, the word divider's
in states 00 and 10 and the column divider's in 00 and 11, where their
next state is 1, for example ``u_hub0.u_word_divider.u_flop setup
190/5 ps`` at step 187 (slow, 7.1429 ns). The shortest forwarded phase
was 7.136 ns and 6.244 ns in both designs, since the simulation's
checks only report. The sweep also showed setup violations at
``u_core_port.ped_wake[1]`` when ``rst_n`` falls: its next state comes
from registers that ``rst_n`` clears, as ``burst_active``'s does, so
both sample the assertion like ``clock_run`` and have a period to
settle; the reset window excuses them.

Top mutant 9 of the new sample (quarter 3's reset term stuck at 0)
survived sign-off's bench and ``make check-handshake``. ``make
gating-check`` now holds each hub's ``clk_core`` gate open while its
partition is in reset, and fails on a copy with that mutant planted
(``reset3`` in ``make check-gating-fault``: 34 of 36 runs, 18,851
errors).
