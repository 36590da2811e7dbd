==============================================
Run v4: output cadence after a stall
==============================================

1. Cause
========

Specification section 10 said that, with the output ready and the head
eligible, each message leaves in the cycle after the message before it, or
in the second cycle when its group sent that one. The sentence did not hold
for the first message decided after ``msg_out_ready`` was low.
``tms_merge`` sets the insert hold only while an output credit is free
(``credit_ok``), so no hold stands in the last cycle of a stall. In the first
cycle with a free credit, the winner's heap can start the insert it had
queued and cannot pop, and that decision waits one cycle. Section 8 already
gave the same cost after the merge freeze. The order of the messages does not
change, and no requirement sets this cadence, so the RTL is unchanged.

2. Run
======

A probe bench, built from ``tb/tms_tb.sv`` at commit ``0059d1e`` and not
kept, ran both revisions with Verilator 5.046 at seeds 1 to 10. All 24
channels were enabled with a lookahead of 1, data came in a random group
order with times rising by one, and ``msg_out_ready`` stayed low for 300
cycles and was then high for 380 to 420 cycles at a time, with stalls of 6
to 30 cycles between. The probe counted 40 stall ends, that of the first 300
cycles and those of the next 39 stalls. A gap between two outputs counted as late when it was longer
than one cycle, or two after the same group, and did not span a stall.

The probe's summary line at seed 2 of the base revision:

.. code-block:: text

   PROBE stalls 40 transfers 13133 across 40 late_after_stall 7 late_elsewhere 0
   bench stall_probe: 18851 cycles, 14111 messages in, 14087 delivered

The following table gives the late gaps over the ten seeds. Both revisions
gave the same gaps at each seed, since with distinct times the rotation of
the ECO revision never decides.

=================================  ============  ============
Late gaps, seeds 1 to 10           Base          ECO revision
=================================  ============  ============
within 12 cycles after a stall     53 of 400     53 of 400
elsewhere                          0             0
length of each late gap            1 cycle       1 cycle
=================================  ============  ============

Every late gap followed a message of another group. Per seed, 3 to 8 of the
40 stall ends lost the cycle. Every run ended with ``BENCH PASS``.

3. Fix
======

Section 10 of the specification now names both cases: the first message
decided after the merge freeze, or after ``msg_out_ready`` was low, can leave
one cycle later. Section 18 states that neither revision sets a hold under
the freeze or while no output credit is free.

4. Not done
===========

The probe ran with 24 channels only, and the case after the merge freeze was
not measured separately. ``+test=group_order`` still checks the cadence with
the output always ready, so a lost cycle after a stall is neither counted nor
limited by any test in CI.
