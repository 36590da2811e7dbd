=============================================
Run ir1: static IR drop on the floorplan grid
=============================================

Run ir1 checked the static drop of the power grid on the grid-stage checkpoint
of commit ``48b61fa``, before placement. It was built and checked with the
following commands.

.. code-block:: text

   make grid    BUILD=build/ir/g1 THREADS=8
   make ir-grid BUILD=build/ir/g1 THREADS=8

``flow/ir_grid.tcl`` runs OpenROAD's ``analyze_power_grid`` once for VDD and
once for VSS. The supply is 0.7 V, the nominal of the typical corner, and the
drop of both rails is given as a share of it. The wire and via resistances are
the platform's ``setRC.tcl``, with M8 and M9 set to 8.4e-3 and 8.9e-3 by
``set_layer_rc`` (0.34 and 0.36 ohm a square on the 40 nm minimum width).

Every figure below is an estimate. The macro power is a stated figure (3.5 mW
for each ``fakeram_256x128``, 1.0 mW for each heap macro, set on the instance)
and the cell power is planned, not computed from activity. No standard cell is
placed at this stage, so the cell power is set on the 7,533 tap cells, which
stand every 25 µm in every row. Each tap carries the share of its row that lies
outside the soft blockages of the macro channels. With the plan's load, the
heap strip (over the heap columns, up to the 50 µm north band) takes 4 W/mm²
of its row area, and the remaining cells take what brings the block to
1.8 W/mm² over the core, macros included.

Each rail is fed at bumps. The bump sites form an array at a 50 µm pitch
centred on the core, six by three on the 305 x 152.8 µm core, and the rails
alternate over it like a checkerboard, so that both rails have bumps over the
heap strip and over the payload macros. Each bump is a 16 µm square patch on
the M9 straps of its rail, given to psm as a ``-vsrc`` file. Each rail thus has
9 bumps.

1. Results
==========

psm reported the following lines for the plan's load.

.. code-block:: text

   Net              : VDD
   Total power      : 8.39e-02 W
   Worstcase IR drop: 1.31e-02 V
   Percentage drop  : 1.87 %
   Net              : VSS
   Total power      : 8.39e-02 W
   Worstcase IR drop: 1.39e-02 V
   Percentage drop  : 1.99 %

The worst drop at an instance for each load is listed in the following table.
The bound load (``IR_LOAD=bound``, on the same checkpoint) sets 1.8 W/mm² on
every cell outside the heap strip, with the macros on top, as a check of the
margin.

==========================  ==================  ==================
Figure                      Plan's load         Bound load
==========================  ==================  ==================
Macro power                 44.0 mW             44.0 mW
Cell power                  39.9 mW             56.6 mW
Heap strip cells            4.0 W/mm²           4.0 W/mm²
Other cells                 0.99 W/mm²          1.8 W/mm²
Worst drop on VDD           13.1 mV (1.87%)     13.7 mV (1.95%)
Worst drop on VSS           13.9 mV (1.99%)     14.2 mV (2.03%)
Verdict against 2%          pass                fail on VSS
==========================  ==================  ==================

The worst VDD drop sits at the south end of the group 3 heap column (185.1,
10.7 µm), and the worst VSS drop under the group 1 heap column (130.3, 9.9 µm),
which lies under a VDD bump. Over the heap strip the drop is 9 to 13 mV, and
elsewhere 3 to 8 mV. The plan's load passes with almost no margin on VSS,
because the checkerboard leaves each rail's own bumps 100 µm apart along a row.
A VSS bump over the south half of the heap columns, or a 50 µm pitch for each
rail, would give margin.

2. Hazard found
===============

The first attempt read the macros' Liberty and gave a drop of about 3 V on
both rails, whatever power was set. psm adds the Liberty power of each placed
instance to the power that ``set_pdnsim_inst_power`` sets on it, and the
fakeram and fakeregfile views at their default activity swamp the plan. Its
"Total power" line shows only the power that was set, so the extra load does
not show there. The script now reads only the typical cell Liberty, and it
stops if a tap cell or a macro has a Liberty view. It also fails unless psm's
total power equals the planned total within 1%, so that an instance that does
not reach the grid cannot drop out of the load.

3. Not checked
==============

The following were not checked in this run:

- Current density. ASAP7 states no limit.
- Dynamic drop and decap.
- The placed cell power. Lumping each row's power into taps 25 µm apart
  overstates the local rail drop by a few millivolts.
- The drop in the bumps, the package and the chip's upper grid, which the
  chip budgets.
- The slow corner's supply. The resistances are the platform's single
  correlation set, and sign-off uses the kit's own resistances.

4. Later finding
================

Sign-off read 10.2% on this grid in run s1, five times this estimate. Its
load is about twice the plan's, with 5.47 mW on each heap macro, and it feeds
each bump at points on the M9 straps, not over a 16 µm patch. The record of
run ir2 gives the cause, the new grid and the estimate that now follows
sign-off's load and feed.
