=========================================================
Run v3: output cadence of a random group order
=========================================================

1. Purpose
==========

A one-line fault in ``rtl/tms_merge.sv`` passed every run of the testbench at
commit ``507d3aa``: ``equal_1`` compares head 0 with itself, so that heads 0
and 1 count as equal whenever both are valid. The insert hold then ranks
head 0 ahead of head 1 although head 1 is older, and after an issue it can
miss the heap whose head is next. That heap starts a queued insert and is
busy for the pop, so its message leaves a cycle late. The order of the
messages does not change.

2. Where the fault showed
=========================

Each bench run was repeated on the RTL and on a copy with the fault, with the
output handshakes printed by a probe bench that is not kept. The first output
that moved was in the random group order of ``+test=rates`` (seed 2), whose
rate fell from 807 to 781 messages per 1,000 cycles. The bench prints that
rate and checks no goal on it (specification, section 10). In cycles 7,000 to
9,500 of that run, every output of the RTL left in the cycle after the output
before it, or in the second cycle when its group sent that one as well, but
for two gaps where the stream starts; with the fault, 52 of 1,373 outputs
left one cycle later than that, besides the same two gaps. Two groups taking turns
(every pair of groups, times rising by one) kept 1,000 per 1,000 cycles with
the fault, so no rate of that pattern shows it, and no such test was added.

3. The test
===========

``+test=group_order`` (``tb/tms_tb.sv``) checks the cadence of section 2 for
every output in two windows of 2,000 cycles after 400 cycles of warm-up, at
a lookahead of 1 and of 96, and prints ``FIGURE group_order_late_cycles``.
It runs in the bench entry ``+test=rates,group_order +seed=2``.

=======================  ==============  ===================================
RTL (Verilator 5.046)    Seeds 1 to 20   Late cycles
=======================  ==============  ===================================
base                     20 pass         0 at every seed
base with the fault      20 fail         132 to 173
ECO revision             20 pass         0 at every seed
ECO with the fault       20 fail         131 to 169
=======================  ==============  ===================================

The late cycles with the fault at seed 1 to 20: base 135, 149, 136, 173,
160, 152, 145, 160, 163, 142, 145, 142, 159, 137, 132, 145, 169, 153, 152,
149; ECO revision 131, 153, 143, 143, 145, 159, 158, 165, 152, 145, 169, 144,
164, 134, 157, 136, 151, 150, 155, 161. The entry with ``rates`` at seed 2
passes on both revisions (3,211 transfers, 787 after the same group, 0 late).

4. The fault case
=================

``tests/cases/mutant_merge_equal_1.patch`` holds the fault.
``scripts/bench_case.sh`` builds the bench against a patched copy of the RTL
(the patches of ``eco/`` first for the ECO revision) and exits 0 only on
``BENCH PASS``. ``make check-bench-cases`` requires ``group_order`` to fail
with late messages in both revisions, and ``make ci`` runs it. With a patch
that changes only a comment, the script exited 0 (0 late cycles), so the
check would have reported the case as passed.

5. Not done
===========

The cadence is checked for random group orders with the output always
ready. It is not checked under output back-pressure, across an enable's
freeze, or with equal times, where the rates of ``equal_time`` and
``tie_priority`` apply instead. The bench runs with 24 channels only.
