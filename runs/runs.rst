==================
Tutuila-TMS runs
==================

1. Run table
============

Every flow run that decided something is listed in the following table. All
runs are in ``func`` with the 38 ps setup uncertainty and 5% derates. Setup is
at SS. Up to the repair stage, parasitics are estimated after placement,
clocks are ideal and hold is at SS. From the clock tree on, clocks are
propagated and hold is at FF. Run f2 is the first whose detailed route
finished, with no router marker and no antenna violation, and its figures
are on extracted parasitics.

===  ==========  ==================  ======================  ========  ========  =========  ========  ===============  ======
Run  Date        RTL                 Stage reached           WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Cell area (µm²)  Cells
===  ==========  ==================  ======================  ========  ========  =========  ========  ===============  ======
p1   2026-12-19  before ``2635a0b``  global placement        -506.4    -588.7    +33.3      0         12,025           85,655
p2   2026-12-20  during ``2bb3371``  global placement        -188.8    -27.9     +26.4      0         11,689           81,003
p3   2026-12-20  ``88a9674``         repair after placement  +12.4     0.0       +26.4      0         11,864           83,480
p4   2026-12-20  ``7e99ec6``         repair after placement  +12.9     0.0       +29.9      0         11,364           77,639
r1   2026-12-20  ``5367037``         detailed route, pass 2  +3.7      0.0       +5.0       0         -                86,904
f1   2026-12-20  ``b226018``         global route, repaired  +2.3      0.0       +5.0       0         -                87,488
f2   2026-12-20  ``b226018``         routed, hold ECO        +9.0      0.0       -0.7       0         -                87,472
g1   2026-12-20  ``b226018``         global route, repaired  +3.6      0.0       +8.1       0         -                89,292
f3   2026-12-20  ``7a7f9b5``         detailed route stopped  +5.1      0.0       -1.1       0         -                90,537
f4   2026-12-21  ``982c290``         routed, hold ECO        +18.6     0.0       +0.1       0         -                88,161
f4b  2026-12-21  ``982c290``         routed, ECO stage       +18.6     0.0       +3.2       0         12,474           88,171
f5   2026-12-21  ``982c290``         routed, ECO stage       +18.6     0.0       +3.2       0         -                88,171
f6   2026-12-22  ``982c290``         routed, ECO stage       +18.6     0.0       +3.2       0         -                88,171
f7   2026-12-22  ``982c290``         routed, ECO stage       +18.6     0.0       +3.2       0         -                88,171
f8   2026-12-23  ``982c290``         routed, ECO stage       +18.6     0.0       +3.2       0         -                88,171
f9   2026-12-23  ``982c290``         routed, ECO stage       +10.4     0.0       +3.0       0         12,559           89,287
f10  2026-12-23  ``982c290``         views                   +10.4     0.0       +3.0       0         -                89,287
e3   2026-12-21  ECO of ``982c290``  ECO revision, routed    +3.9      0.0       +3.2       0         -                88,321
e4   2026-12-22  ECO of ``982c290``  ECO revision, routed    +2.5      0.0       +3.2       0         -                88,323
e5   2026-12-22  ECO of ``982c290``  ECO revision, routed    +2.5      0.0       +3.2       0         -                88,323
e6   2026-12-23  ECO of ``982c290``  ECO revision, routed    +2.5      0.0       +3.2       0         -                88,323
e7   2026-12-23  ECO of ``982c290``  ECO route, round 2      -         -         -          -         -                -
e8   2026-12-23  ECO of ``982c290``  ECO route, round 2      -         -         -          -         -                -
e9   2026-12-24  ECO of ``982c290``  ECO revision, routed    +10.4     0.0       +3.0       0         -                89,439
===  ==========  ==================  ======================  ========  ========  =========  ========  ===============  ======

For runs p1 to p4, overflow is the global router's estimate on the placed
design (nets above 1,000 pins left out), and hold is measured with ideal
clocks, so it is not a sign-off figure. For runs r1 and f1, the timing and
overflow are those after global routing and its repair, with estimated
parasitics. Run f2's timing is the flow's own on extracted parasitics after
the hold ECO, and its overflow is that of its global route. Runs g1 and f3
give their figures after global routing and its repair; g1 is a trial from
placement of the new repair steps on the frozen RTL, and f3 the RTL with
the fixes of the review of the changes. Run f4's timing is its ECO stage's on
extracted parasitics, and so is run f4b's, whose cells and cell area are those
of its final database, and so are those of runs f5 to f8, which built the
same flow again from an empty build folder (f7 and f8 as the first step of
``make signoff-both``). Run e3 is the ECO revision on run f5's final
database, with timing on extracted parasitics after its repair; its cells are
f5's with the 189 added and the 39 removed, counted without fillers. Run e4
is the same stage with repeaters on long isolation nets, and replaces e3;
its cells are f5's with 191 added and 39 removed. Run e5 is the same
stage on run f7's final database, and run e6 the second step of
``make signoff-both`` on run f8's, and both repeat e4 figure for figure.
Run f9 is the base revision on the grid of commit ``94dcd5c``, whose layout
differs from placement on, with its ECO stage's timing on extracted
parasitics. Run e7 is the ECO revision's step on run f9's final database; its second
route round ran out of memory, so it has no figures. Run f10 built run f9's
layout again with the same figures, and the views of both modes. Run e8
is the ECO revision on run f10's final database, killed in the rule check
after its second route round, and run e9 the same with that check in
windows; its cells are f10's with 191 added and 39 removed. Run r1's detailed route was stopped, so its figures are those of
its global route. Cell area counts standard cells without taps and macros, and
was not recorded for r1, f1, f5, e3 and e4. Cells include taps, tree and hold buffers. The
records below give the cause and fix of each run.

