# Tutuila-TMS

Tutuila-TMS is the time-ordered message scheduler of the co-emulation host
chip. It takes 256-bit messages for up to 40 channels from the host
transaction hub, sorts them in four pipelined binary heaps (one per channel
group, the lower four levels of each in register-file macros), and releases
them to the emulator transactors in timestamp order once no older message can
still arrive. It also publishes the 48-bit design time up to which the
emulator may run. The block is one flat level, `tms`, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with 8 payload macros and 16 heap macros.

Two revisions are built from this repository. The base revision breaks
equal-timestamp ties in the merge tree by lowest heap index. The ECO revision
rotates that priority among the four heaps with a two-bit pointer. Its RTL is
the patch `eco/rotating_ties.patch`, which make applies to a copy of `rtl/`,
and its layout is a stage on the base revision's final database.
`VARIANT=base` (the default) or `VARIANT=eco` chooses the revision for make,
and `-D variant=base` or `-D variant=eco` for `signoff run`. Specification
sections 17 and 18 and interface section 13 give the difference.

![Routed design, run f9](runs/tms_final.png)

The picture shows the base revision's final database of run f9 with its
signal wires: payload macros in the west and east thirds, the four heaps'
macros in the centre strip on the south edge, and the logic in the north
band above them.

## Targets and results

The figures of this README come from run f9 (`runs/f9_signoff_both.rst`),
one `make signoff-both THREADS=8` started from an empty build folder at
commit `94dcd5c` and built with the scripts of commit `1b51caf`, which
landed before the stage that reads it. The command built the base revision
to its final database and views, ran sign-off run s20 and the base
revision's own checks, then built the ECO revision on that final database
(run e7). It was stopped before sign-off run s21, as below. Commit
`94dcd5c` changed the heap macro grids so that no V7 array of the power grid
stands in a partial overlap of an M7 and an M8 strap (the DRC miss of
release 1.0), and the layout of both revisions is new from placement on.
Run f10 (`runs/f10_views.rst`), `make views THREADS=8` from an empty
build folder, built run f9's base revision again with the same figures at
every stage, and wrote its views at commit `4475170`. Run e9
(`runs/e9_eco_revision.rst`), `make views VARIANT=eco THREADS=8` in that
build folder at commit `b557445`, built the ECO revision on run f10's final
database and wrote its views. Its rule check after the route, which had run
out of memory in runs e7 and e8, now runs in 20 µm windows. Run e9 ended
with one corner-spacing marker by that check, which sign-off's routing
check alone (s21r) also found; no whole sign-off run has judged it.

