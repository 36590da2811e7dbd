=====================================
Run p1: first placement of the RTL
=====================================

The first run of the whole RTL through global placement had no timing repair,
only the buffers that synthesis and placement put in. The RTL was the working
tree shortly before commit ``2635a0b``. The floorplan placed as planned, with
the payload macros in the west and east thirds, the heap macros in the centre
strip and no global-route overflow.

The worst paths all ended in the first stage of the horizon minimum, where
four 48-bit horizons are compared in all pairs at once and one is selected.

.. code-block:: text

   horizon.row[711]/QN   horizon.stage1[3].minimum.min_value[43]/D   -506.4
   horizon.row[711]/QN   horizon.stage1[3].minimum.min_value[45]/D   -503.0
   ahb.cross_word[1]/QN  regs.status_read_q[5]/D (max delay 1.25 ns) +499.8

The horizon rows sit in the north-west corner, but each first-stage group reads
four rows spread over the array, so wire delay adds to six 48-bit comparators
and a four-way select in one cycle.

======================  ============
Figure                  p1
======================  ============
WNS                     -506.4 ps
TNS                     -588.7 ns
Hold (ideal clocks)     +33.3 ps
Overflow                0
Cells                   85,655
Cell area               12,025 µm²
Core                    310.2 x 155.5 µm
======================  ============

In run p2 the same horizon paths stood at about -77 ps. Both the RTL and the
placement settings (buffers from synthesis removed first, nets weighted once
for timing) changed between the two runs, so the gain is not credited to
either alone. Timing repair was not part of this run, so its slack is not
comparable with run p3.
