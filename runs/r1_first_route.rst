=====================================================
Run r1: first detailed route, stopped in its 2nd pass
=====================================================

Run r1 routed the first-pass design (the RTL of commit ``5367037``, before the
last fixes and the freeze) in detail, after its clock trees and global route.
Global routing used the same adjustment of 0.25 on every layer from M2 to M7
that placement used, and reached no overflow, with setup at +3.7 ps (SS) and
hold at +5.0 ps (FF) after repair.

The first pass of the detailed router took 80 minutes on 8 threads and ended
with 38,580 markers, two thirds of them on M2, at a peak of 35 GB.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   2349      0    503      0    266
   Metal Spacing      120      0    910      0   2427      0    774
   Recheck             16      0   4512      0   2924      0    811
   Short                0      1   3839    180   1118     14    769
   eolKeepOut           0      0  12045      0   1698      0   1337
   [INFO DRT-0267] cpu time = 10:12:41, elapsed time = 01:19:55, memory = 32966.73 (MB), peak = 35058.99 (MB)

The second pass had covered 10% in 15 minutes, which put the run at several
hours, so it was stopped. M2 carries the pin access of every cell, and the
global router had planned 418,000 tracks of demand on it at the same
adjustment as the upper layers. The fix was to reserve more of the lower
layers in global routing: 0.6 on M2, 0.45 on M3 and 0.2 on M4 to M7. On the
same design this took the M2 demand from 418,000 to 236,000 with no overflow,
and setup after repair from +3.7 to -1.4 ps (TNS -1.8 ps), hold +4.1 ps. Run
f1 uses these adjustments. No detailed route has finished with them yet.

The following table compares the two global routes of this design.

=======================  ==============  ==============
Figure                   0.25 on M2-M7   0.6/0.45/0.2
=======================  ==============  ==============
M2 demand (tracks)       418,000         236,000
Overflow                 0               0
Setup WNS after repair   +3.7 ps         -1.4 ps
Hold WNS (FF)            +5.0 ps         +4.1 ps
Cells                    86,904          87,058
Global route run time    2,015 s         about 1,950 s
=======================  ==============  ==============

The tree of this design also decided two settings. The first tree clocked the
clock gates about 290 ps ahead of their flops, which left -390 ps after the
tree. Each gate is now copied until a copy drives at most 24 nearby flops, in
LVT. The first hold repair inserted 17,388 buffers, 12,848 of them on scan
hops between flops of different clock leaves. Regrouping each chain by clock
leaf after the tree and a hold margin of 8 ps instead of 15 took that to
5,882.

Not checked: the DRC count after a full route, and whether a route with the
new adjustments converges in the time that the session allows.
