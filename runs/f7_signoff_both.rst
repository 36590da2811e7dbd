=====================================================================
Run f7: make signoff-both from an empty build folder, runs s16 and e5
=====================================================================

The machine was new again and its build folder empty. Run f7 is ``make
signoff-both THREADS=8`` started from that empty folder at commit
``414dc04``: the base revision's flow to its final database and views,
sign-off run s16 with the base revision's own checks, and then the ECO
revision. No other run of size shared the machine, apart from a clean-clone
run of ``.ci/run`` during synthesis and placement (PASS in 667 s).

1. Base revision
================

==========  =========  ========  ============  ===========================================
Stage       Run f7     Memory    Run f6        Result of run f7
==========  =========  ========  ============  ===========================================
synth       52 s       0.6 GB    57 s          77,581 cells, 77,605 with the 24 macros
place       139 s      1.5 GB    148 s
repair      100 s      1.1 GB    94 s          setup +10.0 ps at SS, hold +14.8 ps at SS
cts         281 s      2.1 GB    292 s         hold +6.3 ps at FF
groute      1,275 s    3.5 GB    1,312 s       overflow 0, setup +5.4 ps, hold +11.5 ps at FF
route       7,015 s    37.6 GB   5,751 s       0 markers after 7 passes
eco         1,105 s    27.8 GB   952 s         setup +18.6 ps, hold +3.2 ps at FF
final       72 s       3.0 GB    64 s
==========  =========  ========  ============  ===========================================

The router's marker counts after each pass are those of runs f4 to f6
(23,084, 2,369, 1,338, 31, 7, 7 and 0). The ECO stage moved 46 cells to a
slower Vt, added 2 delay cells and routed 23 nets again in two rounds, as in
runs f5 and f6, and the final database has 88,171 cells. The figures come
from ``build/base/*/runtime.txt``, ``build/base/*/summary.txt`` and the
route log. The route took 21% longer than in run f6 on a machine of the same
kind; the base flow took about 2 h 50 min.

2. Sign-off run s16
===================

``signoff run signoff/tms.toml -D variant=base -j 8`` on run f7's final
database (``signoff_s16.txt``, 1,838 s) ended in SIGNOFF OPEN: 28 checks
passed, ``rtl`` among them (7 of 7), and only ``ir`` was open, on the two
``limit:`` rows of ``signoff/pending`` (3.2736% and 3.3286%, as in s13 and
s15). ``record`` found all 28 figures within 2% of the recorded run. The
base revision's own checks then passed, each bad case failing as it should:
design figures, scan flush of all 16 chains, four-state simulation, reset
synchronizer and AHB benches, bump feed points, the equivalence of mutant
92, and the drop at the stated load (0.63% and 0.67%). ``make`` printed
``signoff: command and own checks passed``.

3. The ECO revision's step, stopped
===================================

The second step, ``make VARIANT=eco signoff``, did not build the ECO
revision in ``build/eco``. The Makefile exports ``BUILD`` and ``RTL_FILES``
to the flow scripts and sets both with ``?=``, so the make of the ECO
revision took the base revision's ``BUILD`` from the environment of
``signoff-both``, and the base revision's list of RTL files, which it then
pointed at the patched copy. It started the base revision's flow again in
``build/base`` on the ECO revision's RTL. It was stopped in the placement
step, after it had written the ECO revision's synthesis, scan, floorplan,
pins and grid into ``build/base``; the base revision's placed, routed and
final databases and its views had not been touched (their files kept the
times of run f7).

Both calls of another revision's make in the Makefile, in ``signoff-both``
and in the rule that builds the base revision's final database for the ECO
revision, now start without ``BUILD`` and ``RTL_FILES`` (``env -u``), so
each make takes its own. ``make VARIANT=base grid`` then wrote the base
revision's stages from synthesis to grid again (77,581 cells after
synthesis, as before), and the ECO revision was made and signed off by
``make signoff VARIANT=eco THREADS=8`` on run f7's final database, as run e5
below. The base revision's stage stamps from placement on still name the
grid that was overwritten, so a later ``make VARIANT=base final`` in this
build folder would run the base flow again from placement.

4. ECO revision, run e5
=======================

Run e5 is ``make signoff VARIANT=eco THREADS=8`` on run f7's final database,
with the scripts of commit ``e7ec51e`` (the Makefile fix; the revision
scripts are those of run e4, commit ``03104ff``). Its figures come from
``build/eco/revision/placed.txt``, ``build/eco/revision/summary.txt`` and the
logs of the revision steps.

=============================================  ==============  ==============
Item                                           Run e4          Run e5
=============================================  ==============  ==============
Cells added / removed                          191 / 39        191 / 39
Isolation buffers / repeaters                  6 / 2           6 / 2
Setup of the patch's paths at SS, placement    +31.6           +31.6
Fillers cleared                                15,089          15,089
Nets routed, round 1 / round 2                 460 / 492       460 / 492
Markers after round 1 / round 2                51 / 0          51 / 0
Route time (s)                                 3,921           2,070
Peak memory of the route step (GB)             37.8            37.8
New gates moved to a faster Vt                 5               5
Setup at SS, ``func``, extracted (ps)          +2.5            +2.5
Hold at FF / SS, extracted (ps)                +3.2 / +11.2    +3.2 / +11.2
=============================================  ==============  ==============

The steps took 139 s (placement), 2,193 s (route), 183 s (timing), 75 s
(fill and GDS) and 221 s (views), after 59 s for the ECO revision's
synthesis. The patch check compared 17,398 endpoints with the revised
synthesis and found none different.

Sign-off run s17, ``signoff run signoff/tms.toml -D variant=eco -j 8`` on
run e5's final database (``signoff_s17.txt``, 2,105 s), ended in SIGNOFF
OPEN: 29 checks passed, and only ``ir`` was open, on the same two ``limit:``
rows (3.2736% and 3.3286%). Among the checks passed are ``frozen`` 6 of 6
(the two pointer flops the only new clock sinks), ``equiv`` 6 of 6, ``rtl``
7 of 7, ``electrical`` 13 of 13, ``slack`` 36 of 36, ``goals`` 6 of 6 with
191 cells added and moved, and ``record`` 29 of 29. The ECO revision's own
checks passed: figures (88,323 cells, 57.00%, 0.42% SLVT cells), scan flush
of all 16 chains, four-state simulation, reset synchronizer and AHB benches,
and frozen macros and grid against run f7's final database, with its bad
case failing on the moved macro and the cut strap. The whole step took
1 h 31 min.

DRC of run e5's GDS ran in two more draws, ``signoff run signoff/tms.toml
-D variant=eco --only drc --seed 2`` and ``--seed 3`` (1,124 s and 1,077 s,
each PASS, 3 of 3 items). With s17's draw they cover 208 of the die's 512
windows, listed in ``drc_windows_eco.txt`` (``scripts/drc_windows.py``).

5. Not checked
==============

- ``make signoff-both`` has still not run whole as one command: its second
  step was stopped for the fault above, and the ECO revision was made by its
  own make after the fix. The fixed ``signoff-both`` did not run. That each
  make now takes its own folder was shown by printing ``BUILD`` and
  ``RTL_FILES`` from a make of the ECO revision started with
  ``BUILD=build/base`` and a list of two base RTL files in its environment:
  with ``env -u`` it printed ``build/eco`` and the 21 files of
  ``build/eco/rtl``, without it ``build/base`` and the two given files.
- Run f7's database is compared with runs f5 and f6 by its figures only.
