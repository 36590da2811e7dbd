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

The base revision's signed-off database is run f4b: the RTL of commit
`982c290` through placement, clock tree, global and detailed route with the
scripts of commit `8253952` (run f4, `runs/f4_closure.rst`), and the ECO stage
of commit `8b80d9c`, which repairs slew on the extracted wires and routes only
the nets that it changes (`runs/e2_eco_route.rst`). Its clock tree, power
grid and macro placement are final and frozen for the ECO revision. Sign-off
run s8, `signoff run signoff/tms.toml -D variant=base --record` on f4b's final
database (`runs/signoff_s8.txt`, `runs/signoff.csv`), ended in SIGNOFF OPEN:
27 checks passed, and `ir` failed only on the two rows of `signoff/pending`,
which state that the locked macro power is added to each macro's Liberty
power, so sign-off loads a heap macro with 5.47 mW where the requirements
state 1.0 mW. So the base revision is not signed off with SIGNOFF PASS.

Run f5 (`runs/f5_rebuild.rst`) built the base revision again from an empty
build folder with `make final` at commit `0642a71`. It repeated run f4's figures at every
stage up to the detailed route, and in the ECO stage those of f4b: 88,171
cells, setup +18.6 ps at SS and hold +3.2 ps at FF on extracted wires, and 0
router markers. No sign-off
run has judged f5's database.

The ECO revision has no layout on f4b's or f5's database and no whole
sign-off run. Its RTL passes design, bench, coverage and mutants, as CI runs
them. CI names the clean-clone run of `make ci` on commit `0642a71` (PASS in
1,317 s, all five parts 0), whose code is that of the figures.

The following table gives the targets with the figure of each revision and
the run behind it.

| Target | Goal | Base revision (run f4b) | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 38 ps uncertainty | 800 MHz, slack >= 0 | +18.6 ps in `func`, +427.6 ps in `shift`; met at SS, TT and FF | s8 | no layout | - |
| Hold, 8 ps uncertainty | slack >= 0 | +3.2 ps at FF in both modes (+12.0 ps at SS) | s8 | no layout | - |
| Fabric clock and crossings | 200 MHz, crossings within 1.25 ns | met; 6,597 crossings, all of the listed structure | s8 | no layout | - |
| Port budgets | 450 / 500 / 680 / 2,000 ps; scan 4 ns in `shift` | met; `constrained` 19 of 19, `exceptions` 3 of 3, `sdc` 23 of 23 | s8 | no layout | - |
| Slew | <= 0.32 ns | no pin over (`electrical` 13 of 13) | s8 | no layout | - |
| Static IR drop, VDD and VSS | <= 2% at 3.5 mW a payload macro and 1.0 mW a heap macro | 0.63% / 0.67% at the stated load (`make check-ir-stated`); 3.27% / 3.33% by sign-off, which adds each macro's Liberty power (open) | f4 grid; s8 | the base grid, frozen | - |
| Utilization | 54% at RTL freeze | 54.0% in the frozen outline; 56.97% in the final database | s8 | no layout | - |
| Signal layers / supply layers | M1-M7 / up to M9 | signals on M2-M7, straps on M5-M9 | s8 | no layout | - |
| DRC / LVS / routing | clean | DRC clean in 103 of 512 windows, LVS and routing pass, 0 router markers | s8 | no layout | - |
| SLVT share of cells | <= 35% | 0.42% | `make check-figures` on f4b | no layout | - |
| Scan | 16 chains, flushed | 16 chains, all flushed on the final netlist (`make check-scan-flush`) | own check on f4b | no layout | - |
| Spread rate in / out (msg per 1,000 cycles) | 1,000 / 1,000 | 1,000 / 1,000 | s8 | 1,000 / 1,000 | CI |
| Single-group rate in / out | 500 / 500 | 500 / 500 (paired 666, random order 807, reported only) | s8 | 500 / 500 (paired 666, random order 807) | CI |
| Equal-time traffic in groups 0 to 2, rate per group | reported | 261 / 261 / 260 | s8 | 333 / 333 / 333 | CI |
| Coverage of lines / branches | >= 90% / 90% | 100% / 100% | s8 | 100% / 100% (607 lines, 346 branches) | CI |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | s8 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | CI |
| Gate-level simulation | every run passes | 24 of 24 | s8 | not run | - |
| Equivalence, final to synthesised and to RTL | proved | equal | s8 | not run | - |
| Die area | <= 49,750 µm² | 315.468 x 157.680 µm = 49,743 µm² | s8 | the base outline, frozen | - |
| Cells | about 47,000 (ceiling 94,000 after synthesis) | 77,581 after synthesis (77,605 with the 24 macros), 88,171 in the final database | s8 | 77,372 after synthesis with the macros | `make synth VARIANT=eco` |
| ECO cells added and moved | <= 300 | - | - | no layout | - |

