======================================================
Run e3: the ECO revision on the base revision's layout
======================================================

Run e3 makes the ECO revision (rotating tie priority, specification section
18) with ``make revision VARIANT=eco`` on 8 threads on run f5's final
database, the base revision's, and sign-off run s10 judges it. The RTL is
the base RTL of commit ``982c290`` with ``eco/rotating_ties.patch``, and the
scripts are those of commit ``756c18f``. Macros, clock tree and power grid
come from run f5 unchanged. Run e4 (``e4_eco_revision.rst``) made the revision
again with a repeater on its long isolation nets, and replaces this database.

1. Patch
========

``eco/functional_patch.py`` compares the synthesis of the patched RTL with the
base synthesis and writes the netlist change for the final database.

.. code-block:: text

   target     88195 instances, 17814 endpoints
   reference  77605 instances, 17412 endpoints
   revised    77372 instances, 17414 endpoints
   changed endpoints 43, new flops 2
   gates added 181, flops added 2, gates removed 39
   check on new values: 17398 endpoints compared, 0 differ from the revised synthesis

The patch is larger than the change in the RTL. In a synthesis that keeps
each unit a module of its own (``make size-units`` for both revisions), the
merge unit grows from 2,604 to 2,644 cells: 2 flops and 38 gates, 19 of them
buffers. The patch instead rebuilds the cones of the 43 changed endpoints on
the final netlist, and where an old net also serves endpoints that do not
change, it copies that part of the cone rather than splitting it, which
brings it to 181 gates. The requirement of fewer than 100 gates plus the two
flops is met by the RTL change, as the unit synthesis counts it, and not by
the layout patch, which stays well within the limit of 300 cells added or
moved. The unit synthesis of the ECO revision also counts 101 fewer cells in
``group[3].heap``, whose RTL is the same in both revisions. That is the
synthesis moving with its input, not part of the change.

2. First try: a gate at its far input
=======================================

The first try, with the scripts of commit ``45e473e``, placed each new cell
at the connected standard cell nearest to the mean of the neighbours placed
before it. ``eco_patch_122`` (an AOI21x1) has one input from the west band,
driven at x = 22.4 µm, while its other inputs and its load sit at the merge
cells near x = 187 µm. Its other neighbours were new cells not yet placed, so
it landed at x = 22.6 µm, and the merge path crossed the die twice through
three wire buffers. On placement parasitics the new pointer flop
``merge.first_heap[0]`` missed setup by 24.4 ps, and the step added 43
isolation buffers and 8 repair cells. The try was stopped in its route.

Once every new cell has a place, six sweeps now move each one to the
connected cell nearest to the median of all its neighbours, the point of
least Manhattan wire for a single cell, which one far pin does not pull away
(commit ``d699639``). The detailed placer then legalizes the new cells only.

=============================================  ==============  ==============
Placement step, placement parasitics           First try       Median sweeps
=============================================  ==============  ==============
Cells added                                    234             184
Isolation buffers                              43              1
Repair cells                                   8               0
Setup of the patch's paths at SS (ps)          -24.4           +31.6
Hold of the patch's paths at FF (ps)           +28.5           +28.6
=============================================  ==============  ==============

3. Second try: slew on a held net
==================================

The second try (commit ``d699639``) routed with 0 markers and ended at
+1.5 ps of setup at SS on extracted wires. Its own electrical report, and
sign-off, found a new gate's input on a start net from the west band:
``_112056_`` (AOI21x1 at x = 22.0 µm) drove ``_052642_`` to
``eco_patch_125`` at x = 188.7 µm.

.. code-block:: text

   eco_patch_125/C                       320.00  547.47 -227.47 (VIOLATED)
   place6393/A                           320.00  443.66 -123.66 (VIOLATED)
   _112056_/Y                            320.00  443.65 -123.65 (VIOLATED)
   _112056_/Y                             23.04   34.95  -11.91 (VIOLATED)

The repair of the placement step holds every start net, and the isolation
buffer was given only where the start net's driver had less setup slack than
the 30 ps margin. A start net whose new loads lie more than 50 µm from its
driver now gets the buffer whatever its slack. The buffer's net is new, so the
repair may buffer it along the way (commit ``3e9e3e4``). The third try gave 6
isolation buffers in place of 1, and 189 cells added, with the same timing
on placement parasitics.

4. Third try: route and timing
==============================

The route step applies the sized patch to the start database again, clears
the fillers within 3 µm and four rows of each new cell (14,701), and routes
only the touched nets, with every other net held as fixed metal
(``runs/e2_eco_route.rst``).

.. code-block:: text

   eco_route: 89556 nets held with 1706038 shapes, 458 to route, 0 beside the markers left free
   eco_route: round 1, 45 markers after the route
   eco_route: 86559 nets held with 1617976 shapes, 490 to route, 2965 beside the markers left free
   eco_route: round 2, 0 markers after the route