2. Records
==========

- ``p1_horizon_minimum.rst``: first placement of the full RTL.
- ``p2_heap_loop.rst``: placement after the merge and reset fixes.
- ``p3_repair.rst``: the repair stage after global placement.
- ``p4_channels24.rst``: the shortened loops and 24 channels, with repair.
- ``ir_grid.rst``: run ir1, static IR drop on the floorplan grid.
- ``r1_first_route.rst``: clock tree, global route and the first detailed
  route of the first-pass design, stopped in its second pass.
- ``f1_freeze.rst``: the frozen RTL in the frozen outline through the clock
  tree and global routing.
- ``f2_route.rst``: the scan path fix, the first finished detailed route, the
  hold ECO by Vt and the first whole sign-off run.
- ``ir2_grid.rst``: run ir2, the cause of the static IR drop of s1 at the heap
  strip, and the grid that followed.
- ``t1_eco_room.rst``: timing room for the rotation ECO at the merge tree, and
  the spread of the clock tree, on the databases of run f2.
- ``d1_route_markers.rst``: the markers of the first detailed routing pass of
  run f2 and the time of the route.
- ``v1_verification.rst``: the verification gaps of sign-off run s1, register
  names through synthesis and the surviving mutants.
- ``h1_hold.rst``: hold in both modes, the measured gap from global route to
  extraction, and the trial g1.
- ``e1_slew.rst``: the slew misses of s1 and the second design repair.
- ``k1_scan_ports.rst``: the constraints of the scan ports in ``func``.
- ``f3_closure.rst``: run f3, the closure round of the base revision.
- ``f4_closure.rst``: run f4, the heap grid that routes, the first routed
  database with the fixes of s1's failures, and sign-off run s3.
- ``e2_eco_route.rst``: the shorts and the corner spacing miss of the ECO
  route, and run f4b, run f4's route with the ECO stage of commit
  ``8b80d9c``, judged by sign-off run s8.
- ``f5_rebuild.rst``: run f5, the base revision built again from the
  committed files.
- ``e3_eco_revision.rst``: run e3, the ECO revision on run f5's final
  database, its three tries, and sign-off run s10.
- ``e4_eco_revision.rst``: run e4, the ECO revision again with repeaters on
  long isolation nets, and sign-off runs s12 and s14.
- ``signoff_s9.txt``: sign-off run s9 on run f5, and its ``rtl`` item run
  alone; ``drc_windows.txt``: the DRC windows of s9's draw and of seeds 2
  and 3 on the same GDS.
- ``signoff_s12.txt``: sign-off run s12 (``--release``) on run e4, and its
  ``rtl`` item run alone; ``signoff_s13.txt``: sign-off run s13 on run f5;
  ``signoff_s14.txt``: sign-off run s14 (``--record``) on run e4.
- ``f6_rebuild.rst``: run f6, the base revision built again on a new
  machine; ``signoff_s15.txt``: sign-off run s15 (``--release``) on run f6.
- ``f7_signoff_both.rst``: run f7, ``make signoff-both`` from an empty build
  folder, the fault it showed in the make of the ECO revision, and run e5;
  ``signoff_s16.txt``: sign-off run s16 on run f7; ``signoff_s17.txt``:
  sign-off run s17 on run e5; ``drc_windows_eco.txt``: the DRC windows of
  s17's draw and of seeds 2 and 3 on run e5's GDS.
- ``f8_signoff_both.rst``: run f8, ``make signoff-both`` run whole from an
  empty build folder, with run e6 of the ECO revision;
  ``signoff_s18.txt``: sign-off run s18 on run f8; ``signoff_s19.txt``:
  sign-off run s19 on run e6. ``drc_windows.txt`` and
  ``drc_windows_eco.txt`` also list the windows of seeds 4 to 9 on the GDS
  of runs f7 and e5.
- ``f9_signoff_both.rst``: run f9, ``make signoff-both`` from an empty build
  folder with the heap grid that fixes the V7.AUX.1 miss, and run e7 of the
  ECO revision; ``signoff_s20.txt``: sign-off run s20 on run f9.
  ``drc_windows_f9.txt``: the DRC windows of the draws on run f9's GDS.
  ``drc_windows.txt`` and ``drc_windows_eco.txt`` hold the draws on the
  layout of release 1.0.
- ``f10_views.rst``: run f10, the base revision built again with the views
  of both modes' constraints.
- ``e9_eco_revision.rst``: runs e8 and e9, the ECO revision on run f10's
  final database, and the memory of the rule check after each route round;
  ``signoff_s21r.txt``: sign-off's routing check alone on run e9.
- ``v2_interface_bounds.rst``: run v2, the interface bounds on
  ``msg_in_ready``, ``D`` and ``OCCUPANCYg`` read from the RTL and measured.
- ``v3_group_order.rst``: run v3, the output cadence of a random group order
  and the fault of heads 0 and 1 taken as equal in the insert hold.
- ``v4_output_stall.rst``: run v4, the cycle that the first decision after an
  output stall can lose, and the corrected cadence of the specification.
