====================================================================
Run f9: the heap grid without V7.AUX.1 misses, both revisions again
====================================================================

Run f9 is ``make signoff-both THREADS=8`` started from an empty build folder
at commit ``94dcd5c``, which changes the heap macro grids of
``flow/grid.tcl``. The same command built the base revision to its final
database and views, ran sign-off run s20 and the base revision's own checks,
and started the ECO revision on that final database as run e7, whose route
step ran out of memory. Two commits landed while it ran, each
before the stage that reads it: ``f4842f3`` (the figures of the ``ir`` rows
of ``signoff/pending``, before s20) and ``1b51caf`` (a setup repair in the
ECO stage, before that stage). Run f9 is therefore the build of commit
``1b51caf``. The log is the command's output. It ended with exit status 2 at 09:32, 5 h 22 min after its
start, when the ECO revision's route step was killed (section 4).

1. The grid miss and its fix
============================

Run f8's record (section 5) traced the 14 V7.AUX.1 markers of DRC seed 9 to
one-row V7 arrays (``via7_8_544_28_1_7_78_78``) at y 35.158 µm. A listing of
the grid database's supply vias near one of them (x 177 to 179 µm, y 33 to
38 µm) showed the cause more exactly than that record did. The heap macros
stand in stacks of two: level 7 (y 2.16 to 35.76 µm) under level 6 (35.76 to
63.76 µm), and level 5 under level 4 (boundary at 18.96 µm). Each macro has
a grid of its own, and pdngen ends a grid's straps 70 nm short of the
neighbouring grid's area, which is its macro plus the halo. With a halo of
0.5 µm under the upper macro, the lower macro's VDD M7 straps stopped at
35.19 µm, 30 nm inside the core VDD M8 strap (35.16 to 37.16 µm), and pdngen
put a V7 array of one row into the 28 nm overlap.

The heap grids now have no halo on their lower side (``-halo {0.5 0 0.5
0.5}``). A heap macro's lower edge is the core's south edge or the top of the
macro below it, so no core strap runs there. The lower macro's straps now end
70 nm short of the upper macro, 530 nm inside the M8 strap. The supply vias
of the grid databases of runs f8 and f9, listed by ``scripts/grid_vias.tcl``
(pdngen names an array by its width, height, rows and columns in nm), differ
only in these lines:

.. code-block:: text

   array                                run f8   run f9
   VIA45_1_5_58_58                        2264     2305
   via5_6_312_288_1_5_58_322              1178     1191
   via6_7_544_288_4_7_78_78               2195     2203
   via7_8_544_1228_16_7_78_78                8        -
   via7_8_544_1728_22_7_78_78                -        8
   via7_8_544_28_1_7_78_78                   8        -
   via7_8_544_528_7_7_78_78                  -        8

The eight one-row arrays became arrays of seven rows, and the eight arrays at
the level 5 to level 4 boundary grew from 16 to 22 rows. No array in run f9's
grid is lower or narrower than the 32 nm cut of its layer. The longer straps
took 41 more M4 to M5 vias and 13 and 8 more on V5 and V6.

The grid-stage estimate (``make ir-grid``, the same feed points and loads)
read 2.78% on VDD and 3.30% on VSS at sign-off's macro load (run f4's grid:
2.87% and 3.31%), and 0.63% and 0.67% at the stated load, as before. The
``ir`` rows of ``signoff/pending`` quote these figures.

2. Base revision
================

The grid is an input of placement: the routability pass of global placement
reads the routing resources that the grid leaves, and its first estimate of
overflow rose from 167.18 to 167.80. From there on the layout differs from run
f8's, though placement and repair reported the same figures. The stages took
the following times, with run f8's beside them.

==========  =========  ========  =========  ====================================================
Stage       Run f9     Memory    Run f8     Result of run f9 (run f8)
==========  =========  ========  =========  ====================================================
synth       91 s       0.6 GB    79 s       77,581 cells, as before
place       183 s      1.5 GB    185 s
repair      127 s      1.1 GB    130 s
cts         434 s      2.1 GB    343 s      6,318 hold buffers (4,961), 87,909 cells (86,537)
groute      1,489 s    3.6 GB    1,193 s    overflow 0, setup -9.3 ps (+5.4), hold +11.8 ps at FF
route       7,497 s    38.6 GB   7,125 s    0 markers after 5 passes (7)
eco         2,823 s    23.5 GB   1,164 s    setup +10.4 ps (+18.6), hold +3.0 ps at FF (+3.2)
final       96 s       3.0 GB    82 s       89,287 cells (88,171)
views       276 s      2.6 GB    234 s
==========  =========  ========  =========  ====================================================

The router's marker counts after each pass were 23,409, 2,465, 1,455, 27
and 0 (run f8: 23,084, 2,369, 1,338, 31, 7, 7 and 0).