Sign-off run s20 on the base revision ended in SIGNOFF FAIL: 27 checks
passed, `ir` was open on its two `limit:` rows of `signoff/pending`, and
`record` failed on one figure, the wire length, which the new layout moved
2.36% from the value recorded for runs f5 to f8 (2% allowed). The figure was
renewed with `signoff run --only routing --record` on the same database
(s20r), as the tool's help gives for a change that moves the figures; no
whole run has read the renewed file yet. Every own check of the base
revision passed. The ECO revision's step (run e7) placed the same patch of 191 cells, but
the second round of its route ran out of memory (the kernel killed the
route session at 44.4 GB; run e6's step peaked at 37.8 GB), so run e7 has no
final database and the command ended with `signoff-both: failed`. Sign-off run s21 was not run, so the ECO revision
has no sign-off on the new layout; its sign-off runs s14 and s19 judged the
layout of release 1.0.

The `rtl` check has failed in some whole runs and passed in others on the
same databases. In a failing run it reads the RTL a second time, optimised,
after its first read (40 minutes later in s12), which leaves 18 of the RTL's
registers without a partner, and then reports about 2,930 registers' next
states and 1,104 of 3,120 macro inputs as different, in the ingress and the
heaps as well as in the merge unit that the ECO changes. It failed so in s9
and s11 (base) and in s10 and s12 (ECO). It passed in the whole runs s8,
s13, s15, s16, s18 and s20 (base) and s14, s17 and s19 (ECO), and in
every `--only rtl` run: s9-rtl (f5, 797 s), s10-rtl (e3, 839 s) and s12-rtl
(e4, 737 s), each 7 of 7 items with 38 of about 44,850 compare points on
random cycles. What makes the check take the second read was not found.
`equiv`, which compares the final netlist with the RTL synthesised again,
passed in every whole run. `signoff/pending` holds no row for `rtl`, since
the last whole run of each revision passed it.

CI names the clean-clone run of `.ci/run` (`make ci`). It passed on commit
`f7062f5` (1,274 s, all six parts 0, the bench fault cases among them), which
holds the bench and scripts of run v3 and the specification of run v4. The
commits after it change only this README.

The following table gives the targets with the figure of each revision and
the runs behind it. The base revision's column is run f9. The ECO
revision's column is runs e4 to e6 and their sign-off runs, on the layout of
release 1.0: run e7, the ECO revision on run f9's final database, did not
reach its final database (section 4 of the record).

| Target | Goal | Base revision (run f9) | Run | ECO revision (runs e4 to e6, on the layout of release 1.0) | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 38 ps uncertainty | 800 MHz, slack >= 0 | +10.4 ps in `func`, +380.6 ps in `shift`; met at SS, TT and FF, estimates on paths through the macros, whose timing views are typical only | s20 | +2.5 ps in `func`, +416.7 ps in `shift`; met at SS, TT and FF, estimates on paths through the macros | s12, s14, s19 |
| Hold, 8 ps uncertainty | slack >= 0 | +1.5 ps at FF in `func`, +3.0 ps in `shift` (+10.0 ps at SS), estimates on paths through the macros | s20 | +3.2 ps at FF in both modes (+12.3 ps at SS), estimates on paths through the macros | s12, s14, s19 |
| Fabric clock and crossings | 200 MHz, crossings within 1.25 ns | met; 6,597 crossings, all of the listed structure | s20 | met (`crossings` 6 of 6) | s12, s14, s19 |
| Port budgets | 450 / 500 / 680 / 2,000 ps; scan 4 ns in `shift` | met; `constrained` 19 of 19, `exceptions` 3 of 3, `sdc` 23 of 23 | s20 | met; `constrained` 19 of 19, `exceptions` 3 of 3, `sdc` 23 of 23 | s12, s14, s19 |
| Slew | <= 0.32 ns | no pin over (`electrical` 13 of 13) | s20 | no pin over (`electrical` 13 of 13; worst 0.287 ns at SS) | s12, s14, s19 |
| Static IR drop, VDD and VSS | <= 2% at 3.5 mW a payload macro and 1.0 mW a heap macro | 0.63% / 0.67% at the stated load (`make check-ir-stated` on f9); 2.84% / 3.32% by sign-off, which adds each macro's Liberty power (open); all estimates, since the macros' power is estimated | f9 grid; s20 | the base grid, frozen; 3.27% / 3.33% by sign-off (open); estimates, since the macros' power is estimated | s12, s14, s19 |
| Utilization | 54% at RTL freeze | 54.0% in the frozen outline; 57.15% in the final database | s20 | 57.00% | s14; `make check-figures` on e4 and e6 |
| Signal layers / supply layers | M1-M7 / up to M9 | signals on M2-M7, straps on M5-M9 | s20 | the same; grid unchanged (`make check-eco-frozen` on e4 and e6) | s14, s19 |
| DRC / LVS / routing | clean | clean in the 296 of 512 windows of six draws, seed 9's window of the release 1.0 miss among them (`runs/drc_windows_f9.txt`); LVS and routing pass, 0 router markers | s20, seeds 2 to 5 and 9 | not met on the grid of release 1.0: 14 V7.AUX.1 markers (seed 9), the other 324 of 325 windows clean (`runs/drc_windows_eco.txt`); LVS and routing pass, 0 router markers | s14, s17, s19, seeds 2 to 9 |
| SLVT share of cells | <= 35% | 0.86% | `make check-figures` on f9 | 0.42% | `make check-figures` on e4 and e6 |
| Scan | 16 chains, flushed | 16 chains, all flushed on the final netlist (`make check-scan-flush`) | own check on f9 | 16 chains flushed; chain 10 has the two pointer flops (913 flops) | `make check-scan-flush` on e4 and e6 |
| Spread rate in / out (msg per 1,000 cycles) | 1,000 / 1,000 | 1,000 / 1,000 | s20 | 1,000 / 1,000 | s12, s14, s19 |
| Single-group rate in / out | 500 / 500 | 500 / 500 (paired 666, random order 807, reported only) | s20 | 500 / 500 (paired 666, random order 807) | s12, s14, s19 |
| Equal-time traffic in groups 0 to 2, rate per group | reported | 261 / 261 / 260 | s20 | 333 / 333 / 333 | s12, s14, s19 |
| Coverage of lines / branches | >= 90% / 90% | 100% / 100% | s20 | 100% / 100% | s12, s14, s19 |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | s20 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | s12, s14, s19 |
| Gate-level simulation | every run passes | 24 of 24 | s20 | 24 of 24 | s12, s14, s19 |
| Equivalence, final to synthesised and to RTL | proved | `equiv` 6 of 6; `rtl` 7 of 7 (s20; it failed in s9 and s11, and passed alone in s9-rtl) | s20, s9, s11, s9-rtl | `equiv` 6 of 6; `rtl` 7 of 7 (s14, s19; it failed in s10 and s12, and passed alone in s12-rtl) | s14, s19, s12, s12-rtl |
| Die area | <= 49,750 µm² | 315.468 x 157.680 µm = 49,743 µm² | s20 | the base outline, frozen (`frozen` 6 of 6) | s12, s14, s19 |
| Cells | about 47,000 (ceiling 94,000 after synthesis) | 77,581 after synthesis (77,605 with the 24 macros), 89,287 in the final database | s20 | 77,372 after synthesis with the macros; 88,323 in the final database | `make synth VARIANT=eco`; s14, s19 |
| ECO change | under 100 gates plus two flops | - | - | 38 gates and 2 flops in the merge unit by unit synthesis; the layout patch adds 181 gates and removes 39 | `make size-units` for both; e4, e6 |
| ECO cells added and moved | <= 300 | - | - | 191 added, 0 moved (39 removed) | s12, s14, s19 |

## Release

Release 1.0 is commit `728e8ef`, tagged `v1.0` in repositories that keep
tags, and its notes are `doc/release_1.0.rst`. Both revisions were released
with open items, and neither with SIGNOFF PASS: the base revision ended in
SIGNOFF OPEN in s13 and the ECO revision in s14, each with only the two
`limit:` rows of `ir` open. Its power grid has the DRC miss found after the
release (V7.AUX.1, `doc/release_1.0.rst`, section 5), which commit
`94dcd5c` fixes; the layout of both revisions has changed since, and the
figures of release 1.0 are those of its notes, not of this README.
`signoff run --release` counts an open row as a failure: on the ECO
revision it ended in SIGNOFF FAIL on `ir` and `rtl` with every other check
passed (s12), and on the base revision in SIGNOFF FAIL on `ir` alone, 28
checks passed with `rtl` among them (s15, on run f6, `runs/signoff_s15.txt`).
It was not run on runs f9 and e7.

## RTL

The RTL was frozen at commit `b226018`, and the outline was fixed then (core
306.828 x 153.360 µm, die 315.468 x 157.680 µm, specification section 11).
It has changed twice since, each time for a fault shown first by a failing
test: at commit `7a7f9b5` for the three faults of the review of the
architecture's changes (design review rows 25 to 27), and by one gate in the
merge tree's insert hold for row 31 of the ECO revision's review. A further change needs a reason from a
report, a review or a failing test, named in its commit.

## Status

Closed:
- Specification, interface, integration notes and the design review table in
  `doc/`, with the review of the architecture's changes (rows 25 to 27, all
  fixed in the RTL at commit `7a7f9b5`, each shown first by a failing test)
  and the review of the ECO revision (rows 28 to 31, row 31 fixed in the
  RTL of both revisions and covered by `freeze_hold` in the run list).
