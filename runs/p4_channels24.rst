=====================================================
Run p4: shortened loops and 24 channels, with repair
=====================================================

Run p4 took commit ``7e99ec6`` through global placement and repair. That
commit lets the merge compare both versions of each heap's head in parallel
and select late with its own pop flags, orders the horizon minimum by a 24-bit
serial compare with a first stage of pairs, compares the heap's macro read keys
straight from the pins, and sets ``CHANNELS`` to 24. Placed without repair the
worst slack was -314.0 ps, worse than the -22.0 ps that the same RTL changes
gave at 32 channels, because the horizon array write path and the admission
logic placed differently. Repair recovered it in one pass.

.. code-block:: text

   repair: placed               wns  -314.0 ps  tns  -114003.3 ps  slvt  0.0%
   repair: repair_design        wns  -439.3 ps  tns  -432874.5 ps  slvt  0.0%
   repair: repair_timing        wns    20.5 ps  tns        0.0 ps  slvt  0.6%
   repair: legalized            wns    12.9 ps  tns        0.0 ps  slvt  0.6%

The worst paths after repair are the horizon array's forwarding of a
back-to-back update into the row write, and the heap's level-1 index into the
after-operation head.

.. code-block:: text

   horizon.forward/QN                        horizon.row[275]/D             +12.9
   group[3].heap.flop_level[1].self_index/QN group[3].heap.after_entry[141]/D +14.8
   group[1].heap.next_insert[2]/QN           group[1].heap.stage[5].carry[23]/D +17.0

The following table compares the run with run p3.

======================  ==================  ==================
Figure                  p3 (32 channels)    p4 (24 channels)
======================  ==================  ==================
WNS after repair        +12.4 ps            +12.9 ps
TNS after repair        0.0 ns              0.0 ns
Hold (ideal clocks)     +26.4 ps            +29.9 ps
Cells after synthesis   81,549              76,086
Cells after repair      83,480              77,639
Cell area after repair  11,864 µm²          11,364 µm²
Core                    308.9 x 154.4 µm    305.0 x 152.8 µm
Utilization             54.9%               55.1%
SLVT share of cells     1.0%                0.6%
Overflow                0                   0
======================  ==================  ==================

Not checked in this run: the fast corner, the clock tree, routing, the shift
mode and scan stitching. Both runs keep a setup margin of only about 13 ps at
placement, with wire and clock estimates that routing and the tree will move.