Global route ended 9.3 ps short of setup, on 15 endpoints of one family: from
``group[3].heap.first_address[18]`` into that heap's level 3 entries, with
the launching flop's clock 103 ps later than the capturing flops'. The ECO
stage had no setup repair, so commit ``1b51caf`` added one ahead of its hold
repair: the logic cells of a path below +3 ps at SS move one Vt faster while
hold through each keeps the hold margin. On run f8's routed database with an
aim of +25 ps, a trial moved 56 cells on 7 endpoints and took setup from
+18.6 to +26.1 ps with hold unchanged. In run f9 extraction read +10.3 ps,
so the step moved no cell. The stage then moved 69 cells to a slower Vt for
hold (-5.2 to +3.0 ps at FF), needed no delay cell, and its design repair on
extracted wires changed 8 cells and routed 17 nets again in three rounds to 0
markers (2,312 s of the stage's 2,823).

3. Sign-off run s20
===================

``signoff run signoff/tms.toml -D variant=base -j 8`` on run f9's final
database (``signoff_s20.txt``, last item at 2,337 s) ended in SIGNOFF FAIL:
27 checks passed, ``rtl`` among them (7 of 7), ``ir`` was open on its two
``limit:`` rows, and ``record`` failed on one of its 28 figures. The wire
length of the new layout, 831,860 µm, lies 2.36% above the 812,686 µm that
``runs/signoff.csv`` held from the layout of runs f5 to f8, and the check
allows 2%. The other 27 figures lay within 2% of the recorded ones, among
them setup +10.4 ps at SS (recorded +18.6 ps), hold +1.5 ps at FF (+3.2 ps),
power 162.08 mW (161.93 mW) and cell area 12,559 µm² (12,474 µm²). The grid
change moved the layout, and with it the wire length, so the figure was
renewed as the tool's help gives: ``signoff run signoff/tms.toml -D
variant=base --only routing --record`` on the same final database (run
s20r), which wrote the routing check's figures into ``runs/signoff.csv``.
The routing check passed again (6 of 6, 640 s), and ``runs/signoff.csv``
now holds 831,863 µm for the base revision. No whole run of the base
revision has read the renewed file.

The drop read 2.8369% on VDD and 3.3233% on VSS (s18: 3.2736% and 3.3286%).
The worst VDD point moved from the heap macros to a clock delay cell in the
heap strip at (175.7, 25.7) µm; the worst VSS point is the same heap macro
as before. The worst hold path at FF, +1.5 ps, runs from the input port
``msg_in_data[244]`` to its ingress register, where the ECO stage had read
+3.0 ps for the worst endpoint of the design; the stage's repair aims at
+3 ps on its own timing, and sign-off read 1.5 ps less on that port path.

The base revision's own checks then ran: design figures (89,287 cells, utilization
57.15%, 0.86% SLVT cells, no clock sink on a port net), scan flush of all
16 chains, four-state simulation, reset synchronizer and AHB benches, bump
feed points, the equivalence of mutant 92, and the drop at the stated load
(0.63% and 0.67%), all passed, and each bad case failed as it should. The
make of the base revision ended with an error, from s20's verdict, and
``make signoff-both`` went on to the ECO revision, as it does when the base
revision's final database exists.

4. ECO revision, run e7
=======================

Run e7 is the ECO revision's step of the same command on run f9's final
database. The patch is run e6's: 181 gates and 2 flops added and 39 gates
removed, 17,398 endpoints compared with the revised synthesis and none
different, and with the 6 isolation buffers and 2 repeaters, 191 cells
placed. On placement parasitics the patch's paths had +80.5 ps of setup
(run e6: +31.6 ps). The first route round routed 460 nets and left 51 markers (run e6:
the same 460 nets and 51 markers). The second round was to route 492 nets
with 3,416 nets beside the markers left free (run e6: 2,845), and its route
session was killed by the kernel's out-of-memory handler while it read the
route guides, at 44.4 GB of resident memory (``dmesg``: "Out of memory:
Killed process ... (openroad.bin) ... anon-rss:44362940kB"). Nothing else
ran on the machine at that time; run e6's route step peaked at 37.8 GB. The
route step failed, ``make`` stopped the ECO revision, and ``make
signoff-both`` ended with ``signoff-both: failed``. Run e7 has no final
database.

5. Sign-off run s21
===================

Sign-off run s21 was not run, since run e7 has no final database. The ECO revision's latest sign-off runs, s14 and s19, judged the
layout of release 1.0.

6. DRC in more draws
====================

Sign-off checks a fifth of the die's 512 windows of 10 µm in a run. Beside
the command, ``signoff run signoff/tms.toml -D variant=base --only drc --seed
N -j 3`` ran on run f9's base GDS with seeds 9, 2, 3, 4 and 5, at most two at
a time and none during a detailed route. All five passed (3 of 3 items,
1,428 to 1,676 s each), seed 9 first. With s20's default draw, the six draws
judged 296 of the 512 windows (``drc_windows_f9.txt``), among them the window
at column 18, row 3 (x 177.45 to 187.31 µm, y 29.57 to 39.42 µm), which held
seed 9's 14 markers on the layout of release 1.0. The windows of the other
six former one-row arrays (columns 12, 15, 20 and 21 of row 3) were not
drawn; the via listing of section 1 shows that no such array is left in the
grid database that the GDS is streamed from.

7. Not checked
==============

- The ECO revision on run f9's layout (run e7): its route step ran out of
  memory in its second round, so it has no final database, no sign-off run,
  no own check and no DRC draw. Why the second round's session needs more
  than 44 GB where run e6's needed 37.8 GB was not found. Seed 9 and the other draws ran on the base
  revision's GDS alone.
- No whole run of the base revision has read the renewed wire length of
  ``runs/signoff.csv``; s20r renewed it with the routing check alone.
- 216 of the 512 windows of run f9's GDS were not run, among them those of
  six of the eight former one-row V7 arrays.
- ``signoff run --release`` was not run on run f9. It fails on the ``ir``
  rows, as in s12 and s15.
