================================================
Run ir2: static IR drop at the heap strip
================================================

Sign-off run s1 read a static drop of 10.2% on both rails against the 2%
limit, at the heap macros on the south edge, while run ir1 had estimated
1.87% and 1.99% on the same grid. Run ir2 found the cause on the databases of
run f2, rebuilt the grid around the heap macros, and made the grid-stage
estimate read the same load and the same feed as sign-off. The grid and
ir_grid changes are those of the working tree on top of commit ``e49254a``.

1. Cause
========

The drop map of s1 (``ir/VDD.voltage.csv``) has its maximum on the level 5
and level 4 heap macros of every group, with 44 to 72 mV at the macros
against 3 to 15 mV over most of the core. A run of the IR check alone on the
f2 database gave the same figures in 20 minutes (1,196 s in the check).

.. code-block:: text

   signoff run signoff/tms.toml -D variant=base --only ir --out build/ir-so1
   fail drop/VDD: 10.235 % (at most 2), 71.6 mV at group[3].heap.ram_level[5].small_ram.memory.ram (188.214, 10.704)
   fail drop/VSS: 10.179 % (at most 2), 71.3 mV at group[1].heap.ram_level[5].small_ram.memory.ram (133.334, 9.936)
   note: static, with ideal supplies: VDD at the 56 points of power.sources; VSS at the 56 points of power.sources

Three things add up to it.

The load is about twice the plan, and five times the plan at the heap
macros. Sign-off adds the stated macro figure to each macro's Liberty power
on the workload. The fakeregfile views carry a clock-pin energy that gives
4.45 to 4.47 mW per heap macro on the workload, so each heap macro draws
5.47 mW, not 1.0 mW. Each payload macro draws 5.85 mW (2.35 mW Liberty and
3.5 mW stated). The block total is 161.9 mW, of which 134.1 mW are macros,
against the 83.9 mW of run ir1. The 16 heap macros alone put 87 mW into the
heap strip, which is about 110 x 62 µm.

The heap macros were joined to the grid by a thin path. Each 6.08 µm wide
level 4 or level 5 macro had one M5 strap of each rail (0.12 µm at a
5.4 µm pitch), so 11 V4 vias of 2 cuts reached its M4 supply rails, and 3
V5 vias of 2 cuts took its whole current up to M6. The core M7 straps (5%
of the area for each rail) missed the group 1 heap column for VDD, and no
VDD M9 strap crossed it. The drop between such a macro and the rows beside
it was about 28 mV in s1 (71.6 mV at the group 3 level 5 macro, 43 mV at the
filler at 176.1, 3.0 µm).

The rest is in the M8 and M9 mesh between the bumps and the heap strip. The
bump rails alternate on a 50 µm array, so each heap column lies 50 µm or more
from the nearest bumps of one rail. The group 1 column (x 130 to 136 µm) lies
under a VDD site, and its nearest VSS sites are at (82.7, 28.8),
(182.7, 28.8) and (132.7, 78.8) µm. The group 3 column (x 185 to 191 µm) lies
under a VSS site in the same way. M8 and M9 straps of 1.6 µm at a 10.8 µm
pitch covered 15% of the area for each rail. The rows in the 13 µm channels
between the heap macros are fed by two M5 strap pairs with M2 to M5 stacks,
and their cells draw only 7.2 mW, so they are not a cause. With every M9
strap fed (no bump model), the drop below M9 on a trial grid was 0.43%.

Run ir1 missed all of this because it loaded each heap macro with 1.0 mW and
fed each bump as a 16 µm patch.

2. Fix
======

The heap macros get a grid of their own, found by the floorplan's heap
pattern, with M5 and M6 straps at a 1.08 µm pitch and M7 straps at 2.16 µm,
tied down to the macro's M4 rails and up to the core M8 straps. Each level 4
or level 5 macro now has 50 to 55 V4 vias and 75 V5 vias for each rail. The
payload macros keep their M5 straps. M8 and M9, which carry no signals, are
filled to the deck's limits: 2 µm straps with 1 µm between them, at a 6 µm
pitch. The old 0.8 µm spacing between 1.6 µm straps broke the deck's 1 µm
spacing for wide M8 and M9 (M8.S.8 and M9.S.8), which s1 did not judge
because stock blocks break it too. The deck also stops M9 at 2 µm (M9.W.5),
which rules out wider straps under the bumps. The bump sites, their rails,
the 16 µm pad and the four points on each M9 strap under a pad are those of
s1. Every pad now covers two or three straps of its rail, so each rail has 96
feed points.

``flow/ir_grid.tcl`` now loads every macro as sign-off does (the stated
figure plus the Liberty power of s1) and the cells with the 27.7 mW of s1
(7.2 mW in the heap strip). It feeds each rail at the same points as
``signoff/power_sources.toml``, each a square of the strap's width, and sets
M8 and M9 to sign-off's 0.401 ohm a square.