## Release

Release 1.0 has not been made. It needs both revisions signed off, and the
ECO revision has no routed layout and no sign-off run yet. No tag names a
release.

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
- The base revision's layout (run f4b) and its whole sign-off run s8, SIGNOFF
  OPEN with every check passed but `ir`: setup and hold in both modes at
  every corner, slew, routing, DRC, LVS, equivalence, gate-level simulation,
  crossings, constraints and mutants. The clock tree, power grid and macro
  placement of f4b are final, and the ECO revision keeps them.
- The ECO stage adds and routes cells on a routed database without shorts or
  rule misses: held nets are given to the router as special wires, and a rule
  check after each route sends the nets of a marker into another round
  (`runs/e2_eco_route.rst`).
- The causes of s1's failures, each with its record: IR drop (ir2), hold
  (h1), slew (e1, f4, e2), constraints of the scan ports (k1), verification
  gaps (v1), timing room for the ECO and the clock tree (t1), the router's
  first pass (d1), and the heap grid that blocked the route of run f3 (f4).
- Own checks, each shown to fail on its bad input (`make check-cases`):
  design figures, scan flush of all 16 chains, bump feed points, IR drop at
  the stated load, four-state simulation, reset synchronizer and AHB unit
  benches, the equivalence of mutant 92, and frozen macros and grid for the
  ECO revision. All of them passed on f4b's final database.
- Mutant 1 (admission at a flight count of 4 or 5) is caught by `held_queue`
  at every seed tried (14, 21 to 25) in both revisions, no longer by one
  random sequence of `crowded_queue` alone.
- Hand-off views: `make views` built the base revision's from f4b's final
  database, one OpenROAD session a corner. `make views VARIANT=eco` builds
  the ECO revision's once its final database exists.
- Run f5 built the base revision again from an empty build folder with the
  committed files and repeated f4's figures at every stage
  (`runs/f5_rebuild.rst`).

Open (each failing sign-off item has a row in `signoff/pending`):
- No sign-off run has passed, so `signoff run --release` fails on the open
  items, and it was not run. s8 ends in SIGNOFF OPEN with `ir` open on its
  two rows.
- Static IR drop: sign-off adds the locked macro power to each macro's
  Liberty power (4.47 mW a heap macro), so it loads a heap macro with
  5.47 mW where the requirements state 1.0 mW, and reads 3.27% and 3.33%
  (s8). At the stated load the grid reads 0.63% and 0.67% (`make
  check-ir-stated` on f4b). The heap grid of run f3, at twice the density,
  read 2.54% and 2.72% at sign-off's load but blocked the detailed route.
- The ECO revision's layout. `make revision VARIANT=eco` has not finished on
  f4b's or f5's final database with the scripts of commit `0642a71`: a try
  on f4b was cut off in its first route round, and the try before it, with
  the scripts before that commit, stopped in its route with DRT-0218
  (`runs/e2_eco_route.rst`). So the ECO revision has no
  final database, views, `make check-eco-frozen` result or sign-off run,
  and the count of cells added and moved is not known.
- Release 1.0 and its tag wait for both revisions' sign-off.
- Run f5's final database has not been judged by sign-off; s8 judged f4b's.
- Mutants 90, 92 and 107 survive. 92 is proved equal to its module
  (`make check-mutant-equiv`). 90 only reorders equal-time messages of one
  group or moves a release by a cycle, both free in the interface. 107 cannot
  be reached with the minimum core reset of four `core_clk` edges (interface
  section 8). Mutant 5 is caught by `crowded_queue` at seed 14 and at 5 of 6
  seeds tried, and `held_queue` does not aim at it.
- DRC ran on 103 of the die's 512 windows in each whole run. `--only drc --seed 2` on f4b's GDS passed 3 of 3 in another draw of 103
  windows; a run with seed 3 did not finish. Which windows each draw covered
  was not recorded.
- Hold at FF has +3.2 ps in s8, after a repair that aims at +3 ps.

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
