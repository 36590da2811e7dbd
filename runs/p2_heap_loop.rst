=====================================
Run p2: placement after the RTL fixes
=====================================

Run p2 took the RTL of the working tree at 01:12, while the changes of commit
``2bb3371`` (late-data hold, insert hold for replaces, clock-gated heap node
flops) were being made,
through global placement, again without timing repair. The horizon minimum no
longer led. The worst path was the read-compare-write loop of heap 3 at level
5, which the plan names as the tightest loop of the block.

.. code-block:: text

   group[3].heap.ram_level[5]...ram/rdata_out[18]  ...ram/wdata_in[34]              -188.8
   group[3].heap.ram_level[5]...ram/rdata_out[18]  ram_level[5].last_write_used[34] -186.1
   group[3].bank.read_en/QN                        group[2].slots.occupancy[8]/D    -160.9
   header_time[1]                                  dtime.far_limit[46]/D            -108.6

The loop runs from the macro's read data through the write bypass and a 24-bit
serial compare to the macro's write data. Synthesis mapped the compare as a
ripple chain, and its select drives 76 loads with the cells left at minimum
size. The merge decision, which fans out from one register to the slot
registers, the credit count and the occupancy counters, came next.

======================  ============  ============
Figure                  p1            p2
======================  ============  ============
WNS                     -506.4 ps     -188.8 ps
TNS                     -588.7 ns     -27.9 ns
Hold (ideal clocks)     +33.3 ps      +26.4 ps
Overflow                0             0
Cells                   85,655        81,003
Cell area               12,025 µm²    11,689 µm²
======================  ============  ============

Both leading paths are fan-out and sizing problems that repair after placement
addresses, so a repair stage was added before further RTL work (run p3).
