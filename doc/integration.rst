=============================
Tutuila-TMS integration notes
=============================

1. Outline and pin sides
========================

Tutuila-TMS is one flat hard block, ``tms``, placed in a corner of the chip
whose only neighbour is the host transaction hub. Its outline is a 2:1
rectangle with the long edge north. The core is 306.828 x 153.360 µm, set
from the measured cell area at RTL freeze (Tutuila-TMS specification,
section 11). The die adds 4.32 µm on the west and east sides and 2.16 µm on
the north and south sides, for 315.468 x 157.680 µm. The pins are placed on
two edges as listed in the following table.

=====  =====  ======  ===================================================
Edge   Pins   Layer   Ports
=====  =====  ======  ===================================================
north  565    M5      message in, message out, design time
west   124    M4      AHB-Lite, clocks, resets, scan
south  0      n/a     none
east   0      n/a     none
=====  =====  ======  ===================================================

The north pins are about 0.5 µm apart on average. The west pins run from north
to south as clocks and resets, AHB-Lite and scan, in the order of the same
table as the north pins. They stay above 88 µm from the south core edge, clear
of the payload macros that stand flush with the south edge.

2. North pin order
==================

The north pins follow the hub's interface order, which interleaves inbound and
outbound message bits by byte. The order is kept in one committed table,
``flow/pin_order.csv``, which ``flow/make_pin_order.tcl`` writes from the hub's
interface order, and the pin placement reads only that table. The positions are
counted from west to east in the following table.

=========  ===============================================================
Positions  Pins
=========  ===============================================================
0          ``dtime_valid``
1-48       ``dtime_value[0]`` to ``dtime_value[47]``
49-304     byte pairs 0 to 15, each ``msg_in_data[8k+7:8k]`` then
           ``msg_out_data[8k+7:8k]``
305-308    ``msg_in_valid``, ``msg_in_ready``, ``msg_out_valid``,
           ``msg_out_ready``
309-564    byte pairs 16 to 31, in the same form
=========  ===============================================================

Byte pair ``k`` takes the 16 positions from ``49 + 16k`` (``k`` below 16) or
``53 + 16k`` (``k`` from 16). Within a byte the bits run in the order of the
table. The four handshake pins sit at the middle of the edge, above the heap
strip and the merge tree, because ``msg_in_valid`` and ``msg_out_ready`` each
fan out to 257 flop enables across the north band.

3. Clocks and port budgets
==========================

The block has two clocks, listed in the following table. Neither is divided or
generated inside the block.

==============  ========  =========  =========================  ============
Clock           ``func``  ``shift``  Uncertainty (setup, hold)  Relation
==============  ========  =========  =========================  ============
``core_clk``    800 MHz   100 MHz    38 ps, 8 ps                asynchronous
``fabric_clk``  200 MHz   100 MHz    150 ps, 8 ps               asynchronous
==============  ========  =========  =========================  ============

Timing is signed off at SS with 5% OCV for setup and at FF as well for hold.
Each crossing between the two clocks is a two-flop synchronizer or a
handshake built on it, and its path is bounded at 1.25 ns.

The chip's clock tree must deliver each clock to the block's pin early by the
block's own insertion delay, which the following table gives as the mean
arrival at the registers, from sign-off run s20 on the final database of run
f9. The skew among the ``core_clk`` registers is 68 ps, and the port registers
lie within 23 ps of the mean. Release 1.0 had 401, 304 and 250 ps for
``core_clk`` (run s3 on run f4).

==============  ========  ========  ========
Clock           SS        TT        FF
==============  ========  ========  ========
``core_clk``    396 ps    300 ps    247 ps
``fabric_clk``  85 ps     61 ps     48 ps
==============  ========  ========  ========

The port budgets are listed below. They count from the mean clock arrival at
the block's port registers, all minimum delays are 0, and each port is
modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The last column
is what is left inside the block after the outside delay and the setup
uncertainty.

===========================  ==============  ===========  ============  ===========
Ports                        Clock           Input (max)  Output (max)  Inside
===========================  ==============  ===========  ============  ===========
``msg_in_*``                 ``core_clk``    450 ps       n/a           762 ps
``msg_out_*``                ``core_clk``    n/a          500 ps        712 ps
``dtime_*``                  ``core_clk``    n/a          680 ps        532 ps
``ahb_*``                    ``fabric_clk``  2.0 ns       2.0 ns        2.85 ns
``scan_*`` in ``shift``      both            4.0 ns       4.0 ns        5.85 ns
``scan_*`` in ``func``       ``core_clk``    450 ps       500 ps        762, 712 ps
===========================  ==============  ===========  ============  ===========

In ``func`` the scan ports are timed as well, although ``scan_en`` is low, so
that the flow repairs hold on the ``scan_in`` paths. Chains 0 to 14 take the
message ports' budgets, and chain 15 (``scan_in[15]``, ``scan_out[15]``)
takes the AHB ports' 2.0 ns against ``fabric_clk``.

