===================================================================
Run f6: the base revision built again on a new machine, and run s15
===================================================================

The build folder of runs f5 and e4 was not kept, so run f6 builds the base
revision again with ``make final THREADS=8`` from an empty build folder at
commit ``728e8ef`` (RTL of commit ``982c290``, scripts of commit
``0642a71``, as in run f5). No other run of size shared the machine.

1. Flow
=======

==========  =========  ========  ============  ===========================================
Stage       Run f6     Memory    Run f5        Result of run f6
==========  =========  ========  ============  ===========================================
synth       57 s       0.6 GB    149 s         77,605 cells with the 24 macros
place       148 s      1.5 GB    379 s
repair      94 s       1.1 GB    168 s         setup +15.6 ps after legalization
cts         292 s      2.1 GB    477 s         hold +6.3 ps at FF
groute      1,312 s    3.5 GB    1,953 s       overflow 0, setup +5.4 ps, hold +11.5 ps at FF
route       5,751 s    37.4 GB   15,544 s      0 markers after 7 passes
eco         952 s      27.8 GB   2,235 s       setup +18.6 ps, hold +3.2 ps at FF
final       64 s       3.0 GB    122 s
views       198 s      2.5 GB    -             both corners, one session each
==========  =========  ========  ============  ===========================================

The router's marker counts after each pass are those of runs f4 and f5
(23,084, 2,369, 1,338, 31, 7, 7 and 0), the ECO stage routed 23 nets again
in two rounds (1 marker, then 0), moved 46 cells to a slower Vt and added 2
delay cells, as in run f5. ``make check-figures`` read 88,171 cells, 56.97%
utilization and 0.42% SLVT cells, and ``make check-scan-flush`` flushed all
16 chains; both equal run f5's. The whole flow took about 2 h 30 min, against
about 6 h for run f5 on an older machine of the same kind.

2. Sign-off run s15
===================

``signoff run signoff/tms.toml -D variant=base --release -j 8`` on run f6's
final database (``signoff_s15.txt``, 1,594 s) ended in SIGNOFF FAIL with 28
checks passed, ``rtl`` among them (7 of 7), and only ``ir`` failed: a
release run counts the two open ``limit:`` rows of ``signoff/pending`` as
failures. Its figures equal run s13's (setup +18.6 ps, hold +3.2 ps, drop
3.27% and 3.33%), and ``record`` found all 28 within 2% of the recorded run.

3. Not checked
==============

- Run f6's database is compared with run f5's by its figures only.
- ``make signoff-both`` (both revisions, base first) was added in this run's
  commit and has not run whole; the ECO revision was not built again on run
  f6, and the own checks other than figures, scan flush and views did not
  run on run f6.
