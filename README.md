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

![Routed design, run f5](runs/tms_final.png)

The picture shows the base revision's final database of run f5 with its
signal wires: payload macros in the west and east thirds, the four heaps'
macros in the centre strip on the south edge, and the logic in the north
band above them.

## Targets and results

The figures of this README come from run f8 (`runs/f8_signoff_both.rst`),
one `make signoff-both THREADS=8` started from an empty build folder at
commit `a74ad45`. That command built the base revision to its final database
and views, ran sign-off run s18 and the base revision's own checks, then
built the ECO revision on that final database (run e6) and ran sign-off run
s19 and the ECO revision's own checks. Both sign-off runs ended in SIGNOFF
OPEN with only `ir` open, on its two `limit:` rows of `signoff/pending`, and
every own check passed (`runs/signoff_s18.txt`, `runs/signoff_s19.txt`).
The whole command took 5 h 18 min and ended with `signoff-both: passed`.
DRC draws with further seeds then found a miss in the power grid, which
both revisions share and which the default draw of these runs does not
reach (Status, Open).

Each stage's figures, the router's marker counts and the final netlists of
run f8 equal those of the earlier builds with the same scripts (base
revision: runs f5 to f7; ECO revision: runs e4 and e5). The table therefore
also names the runs in which a figure was first judged, among them s9, the
base revision's recorded run, and s14, the ECO revision's. The base
revision's clock tree, power grid and macro placement are final, and the
ECO revision keeps them. The ECO revision adds 191 cells and removes 39,
moves no base cell, routes 492 nets again in two rounds to 0 router markers,
and ends with setup +2.5 ps at SS, hold +3.2 ps at FF and no pin over the
slew limit on extracted wires (`runs/e4_eco_revision.rst`).

The `rtl` check has failed in some whole runs and passed in others on the
same databases. In a failing run it reads the RTL a second time, optimised,
after its first read (40 minutes later in s12), which leaves 18 of the RTL's
registers without a partner, and then reports about 2,930 registers' next
states and 1,104 of 3,120 macro inputs as different, in the ingress and the
heaps as well as in the merge unit that the ECO changes. It failed so in s9
and s11 (base) and in s10 and s12 (ECO). It passed in the whole runs s8,
s13, s15, s16 and s18 (base) and s14, s17 and s19 (ECO), and in every
`--only rtl` run: s9-rtl (f5, 797 s), s10-rtl (e3, 839 s) and s12-rtl (e4,
737 s), each 7 of 7 items with 38 of about 44,850 compare points on random
cycles. What makes the check take the second read was not found. `equiv`,
which compares the final netlist with the RTL synthesised again, passed in
every whole run. `signoff/pending` holds no row for `rtl`, since the last
whole run of each revision passed it.

CI names the clean-clone run of `.ci/run` (`make ci`). It passed on commit
`a74ad45` (735 s) and on commit `044be11` (917 s, all five parts 0), which
holds the records of run f8. The commit after it changes only this README.

The following table gives the targets with the figure of each revision and
the runs behind it.

