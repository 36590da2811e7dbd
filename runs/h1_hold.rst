=============================================
Run h1: hold in both modes
=============================================

Sign-off run s1 found hold misses in both modes on the final database of run
f2. In ``func`` three endpoints missed by up to 0.7 ps at FF after the Vt
swap ECO. In ``shift`` every corner missed, by up to 35.1 ps at SS, on the
paths from ``scan_in`` to the first flop of each chain.

.. code-block:: text

   fail hold/func/FF: -0.000655 ns (at least 0), horizon.arrival_select[12]$_DFFE_PP_/QN to horizon.row[947]$_DFF_P_/SI; 3 of 29666 endpoints miss
   fail hold/shift/SS: -0.035106 ns (at least 0), scan_in[0] to dtime_valid$_SDFF_PP0_/SI; 6 of 29681 endpoints miss

1. Cause
========

The flow repaired hold last at global route, with a margin of 5 ps, on the
global router's parasitic estimate. Run f2 showed +5.1 ps there and -6.7 ps
on extracted parasitics. The gap was measured endpoint by endpoint on the f2
databases: hold at FF with the global-route estimate on the global-route
database, against hold at FF with the extracted SPEF on the routed database,
both with the same constraints. The following table gives the gap (estimate
minus extraction) for the 2,389 endpoints that were within 15 ps of a miss
at global route, and for all 19,841 endpoints within 60 ps in both.

=====================  ==========  ==========  ==========  ==========
Endpoints              Median      90%         99%         Largest
=====================  ==========  ==========  ==========  ==========
Within 15 ps (2,389)   -0.4 ps     4.4 ps      11.0 ps     14.6 ps
Of those, SI pins      0.2 ps      3.2 ps      9.7 ps      12.7 ps
All within 60 ps       0.7 ps      3.4 ps      9.3 ps      23.0 ps
=====================  ==========  ==========  ==========  ==========

The shift misses had a second cause. The ``func`` constraints declared false
paths from ``scan_in`` and to ``scan_out`` and gave those ports no delays, so
no stage timed the ``scan_in`` paths, and the flow, which repairs in
``func`` only, never saw them. The SI pins keep their hold checks with
``scan_en`` low, and the first flops of the chains are clocked in ``func``
exactly as in ``shift``.

2. Fix
======

- The hold margin at global route is 12 ps (was 5), from the 99th percentile
  of the gap above. The largest gap, 14.6 ps, is left to the ECO stage.
- The ``func`` constraints give the scan ports the budgets of the message
  ports (record k1), so that the tree and global-route stages repair the
  ``scan_in`` paths. Chains behind a clock gate are timed in ``func``, where
  the gate's enable is not constant, while OpenSTA leaves them untimed in
  ``shift``.
- The ECO stage keeps its Vt swaps and then puts a delay cell in front of
  each endpoint still below zero, routing only the new cells' nets
  (``flow/eco_route.tcl``). On a copy of run f2, 13 delay cells and one more
  in a second round took ``func`` hold at FF from -0.7 to 0.0 ps and
  ``shift`` hold from -43.2 to +26.3 ps at SS and from -32.2 to 0.0 ps at
  FF, with 23 nets routed again, 0 router markers and setup unchanged. Those
  figures are from one OpenROAD session with both corners loaded, not from
  sign-off.

Bare scan hops from ``QN`` to ``SI`` get no delay cell at stitching. The tree
stage already repairs every hop that the timer shows below its margin, and
the hops that missed after extraction in s1 were within the gap above.

3. Result
=========

The detailed route of run f3 had not finished when this record was written,
so no extracted or sign-off hold figure exists for the fix yet. The following
table gives what the stages before it measured at FF.

========================================  ===========  ===========  =============
Stage                                     f2           g1 (trial)   f3
========================================  ===========  ===========  =============
Tree, after repair                        n/a          +7.5 ps      +7.9 ps
Global route, before hold repair          -8.4 ps      -30.0 ps     -133.8 ps
Global route, after repair                +5.1 ps      +8.1 ps      -1.1 ps
Cells after global route                  87,472       89,292       90,537
========================================  ===========  ===========  =============

Run g1 is the frozen RTL on the old grid, taken from placement to global
route with the new constraints and margin. Its hold repair reached +8.1 ps
of the 12 ps margin. In run f3 the heap macros' write-clock nets took detours
of up to 280 µm at global route (43 µm in f2), under the new heap grid's
M5 and M6 straps. The write clock of ``group[3].heap.ram_level[7]`` arrived
115 ps later than at placement, so hold at that macro's data pins read
-133.8 ps. Hold repair found 1,313 endpoints below the margin, inserted
2,108 hold buffers in 2,740 s, and ended at -1.1 ps. The cure belongs to
the grid at the macros' pin edge, not to the margin.

4. Not checked
==============

- The gap was measured on one run (f2). The global-route database of run f3
  has 2,108 hold buffers from its global route and a different clock route to the heap
  macros, so its gap can differ.
- The trial figures of the ECO buffers come from a two-corner session. Only
  the whole sign-off run gives the one-corner figures.
