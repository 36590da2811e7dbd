==================
Tutuila-TMS runs
==================

1. Run table
============

Every flow run that decided something is listed in the following table. All
runs are at the slow corner (SS, 0.63 V, 100 C) in ``func`` with the 38 ps
setup uncertainty and 5% derates, estimated parasitics after placement and
ideal clocks. No run has reached detailed routing, so no DRC count exists yet.

===  ==========  ==================  ======================  ========  ========  =========  ========  ===============  ======
Run  Date        RTL                 Stage reached           WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Cell area (µm²)  Cells
===  ==========  ==================  ======================  ========  ========  =========  ========  ===============  ======
p1   2026-12-19  before ``2635a0b``  global placement        -506.4    -588.7    +33.3      0         12,025           85,655
p2   2026-12-20  during ``2bb3371``  global placement        -188.8    -27.9     +26.4      0         11,689           81,003
p3   2026-12-20  ``88a9674``         repair after placement  +12.4     0.0       +26.4      0         11,864           83,480
p4   2026-12-20  ``7e99ec6``         repair after placement  +12.9     0.0       +29.9      0         11,364           77,639
===  ==========  ==================  ======================  ========  ========  =========  ========  ===============  ======

Overflow is the global router's estimate on the placed design (nets above
1,000 pins left out). Hold is measured with ideal clocks and is not a sign-off
figure. Cell area counts standard cells without taps and macros. The records
below give the cause and fix of each run.

2. Records
==========

- ``p1_horizon_minimum.rst``: first placement of the full RTL.
- ``p2_heap_loop.rst``: placement after the merge and reset fixes.
- ``p3_repair.rst``: the repair stage after global placement.
- ``p4_channels24.rst``: the shortened loops and 24 channels, with repair.
- ``ir_grid.rst``: run ir1, static IR drop on the floorplan grid.
