==========================================================
Runs e8 and e9: the ECO revision on run f10's base layout
==========================================================

1. Purpose
==========

Run e7, the ECO revision on run f9's final database, was killed by the
out-of-memory handler at 44.4 GB in its second route round, and the same
happened to run e8 on run f10's final database, which has run f9's figures.
Runs e8 and e9 are ``make views VARIANT=eco THREADS=8`` in the build folder
of run f10, at commits ``f7db2c9`` and ``b557445``.

2. Cause
========

Each route session now logs its peak memory. Run e8's second round routed
492 nets and peaked at 14.0 GB. The process that was killed was the rule
check that follows each route. That session merged the boxes round all routed nets into
one, which spanned most of the die once the isolation buffers' long nets were
among them, and ``drt::check_drc`` on that box passed 44 GB while it read the
guides. The log of run e7 ends at the same step.

.. code-block:: text

   [INFO DRT-0157] Number of guides:     995765
   [INFO DRT-0176] GCELLGRID X 0 DO 553 STEP 570 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 276 STEP 570 ;
   Error: revision.tcl, 689 child killed: kill signal

The check now runs in 20 µm windows of the die grid that hold a routed net's
guide, each grown by 1 µm (commit ``b557445``). On run e8's second-round
database it took 30 windows, 5.4 GB and 265 s.

Commit ``f7db2c9`` had also capped the nets left free beside a marker by
their wire length, but the cap compared the SWIG pointer that
``dbWire::getLength`` returns in Tcl, so it held every such net in run e8.
The cap is removed. The ECO revision frees only the nets in a marker's own
2 µm tiles (``revision_free_margin``), 1,137 in run e9's second round where
run e7 freed 3,416, because free nets cost the route session memory (run f10,
``runs/f10_views.rst``).

3. Result of run e9
===================

=============================================  ===============  ==============
Item                                           Run e6           Run e9
=============================================  ===============  ==============
Cells added / removed                          191 / 39         191 / 39
Setup of the patch's paths at SS, placement    +31.6 ps         +80.5 ps
Nets routed, rounds 1 / 2 / 3                  460 / 492 / -    460 / 492 / 492
Free nets beside markers, rounds 2 / 3         2,845 / -        1,137 / 1,160
Markers after rounds 1 / 2 / 3                 51 / 0 / -       51 / 1 / 1
Peak memory of the route sessions              37.8 GB          12.7 / 22.2 / 22.2 GB
Route time                                     3,921 s          3,364 s
Setup at SS, ``func``, extracted               +2.5 ps          +10.4 ps
Hold at FF, extracted                          +3.2 ps          +3.0 ps
=============================================  ===============  ==============

Round 2 left a corner spacing on M3 between ``_019039_`` and ``net6834`` at
(195.50, 136.64) µm. Round 3 cleared it and left one on M2 between
``_019144_`` and ``_019616_`` at (184.07, 148.12) µm, after which the stage
stops at its three rounds. The ECO revision's final database therefore has
one corner-spacing marker by the flow's own check. The router reported none.
Run e9 built the ECO revision's views with both modes' constraints.

4. Checks
=========

``make check-eco-frozen check-figures VARIANT=eco`` passed on run e9's final
database: macros and grid unchanged against run f10's, 89,439 cells,
utilization 57.18%, 0.86% SLVT cells and no clock sink on a port net. Sign-off's routing check alone (run s21r, ``--only routing``, 824 s,
``signoff_s21r.txt``) failed on the same marker and on nothing else:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 1 ... _019144_ and _019616_ at 184.082 148.131 um

It read a wire length of 833,950 µm. The other own checks of the ECO
revision and the whole sign-off run s21 were not run.
