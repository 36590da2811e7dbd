=====================================================
Run f10: base revision rebuilt, views of both modes
=====================================================

1. Purpose
==========

The hand-off views held the constraints of ``func`` alone. The final stage
wrote one SDC file, from ``constraints/tms_func.sdc``, and ``make views``
copied it, so chip integration had nothing of ``shift``: its 100 MHz clocks,
the scan port budgets, the reset pin paths and the bound on the functional
ports. The final stage now writes ``tms_func.sdc`` and ``tms_shift.sdc``,
each after the clock tree with propagated clocks, and ``make views`` copies
both. The ECO revision's final database is made by the same script, so both
revisions have the fix.

Run f10 is ``make views THREADS=8`` from an empty build folder, started at
commit ``7825638``. The build folder of run f9 was not on the machine, so
the views could only be rebuilt with the layout.

2. Result
=========

The first attempt of the final stage stopped on the shift file:

.. code-block:: text

   Error: tms_shift.sdc, 54 scan_in[0] already has an input delay with a
   reference pin, which OpenSTA can't replace or unset: leave the port out
   of the earlier set_input_delay

The stage had read ``shift`` into a second mode of the session that had
read ``func``. After the tree, both modes give the scan inputs an input
delay with a reference pin, and the sign-off SDC helper refuses a second one
on such a port in any mode. Commit ``4475170`` writes the shift file in an
OpenROAD session of its own (``flow/shift_sdc.tcl``), which the final stage
starts, and ``make views`` then ran the final stage again and the views
(205 s). The shift file has both clocks at 10,000 ps with propagated clocks,
``scan_en`` and ``scan_mode`` held at 1, the scan port delays and the bound
on the functional ports.

Every stage reported run f9's figures at the same thread count. Run f9's
databases were not at hand, so the two layouts were not compared file for
file. The following table gives the figures of both runs.

==========  =========  ========  =========  ===============================================
Stage       Run f10    Memory    Run f9     Result of run f10, equal to run f9's
==========  =========  ========  =========  ===============================================
synth       65 s       0.6 GB    91 s       77,581 cells
place       184 s      1.5 GB    183 s
repair      138 s      1.1 GB    127 s
cts         386 s      2.1 GB    434 s      6,318 hold buffers, 87,909 cells
groute      1,402 s    3.6 GB    1,489 s
route       6,259 s    38.5 GB   7,497 s    markers 23,409, 2,465, 1,455, 27 and 0
eco         1,956 s    23.5 GB   2,823 s    setup +10.4 ps, hold +3.0 ps at FF, 8 cells and
                                            17 nets routed again in three rounds
final       61 s       3.1 GB    96 s       89,287 cells
views       205 s      2.6 GB    276 s
==========  =========  ========  =========  ===============================================

The base revision's ECO stage now logs each route session's peak memory.
Its three rounds routed 15, 16 and 17 nets with 0, 325 and 560 nets beside
the markers left free, and peaked at 8.6, 15.9 and 17.4 GB. Free nets are
what the route sessions spend their memory on, which is why run e7's second
round, with 3,416 free, passed 44 GB.

3. Not run
==========

No sign-off run was made on run f10. Its layout is run f9's, which sign-off
run s20 judged, and sign-off reads no SDC of the views.
