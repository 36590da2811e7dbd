=============================================
Run e1: slew after routing
=============================================

Sign-off run s1 found 91 pins above the 0.32 ns slew limit at SS on the final
database of run f2, the worst at 0.45 ns, and the same pins in both modes and
at every corner.

.. code-block:: text

   fail slew/func/SS: 91 pins over; worst _109460_/A2 0.4528 ns (at most 0.32), _109470_/A2 0.4526 ns (at most 0.32)
   fail slew/func/FF: 84 pins over; worst _109460_/A2 0.4759 ns (at most 0.32), _109470_/A2 0.4757 ns (at most 0.32)

1. Cause
========

The pins belong to three nets. Two are loads of 52 OAI21 inputs each, driven
by a BUFx5 that the repair after placement had put in (``place5781`` and
``place5959``). The third is ``group[3].bank.enable``, a NAND2x1 driving a
BUFx5 and a BUFx10. The following table gives each net in f2.

=========================  ======================  ======  ========================
Net                        Driver                  Pins    Loads
=========================  ======================  ======  ========================
``net5781``                ``place5781`` BUFx5     53      OAI21x1 A2
``net5959``                ``place5959`` BUFx5     53      OAI21x1 A2
``group[3].bank.enable``   NAND2x1                 3       BUFx5, BUFx10
=========================  ======================  ======  ========================

All three already missed at global route (0.387 ns on ``_109460_/A2``, the
worst of both corners),
so neither the routed wires nor the hold ECO caused them. Design repair at
global route had found and mended 34 slew violations, and setup repair then
removed 29 buffers, among them slew buffers, after which no step repaired
slew again. From global route to sign-off the worst pin's slew rose by a factor
of 1.17 at SS and 1.23 at FF.

2. Fix
======

Design repair now runs again after setup repair at global route, ahead of
hold repair, and both design repairs there aim 25% below the limit, which
covers the rise of 1.23. A trial from placement on the frozen RTL with the
new global-route stage ended with no slew violation at global route (91 pins
before).

3. Result
=========

Run g1 (the frozen RTL, placement to global route) and run f3 both ended
global route with no slew violation, where f2 had 91 pins over the limit.
The design repair after setup repair found 1 violation in g1. No extracted
or sign-off slew figure exists for run f3 yet, because its detailed route had
not finished when this record was written.

4. Not checked
==============

- The margin comes from the worst pins of one run. Nets that the ECO stage
  gives to slower Vt flavours can gain slew after the check at global route.
