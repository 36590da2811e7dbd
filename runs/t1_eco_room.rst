=====================================================
Timing room for the rotation ECO, and the clock tree
=====================================================

The rotation ECO adds a two-bit pointer to the tie input of the merge tree's
compare-select nodes. To size that change, the merge decision paths and the
``core_clk`` tree were timed on the routed database of run f2 after its hold
ECO (``eco/tms.odb``) with its extracted parasitics (``eco/extracted.spef``).
Each OpenROAD session read one corner on 2 threads, with propagated clocks and
the functional constraints of commit ``e49254a``. These sessions read setup at
+9.0 ps at SS, hold at +10.9 ps at SS and hold at -0.7 ps at FF, which are the
figures of the ECO stage of run f2. The tracing and timing scripts are not
kept in the repository.

1. Merge decision paths
=======================

Cell names are flat after synthesis, so the decision logic was traced in the
netlist. It is taken as the combinational cells that lie in the fan-in of the
four ``merge.node_*_stay`` flops and in the fan-out of the head key registers
(``root_entry`` and ``after_entry`` of each heap, 192 flops) or of the tie and
valid registers (``ins_valid``, ``idle``, ``after_valid``, ``after_select`` and
the stay flops, 20 flops). That gives 1,937 cells, which hold the 18 serial
compares of the six ``tms_merge_node`` instances, the eligibility compares
against ``hmin_key`` and ``Q``, and the issue logic. The 51 endpoints that
depend on the decision are listed by class in the following table, with their
setup slack at SS.

================================================  =====  ==========  ===========
Endpoint                                          Count  Worst (ps)  Median (ps)
================================================  =====  ==========  ===========
``dtime.egress_low_stage.in_value[23:0]``         24     +71.3       +119.4
``group[g].heap.insert_hold``                     4      +81.9       +100.7
``group[g].bank.read_en``                         4      +93.8       +99.2
``group[g].slots.free``                           4      +98.3       +127.2
``egress.credits[2:0]``                           3      +98.4       +110.8
``group[g].heap.root_gate.gate_split1/ENA``       4      +104.0      +236.6
``merge.node_*_stay``                             4      +109.0      +111.8
``group[g].heap.root_gate.gate/ENA``              4      +125.7      +208.4
================================================  =====  ==========  ===========

The other endpoints reached through these cells (heap stage carries, slot maps
and others) are fed through shared head-key buffers and have at least +156 ps.
The slack of the 51 decision endpoints is spread as the following histogram
shows. 38 of them lie below +130 ps.

===============  =========
Slack (ps)       Endpoints
===============  =========
+70 to +80       1
+80 to +90       4
+90 to +100      6
+100 to +110     7
+110 to +120     11
+120 to +130     9
+130 to +140     4
+140 to +150     2
+150 to +160     1
+180 to +290     7
===============  =========

The worst path runs from a head key of heap 1 to the issued key. It takes 24
logic levels, the ripple compare and then the winner and issue-key select.
Three of its drivers are weak, and each can be resized cheaply if the ECO
needs room.

.. code-block:: text

   Startpoint: group[1].heap.root_entry[14]$_DFF_P_
   Endpoint: dtime.egress_low_stage.in_value[23]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
                         457.4  457.4   clock network delay (propagated)
       10   11.6  147.1   84.2  625.8 ^ _072088_/Y (INVx1_ASAP7_75t_L)
       27   25.9  168.9   81.6 1312.2 ^ place4200/Y (BUFx2_ASAP7_75t_L)
        1   15.1  197.7   86.4 1461.7 ^ _131621_/Y (AO21x1_ASAP7_75t_L)
                               71.3   slack (MET)

The pointer enters where the tie is decided. ``group[3].heap.ins_valid`` goes
through an INVx1 into the AND3x1 that forms the ``right_wins_tie`` borrow into
bit 0, and the MAJx2 borrow chain follows it. From that input the slack is
+74.3 ps to ``egress_low_stage``, +81.9 ps to ``insert_hold`` and +93.8 ps to
``bank.read_en``. A pointer decode adds about one gate level at that AND3,
which costs 25 to 45 ps at SS for the cells of this path, and should leave
about 30 to 50 ps. This is an estimate, because no ECO netlist was timed.

Part of this slack is already lost to clock skew. The heads are clocked behind
the heap root clock gates (457.4 ps at ``group[1].heap.root_entry[14]``),
while the decision flops are ungated (428 to 442 ps). The worst path loses
29.6 ps this way, and the tie-input path 14 ps.

The read address of the payload banks, one cycle after the decision, is not
tight. From ``bank.read_en`` and ``egress.read_slot`` to the macros'
``addr_in`` pins, setup has +427.7 ps, and hold from ``read_slot`` has
+67.4 ps at SS. Hold at FF through the decision cells is at worst +25.2 ps, on
heap stage carries through shared key wires, and every decision endpoint has
more than +51 ps.

2. Room in the layout
=====================