| Target | Goal | Base revision (runs f5 to f8) | Run | ECO revision (runs e4 to e6) | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 38 ps uncertainty | 800 MHz, slack >= 0 | +18.6 ps in `func`, +427.6 ps in `shift`; met at SS, TT and FF | s9, s13, s18 | +2.5 ps in `func`, +416.7 ps in `shift`; met at SS, TT and FF | s12, s14, s19 |
| Hold, 8 ps uncertainty | slack >= 0 | +3.2 ps at FF in both modes (+12.0 ps at SS) | s9, s13, s18 | +3.2 ps at FF in both modes (+12.3 ps at SS) | s12, s14, s19 |
| Fabric clock and crossings | 200 MHz, crossings within 1.25 ns | met; 6,597 crossings, all of the listed structure | s9, s13, s18 | met (`crossings` 6 of 6) | s12, s14, s19 |
| Port budgets | 450 / 500 / 680 / 2,000 ps; scan 4 ns in `shift` | met; `constrained` 19 of 19, `exceptions` 3 of 3, `sdc` 23 of 23 | s9, s13, s18 | met; `constrained` 19 of 19, `exceptions` 3 of 3, `sdc` 23 of 23 | s12, s14, s19 |
| Slew | <= 0.32 ns | no pin over (`electrical` 13 of 13) | s9, s13, s18 | no pin over (`electrical` 13 of 13; worst 0.287 ns at SS) | s12, s14, s19 |
| Static IR drop, VDD and VSS | <= 2% at 3.5 mW a payload macro and 1.0 mW a heap macro | 0.63% / 0.67% at the stated load (`make check-ir-stated` on f4b); 3.27% / 3.33% by sign-off, which adds each macro's Liberty power (open) | f4 grid; s9, s13, s18 | the base grid, frozen; 3.27% / 3.33% by sign-off (open) | s12, s14, s19 |
| Utilization | 54% at RTL freeze | 54.0% in the frozen outline; 56.97% in the final database | s9, s13, s18 | 57.00% | s14; `make check-figures` on e4 and e6 |
| Signal layers / supply layers | M1-M7 / up to M9 | signals on M2-M7, straps on M5-M9 | s9, s13, s18 | the same; grid unchanged (`make check-eco-frozen` on e4 and e6) | s14, s19 |
| DRC / LVS / routing | clean | not met: 14 V7.AUX.1 markers in the grid (seed 9), the other 324 of 325 windows judged clean over nine draws (`runs/drc_windows.txt`); LVS and routing pass, 0 router markers | s9, s18, seeds 2 to 9 | the same grid miss (seed 9), the other 324 of 325 windows clean (`runs/drc_windows_eco.txt`); LVS and routing pass, 0 router markers | s14, s17, s19, seeds 2 to 9 |
| SLVT share of cells | <= 35% | 0.42% | `make check-figures` on f4b and f8 | 0.42% | `make check-figures` on e4 and e6 |
| Scan | 16 chains, flushed | 16 chains, all flushed on the final netlist (`make check-scan-flush`) | own check on f4b and f8 | 16 chains flushed; chain 10 has the two pointer flops (913 flops) | `make check-scan-flush` on e4 and e6 |
| Spread rate in / out (msg per 1,000 cycles) | 1,000 / 1,000 | 1,000 / 1,000 | s9, s13, s18 | 1,000 / 1,000 | s12, s14, s19 |
| Single-group rate in / out | 500 / 500 | 500 / 500 (paired 666, random order 807, reported only) | s9, s13, s18 | 500 / 500 (paired 666, random order 807) | s12, s14, s19 |
| Equal-time traffic in groups 0 to 2, rate per group | reported | 261 / 261 / 260 | s9, s13, s18 | 333 / 333 / 333 | s12, s14, s19 |
| Coverage of lines / branches | >= 90% / 90% | 100% / 100% | s9, s13, s18 | 100% / 100% | s12, s14, s19 |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | s9, s13, s18 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | s12, s14, s19 |
| Gate-level simulation | every run passes | 24 of 24 | s9, s13, s18 | 24 of 24 | s12, s14, s19 |
| Equivalence, final to synthesised and to RTL | proved | `equiv` 6 of 6; `rtl` 7 of 7 (s13, s18; it failed in s9 and s11, and passed alone in s9-rtl) | s13, s18, s9, s11, s9-rtl | `equiv` 6 of 6; `rtl` 7 of 7 (s14, s19; it failed in s10 and s12, and passed alone in s12-rtl) | s14, s19, s12, s12-rtl |
| Die area | <= 49,750 µm² | 315.468 x 157.680 µm = 49,743 µm² | s9, s13, s18 | the base outline, frozen (`frozen` 6 of 6) | s12, s14, s19 |
| Cells | about 47,000 (ceiling 94,000 after synthesis) | 77,581 after synthesis (77,605 with the 24 macros), 88,171 in the final database | s9, s13, s18 | 77,372 after synthesis with the macros; 88,323 in the final database | `make synth VARIANT=eco`; s14, s19 |
| ECO change | under 100 gates plus two flops | - | - | 38 gates and 2 flops in the merge unit by unit synthesis; the layout patch adds 181 gates and removes 39 | `make size-units` for both; e4, e6 |
| ECO cells added and moved | <= 300 | - | - | 191 added, 0 moved (39 removed) | s12, s14, s19 |

