==============================================
First-pass router markers and route time
==============================================

The detailed route of run f2 finished clean, but took 103 minutes on 8
threads, and 69 of them went to clearing the 22,715 markers that its first
pass left. This record finds where those markers came from, using the route
log, the global-route database and the routed DEF of run f2. No detailed route
was run for it.

1. Markers by pass
==================

The router log of run f2 (``route/route.log``) gives the following figures
for each pass.

=============  =======  ===============  =======  ===========
Pass           Markers  M2 eolKeepOut    Elapsed  Peak memory
=============  =======  ===============  =======  ===========
Pin access     -        -                4:11     1.1 GB
0              22,715   8,028            33:25    33.4 GB
1              2,198    873              42:10    35.6 GB
2              1,166    414              17:58    35.6 GB
3              28       6                9:08     35.6 GB
4 (guides)     0        0                0:20     35.6 GB
=============  =======  ===============  =======  ===========

M2 holds 14,855 of the markers of pass 0, and M3 follows with 4,155.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22715.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0    945      0    100      0    103
   Metal Spacing      122      0    452      0   1010      0    454
   Recheck             23      0   4241      0   2328      0    656
   Short                0      2   1189     45    340     13    347
   eolKeepOut           0      0   8028      0    377      0    632
   [INFO DRT-0267] cpu time = 04:15:51, elapsed time = 00:33:25, memory = 31833.09 (MB), peak = 33425.96 (MB)

No report shows where the markers of pass 0 were. ``flow/route.tcl`` wrote
the marker report every 10 passes, and the route ended after pass 4, so only
the empty final ``drc.rpt`` was written. The findings below come from the
routed wires and the placement.

2. Cause
========

The markers come from pin access, not from congestion. Global routing had no
overflow, with M2 at 48.4% of its resources, M3 at 50.0%, M4 at 34.1% and M5
to M7 below 24%. In the routed DEF, M2 is almost all pin stubs. It holds
303,486 segments of 0.39 µm on average, and 140,622 of them are at most 4
tracks long. There are 278,140 VIA12 and 517,973 VIA23 vias, and at 96,121
points a VIA23 stands directly on a VIA12. The router left about 113,000 M2
patches, one for every 2.5 VIA12. These short M2 shapes and their line ends
are what the M2 ``LEF58_EOLKEEPOUT`` rule of the kit checks.

The pin access is spread evenly over the logic area. Across the 892 bins of
5.7 µm that touch no macro, the placed design has 11 to 14.5 pins/µm² almost
everywhere, and the patches follow the pins (correlation 0.97 per bin), as
the following table shows.

=============  ====  =======  ====================
Pins per µm²   Bins  Pins     M2 patches per 100
                              pins
=============  ====  =======  ====================
Below 11       237   28,556   36.0
11 to 13       447   176,358  35.2
13 and above   208   91,892   35.5
=============  ====  =======  ====================

The local cell density, from 40 to 84% of a bin, makes no difference to the
rate. Padding or a lower density target would therefore not cut the first
pass by much.

Per cell, the inverting and compound cells carry about twice the patches of
simple ones: 2.05 on OAI21x1, 2.01 on AOI21x1, 2.02 on OA222x2, 2.12 on AO22x1
and 1.39 on NOR2x1, against 0.92 on BUFx2, 0.75 on INVx1 and 0.94 on AO21x1.
By count, SDFHx1 (13,713 cells, 14.7% of the patches), BUFx2 (10,869, 8.9%)
and AO21x1 (10,129, 8.5%) come first. Of the buffers, 5,893 are hold buffers
(6.7% of the cells and about 3.7% of the pins) and 4,862 are placement repair
buffers.

3. Route time and memory
========================

22,715 markers over about 29,000 µm² of logic is 0.78 per µm², or about a
dozen in every router window of 7 gcells (4 µm square). Nearly every window
of pass 1 therefore held markers, which is why pass 1 took longer than pass 0
(42 against 33 minutes). The time after pass 0 grows with the marker count
of pass 0.

The peak memory is set by the design and the 8 threads, not by the markers.
Run r1, with 38,580 markers after its first pass, also peaked at 35 GB. The
router holds 3.5 million V1 cuts of the rails as fixed shapes, because the M1
to M2 rail connection puts a 1 x 8,523 cut array on every full-width row, and
1.9 million M1 shapes. More threads will not fit, because 35.6 GB at 8
threads leaves room for one route at a time on the 47 GB machine.

4. Changes for the next route
=============================

From commit ``6a75a7b``, ``flow/route.tcl`` writes the router's marker
report after every pass (``-drc_report_iter_step 1``), so the next route
shows where the markers of its first pass are. This costs no run time.

The layer adjustments of global routing stay at 0.6 on M2, 0.45 on M3 and 0.2
on M4 to M7. The step from run r1 to run f2, in which these adjustments were
raised from 0.25 on every layer, is the only evidence for a further step, and
it is listed in the following table.

===============================  ===========  ===========
Figure                           r1           f2
===============================  ===========  ===========
Adjustment on M2 / M3            0.25 / 0.25  0.6 / 0.45
M2 demand in global routing      418,000      216,000
Markers after pass 0             38,580       22,715
M2 eolKeepOut after pass 0       12,045       8,028
Pass 0 run time                  80 min       33 min
Peak memory                      35.1 GB      35.6 GB
===============================  ===========  ===========

The two runs also differ in their RTL (commits ``5367037`` and ``b226018``),
so the table does not isolate the adjustment. M2 and M3 are still the busiest
layers in global routing (48% and 50%, against 34, 23, 18 and 5% on M4 to
M7). A further step on M2 and M3 could take more of the first-pass markers
away, but its effect is an extrapolation from this one step and was not
routed, so it was not taken. It can be judged by the marker count of a
first-pass-only route (``-droute_end_iter 1``, about 37 minutes on 8 threads).

Fewer pins would help in proportion, at 35 patches for every 100 pins. The
hold buffers are the one large group that can be avoided, and their number
is set by the hold margins of the clock tree and global-route stages.

5. Not checked
==============

- The location of the markers of pass 0, since no report of that pass exists.
- The effect of higher M2 and M3 adjustments, which was not routed. A route
  needs about 35 GB and more than 1.5 hours.
- The number of hold buffers, and so of pins, after the hold margin at global
  route was raised from 5 to 12 ps in commit ``6a75a7b``.
