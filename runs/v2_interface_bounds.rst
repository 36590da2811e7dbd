==========================================
Run v2: interface bounds read from the RTL
==========================================

1. Purpose
==========

Interface sections 3, 9, 10 and 13 and specification section 17 left some
outcomes open or stated them wrongly. Each figure written there was first
taken from the RTL's pipeline and then measured in simulation on the RTL of
commit ``f6c72e7``. The probe benches are not kept in the repository. The
cycle of an event is the cycle that ends with its edge, as in interface
section 10.

2. Design time after a time advance and after a delivery
========================================================

A time advance with its input handshake at the end of cycle ``h`` is in the
input register in ``h + 1``, in the horizon unit's first register in
``h + 2``, added to its lookahead in ``h + 3`` and written in the same cycle.
The row shows in ``h + 4``, the minimum stages in ``h + 5`` and ``h + 6``,
and ``D``'s copy of ``Hmin`` in ``h + 7``, so ``D`` steps in ``h + 7`` and
``dtime_value`` shows the step in ``h + 8``. A time advance that waits a
cycle in the input register for an enable's fill adds one cycle, and the
port then shows the step in ``h + 9``. After the output handshake of the
message that held ``D`` at the end of cycle ``o``, ``P`` shows the message
for three more cycles, ``D`` steps in ``o + 4`` and the port shows it in
``o + 5``.

================================================  =================  =======================
Probe (Icarus, own bench)                         Edge of the event  ``dtime_value`` steps
================================================  =================  =======================
time advance, no fill                             335                343 (``h + 8``)
time advance behind a fill, ``D`` held at 400     1719               1728 (``h + 9``)
output handshake of the message that held ``D``   569                574 (``o + 5``)
================================================  =================  =======================

The same probe read ``OCCUPANCYg`` two cycles after each event: a message
left the input register in cycle 462 and the count read 1 in 464, and its
bank read in 470 brought the count to 0 in 472.

3. Tie workload
===============

A trace of ``+test=tie_priority +seed=11`` (Verilator, base revision) showed
the 18 channels of groups 0 to 2 sending in channel order at one time, the
time rising by one after each round, and the host waiting while the group of
its next message held 255 undelivered messages. The run printed 261, 261 and
260 messages per 1,000 cycles for groups 0 to 2. The ECO revision was not
run.

4. Low runs of ``msg_in_ready``
===============================

``msg_in_ready`` is low for one cycle more than a message waits in the input
register. With four messages of its group in flight, the group's heap takes a
queued entry in the first cycle in which it is not held, or in the cycle
after a hold that its own pop follows. A hold that a decision passes over
needs another heap's head ranked ahead of the held one. With distinct times
that head must come from a fresh insert, whose time already counts in ``Q``,
so the held head is no longer eligible and no hold is set. With equal times,
a fresh insert of the same key (late data, data below its horizon) or the
ECO revision's pointer step can win a decision. Two such decisions fit before
the held heap wins, so a run lasts at most five cycles. The argument was
made by hand from ``tms_ingress``, ``tms_merge`` and ``tms_heap`` and is not
a formal proof.

About 2,800 random runs of 20,000 or 40,000 messages each (Verilator, random
group order, bursts of one group, equal and drifting times, lookahead 1 to
64, ``msg_out_ready`` random or toggling, every group below 240 undelivered,
late and ``ERR_ORDER`` data in part of them) gave the longest runs in the
following table. Every run passed the bench's checks.

=====================  ============================  ==========================
Revision, channels     Legal traffic in time order   With late or ERR_ORDER data
=====================  ============================  ==========================
base, 24               3                             4
base, 40               3                             4
ECO, 24                4                             4
ECO, 40                4                             4
=====================  ============================  ==========================

The three-cycle case of a group-3 burst behind a random warm-up was
reproduced at 24 channels. No run reached five cycles, and no directed
stimulus for it was written. Groups near 255 undelivered messages, enable
fills and a core reset were left out.