- The RTL at full size (`CHANNELS` = 24) and the self-checking testbench with
  its reference model, for both revisions. Bench 16 of 16 and coverage 100%
  for each revision.
- `make signoff-both` builds and signs off both revisions from an empty
  build folder in one command (run f8; run f9 failed in the ECO revision's
  route check, whose memory commit `b557445` bounds): base flow, sign-off and the
  base revision's own checks, the ECO revision's step, its sign-off and its
  own checks, each make in its own build folder.
- The DRC miss of release 1.0 in the power grid (V7.AUX.1, one-row V7 arrays
  where the lower heap macro's M7 straps ended 30 nm inside a core M8 strap)
  is fixed at its cause in `flow/grid.tcl` (commit `94dcd5c`): the heap grids
  have no halo under their macros, and the 8 one-row arrays became 7-row
  arrays (`scripts/grid_vias.tcl`, `runs/f9_signoff_both.rst`, section 1).
  DRC seed 9, which found it, passed on the GDS of both revisions of run f9
  on the base revision (run f9); run e7's GDS was not judged.
- The base revision's layout (run f9), judged by the whole sign-off run s20:
  every check passed but `ir`, open on its two `limit:` rows of
  `signoff/pending`, and `record`, which failed on the wire length of the
  new layout (2.36% above the figure recorded from runs f5 to f8, 2%
  allowed) and was renewed with `--only routing --record` on the same
  database (s20r). The clock tree, power grid and macro placement of run f9
  are final, and the ECO revision keeps them.
- The ECO revision on the layout of release 1.0 (runs e4 to e6, equal
  figure for figure): 191 cells added and 39 removed, no base cell moved,
  macros, grid, clock tree, pins and outline unchanged (`frozen` in s14 and
  `make check-eco-frozen`), 0 router markers after two rounds, setup and
  hold met at every corner in both modes, no pin over the slew limit, and
  all 16 scan chains flushed with the two pointer flops in chain 10. Judged
  by the whole sign-off runs s14 and s19: SIGNOFF OPEN, every check passed
  but `ir`.
- The ECO stage adds and routes cells on a routed database without shorts or
  rule misses: held nets are given to the router as special wires, and a rule
  check after each route sends the nets of a marker into another round
  (`runs/e2_eco_route.rst`, `runs/e3_eco_revision.rst`,
  `runs/e4_eco_revision.rst`). The base revision's ECO stage also repairs
  setup by a faster Vt on extracted parasitics where an endpoint is below
  +3 ps (commit `1b51caf`); in run f9 no endpoint was.
- The causes of s1's failures, each with its record: IR drop (ir2), hold
  (h1), slew (e1, f4, e2), constraints of the scan ports (k1), verification
  gaps (v1), timing room for the ECO and the clock tree (t1), the router's
  first pass (d1), and the heap grid that blocked the route of run f3 (f4).
- Own checks, each shown to fail on its bad input (`make check-cases`):
  design figures, scan flush of all 16 chains, bump feed points, IR drop at
  the stated load, four-state simulation, reset synchronizer and AHB unit
  benches, the equivalence of mutant 92, and frozen macros and grid for the
  ECO revision. The base revision's passed on f9's final database, and the
  ECO revision's (figures, scan flush, four-state, reset synchronizer, AHB,
  frozen macros and grid) on e4's and e6's.