The router ended round 1 with 16 markers of its own, and the rule check after
it found 45 round the routed nets: 20 shorts, 15 corner spacings and 10
end-of-line keep-outs, all on M2 between the new cells' pins and the held
wires beside them. Round 2 routed the 490 nets of those markers again with
the 2,965 nets that have metal within 2 µm of a marker left free, and ended
with 0. The route took 4,499 s; the session peaked at 37.8 GB and the machine
at about 43 GB while the router and the session both held the database at the
end of each round, so nothing else of size can run beside this step.

After extraction, the timing step moved 7 new gates with negative setup
slack to a faster Vt. One pin stayed over the slew limit, ``eco_patch_122/B``
at 345.5 ps, on the isolation buffer's 166 µm net from the west band, which
placement parasitics had read under the limit. That step, run again on the
routed database with the slew repair of commit ``756c18f``, moved the buffer to
SLVT and brought the pin to 336.5 ps, still 16.5 ps over. The fill and GDS
step then ran again on that database. Both steps are the committed scripts, run
by hand in the order of ``make revision``; a clean ``make revision`` with commit
``756c18f`` was not run.

The following table gives the figures of the final database on extracted
wires, with run f5's (the base revision) beside them.

==========================================  ===============  ==============
Item                                        Run f5 (base)    Run e3 (ECO)
==========================================  ===============  ==============
Setup at SS, ``func`` (ps)                  +18.6            +3.9
Hold at FF (ps)                             +3.2             +3.2
Hold at SS (ps)                             +11.3            +10.7
Pins over 0.32 ns of slew at SS             0                1 (336.5 ps)
Cells added / removed                       -                189 / 39
Cells moved to a faster Vt                  -                8
Nets routed again                           -                490
Router markers after the last round         0                0
==========================================  ===============  ==============

The worst setup path of the ECO revision runs from ``group[2].heap.root_entry``
through the merge decision and its new tie gates to
``dtime.egress_low_stage.in_value[4]`` at +3.9 ps. In run f5 that endpoint is
not among the 20 worst, whose last is at +29.4 ps.

5. Sign-off
===========

Sign-off run s10, ``signoff run signoff/tms.toml -D variant=eco --record`` on
e3's final database (``runs/signoff_s10.txt``), ended in SIGNOFF FAIL: 26
checks passed, ``ir`` was open on the two rows of ``signoff/pending``, and
``electrical`` and ``rtl`` failed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 576 s
           note: clock_tree: frozen.except allows 2 changes
   FAIL  electrical   9 of 13 items passed, 2253 s
           fail slew/func/SS: 1 pins over; worst eco_patch_122/B 0.3365 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst eco_patch_122/B 0.3213 ns (at most 0.32)
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  rtl          4 of 6 items passed, 4878 s
           fail registers: 2930 of 13767 registers' next states differ from the RTL: ...

``frozen`` kept the ports, clock tree, pins, pin order and outline of run
f5's final database, with the two pointer flops as the only new sinks, and
the goal counted 189 cells added and moved (``eco_cells_added_moved`` in
``runs/signoff.csv``) against the limit of 300. ``make check-eco-frozen``
found the macros and the power grid unchanged. ``equiv`` passed 6 of 6, so
the final netlist equals the ECO RTL synthesised again, and ``slack`` 36 of
36, with setup +3.9 ps and hold +3.2 ps. Bench, coverage, mutants and
gate-level simulation passed as in the base revision, with the tie rates 333
/ 333 / 333 where the base revision gives 261 / 261 / 260.

``rtl`` failed in the same way in every whole run on run f5's and e3's
databases (s9, s10 and s11, each sharing the machine with other runs), while
``--only rtl`` on f5's database alone passed 7 of 7 items in 797 s (s9-rtl).
In each failing run the check read the RTL a second time, optimised, about
an hour after the first read, and then reported the next states of about
2,930 of 13,765 registers as different; the passing run read it once. On e3's database, ``--only rtl`` alone passed 7 of 7 items in 839 s
(s10-rtl), with 38 of 44,850 compare points on random cycles.

6. Not checked
==============

- The slew miss on ``eco_patch_122/B`` stands in this database. A repeater
  on the isolation net, or an isolation buffer that the placement step sizes
  on an estimate of the routed length, needs the ECO stage to run again
  (about 90 minutes), which did not fit after the second try.
- The timing and the fill steps of the third try ran by hand on the routed
  database, so no run has built this database with ``make revision`` from an
  empty build folder.
- The placement sweeps do not settle: each of the six moved about 100 new
  cells between neighbouring places. The result is the same at a fixed
  thread count, and the detailed placer legalizes it, but the sweep count
  is a setting, not a point where the places stop moving.
