==============================================================
Run f5: the base revision built again from the committed files
==============================================================

The build folder that held run f4b's databases was not kept, so run f5 builds
the base revision again from an empty build folder with ``make final`` on 8
threads, from commit ``0642a71``. The RTL is that of commit ``982c290``, as in
runs f4 and f4b, and the scripts are those of commit ``0642a71``: those of run
f4 up to the detailed route, and the ECO stage with the rule-check rounds of
commit ``8b80d9c`` and the second try of commit ``0642a71`` for a round whose
route stops. Run f5's final database is what ``make final`` builds from these files, and the ECO
revision is to start from it.

1. Flow
=======

The following table gives each stage's run time on 8 threads and its result,
with run f4's or f4b's figure where it differs. The synthesis, place and
clock tree stages shared the machine with a landing check of ``make ci`` and
with the ECO revision's synthesis.

==========  ===========  ========  ===========================================================
Stage       Time         Memory    Result
==========  ===========  ========  ===========================================================
synth       149 s        0.6 GB    77,605 cells with the 24 macros
scan        23 s         0.6 GB
floorplan   16 s         0.5 GB
pins        16 s         0.5 GB
grid        191 s        1.9 GB
place       379 s        1.5 GB
chains      15 s         0.7 GB
repair      168 s        1.1 GB    setup +15.6 ps after legalization
cts         477 s        2.1 GB    setup +10.0 ps, hold +6.3 ps at FF
groute      1,953 s      3.5 GB    overflow 0, setup +5.4 ps, hold +11.5 ps at FF, 88,161 cells
route       15,544 s     37.8 GB   0 markers after 7 passes (run f4: 9,031 s, 38.4 GB)
eco         2,235 s      27.8 GB   extracted: setup +18.6 ps; hold -4.6 ps at FF, +3.2 ps after 46 Vt swaps and 2 delay cells
final       122 s        3.0 GB    88,171 cells
==========  ===========  ========  ===========================================================

Every figure up to the detailed route is run f4's, and the router's marker
counts after each pass are those of run f4 (23,084, 2,369, 1,338, 31, 7, 7
and 0). The detailed route took 1.7 times as long as f4's on the same 8
threads, with no other run on the machine. Late in its third pass the
router ran on one thread for minutes at a time. Why the same route took longer on this
machine was not searched.

The ECO stage placed 11 cells and routed 22 nets again. The rule check after
the first round found the corner spacing miss on M2 between
``group[3].bank.high.rd_out[16]`` and ``net9684`` that sign-off run s7 had
found, and the second round routed 23 nets with no marker, as trial t9 did
(``runs/e2_eco_route.rst``). No round stopped the router, so the second try
of commit ``0642a71`` was not used. The route of the stage took 1,584 s,
against 1,089 s in t9.

.. code-block:: text

   eco_route: round 1, 1 markers after the route
   eco_route: round 2, 0 markers after the route
   eco_route: rerouted_nets      23
   eco_route: failed_rounds      0
   eco: hold_buffered        wns    18.6 ps  tns        0.0 ps  hold     3.2 ps  slvt  0.4%

The final database has 88,171 cells, setup +18.6 ps at SS and hold +3.2 ps
at FF on extracted wires, the figures of run f4b. Cell area was not
measured.

2. Sign-off
===========

No sign-off run has judged run f5's final database. Sign-off run s8 judged
run f4b's (``runs/signoff_s8.txt``), and the README's figures of the base
revision are s8's.

3. Not checked
==============

- Run f4b's databases were not kept, so run f5's database is compared with
  f4b's by its figures only, not shape by shape.
- The own checks of ``make signoff`` and the hand-off views did not run on
  run f5's final database.
