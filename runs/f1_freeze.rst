==========================================================
Run f1: frozen RTL through the clock tree and global route
==========================================================

Run f1 took the frozen RTL (commit ``b226018``) through every stage up to
global routing with the scripts of commit ``afd77a2``, in the fixed outline of
306.828 x 153.360 µm. It is the first run of the design with stitched scan
chains, built clock trees and global routes. Detailed routing was not started
in this run, because its first pass takes about 80 minutes and 35 GB (run r1).

The stages and their results are listed below. Setup is at SS and hold at FF,
both with 5% derates and the limits' uncertainties, and from the tree on with
propagated clocks and estimated parasitics.

.. code-block:: text

   repair: placed               wns  -240.4 ps  tns  -109552.0 ps
   repair: legalized            wns    -5.2 ps  tns      -37.3 ps
   cts: 92 clock gates, 201 copies added
   cts: chains regrouped, 1435 hops between leaves
   cts: tree_built           wns  -108.2 ps  tns   -13066.4 ps  hold   -62.9 ps
   cts: legalized            wns     1.0 ps  tns        0.0 ps  hold     7.3 ps
   groute: routed               wns   -96.9 ps  tns   -11948.1 ps  hold    -8.3 ps
   groute: repaired             wns     2.3 ps  tns        0.0 ps  hold     5.0 ps

The worst setup paths after global routing run from one heap macro's read
data into the next level's write data, through the level's compare and
select, and from the egress register of the largest time sent into the
horizon lookup.

.. code-block:: text

   group[0]...ram_level[7]...ram/rdata_out[14]  group[0]...ram_level[6]...ram/wdata_in[6]  2.3
   group[1]...ram_level[5]...ram/rdata_out[18]  group[1]...ram_level[4]...ram/wdata_in[7]  5.1
   egress.latest_sent[31]/QN                    horizon.lookup_current[30]/D             6.2

The following table gives the figures at each stage.

=======================  ==========  ==========  ==========  ==========
Figure                   Repair      Tree        Global      Run time
                                                 route
=======================  ==========  ==========  ==========  ==========
Setup WNS (SS)           -5.2 ps     +1.0 ps     +2.3 ps
Setup TNS (SS)           -37.3 ps    0.0         0.0
Hold WNS (FF)            -           +7.3 ps     +5.0 ps
Cells                    -           87,340      87,488
SLVT share of cells      0.6%        0.9%        1.0%
Overflow                                         0
Stage run time           216 s       662 s       1,249 s
=======================  ==========  ==========  ==========  ==========

Hold at the repair stage is measured with ideal clocks at SS only (+35.0 ps)
and is not comparable. Cells include taps, end caps, tree and hold buffers.
The tree added 201 clock gate copies, so that no gate drives more than 24
flops, and the hold repair at the tree left 63 endpoints to the repair at
global route, most of them on payload macro write data.

The scan flush simulation (``make check-scan-flush FLUSH_STAGE=chains``) ran
on the chains database of the same RTL built again with the scripts of commit
``afd77a2``, in which the chain port buffers are connected to the supplies.
Every chain passed, in the order of the chains stage. The order after the
tree's regrouping has not been flushed yet.

.. code-block:: text

   chain  clock       length  inverted  compared  mismatches  first  verdict
       0    core_clk     907         1        64           0     -1  pass
       1    core_clk     908         0        64           0     -1  pass
      ...
      15  fabric_clk      98         0        64           0     -1  pass
   scan_flush: all 16 chains passed

Not checked in this run: detailed routing and its DRC count, extracted
parasitics, the shift mode (the flow times ``func`` with ``scan_en`` free), the
hand-off views and the sign-off command. The chain port buffers of this run
were left without supply connections, which the floorplan check reports; the
chains stage connects them from commit ``afd77a2`` on. The layout picture
``tms_groute.png`` was drawn from this run's global-route database by
``flow/picture.py``.