The handshake pins ``msg_in_ready`` and ``msg_out_valid`` are inside the
``msg_in_*`` and ``msg_out_*`` budgets of their buses. The design-time output
has the largest outside delay because it crosses the hub to the emulator clock
controller.

4. Supply and bumps
===================

The block has one supply, VDD, and its ground, VSS. Signals use M1 to M7. The
supply pins are the M9 straps of the M8 and M9 mesh, which lies over the whole
core with a 2 µm strap of each rail every 6 µm on both layers. The chip's
bumps connect to these straps.

The bumps stand on a 50 µm array of 6 x 3 sites centred on the core, with the
two rails alternating as on a checkerboard, so each rail has 9 bumps. Each
column of heap macros on the south edge therefore lies 50 µm or more from the
nearest bump of one rail. Sign-off and the grid-stage check of the drop feed
each rail at four points on every M9 strap of that rail under each of its
16 µm pads, which gives 96 feed points for each rail. The static drop inside the block is
limited to 2% on VDD and on VSS, with 3.5 mW per payload macro and 1.0 mW per
heap macro. At that load the grid-stage check reads 0.63% on VDD and 0.67% on
VSS (run f9). Sign-off loads each macro with its Liberty power on top of the
stated figure and reads 2.84% and 3.32% (run s20), so the limit is not met at
that load. This 2% is the block's share only. The drop in the chip's bumps,
package and upper grid adds to it and must be budgeted at chip level.

5. Scan
=======

Full scan uses 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold the ``core_clk`` flops and chain 15 holds the ``fabric_clk`` flops, so
no chain mixes clock domains. The scan controls are listed in the following
table.

===============  ========  =========  =============================================
Port             ``func``  ``shift``  Effect
===============  ========  =========  =============================================
``scan_en``      0         1          selects the shift path and enables all
                                      clock gate
``scan_mode``    0         1          both resets follow their pins directly
``scan_in``      any       data       chain inputs
``scan_out``     not used  data       chain outputs
===============  ========  =========  =============================================

Both clocks shift at 100 MHz. The tester holds ``core_rst_n`` and
``fabric_rst_n`` high during shift and capture unless it means to reset,
because in test mode the pins reach the flops without the synchronizers.

6. Reset sequencing
===================

Each domain has an active-low reset pin, synchronized inside the block on
both edges. Each reset must be held low for at least four cycles of its clock
with the clock running, because the flops reset synchronously. The two resets
are independent and may be released in any order.

After a core reset the host waits for ``msg_in_ready`` before it sends, the
emulator uses ``dtime_value`` only while ``dtime_valid`` is high, and software
writes the lookaheads and then the channel enables again, because the core
registers return to their defaults. A fabric reset alone leaves the core and
its configuration running. The Tutuila-TMS interface, section 8, gives what
the ports show during each reset.

7. Hand-off views
=================

The views handed to chip integration are built by ``make`` from a clean
checkout for each revision. They are listed in the following table.

===========  =========================================================
View         Content
===========  =========================================================
Database     routed OpenROAD database of the block
GDS          routed layout of the block
LEF          abstract with pins, obstructions on M1 to M7 and the M8 and
             M9 supply straps
Liberty      timing model at the SS corner and at the FF corner
Netlist      final Verilog netlist with scan
SPEF         extracted parasitics at the SS corner and at the FF corner
SDC          ``tms_func.sdc`` and ``tms_shift.sdc``, the constraints of
             ``func`` and ``shift`` with propagated clocks
Pin order    edge and order of every pin, as in section 2
===========  =========================================================

``make views`` writes them to ``build/<variant>/views/``, where ``VARIANT`` is
``base`` or ``eco``. Each corner's Liberty and SPEF come from an OpenROAD
session of their own, with the SDC read without ``set_driving_cell``, so
that the fast model carries only fast delays and no arc counts the clock
port's driver. Figures in the Liberty that rest on the abstract fakeram
and fakeregfile models are estimates. None of these files is committed.

8. Revisions
============

Two revisions are built from one repository, and the chip takes one of them.
They have the same ports, pin order, outline, macros, power grid and clock
tree, so the choice does not change the floorplan of the chip or its supply.
The differences are listed in the following table.

=========================  ================================  ==================================
Item                       Base revision                     ECO revision
=========================  ================================  ==================================
``VARIANT``                ``base``                          ``eco``
RTL                        ``rtl/``                          ``rtl/`` with the patch in ``eco/``
Equal-time ties            lower heap index wins             priority rotates over the heaps
Layout                     full flow                         patch on the base final database
Views                      ``build/base/views/``             ``build/eco/views/``
=========================  ================================  ==================================

The ECO revision adds the two-bit pointer ``first_heap`` and at most 300
standard cells to the base layout. Run e4 added 191 cells, removed 39 and
moved no base cell. The Tutuila-TMS interface, section 13,
gives what the hub and the emulator can observe of the rotation. Timing
views of the two revisions differ only on paths through the merge tree's
decision, and a chip that was timed with one revision is timed again with the
views of the other before it changes.