The decision cells are placed around a median of (196.6, 139.7) µm, and
their 10th to 90th percentiles span x 189.2 to 206.6 µm and y 125.4 to
151.1 µm. The whole set spans x 150.3 to 258.0 µm, because the eligibility
compares sit near the head registers of each heap. This is in the north band, about 40 µm east of the
core centre line (x 157.7 µm), between the west and east payload halves. The
flops around the cells are listed in the following table.

=====================================  ==============  ==============
Flops                                  x (µm)          y (µm)
=====================================  ==============  ==============
``merge.node_*_stay`` (4)              190.1 to 198.9  140.1 to 140.9
``group[g].bank.read_en`` (4)          189.3 to 199.0  120.4 to 140.1
``group[g].heap.insert_hold`` (4)      184.1 to 236.9  123.4 to 140.9
``egress.credits`` (3)                 186.7 to 188.2  153.6 to 155.0
``ins_valid`` and ``idle`` (8)         149 to 250      123 to 134
=====================================  ==============  ==============

The free sites around the median were counted on ``eco/tms.odb``, before
filler insertion, and are given in the following table. No placement blockage
lies in these windows.

=============  =========  ======  ==========
Window         Row sites  Free    Utilization
=============  =========  ======  ==========
±5 µm          6,858      4,118   39.9%
±10 µm         27,434     16,465  40.0%
±15 µm         61,728     36,326  41.2%
±20 µm         98,203     56,811  42.1%
=============  =========  ======  ==========

Within ±10 µm, 16,163 of the free sites are in whole gaps: 193 gaps of at
least 25 sites (the width of an SDFHx1), 410 of 10 to 24 sites, 278 of 5 to
9, 104 of 3 or 4 and 122 of 1 or 2. About 100 gates of 6 to 9 sites (AO21x1
is 6, AO22x1 is 9) and two SDFHx1 take 650 to 950 sites, which is 4 to 6% of
the free sites within 10 µm. The change can therefore be placed without moving
a cell, and the limit of 300 added or moved cells covers the roughly 102 new
cells and a resize of the three weak drivers above.

The stay flops hang on ``clknet_leaf_184_core_clk_regs`` (a BUFx12 at 191.6,
143.9 µm), which drives 24 sinks. 321 of the 323 leaves of the register tree
drive 24 sinks, which is the cluster size of the tree. The two with room,
leaf 288 with 16 sinks at (214.5, 8.4) µm and leaf 323 with 13 sinks at
(97.1, 48.9) µm, lie far south of the merge cells. The two pointer flops will
therefore join a leaf near the merge cells, such as leaf 184, and take it to
25 or 26 sinks.

3. Clock tree spread
====================

The spread of ``core_clk`` recorded for run f2 rests on estimated parasitics,
because ``make check-figures`` leaves ``FIGURES_SPEF`` empty. The following
table compares ``scripts/design_figures.tcl`` run on ``final/tms.odb`` without
and with the extracted SPEF, and the arrivals at FF on the extracted SPEF.

=================================  ===========  ===========  ========  =========
Parasitics                         Latency min  Latency max  Spread    Early min
=================================  ===========  ===========  ========  =========
Estimated, SS (as recorded)        423.7 ps     533.1 ps     109.5 ps  369.3 ps
Extracted, SS                      392.4 ps     503.5 ps     111.0 ps  340.4 ps
Extracted, FF                      245.6 ps     303.7 ps     58.1 ps   215.4 ps
=================================  ===========  ===========  ========  =========

The late arrivals at the 13,655 sinks at SS are listed by clock group in the
following table. A sink belongs to the first clock gate above it, and flops
with only buffers above them are ungated.

==================================================  =====  =====  ======  =====
Clock group                                         Sinks  Min    Median  Max
==================================================  =====  =====  ======  =====
Flops, no clock gate                                7,732  400.5  439.9   460.0
Macro clock pins                                    40     395.0  451.9   477.5
Flops under a clock gate                            5,883  392.4  458.2   503.5
``horizon.row_entry[].gate`` (48 copies)            1,152  411.0  446.0   468.8
``ingress.buffer_entry[].gate`` (32)                576    392.4  450.5   475.2
``group[].heap.root_gate`` (8)                      152    415.9  456.3   461.1
``egress.skid_entry[].gate`` (48)                   840    411.5  461.3   478.5
``group[].heap.flop_level[].node[].gate`` (128)     2,640  412.5  461.3   481.0
``dtime.step_gate`` (11)                            195    441.4  463.0   501.3
``egress.out_gate`` (16)                            280    407.8  467.6   474.9
``egress.sent_gate`` (2)                            48     462.8  483.4   503.5
==================================================  =====  =====  ======  =====

By unit, the median arrivals at SS lie between 435 and 462 ps, as the
following table shows (in ps). The macro clock pins are counted with their
heap or bank.

=========================================  =====  ==============  ==============
Unit                                       Sinks  Median          Min to max
=========================================  =====  ==============  ==============
``slots``, groups 0 to 3                   1,144  435.2 to 450.6  425.7 to 460.0
``dtime``                                  1,089  436.8           407.8 to 501.3
``merge``                                  4      439.6           439.2 to 440.3
Heaps 0 to 3                               6,112  442.2 to 448.9  395.0 to 481.0
``ingress``                                932    443.5           392.4 to 475.2
``horizon``                                2,710  445.9           411.0 to 468.8
Banks 0 to 3                               12     452.7 to 458.7  428.6 to 460.8
``egress``                                 860    462.2           411.5 to 503.5
Top level, ``regs``, ``ahb``, core reset   792    440.5 to 444.4  406.5 to 501.3
=========================================  =====  ==============  ==============

