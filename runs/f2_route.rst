==============================================================
Run f2: frozen RTL through detailed routing and sign-off
==============================================================

Run f2 took the frozen RTL (commit ``b226018``) from synthesis to the GDS
and the hand-off views in ``build/base``, and then through a whole sign-off
run (s1). The stages up to detailed routing ran with the scripts of commit
``54a263e``, the ECO stage and the final stages of s1 with those of commit
``c979ba8``, and the stages from ECO on were rebuilt with those of commit
``d85d551`` (section 5). It is the first run of the design that finished
detailed routing.

1. Scan path broken by the chain regrouping
===========================================

Before the detailed route of this run was started, the sign-off logic checks
were run on the global-route database of the scripts of commit ``2451285``.
The equivalence check with the synthesised netlist failed on 91 registers of
group 0's slot allocator.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 184 s
           fail registers: 91 of 13713 registers' next states differ from the
           synthesised netlist: group[0].slots.bit_first[192], ... and 86 more

The databases written inside the clock tree stage located the change between
the macro clock buffers (equivalent) and the repair after the chain
regrouping (not equivalent). The regrouping walked back from each chain's
scan-out buffer to the old chain end, and moved the first pin of that path
to the new end. On one chain, the old end's ``QN`` net fed a slew buffer
(``load_slew11880``) that drove functional loads as well as the scan-out
path, so the buffer's input was moved to the new chain end. The walk now
stops at the first net with other loads. With that fix the equivalence check
passes on the tree database, and the timing after the stage is unchanged.
The detailed route of that first attempt was stopped in its first pass.

2. Tree, global route and detailed route
========================================

With the fix, the tree and global route gave the figures of run f1 within a
few picoseconds. Detailed routing with the raised layer adjustments (M2 0.6,
M3 0.45, M4 to M7 0.2) finished clean after five passes, with no antenna
violation. The markers fell as follows, most of them on M2 in the first
pass (8,028 end-of-line keep-out markers).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22715.
   [INFO DRT-0199]   Number of violations = 2198.
   [INFO DRT-0199]   Number of violations = 1166.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   route: detailed_route 6472 s

3. Extracted timing and hold ECO
================================

The ECO stage extracts the routed database with the kit's rules and times
both corners on it. Setup at SS read +9.0 ps, 4 ps better than the
estimate, and hold at FF -6.7 ps on 23 endpoints. A first repair with hold buffers and an incremental
detailed route was stopped, because the router took up the whole design
again (1,139,628 markers at 30% of its first pass). The stage now moves the
logic cells of each failing hold path one Vt slower where their setup slack
allows, which changes no wire. 43 cells moved, and the three endpoints left
are two bare scan hops and one ingress data bit, whose paths hold no cell that
can move.

In the session that made the swaps, the timing after them read -530 ps of
setup, while a new session on the same database and parasitics read +9.0 ps.
The stage therefore reads the extracted parasitics again after each round.

.. code-block:: text

   eco: extracted            wns     9.0 ps  tns        0.0 ps  hold    -6.7 ps  slvt  0.9%
   eco: round 0, 23 hold endpoints below zero, 43 cells moved to a slower Vt
   eco: round 1, 3 hold endpoints below zero, 0 cells moved to a slower Vt
   eco: vt_swapped           wns     9.0 ps  tns        0.0 ps  hold    -0.7 ps  slvt  0.9%

The following table gives the figures at each stage. Setup is at SS and
hold at FF.

==================  ==========  ==========  ==========  ==========
Figure              Tree        Global      Extracted   After ECO
                                route
==================  ==========  ==========  ==========  ==========
Setup WNS           +1.0 ps     +5.1 ps     +9.0 ps     +9.0 ps
Hold WNS            +7.3 ps     +5.1 ps     -6.7 ps     -0.7 ps
Hold TNS            0.0         0.0         -40.3 ps    -1.5 ps
Cells               87,340      87,472      87,472      87,472
Stage run time      474 s       889 s       6,501 s     309 s
==================  ==========  ==========  ==========  ==========

The routed stage's run time is that of the detailed route, with a peak of
35.6 GB.

4. Whole sign-off run s1
========================

Sign-off run s1 is ``signoff run signoff/tms.toml -D variant=base -j 14
--record`` on the final database, GDS and netlist of this run, in both modes
at every corner. Its figures are in ``runs/signoff.csv``, and an excerpt of
its report is in ``runs/signoff_s1.txt``. The following table lists the
checks that failed and their cause, as far as it is known. Each has a row in
``signoff/pending``.

===========  ================================================================
Check        Finding
===========  ================================================================
routing      Min-area, corner, end-of-line and spacing markers on M2 to M6
             that the router had cleared. The ECO stage wrote its database
             after ``extract_parasitics``, which drops the router's patches,
             as the check's own note says.
drc          V1.M2.EN.2 (27,903), M3.S.6 (1,315), M2.S.6 (217), V1.S.3 (9)
             and M4.S.2 (4) in the 103 windows run. At the first V1.M2.EN.2
             markers, the router stacks VIA12 and VIA23 on an M1 pin, and the
             only M2 there is the vias' own pad (0.028 x 0.018 µm around a
             0.018 µm cut), as where a patch was dropped.
drc, lvs     6 M2 wires of the database are missing from the GDS. They
             came back with the patches (section 5).
ir           10.2% on VDD and 10.2% on VSS at the heap macros on the south
             edge, against 2%.
slack        Hold in ``func`` at FF misses by 0.7 ps on three endpoints, and
             in ``shift`` by up to 35.1 ps from ``scan_in`` to the first flop
             of each chain. Setup passes in both modes at every corner.
electrical   91 pins over the 0.32 ns slew limit at SS, worst 0.45 ns.
constrained  The scan ports have no delays in ``func``, where they carry false
exceptions   paths, which then match no path.
===========  ================================================================

Not checked in this run: the macros' connection to the power grid.

5. Router patches kept
======================

Sign-off run s1 noted that no wire of the final database had a patch.
``extract_parasitics`` drops the router's patches from the database that it
reads, and the ECO stage had written its database from the session that
extracted it. From commit ``d85d551``, ``flow/extract.tcl`` writes the SPEF in
an OpenROAD session of its own, and the ECO stage reads it into the routed
database as the router left it. The ECO stage gave the same timing and the
same 43 swaps on the rebuilt database.

The checks of routing, DRC and LVS were run again on the rebuilt final
database (``signoff run signoff/tms.toml -D variant=base --only
routing,drc,lvs``, run s2, report excerpt in ``runs/signoff_s2_layout.txt``).
Every routing, DRC and LVS item passed, including the 6 M2 wires that s1 had
missed in the GDS, and only the pending rows that s1 had needed failed, as
rows under which nothing fails. Those rows are removed. The whole run was not
repeated, and the deck again ran on 103 of the die's 512 windows.
