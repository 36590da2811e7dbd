==============================
Tutuila-TMS release 1.0 notes
==============================

1. Release
==========

Release 1.0 of Tutuila-TMS is the commit tagged ``v1.0``. It holds both
revisions of the block, built from one repository: the base revision, whose
merge tree breaks equal-time ties by the lower heap index, and the ECO
revision, which rotates that priority among the four heaps with a two-bit
pointer (Tutuila-TMS specification, sections 17 and 18). The README of the
tagged commit gives the figures of both, each with the run behind it.

The base revision's final database is run f5, built with ``make final`` from
an empty build folder with the scripts of commit ``0642a71``. The ECO
revision's final database is run e4, built with ``make revision
VARIANT=eco`` on f5's final database with the scripts of commit ``03104ff``.
The base flow's scripts have not changed since commit ``0642a71``, nor the
ECO stage's since commit ``03104ff``.

2. Sign-off
===========

The sign-off runs of the two revisions are listed in the following table.
Each is a whole ``signoff run signoff/tms.toml -D variant=<variant>`` on the
final database of its revision, s12 with ``--release`` and s14 with
``--record``. s12 and s14 had the machine to themselves; s13 shared it with
the ECO revision's views and own checks on 4 threads for its first 16
minutes. Their console reports are ``runs/signoff_s12.txt``,
``runs/signoff_s13.txt`` and ``runs/signoff_s14.txt``.

========  ==============  ============  ============================================
Revision  Final database  Sign-off run  Verdict
========  ==============  ============  ============================================
base      run f5          s13           SIGNOFF OPEN: 28 passed, ``ir`` open
eco       run e4          s14           SIGNOFF OPEN: 28 passed, ``ir`` open
eco       run e4          s12           SIGNOFF FAIL with ``--release``: ``rtl``, ``ir``
========  ==============  ============  ============================================

Neither revision is signed off with SIGNOFF PASS. In both, the two
``limit:`` rows of ``signoff/pending`` for ``ir``, the drop on VDD and on
VSS, stay open. Sign-off adds the locked macro power to each macro's Liberty
power, so it loads a heap macro with 5.47 mW where the requirements state
1.0 mW, and reads 3.27% on VDD and 3.33% on VSS against the 2% limit. At
the stated load the grid reads 0.63% and 0.67% (``make check-ir-stated`` on
run f4b, the same grid). Every other check passed in s13 and s14.

``signoff run --release`` counts an open row as a failure, so it cannot pass
while these rows stand: on the ECO revision it ended in SIGNOFF FAIL on
``ir`` and ``rtl`` with every other check passed (s12). It was not run on the
base revision.

3. Hand-off views
=================

``make views`` and ``make views VARIANT=eco`` build the views of each
revision into ``build/base/views/`` and ``build/eco/views/``: the routed
database, GDS, LEF, Liberty and SPEF at the SS and the FF corner (one
OpenROAD session a corner, with the SDC read without ``set_driving_cell``),
the final netlist, the SDC of both modes and the pin order table. The
Tutuila-TMS integration notes, section 7, describe them, and section 8 gives
how the revisions differ. No view is committed.

4. Open items
=============

The items that stay open in this release are listed below.

- Static IR drop over the limit at sign-off's macro load, as in section 2.
- ``rtl`` failed in four whole runs (s9 and s11 on the base revision, s10
  and s12 on the ECO revision) after a second, optimised read of the RTL,
  which leaves 18 of its registers without a partner, and passed in s8, s13
  and s14 and in every ``--only rtl`` run on the same databases. The cause in
  the tool was not found, so a whole run may fail it again on an unchanged
  design.
- The ECO revision's layout patch adds 181 gates and removes 39 where the
  change in the RTL is 38 gates and two flops by unit synthesis. The
  requirement of fewer than 100 gates is met by the RTL change and not by
  the layout patch; the limit of 300 cells added or moved is met (191).
- DRC was judged on 208 of the die's 512 windows of the base revision (three
  draws) and on the 103 of one draw for the ECO revision; the other windows
  were not run.
- No single ``make signoff`` from an empty build folder has built and
  signed off both revisions: run f5 was built so, and run e4 by ``make
  revision VARIANT=eco`` in the build folder that held f5.
- Hold at FF has +3.2 ps in both revisions, after a repair that aims at
  +3 ps.
- Mutants 90, 92 and 107 survive in the control unit. 92 is proved equal to
  its module and 90 changes only what the interface leaves free. 107 is seen
  only when the AHB slave takes a cut request's answer in the cycle in which
  it sees the core not ready, which unequal crossing delays allow after the
  minimum core reset, and the testbench does not reach that case.

5. Found after the release
==========================

The following was found after commit ``728e8ef`` and holds for release 1.0.

- DRC is not clean in either revision. A sign-off DRC run with another draw
  of windows (``--seed 9``) failed on rule V7.AUX.1 in the power grid that
  both revisions share: in each heap column, two VDD V7 arrays sit in a
  30 nm overlap of the heap grid's M7 straps with a core M8 strap, and their
  cuts reach 2 nm past the M8 strap. The fix changes the grid, so both
  revisions must be built again. Commit ``94dcd5c`` fixes it: the heap grids
  have no halo under their macros, and the arrays have seven rows of cuts
  inside the M8 strap. Run f9 built both revisions again with it, and seed 9
  passed on the base revision's new GDS. That layout is not the one of this
  release.
- ``make signoff-both`` has since built and signed off both revisions from
  an empty build folder in one command (runs f8 and e6), with the figures of
  this release.