## Release

Release 1.0 is commit `728e8ef`, tagged `v1.0` in repositories that keep
tags, and its notes are `doc/release_1.0.rst`. Both revisions are released
with open items, and neither with SIGNOFF PASS: the base revision ended in
SIGNOFF OPEN in s13 and the ECO revision in s14, each with only the two
`limit:` rows of `ir` open. Runs f8 and e6 rebuilt both databases from the
same scripts with equal figures, so the release's figures stand. The DRC
miss in the power grid found later (Status, Open) is in release 1.0 too.
`signoff run --release` counts an open row as a failure: on the ECO
revision it ended in SIGNOFF FAIL on `ir` and `rtl` with every other check
passed (s12), and on the base revision in SIGNOFF FAIL on `ir` alone, 28
checks passed with `rtl` among them (s15, on run f6, `runs/signoff_s15.txt`).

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
  build folder in one command (run f8, 5 h 18 min): base flow, s18 and
  the base revision's own checks, the ECO revision's step (run e6), s19
  and the ECO revision's own checks, each make in its own build folder.
- The base revision's layout (runs f5 to f8, equal figure for figure),
  judged by the whole sign-off runs s13 and s18: SIGNOFF OPEN, every check
  passed but `ir`, which is open on its two `limit:` rows of
  `signoff/pending`. The clock tree, power grid and macro placement are
  final, and the ECO revision keeps them, though the grid has the DRC miss
  listed under Open.
- The ECO revision's layout (runs e4 to e6, equal figure for figure): 191
  cells added and 39 removed, no base cell moved, macros, grid, clock tree, pins and outline unchanged
  (`frozen` in s14 and `make check-eco-frozen`), 0 router markers after two
  rounds, setup and hold met at every corner in both modes, no pin over the
  slew limit (`electrical` 13 of 13 in s14), and all 16 scan chains flushed
  with the two pointer flops in chain 10. Judged by the whole sign-off runs
  s14 and s19: SIGNOFF OPEN, every check passed but `ir`, open on the same
  two `limit:` rows as the base revision.
- The ECO stage adds and routes cells on a routed database without shorts or
  rule misses: held nets are given to the router as special wires, and a rule
  check after each route sends the nets of a marker into another round
  (`runs/e2_eco_route.rst`, `runs/e3_eco_revision.rst`,
  `runs/e4_eco_revision.rst`).
- The causes of s1's failures, each with its record: IR drop (ir2), hold
  (h1), slew (e1, f4, e2), constraints of the scan ports (k1), verification
  gaps (v1), timing room for the ECO and the clock tree (t1), the router's
  first pass (d1), and the heap grid that blocked the route of run f3 (f4).
- Own checks, each shown to fail on its bad input (`make check-cases`):
  design figures, scan flush of all 16 chains, bump feed points, IR drop at
  the stated load, four-state simulation, reset synchronizer and AHB unit
  benches, the equivalence of mutant 92, and frozen macros and grid for the
  ECO revision. The base revision's passed on f4b's and f8's final
  databases, and the ECO revision's (figures, scan flush, four-state, reset
  synchronizer, AHB, frozen macros and grid) on e4's and e6's.
- Mutant 1 (admission at a flight count of 4 or 5) is caught by `held_queue`
  at every seed tried (14, 21 to 25) in both revisions, no longer by one
  random sequence of `crowded_queue` alone.
- Hand-off views: `make views` and `make views VARIANT=eco` built both
  revisions' views from f5's and e4's final databases, and again from f8's
  and e6's, one OpenROAD session a corner.
- Release 1.0 (commit `728e8ef`, `doc/release_1.0.rst`), with both revisions in
  SIGNOFF OPEN on the `ir` rows and the open items below.

Open (each item that fails in a whole sign-off run has a row in
`signoff/pending`):
- `signoff run --release` cannot pass while the `ir` rows stand; it failed
  on the ECO revision (s12, on `ir` and `rtl`) and on the base revision
  (s15, on `ir` alone).