- A fault that passed every run of the bench, heads 0 and 1 taken as equal
  whenever both are valid in the insert hold's rank (`rtl/tms_merge.sv`,
  `equal_1`), moves the hold off the heap whose head is next, so that messages
  leave a cycle late in the right order. `group_order` (specification,
  section 10) checks the output cadence of a random group order and fails on
  it in both revisions; `make check-bench-cases` applies
  `tests/cases/mutant_merge_equal_1.patch` and requires that failure, in CI.
- Mutant 1 (admission at a flight count of 4 or 5) is caught by `held_queue`
  at every seed tried (14, 21 to 25) in both revisions, no longer by one
  random sequence of `crowded_queue` alone.
- Hand-off views: `make views` and `make views VARIANT=eco` build both
  revisions' views, one OpenROAD session a corner, with the constraints of
  both modes (`tms_func.sdc` and `tms_shift.sdc`, the shift file written in
  a session of its own). The base revision's views were rebuilt so by run
  f10 at commit `4475170` and the ECO revision's by run e9 at commit
  `b557445`; the views of runs f8, e6 and f9 held the SDC of `func` alone.
- Release 1.0 (commit `728e8ef`, `doc/release_1.0.rst`), with both revisions in
  SIGNOFF OPEN on the `ir` rows and the open items of its notes.

Open (each item that fails in a whole sign-off run has a row in
`signoff/pending`):
- `signoff run --release` cannot pass while the `ir` rows stand; it failed
  on the ECO revision (s12, on `ir` and `rtl`) and on the base revision
  (s15, on `ir` alone).
- Static IR drop: sign-off adds the locked macro power to each macro's
  Liberty power (4.47 mW a heap macro), so it loads a heap macro with
  5.47 mW where the requirements state 1.0 mW, and reads 2.84% and 3.32% on
  the grid of run f9 (s20; 3.27% and 3.33% on the grid of release 1.0). At
  the stated load the grid reads 0.63% and 0.67% (`make check-ir-stated` on
  f9). The heap grid of run f3, at twice the density, read 2.54% and 2.72%
  at sign-off's load but blocked the detailed route. Both items stand as
  `limit:` rows.
- `record` of the base revision: s20 failed it on the wire length alone,
  and the figure was renewed by s20r; no whole run of the base revision has
  read the renewed `runs/signoff.csv` yet.
- `rtl` failed in four whole runs (s9 and s11 on the base revision, s10 and
  s12 on the ECO revision) on a second, optimised read of the RTL, and
  passed in s8, s13 to s20 and in every `--only rtl` run, as under Targets
  and results. The cause in the tool was not found, so a whole run may fail
  it again on an unchanged design.
