===========================================================================
Run f8: make signoff-both whole from an empty build folder, runs s18 and e6
===========================================================================

Run f8 is ``make signoff-both THREADS=8`` started from an empty build folder
at commit ``a74ad45``, with the fix of run f7 in place (each revision's make
starts without the other's ``BUILD`` and ``RTL_FILES``). The one command
built the base revision to its final database and views, ran sign-off run
s18 and the base revision's own checks, and then built the ECO revision on
that final database as run e6 and ran sign-off run s19 and the ECO
revision's own checks. The log is the command's output. Sign-off DRC runs
with further seeds on the GDS of runs f7 and e5 ran beside it, one at a
time with 3 threads, from a second checkout whose build folder held those
runs.

1. Base revision
================

The stages took the following times, with the figures of run f7 beside
them. Each stage's result equals run f7's.

==========  =========  ========  ============  ===========================================
Stage       Run f8     Memory    Run f7        Result of run f8
==========  =========  ========  ============  ===========================================
synth       79 s       0.6 GB    52 s          77,581 cells, 77,605 with the 24 macros
place       185 s      1.5 GB    139 s
repair      130 s      1.1 GB    100 s
cts         343 s      2.1 GB    281 s         hold +6.3 ps at FF
groute      1,193 s    3.5 GB    1,275 s       overflow 0, setup +5.4 ps, hold +11.5 ps at FF
route       7,125 s    38.1 GB   7,015 s       0 markers after 7 passes
eco         1,164 s    27.8 GB   1,105 s       setup +18.6 ps, hold +3.2 ps at FF
final       82 s       3.0 GB    72 s
views       234 s      2.5 GB    213 s
==========  =========  ========  ============  ===========================================

The router's marker counts after each pass are those of runs f4 to f7
(23,084, 2,369, 1,338, 31, 7, 7 and 0). The ECO stage moved 46 cells to a
slower Vt, added 2 delay cells and routed 23 nets again in two rounds, and
the final database has 88,171 cells. Its netlist is the same file, byte for
byte, as run f7's. The figures come from ``build/base/*/runtime.txt``,
``build/base/*/summary.txt`` and the route log. The base flow, from the
start of synthesis to the views, took 2 h 59 min.

2. Sign-off run s18
===================

``signoff run signoff/tms.toml -D variant=base -j 8`` on run f8's final
database (``signoff_s18.txt``, 1,838 s) ended in SIGNOFF OPEN: 28 checks
passed, ``rtl`` among them (7 of 7), and only ``ir`` was open, on the two
``limit:`` rows of ``signoff/pending`` (3.2736% and 3.3286%, as in s13, s15
and s16). ``record`` found all 28 figures within 2% of the recorded run, and
the figures line equals s16's. The base revision's own checks then passed,
each bad case failing as it should: design figures, scan flush of all 16
chains, four-state simulation, reset synchronizer and AHB benches, bump feed
points, the equivalence of mutant 92, and the drop at the stated load.
``make`` printed ``signoff: command and own checks passed`` and went on to
the ECO revision in ``build/eco``, without running a stage of the base
revision again.

3. ECO revision, run e6
=======================

Run e6 is the ECO revision's step of the same command on run f8's final
database. Its figures come from ``build/eco/revision/placed.txt``,
``build/eco/revision/summary.txt`` and the logs of the revision steps, and
equal run e5's apart from the run times. The placement report is the same
file as run e5's.

=============================================  ==============  ==============
Item                                           Run e5          Run e6
=============================================  ==============  ==============
Cells added / removed                          191 / 39        191 / 39
Fillers cleared                                15,089          15,089
Nets routed again                              492             492
Route rounds / rounds failed                   2 / 0           2 / 0
Route time (s)                                 2,070           2,283
Peak memory of the route step (GB)             37.8            37.8
New gates moved to a faster Vt                 5               5
Setup at SS, ``func``, extracted (ps)          +2.5            +2.5
Hold at FF / SS, extracted (ps)                +3.2 / +11.2    +3.2 / +11.2
=============================================  ==============  ==============

The steps took 77 s (synthesis), 184 s (placement), 2,425 s (route), 213 s
(timing), 85 s (fill and GDS) and 282 s (views). The patch check compared
17,398 endpoints with the revised synthesis and found none different, and
the patch again adds 181 gates and 2 flops and removes 39 gates.

The final DEF files of runs f8 and e6 are byte for byte those of runs f7
and e5. Their GDS files differ only in the dates of the library and cell
records, as a comparison record by record that skipped those two record
types showed (17,588,447 and 17,644,295 records). The DRC draws on the GDS
of runs f7 and e5 in section 5 therefore hold for runs f8 and e6.

4. Sign-off run s19
===================

``signoff run signoff/tms.toml -D variant=eco -j 8`` on run e6's final
database (``signoff_s19.txt``, 2,007 s) ended in SIGNOFF OPEN: 29 checks
passed, and only ``ir`` was open, on the same two ``limit:`` rows (3.2736%
and 3.3286%). Among the checks passed are ``frozen`` 6 of 6, ``equiv`` 6 of
6, ``rtl`` 7 of 7, ``electrical`` 13 of 13, ``slack`` 36 of 36, ``goals`` 6
of 6 with 191 cells added and moved, and ``record`` 29 of 29, and the
figures line equals s17's. The ECO
revision's own checks passed: figures (88,323 cells, 57.00%, 0.42% SLVT
cells), scan flush of all 16 chains (chain 10 with 913 flops), four-state
simulation, reset synchronizer and AHB benches, and frozen macros and grid
against run f8's final database, with its bad case failing on the moved
macro and the cut strap. ``make`` printed ``signoff-both: passed`` and ended
with exit status 0, 5 h 18 min after its start (``/usr/bin/time``: 5:18:35
elapsed, 39.0 GB peak).

5. DRC in more draws, and a miss in the grid
============================================

Sign-off checks a fifth of the die's 512 windows of 10 µm in a run. To cover
more of them, ``signoff run signoff/tms.toml -D variant=<variant> --only drc
--seed N -j 3`` ran with seeds 4 to 9 on the GDS of runs f7 and e5 beside run
f8, one at a time. Seeds 4 to 8 passed in both revisions (3 of 3 items, 1,238
to 1,480 s each). Seed 9 failed in both, on the same rule at the same place.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1573 s
           fail rule/V7.AUX.1: 14 of 'V7 must be inside M7 and M8' at (177.88, 35.16) in tms, (177.96, 35.16) in tms, (178.04, 35.16) in tms and 11 more; stock blocks have none

The 14 markers are 2 nm tall, at y 35.158 to 35.160 µm, on the cuts of two
V7 arrays of VDD at x 177.84 and 182.16 µm. They come from the power grid,
which both revisions share. The heap macro grid's VDD M7 straps of the group 3
heap column end at y 35.19 µm, 30 nm into the core's VDD M8 strap that starts
at 35.16 µm. The grid generator still put a V7 array of one row of 7 cuts
into that 0.544 x 0.028 µm overlap (``via7_8_544_28_1_7_78_78``), and each
cut reaches 2 nm below the M8 strap. The grid stage database has 8 such
arrays, 2 at the top of each of the four heap columns (x 122.96, 127.28,
150.40, 154.72, 177.84, 182.16, 205.28 and 209.60 µm, all at y 35.158 µm), as
a listing of its VDD and VSS V7 arrays showed. The draws reached only the
group 3 pair. The fix is in the grid script: end the heap grid's M7 straps
clear of the M8 strap, or take them across it, so that no V7 array is put
into a partial overlap. It changes the grid that the ECO revision freezes, so
both revisions must then be built again, which ``make signoff-both`` does in
about 5 h.

With s17's and s9's draws and seeds 2 and 3, the nine draws cover 325 of the
512 windows in each revision (``drc_windows.txt``, ``drc_windows_eco.txt``).
The whole runs s18 and s19 use the default draw, which does not include the
failing window, so their ``drc`` item passed.

6. Not checked
==============

- The grid miss of section 5 was not fixed, and seed 9 was not run on the
  GDS of runs f8 and e6 themselves. Those GDS files hold the same records as
  runs f7 and e5 apart from their dates, so the draws on the older files
  stand for them.
- 187 of the 512 windows were not run in either revision, among them the
  windows of the other six thin V7 arrays.
- ``signoff run --release`` was not run on runs f8 and e6. It fails on the
  ``ir`` rows, as in s12 and s15.