- Static IR drop: sign-off adds the locked macro power to each macro's
  Liberty power (4.47 mW a heap macro), so it loads a heap macro with
  5.47 mW where the requirements state 1.0 mW, and reads 3.27% and 3.33%
  (s12 to s19). At the stated load the grid reads 0.63% and 0.67% (`make
  check-ir-stated` on f4b). The heap grid of run f3, at twice the density,
  read 2.54% and 2.72% at sign-off's load but blocked the detailed route.
  Both items stand as `limit:` rows.
- `rtl` failed in four whole runs (s9 and s11 on the base revision, s10 and
  s12 on the ECO revision) on a second, optimised read of the RTL, and
  passed in s8 and s13 to s19 and in every `--only rtl` run, as under
  Targets and results. The cause in the tool was not found, so a whole run may fail
  it again on an unchanged design.
- The ECO revision's layout patch adds 181 gates and removes 39, more than
  the 38 gates of the RTL change, because it copies cone parts that old nets
  share with unchanged endpoints. The requirement of fewer than 100 gates is
  met by the RTL change (unit synthesis) and not by the layout patch.
- Mutants 90, 92 and 107 survive. 92 is proved equal to its module
  (`make check-mutant-equiv`). 90 only reorders equal-time messages of one
  group or moves a release by a cycle, both free in the interface. 107 cannot
  be reached with the minimum core reset of four `core_clk` edges (interface
  section 8). Mutant 5 is caught by `crowded_queue` at seed 14 and at 5 of 6
  seeds tried, and `held_queue` does not aim at it.
- DRC is not clean in either revision. `signoff run --only drc --seed 9`
  failed on the GDS of runs f7 and e5 (the same records as f8's and e6's)
  on rule V7.AUX.1: 14 V7 cuts of two VDD arrays at y 35.16 µm in the group 3
  heap column reach 2 nm past the M8 strap. The heap grid's M7 straps end
  30 nm into a core M8 strap, and the grid generator put a one-row V7 array
  into that overlap. The grid has 8 such arrays, 2 at the top of each heap
  column. The fix is in the grid script and changes the frozen grid, so
  both revisions must be built again (`runs/f8_signoff_both.rst`, section
  5). The whole runs s18 and s19 passed `drc` because their default draw
  misses that window; no row of `signoff/pending` can hold the item, since
  it does not fail in them.
- DRC was judged on 325 of the die's 512 windows in each revision, in nine
  draws (base: s9 and seeds 2 and 3 on f5, seeds 4 to 9 on f7; ECO: s17 and
  seeds 2 to 9 on e5, `runs/drc_windows.txt`, `runs/drc_windows_eco.txt`).
  Every window but the one above was clean; the other 187 were not run.
- Hold at FF has +3.2 ps in both revisions, after a repair that aims at
  +3 ps.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
`rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of CI): lock, design, bench, mutants and coverage of both revisions, the flow through global placement, the floorplan check and its bad case, and `signoff run --early` on the placed design |
| `make place` ... `make groute`, `make route`, `make eco`, `make final`, `make views` | the flow stages into `build/base/` (synth, scan, floorplan, pins, grid, place, chains, repair, cts, groute, route, eco, final, views), each restarting only when the content of its inputs changes |
| `make signoff` | everything to the GDS and views, the whole `signoff run` (extra flags in `SIGNOFF_ARGS`, such as `--record`), and every own check and bad case (hours, outside CI) |
| `make signoff-both` | `make signoff` for the base revision and then for the ECO revision, from an empty build folder in about 5 h 20 min |
| `make eco-rtl`, `make synth VARIANT=eco`, `make revision VARIANT=eco` | the patched RTL of the ECO revision, its synthesis, and its stage on the base revision's final database |
| `make groute-report`, `make runs-picture`, `make final-picture` | timing, congestion and the layout picture after global routing; the routed picture with its wires |
| `make check-figures`, `check-scan-flush`, `check-four-state`, `check-reset-sync`, `check-ahb`, `check-feed-points`, `check-mutant-equiv`, `check-ir-stated`, `check-eco-frozen`, `check-cases` | the project's own checks (`scripts/checks.mk`, `Makefile`) |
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