The late tail at or above 480 ps holds 66 sinks: 37 under ``dtime.step_gate``
(``dtime_value`` among them), 24 under ``egress.sent_gate`` and 5 heap node
flops. The early tail below 410 ps holds 89 sinks, among them 67 under copies
of the ``ingress.buffer_entry`` gate (``buffer_pending`` among them), 18
``egress.out_gate`` flops in ``dtime``, and three heap macro clock pins: the
level 7 ``rclk`` of group 0 at 395.6 ps, the level 7 ``wclk`` of group 1 at
395.0 ps and the level 5 ``wclk`` of group 2 at 397.1 ps.

4. Effect of the spread on the worst paths
==========================================

For each of the worst 50 paths, the skew was taken as the capture arrival
less the launch arrival, both late for setup and both early for hold, so that
the 5% derate is not counted as skew. The slack with that skew removed keeps
derate and CRPR as they are. The result is given in the following table.

===========  ==============  ===============  ==============  ==============
Check        Paths helped /  Skew range (ps)  Worst slack as  Worst slack
             hurt                             timed (ps)      without skew
===========  ==============  ===============  ==============  ==============
Setup, SS    32 / 18         -37.1 to +68.7   +9.0            -46.9
Hold, FF     15 / 35         -10.4 to +22.3   -0.7            -9.5
Hold, SS     4 / 46          -10.8 to +58.3   +10.9           +2.0
===========  ==============  ===============  ==============  ==============

The spread helps setup. The level 7 read of heap 0 is clocked at 395.6 ps and
its level 6 write at 464.3 ps, which gives that loop +68.7 ps of useful skew.
The worst path, from ``buffer_pending[24]`` to the write data of the low
payload macro of group 1, gets +25.7 ps.

.. code-block:: text

     slack  launch    capt    skew  no-skew  start -> end
       9.0   434.6   460.3   +25.7    -16.7  buffer_pending[24]$_SDFF_PP0_ -> group[1].bank.low.macro/wd_in[19]  [root | root]
      16.6   447.6   410.5   -37.1     53.7  group[3].heap.ram_level[7].large_ram.memory. -> group[3].heap.ram_level[6].medium_ram.memory.ram/wdata_in[7]  [root | root]
      21.8   395.6   464.3   +68.7    -46.9  group[0].heap.ram_level[7].large_ram.memory. -> group[0].heap.ram_level[6].medium_ram.memory.ram/wdata_in[6]  [root | root]
   skew helps on 32 paths and hurts on 18; worst slack as timed 9.0, with the skew taken out -46.9 (same arrival type at both ends; derate and CRPR left as they are)

It hurts setup in two places. The level 6 ``wclk`` of group 3 comes 37.1 ps
early for the path from level 7 (+16.6 ps), and the paths from
``egress.latest_sent``, behind ``sent_gate`` at 464.8 ps, to
``horizon.lookup_current`` lose 16 to 23 ps (+27.9 ps).

Hold at FF loses a few picoseconds. The three endpoints that fail (-0.7, -0.6
and -0.2 ps) are captured under the ``horizon.row_entry`` and
``ingress.buffer_entry`` gates and lose 3.3, 16.4 and 3.2 ps to skew, so each
would pass without it. An even tree would, however, move the worst hold to
the level 7 write data of group 2 (-9.5 ps) and the worst setup to -46.9 ps.
The decision paths of section 1 lose 15 to 30 ps to skew, because the gated
heads launch late and the ungated decision flops capture early, and still
keep +71.3 ps.

5. Decision
===========

The tree is kept as built, and it is frozen for the ECO revision. Its spread
carries the worst setup paths, which are the heap macro loops and the bank
write data, and it costs hold at most 16.4 ps at a few gated captures, where
delay cells or a Vt swap on those endpoints cost less than a rebalanced tree.
The one local change that the figures suggest is a later level 6 ``wclk`` of
group 3, which arrives 37.1 ps early on a path that still has +16.6 ps. It was
not made.

The ECO is expected to close within the 300-cell limit without room being
made in the base layout. This rests on the estimate of one added gate level
at the tie input, and has not been shown on a trial netlist.

6. Not checked
==============

- No ECO netlist was synthesized or timed, so the pointer's delay and its gate
  count are estimates.
- The slew and latency of a clock leaf taken to 25 or 26 sinks, and the scan
  chain that the pointer flops join.
- Whether the fillers of the final database in the free gaps count as moved
  cells under the ``[frozen]`` table of the ECO sign-off.
- Hold of the read address at FF. The +67.4 ps is the SS figure.
- The shift mode and the ``fabric_clk`` tree.
- The worst 50 setup paths at FF include 28 with a port at one end, which
  were left out of the skew count.
