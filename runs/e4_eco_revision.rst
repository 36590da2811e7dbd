=================================================================
Run e4: the ECO revision with repeaters on long isolation nets
=================================================================

Run e4 makes the ECO revision (rotating tie priority, specification section
18) again with ``make revision VARIANT=eco`` on 8 threads on run f5's final
database, with the scripts of commit ``03104ff``. It replaces run e3
(``e3_eco_revision.rst``), whose final database had one pin over the slew
limit, and unlike e3 every step ran in the order of the Makefile, with no
step run by hand. The RTL is the base RTL of commit ``982c290`` with
``eco/rotating_ties.patch``; the patch (181 gates and 2 flops added, 39 gates
removed) is the one of run e3. Macros, clock tree and power grid come from
run f5 unchanged.

1. Cause and fix
================

In run e3, an isolation buffer (BUFx4f) beside its start net's driver in the
west band, at x = 22 µm, drove one wire to new gates near x = 191 µm. The
repair of the placement step read that net on placement parasitics under the
slew limit and left it whole; routed and extracted, the far pin
``eco_patch_122/B`` had 336.5 ps against 320 ps. Wire delay, and with it the
slew at the far end, grows with the square of the length, so a faster driver
alone could not bring it under: moving the buffer to SLVT took the pin only
from 345.5 to 336.5 ps in run e3.

The placement step now puts a repeater (BUFx4f) half way between the
isolation buffer and the median of its loads where those loads stand over
100 µm from the driver (``isolation_repeat_reach`` in ``flow/revision.tcl``,
commit ``03104ff``). Each half then carries about a quarter of the wire
delay of the whole. Two of the six isolation nets get one:

.. code-block:: text

   revision: repeater 1 at (105.6, 146.3) um, loads up to 176.1 um from the driver
   revision: repeater 2 at (106.9, 146.3) um, loads up to 177.7 um from the driver
   revision: 6 start nets buffered towards new cells, 2 with a repeater

2. Placement, route and timing
==============================

=============================================  ==============  ==============
Item                                           Run e3          Run e4
=============================================  ==============  ==============
Cells added                                    189             191
Isolation buffers / repeaters                  6 / 0           6 / 2
Setup of the patch's paths at SS, placement    +31.6           +31.6
Fillers cleared                                14,701          15,089
Nets routed, round 1 / round 2                 458 / 490       460 / 492
Markers after round 1 / round 2                45 / 0          51 / 0
Route time (s)                                 4,499           3,921
Peak memory of the route step (GB)             37.8            37.8
New gates moved to a faster Vt                 7 + 1 (slew)    5
Setup at SS, ``func``, extracted (ps)          +3.9            +2.5
Hold at FF / SS, extracted (ps)                +3.2 / +11.8    +3.2 / +11.2
Pins over 0.32 ns of slew, own report          1               0
=============================================  ==============  ==============

Round 1's 51 markers lay round the new cells near x = 190 to 200 µm: 21
shorts, 16 end-of-line keep-outs, 12 corner spacings and 2 end-of-line
spacings, 39 on M2, 11 on M4 and 1 on M3. Round 2 routed the 492 nets of
those markers again, with the 2,845 nets that have metal within 2 µm of a
marker left free, and ended with 0 markers. The figures of both runs come
from ``build/eco/revision/summary.txt`` and the logs of the revision steps.

On extracted wires, before its repair, the timing step read -20.6 ps of
setup at SS; moving five new gates with negative slack to a faster Vt
brought it to +2.5 ps, and no new driver had a pin over the slew limit. The
worst path is the one of run e3, from ``group[2].heap.root_entry[14]``
through the merge decision to ``dtime.egress_low_stage.in_value[4]``.

3. Sign-off
===========

Sign-off run s12, ``signoff run signoff/tms.toml -D variant=eco --release``
on e4's final database, alone on the machine (``runs/signoff_s12.txt``),
ended in SIGNOFF FAIL: 28 checks passed, and ``ir`` and ``rtl`` failed. A
release run counts the open ``ir`` rows of ``signoff/pending`` as failures.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 548 s
   PASS  electrical   13 of 13 items passed, 2233 s
   PASS  slack        36 of 36 items passed, 2238 s
   FAIL  ir           0 of 2 items passed, 3289 s
   FAIL  rtl          4 of 6 items passed, 3372 s
           fail registers: 2928 of 13767 registers' next states differ from the RTL: ...
           fail macros: 1104 of 3120 macro inputs differ from the RTL: ...
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s

The worst slew is now 287.3 ps at SS, on a base cell's pin, and the goal
counts 191 cells added and moved against 300. ``record`` compared the figures
with s10's record on run e3, and all 29 lay within 2%. ``make
check-eco-frozen`` found the macros and the power grid unchanged, ``make
check-scan-flush`` flushed all 16 chains (chain 10 with 913 flops), and
``make check-figures`` read 57.00% utilization and 0.42% SLVT cells.

``rtl`` failed in s12 as in s10: 40 minutes after its first read the check
read the RTL again, optimised, which leaves 18 of the RTL's registers
without a partner, and reported 2,928 registers as different, in the
ingress and the heaps as well as the merge unit. Run alone on the same
database, ``--only rtl`` passed 7 of 7 items in 737 s (s12-rtl, at the end
of ``runs/signoff_s12.txt``), with 38 of 44,850 compare points on random
cycles.

Sign-off run s14, ``signoff run signoff/tms.toml -D variant=eco --record`` on
the same database (``runs/signoff_s14.txt``), ended in SIGNOFF OPEN: 28
checks passed, ``rtl`` among them (7 of 7, one read of the RTL), and only
``ir`` failed, on the two ``limit:`` rows of ``signoff/pending``. Its figures
are the ECO revision's rows of ``runs/signoff.csv``. Two ``tool:`` rows for
``rtl``, written after s12, had nothing failing under them in s14 and were
removed. What makes the check take the second read in some whole runs and
not in others was not found.

4. Not checked
==============

- The repeat reach of 100 µm is a setting, not a measured edge. In run e3
  the two isolation nets whose loads stood 176 and 178 µm from the driver
  gave one pin over the limit, and the four within 100 µm none; no net
  between 100 and 176 µm has been routed without a repeater.
- The placement sweeps of the new cells do not settle (about 100 of them
  move in each of the six sweeps), as in run e3; the sweep count is a
  setting, and the result repeats at a fixed thread count.