- The ECO revision's layout patch adds 181 gates and removes 39, more than
  the 38 gates of the RTL change, because it copies cone parts that old nets
  share with unchanged endpoints. The requirement of fewer than 100 gates is
  met by the RTL change (unit synthesis) and not by the layout patch.
- Mutants 90, 92 and 107 survive. 92 is proved equal to its module
  (`make check-mutant-equiv`). 90 only reorders equal-time messages of one
  group or moves a release by a cycle, both free in the interface. 107 is
  seen only when the AHB slave takes a cut request's answer in the cycle in
  which it sees the core not ready, which unequal crossing delays allow
  after the minimum core reset (interface section 8). The testbench, with
  zero delay, does not reach that case. Mutant 5 is caught by `crowded_queue` at seed 14 and at 5 of 6
  seeds tried, and `held_queue` does not aim at it.
- `group_order` checks the output cadence with the output always ready, 24
  channels and distinct times. After an output stall or an enable's freeze
  the first decision can lose one cycle (specification, section 10). Probe
  run v4 (`runs/v4_output_stall.rst`) measured it at 53 of 400 stall ends in
  each revision, one cycle each, and no test in CI counts or limits it.
- The ECO revision on the layout of runs f9 and f10 is not signed off. Run
  e9 reached its final database and views once the rule check after each
  route ran in windows (runs e7 and e8 were killed in that check at
  44.4 GB), but its third route round left one corner spacing on M2
  between `_019144_` and `_019616_` at (184.07, 148.12) µm, and the stage
  stops at three rounds. Sign-off's routing check alone (s21r,
  `runs/signoff_s21r.txt`) failed on that marker and nothing else; the
  whole sign-off run s21 was not run.
- DRC windows: on run f9's base GDS, 296 of the 512 windows were judged in
  six draws, all clean; the others were not run. The ECO revision's draws
  (325 windows, `runs/drc_windows_eco.txt`) were on the layout of release
  1.0.
- Hold at FF: sign-off read +1.5 ps on the base revision (an input port
  path, `msg_in_data[244]` to its ingress register) where the ECO stage,
  whose repair aims at +3 ps, read +3.0 ps. The ECO revision read +3.2 ps on the layout of release
  1.0 (s19).

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
`rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of CI): lock, design, bench, mutants and coverage of both revisions, the bench on its fault cases (`check-bench-cases`), the flow through global placement, the floorplan check and its bad case, and `signoff run --early` on the placed design |
| `make place` ... `make groute`, `make route`, `make eco`, `make final`, `make views` | the flow stages into `build/base/` (synth, scan, floorplan, pins, grid, place, chains, repair, cts, groute, route, eco, final, views), each restarting only when the content of its inputs changes |
| `make signoff` | everything to the GDS and views, the whole `signoff run` (extra flags in `SIGNOFF_ARGS`, such as `--record`), and every own check and bad case (hours, outside CI) |
| `make signoff-both` | `make signoff` for the base revision and then for the ECO revision, from an empty build folder in about 5 h 20 min |
| `make eco-rtl`, `make synth VARIANT=eco`, `make revision VARIANT=eco` | the patched RTL of the ECO revision, its synthesis, and its stage on the base revision's final database |
| `make groute-report`, `make runs-picture`, `make final-picture` | timing, congestion and the layout picture after global routing; the routed picture with its wires |
| `make check-figures`, `check-scan-flush`, `check-four-state`, `check-reset-sync`, `check-ahb`, `check-feed-points`, `check-mutant-equiv`, `check-ir-stated`, `check-eco-frozen`, `check-bench-cases`, `check-cases` | the project's own checks (`scripts/checks.mk`, `Makefile`) |
| `make signoff/power_sources.toml` | the bump feed points of the IR-drop check, from the grid database |
| `make ir-grid` | static IR drop on the floorplan grid with the routed design's power and sign-off's feed points (`IR_MACRO=stated` for the macro power alone) |
| `make size-units` | cells, flops and area by unit, from a synthesis that keeps each unit a module |
| `make model` | the Murphi models, outside CI |
| `tb/heap/run.sh`, `tb/ahb/run.sh`, `tb/reset/run.sh` | unit benches of the heap, the AHB slave and the reset synchronizer |
| `signoff run signoff/tms.toml --only bench` | the testbench alone |

`build/` is where every stage writes; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the ECO revision's RTL patch, its design-file generator and the functional patch of its layout stage |
| `macros/` | behavioural models of the four macros, with the LEF's pins |
| `tb/` | top-level testbench and reference model; unit benches of the heap, AHB slave and reset synchronizer; the four-state bench |
| `model/` | Murphi models |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one a stage, settings, pin order table |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
