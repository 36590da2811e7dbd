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

The base revision's final database is run f5 (`runs/f5_rebuild.rst`): the RTL
of commit `982c290` built with `make final` from an empty build folder with
the scripts of commit `0642a71`. It repeats figure for figure run f4b, which
sign-off run s8 judged (`runs/signoff_s8.txt`). Its clock tree, power grid and
macro placement are final and frozen for the ECO revision.

Two whole sign-off runs judged f5's final database. s9 (`signoff run
signoff/tms.toml -D variant=base --record`, `runs/signoff_s9.txt`) and s11
(the same without `--record`, beside the ECO revision's s10,
`runs/signoff_s11.txt`) both ended in SIGNOFF FAIL: every check passed but
`ir`, open on the two rows of `signoff/pending`, and `rtl`, which failed in
both the same way. Run alone on the same database, `--only rtl` passed 7 of 7
items in 797 s (s9-rtl, at the end of `runs/signoff_s9.txt`), as it did in the
whole run s8 on f4b. In each failing run the check read the RTL a second
time, optimised, about an hour after the first, and then reported about 2,930
of 13,765 registers as different; the passing run read it once. So no whole
run on f5 has ended in SIGNOFF PASS or OPEN. s8 on f4b, the same design
figure for figure, ended in SIGNOFF OPEN with only the `ir` rows.

The ECO revision's final database is run e3 (`runs/e3_eco_revision.rst`):
`make revision VARIANT=eco` on f5's final database with the scripts of commit
`3e9e3e4`, with its timing and fill steps run again with those of commit
`756c18f`. It adds 189 cells and removes 39, routes 490 nets again, and ends
with 0 router markers, setup +3.9 ps at SS and hold +3.2 ps at FF on extracted
wires. One new gate input, `eco_patch_122/B`, is at 336.5 ps of slew against
the limit of 320 ps.

Sign-off run s10, `signoff run signoff/tms.toml -D variant=eco --record` on
e3's final database (`runs/signoff_s10.txt`), ended in SIGNOFF FAIL: 26 checks
passed, among them `frozen` (ports, clock tree, pins, pin order and outline of
f5's final database kept, the two pointer flops the only new sinks), the goal
of at most 300 cells added and moved (189), `equiv` and `slack`; `ir` was
open on its two rows, `electrical` failed on the slew of `eco_patch_122/B`,
and `rtl` failed as in s9 and s11. Run alone on the same database, `--only
rtl` passed 7 of 7 items in 839 s (s10-rtl, at the end of
`runs/signoff_s10.txt`). `make check-eco-frozen` found the macros and the
power grid unchanged.

CI names the clean-clone run of `make ci` on commit `0642a71` (PASS in 1,317 s,
all five parts 0). The commits since then change the ECO revision's layout
scripts, records and documents, which `make ci` does not run.

The following table gives the targets with the figure of each revision and
the run behind it.

| Target | Goal | Base revision (run f5) | Run | ECO revision (run e3) | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 38 ps uncertainty | 800 MHz, slack >= 0 | +18.6 ps in `func`, +427.6 ps in `shift`; met at SS, TT and FF | s9 | +3.9 ps in `func`, +416.6 ps in `shift`; met at SS, TT and FF | s10 |
| Hold, 8 ps uncertainty | slack >= 0 | +3.2 ps at FF in both modes (+12.0 ps at SS) | s9 | +3.2 ps at FF in both modes (+11.8 ps at SS) | s10 |
| Fabric clock and crossings | 200 MHz, crossings within 1.25 ns | met; 6,597 crossings, all of the listed structure | s9 | met (`crossings` 6 of 6) | s10 |
| Port budgets | 450 / 500 / 680 / 2,000 ps; scan 4 ns in `shift` | met; `constrained` 19 of 19, `exceptions` 3 of 3, `sdc` 23 of 23 | s9 | met; `constrained` 19 of 19, `exceptions` 3 of 3, `sdc` 23 of 23 | s10 |
| Slew | <= 0.32 ns | no pin over (`electrical` 13 of 13) | s9 | 1 pin over: `eco_patch_122/B` at 0.3365 ns at SS, 0.3213 ns at TT (fail) | s10 |
| Static IR drop, VDD and VSS | <= 2% at 3.5 mW a payload macro and 1.0 mW a heap macro | 0.63% / 0.67% at the stated load (`make check-ir-stated` on f4b); 3.27% / 3.33% by sign-off, which adds each macro's Liberty power (open) | f4 grid; s9 | the base grid, frozen; 3.27% / 3.33% by sign-off (open) | s10 |
| Utilization | 54% at RTL freeze | 54.0% in the frozen outline; 56.97% in the final database | s9 | 57.00% | `make check-figures` on e3 |
| Signal layers / supply layers | M1-M7 / up to M9 | signals on M2-M7, straps on M5-M9 | s9 | the same; grid unchanged (`make check-eco-frozen`) | s10 |
| DRC / LVS / routing | clean | DRC clean in 208 of 512 windows over three draws (`runs/drc_windows.txt`), LVS and routing pass, 0 router markers | s9, seeds 2 and 3 | DRC clean in 103 of 512 windows, LVS and routing pass, 0 router markers | s10 |
| SLVT share of cells | <= 35% | 0.42% | `make check-figures` on f4b | 0.43% | `make check-figures` on e3 |
| Scan | 16 chains, flushed | 16 chains, all flushed on the final netlist (`make check-scan-flush`) | own check on f4b | 16 chains flushed; chain 10 has the two pointer flops (913 flops) | `make check-scan-flush` on e3 |
| Spread rate in / out (msg per 1,000 cycles) | 1,000 / 1,000 | 1,000 / 1,000 | s9 | 1,000 / 1,000 | s10 |
| Single-group rate in / out | 500 / 500 | 500 / 500 (paired 666, random order 807, reported only) | s9 | 500 / 500 (paired 666, random order 807) | s10 |
| Equal-time traffic in groups 0 to 2, rate per group | reported | 261 / 261 / 260 | s9 | 333 / 333 / 333 | s10 |
| Coverage of lines / branches | >= 90% / 90% | 100% / 100% | s9 | 100% / 100% | s10 |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | s9 | 30 of 30 / 17 of 20 (survivors 90, 92, 107) | s10 |
| Gate-level simulation | every run passes | 24 of 24 | s9 | 24 of 24 | s10 |
| Equivalence, final to synthesised and to RTL | proved | `equiv` 6 of 6; `rtl` failed in the whole runs s9 and s11, 7 of 7 alone (s9-rtl) | s9, s11, s9-rtl | `equiv` 6 of 6; `rtl` failed in s10 as in s9 and s11 (whole runs); 7 of 7 alone (s10-rtl) | s10, s10-rtl |
| Die area | <= 49,750 µm² | 315.468 x 157.680 µm = 49,743 µm² | s9 | the base outline, frozen (`frozen` 6 of 6) | s10 |
| Cells | about 47,000 (ceiling 94,000 after synthesis) | 77,581 after synthesis (77,605 with the 24 macros), 88,171 in the final database | s9 | 77,372 after synthesis with the macros; 88,321 in the final database | `make synth VARIANT=eco`; e3 |
| ECO change | under 100 gates plus two flops | - | - | 38 gates and 2 flops in the merge unit by unit synthesis; the layout patch adds 181 gates and removes 39 | `make size-units` for both; e3 |
| ECO cells added and moved | <= 300 | - | - | 189 added, 0 moved (39 removed) | s10 |

## Release

Release 1.0 has not been made, and no tag names a release. It needs both
revisions signed off, and the ECO revision fails `electrical` on one pin
(s10). `signoff run --release` was not run, because its bars fail on any
failed or open item.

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
- The base revision's layout (run f5, which repeats f4b), judged by the whole
  sign-off runs s9 and s11: every check passed but `ir`, which is open on the
  two rows of `signoff/pending`, and `rtl` (see Open). The clock tree, power
  grid and macro placement are final, and the ECO revision keeps them.
- DRC of the base revision's GDS in three draws of 103 windows each (s9's and
  seeds 2 and 3), 208 of the die's 512 windows together, all clean; the
  windows are listed in `runs/drc_windows.txt` (`scripts/drc_windows.py`).
- The ECO revision's layout (run e3): 189 cells added and 39 removed, no
  base cell moved, macros, grid, clock tree, pins and
  outline unchanged (`frozen` in s10 and `make check-eco-frozen`), 0 router
  markers after two rounds, setup and hold met at every corner in both modes,
  and all 16 scan chains flushed with the two pointer flops in chain 10.
- The ECO stage adds and routes cells on a routed database without shorts or
  rule misses: held nets are given to the router as special wires, and a rule
  check after each route sends the nets of a marker into another round
  (`runs/e2_eco_route.rst`, `runs/e3_eco_revision.rst`).
- The causes of s1's failures, each with its record: IR drop (ir2), hold
  (h1), slew (e1, f4, e2), constraints of the scan ports (k1), verification
  gaps (v1), timing room for the ECO and the clock tree (t1), the router's
  first pass (d1), and the heap grid that blocked the route of run f3 (f4).
- Own checks, each shown to fail on its bad input (`make check-cases`):
  design figures, scan flush of all 16 chains, bump feed points, IR drop at
  the stated load, four-state simulation, reset synchronizer and AHB unit
  benches, the equivalence of mutant 92, and frozen macros and grid for the
  ECO revision. All of them passed on f4b's final database; figures, scan
  flush and frozen macros and grid also passed on e3's.
- Mutant 1 (admission at a flight count of 4 or 5) is caught by `held_queue`
  at every seed tried (14, 21 to 25) in both revisions, no longer by one
  random sequence of `crowded_queue` alone.
- Hand-off views: `make views` and `make views VARIANT=eco` built both
  revisions' views from f5's and e3's final databases, one OpenROAD session
  a corner.

Open (each failing sign-off item of the base revision has a row in
`signoff/pending`):
- The ECO revision fails `electrical` in s10 on one pin: `eco_patch_122/B`
  at 336.5 ps of slew at SS (320 ps limit), at the end of a 166 µm net from
  an isolation buffer in the west band, which placement parasitics read under
  the limit. The fix is a repeater on that net in the placement step, which
  needs the ECO stage again (about 90 minutes on 8 threads). It has no row in
  `signoff/pending`, because it is a miss of the design, not of a limit or
  the tool.
- Release 1.0 and its tag wait for both revisions' sign-off, and `signoff run
  --release` was not run.
- Static IR drop: sign-off adds the locked macro power to each macro's
  Liberty power (4.47 mW a heap macro), so it loads a heap macro with
  5.47 mW where the requirements state 1.0 mW, and reads 3.27% and 3.33%
  (s9). At the stated load the grid reads 0.63% and 0.67% (`make
  check-ir-stated` on f4b). The heap grid of run f3, at twice the density,
  read 2.54% and 2.72% at sign-off's load but blocked the detailed route.
- `rtl` failed in every whole run on run f5's and e3's databases (s9, s10,
  s11), each of which shared the machine with other runs, and passed alone
  on f5's (s9-rtl, 7 of 7 items in 797 s) and on e3's (s10-rtl, 7 of 7 in 839 s). In each failing run the
  check read the RTL a second time, optimised, about an hour after the first
  read, and then reported about 2,930 of 13,765 registers as different. The
  whole run s8 on f4b, alone on the machine, passed it. No whole run of
  either revision has passed `rtl` on these databases, and the item has no
  row in `signoff/pending`: whether the tool or the load is at fault was not
  settled, and a whole run with the machine to itself was not made.
- The ECO revision's layout patch adds 181 gates and removes 39, more than
  the 38 gates of the RTL change, because it copies cone parts that old nets
  share with unchanged endpoints. The requirement of fewer than 100 gates is
  met by the RTL change (unit synthesis) and not by the layout patch.
- The ECO revision's timing and fill steps of run e3 ran by hand on its
  routed database with the committed scripts; no `make revision` from an
  empty build folder has built that database with commit `756c18f`.
- Mutants 90, 92 and 107 survive. 92 is proved equal to its module
  (`make check-mutant-equiv`). 90 only reorders equal-time messages of one
  group or moves a release by a cycle, both free in the interface. 107 cannot
  be reached with the minimum core reset of four `core_clk` edges (interface
  section 8). Mutant 5 is caught by `crowded_queue` at seed 14 and at 5 of 6
  seeds tried, and `held_queue` does not aim at it.
- DRC was judged on 208 of the die's 512 windows of the base revision and on
  the 103 of s10's draw for the ECO revision; the other windows were not run.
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
