==============================================================
Run f3: closure round of the base revision
==============================================================

Run f3 takes the RTL of commit ``7a7f9b5`` from synthesis towards the GDS in
``build/base``, with the fixes of the failures of sign-off run s1. The
stages up to global routing ran with the scripts of commit ``ba3801b``.
Each class of s1's failures has its own record, which this one points to.

1. Changes since run f2
=======================

The following table lists what changed between runs f2 and f3, and the
record of each change.

=====================================  ==========================================  ===========
Change                                 Reason                                      Record
=====================================  ==========================================  ===========
Three RTL fixes, new register          review of the changes, rows 25 to 27        review
Register names kept by synthesis       717 compare points on random cycles         v1
Heap-macro grid, 2 µm M8/M9 mesh       static drop 10.2%                           ir2
Scan ports timed in ``func``           scan-port checks, shift hold                k1, h1
Hold margin 12 ps at global route      hold gap to extraction                      h1
Design repair after setup repair       slew 0.45 ns                                e1
Delay cells in the ECO stage           hold left by the Vt swaps                   h1
=====================================  ==========================================  ===========

2. Flow
=======

The following table gives the stages that finished, with their run times
on 8 threads (other runs shared the machine).

==========  ===========  ========  =====================================================
Stage       Time         Memory    Result
==========  ===========  ========  =====================================================
synth       95 s         0.6 GB    77,511 cells (77,238 with the old script)
grid        150 s        1.9 GB    heap-macro grid and 2 µm M8/M9 mesh
repair      202 s        1.1 GB    setup +12.7 ps after legalization
cts         564 s        2.1 GB    setup +10.4 ps, hold +7.9 ps at FF
groute      3,691 s      3.6 GB    overflow 0, setup +5.1 ps, hold -1.1 ps, 0 slew pins
==========  ===========  ========  =====================================================

Global routing took over an hour, 2,740 s of it in hold repair. The heap
macros' write-clock nets, which hang on the register tree, took detours on M4
of up to 280 µm (43 µm in run f2) to reach their pins under the new heap
grid, and the write clock of ``group[3].heap.ram_level[7]`` came 115 ps later
than at placement (record h1).

Detailed routing followed the course of run f2 through its first passes and
then stalled on markers over the group 3 heap macros, where the heap grid's
M5 and M6 straps leave little room for the signal wires.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22444.
   [INFO DRT-0199]   Number of violations = 2499.
   [INFO DRT-0199]   Number of violations = 1508.
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 95.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 31.
   ...
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 89.
   ...
   [INFO DRT-0199]   Number of violations = 81.

From the eleventh pass on the count swung between 16 and 89 markers, in the
same places, and the route was stopped in its 27th pass, so run f3 has no
routed database, extraction, ECO stage or GDS. The next round has to give
the heap macros' pin edge and the signal wires over the group 3 heap macros
room in the heap grid before routing again.

3. Not checked
==============

- No whole sign-off run has judged run f3, so the fixes of hold, slew and the
  scan-port constraints stand on the stage figures above, the trial g1 and
  the early sign-off of CI.
- The heap grid's cost in routing was not judged before the run: run ir2
  checked the grid's drop and its strap share, not the routing over the
  heap macros.