3. Results
==========

The trial grids were built from the f2 pins checkpoint in their own build
folders, and the estimate ran on each. The final grid was built and checked
with the following command.

.. code-block:: text

   make grid ir-grid BUILD=build/ir-trial THREADS=1 -o build/ir-trial/pins/tms.odb
   worst drop VDD    17.61 mV   2.52 %  FAIL  (group\[3\].heap.ram_level\[5\].small_ram.memory.ram at 188.2140, 10.7040)
   worst drop VSS    18.93 mV   2.70 %  FAIL  (group\[1\].heap.ram_level\[5\].small_ram.memory.ram at 133.3340, 9.9360)

The estimate with the load of s1 is listed in the following table for the
grid of f2, the steps of the fix, and two variants that were not taken.

=================================================  ===========  ===========
Grid                                               VDD          VSS
=================================================  ===========  ===========
f2 (s1)                                            10.15%       10.12%
f2, heap macro grid at a 2.16 µm pitch             7.28%        7.14%
as above, M8 and M9 at 2 µm on a 6 µm pitch        2.76%        2.97%
as above, heap macro grid at 1.08 µm (final)       2.52%        2.70%
final, core M6 at 2.7 µm and M7 at 5.4 µm pitch    2.35%        2.53%
final, macros at the stated figures alone          0.63%        0.65%
=================================================  ===========  ===========

Doubling the core M6 and M7 straps over the whole block takes off only 0.17
percentage points, so it was not taken. With the macros at the stated 3.5 and
1.0 mW alone (44 mW) and the cells of s1, the final grid reads 0.65%, and the
worst point moves away from the heap strip. The signal layers lose little to the
final grid outside the heap macros, as the following table of supply metal
over the area shows.

=====  ==========  ===========  ===============  =================
Layer  Core, f2    Core, final  Heap strip, f2   Heap strip, final
=====  ==========  ===========  ===============  =================
M5     4.3%        7.1%         4.2%             24.0%
M6     10.8%       12.5%        11.2%            23.0%
M7     10.2%       12.2%        10.8%            25.2%
M8     30.0%       65.9%        31.2%            67.5%
M9     30.2%       66.5%        30.0%            66.8%
=====  ==========  ===========  ===============  =================

The heap strip here is the box of the heap macros (102.9 to 212.6 µm by 2.2
to 63.8 µm). Over the heap macros themselves, M5 is about 58%, M6 53% and M7
50% supply metal.

4. Agreement with sign-off
==========================

Sign-off's IR check was run on scratch copies of the f2 final database in
which the supply wires and pins were removed and the grid commands of a trial
grid script were run again. The signal routing was left as it was. The
estimate and sign-off are compared in the following table.

=========================================  ==================  ==================
Grid                                       Estimate            Sign-off
=========================================  ==================  ==================
f2                                         10.15% / 10.12%     10.235% / 10.179%
trial, M9 at 4 µm on a 10.8 µm pitch       2.46% / 2.90%       2.482% / 2.919%
final                                      2.52% / 2.70%       2.539% / 2.723%
=========================================  ==================  ==================

The estimate reads within 0.1 percentage point of sign-off, and lower by
0.02 to 0.09, on the same grid and load. Sign-off gave the following lines
for the final grid.

.. code-block:: text

   signoff run signoff/tms.toml -D variant=ir-trial --only ir --out build/ir-so2
   fail drop/VDD: 2.5394 % (at most 2), 17.8 mV at group[3].heap.ram_level[5].small_ram.memory.ram (188.214, 10.704)
   fail drop/VSS: 2.723 % (at most 2), 19.1 mV at group[1].heap.ram_level[5].small_ram.memory.ram (133.334, 9.936)
   note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 96 points of power.sources

The trial with 4 µm M9 straps breaks the deck's 2 µm maximum and was not
taken.

5. Open and not checked
=======================

The final grid does not meet the 2% limit, and the estimate carries no
margin. The mesh above the heap strip is at the deck's limits, so the rest
of the drop has to come from the load, the macro placement or the bump plan:
sign-off's heap macro load is 5.5 times the stated 1.0 mW because of the
fakeregfile views' Liberty power, and the heap columns lie half a bump pitch
from each rail's nearest bump.

The following were not checked:

- Routing on the new grid. The M5 to M7 straps over the heap macros cover
  the macros' interiors, and the macros' pins on M4 at their edges were not
  tried for access. The next flow run routes it.
- DRC and LVS of the new grid. The widths, spacings and cut pitches were
  held to the deck's rules by hand (M5 and M7 widths of odd multiples of the
  minimum, V6 and V8 cut pitches of 0.078 and 0.114 µm).
- Timing, since the supply metal changes the coupling of nets on M5 to M7.
- Current density. ASAP7 states no limit.
