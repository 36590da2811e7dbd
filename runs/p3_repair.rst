==========================================
Run p3: repair after global placement
==========================================

Run p3 took commit ``88a9674`` through global placement and the repair stage
(``flow/repair.tcl``): one tie cell per constant pin, ``repair_design`` for
slew, capacitance and a fanout of 32, ``repair_timing`` for setup with a 20 ps
margin and SLVT as the only swap, then legalization. The stage log shows each
step.

.. code-block:: text

   repair: placed               wns  -188.8 ps  tns   -27920.8 ps  slvt  0.0%
   repair: repair_design        wns  -440.2 ps  tns  -200957.4 ps  slvt  0.0%
   repair: repair_timing        wns    19.8 ps  tns        0.0 ps  slvt  0.6%
   repair: legalized            wns    14.6 ps  tns        0.0 ps  slvt  0.6%

The repaired design meets setup at the slow corner with 12.4 ps to spare in
the report stage, against the aim of no worse than -62 ps (5% of the period)
after placement. The worst paths are now inside the heaps, from the level-1
index to the after-operation head and from the first-read address to the
level-3 node flops.

.. code-block:: text

   group[2].heap.flop_level[1].self_index/QN  group[2].heap.after_entry[17]/D      +12.4
   group[3].heap.first_address[18]/QN         group[3].heap.flop_level[3].entry[286]/D +12.5

======================  ============  ============
Figure                  p2            p3
======================  ============  ============
WNS                     -188.8 ps     +12.4 ps
TNS                     -27.9 ns      0.0 ns
Hold (ideal clocks)     +26.4 ps      +26.4 ps
Overflow                0             0
Cells                   81,003        83,480
Cell area               11,689 µm²    11,864 µm²
SLVT share of cells     0.0%          1.0%
Utilization             54.6%         54.9%
======================  ============  ============

Not checked in this run: the fast corner, hold with a built clock tree, the
shift mode, routed parasitics and scan stitching. The 12.4 ps margin is thin
for the clock tree and routing that follow.
