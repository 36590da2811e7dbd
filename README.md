# Tutuila-TMS

Tutuila-TMS is the time-ordered message scheduler of the co-emulation host
chip. It takes 256-bit messages for up to 40 channels from the host
transaction hub, sorts them in four pipelined binary heaps (one per channel
group, the lower four levels of each in register-file macros), and releases
them to the emulator transactors in timestamp order once no older message can
still arrive. It also publishes the 48-bit design time up to which the
emulator may run. The block is one flat level, `tms`, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with 8 payload macros and 16 heap macros.

![Routed design, run f2](runs/tms_final.png)

The picture shows the final database of run f2 with its signal wires: payload
macros in the west and east thirds, the four heaps' macros in the centre
strip, and the logic in the north band above them. `runs/tms_groute.png`
shows the same floorplan after global routing (run f1).

## Targets and results

The following table compares the targets with the latest measured figures.
Every figure names the run that gave it (records under `runs/`). Run f2 is
the frozen RTL routed with the scripts of commit `c979ba8`, and sign-off s1
is the whole `signoff run signoff/tms.toml -D variant=base` on it
(`runs/signoff_s1.txt`, `runs/signoff.csv`). Its verdict is SIGNOFF FAIL, so
nothing is signed off. After s1, the ECO stage was fixed to keep the router's
patches (commit `d85d551`), the stages from ECO on were rebuilt, and
`signoff run --only routing,drc,lvs` on that database (s2,
`runs/signoff_s2_layout.txt`) passed every routing, DRC and LVS item; only
the rows it made obsolete failed, and they are removed. The other figures of
s1 stand for the rebuilt database, whose timing in the ECO stage is the same.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 38 ps uncertainty | 800 MHz, slack >= 0 | +9.0 ps in `func` (payload macro write data), +64.1 ps in `shift`; met at SS, TT and FF | s1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | `func` -0.7 ps on 3 endpoints (two scan hops, one ingress bit); `shift` -28.6 ps at FF and -35.1 ps at SS, from `scan_in` to the chains' first flops | s1 |
| Fabric clock and crossings | 200 MHz, crossings within 1.25 ns | met; all 6,598 crossings listed and of the listed structure | s1 |
| Port budgets | 450 / 500 / 680 / 2,000 ps | met in `func`; the scan ports have no delays in `func` (open) | s1 |
| Utilization | 54% at RTL freeze | 54.0% in the frozen outline (floorplan stage); 56.72% in the final database with tree, hold buffers and taps | f2, `make check-figures` |
| Signal layers / supply layers | M1-M7 / up to M9 | signals on M2-M7, straps on M5-M9 | f2 |
| DRC / LVS | clean | detailed route ends with 0 router markers and 0 antenna violations; routing rules, the kit's deck in 103 of 512 windows, and LVS by tracing pass | f2, s2 |
| SLVT share of cells | <= 35% | 0.91% (RVT 0.14% after the hold ECO) | f2, `make check-figures` |
| Clock insertion and spread at the sinks (SS) | reported | `core_clk` 423.7 to 533.1 ps (spread 109.5 ps), `fabric_clk` 107.6 to 110.5 ps | f2, `make check-figures` |
| Static IR drop, VDD and VSS | <= 2% | 10.2% / 10.2%, at heap macros on the south edge, fed at 56 bump points of `signoff/power_sources.toml` | s1 |
| Scan | 16 chains, flushed | 15 chains of 907 or 908 `core_clk` flops and one of 98 `fabric_clk` flops, all 16 flushed on the final netlist in the order after the tree | f2, `make check-scan-flush` |
| Spread rate in / out (msg per 1,000 cycles) | 1,000 / 1,000 | 1,000 / 1,000 (equal times over four groups also 1,000 / 1,000) | s1 |
| Single-group rate in / out | 500 / 500 | 500 / 500 (paired 666, random order 807, reported only) | s1 |
| Coverage of lines / branches | >= 90% / 90% | 100% / 100% (590 lines, 334 branches) | s1 |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 (survivors 23, 90, 92, 107; see the bench commit `2451285`) | s1 |
| Gate-level simulation | every run passes | 24 of 24 (synthesised and final netlists, random and all-ones starts) | s1 |
| Equivalence, final to synthesised and to RTL | proved | equal; 717 of 44,688 RTL compare points rest on random cycles | s1 |
| Cells | about 47,000 (locked ceiling 94,000 after synthesis) | 76,855 after synthesis, 87,472 in the final database | f2 |

## RTL freeze

The RTL is frozen at commit `b226018`. Its synthesis gives 76,855 cells and
9,650 µm² of standard cells (11,078 µm² after the scan swap). With 220 µm² of
taps and 14,113 µm² of macros, 54% utilization gives a core of 306.828 x
153.360 µm and a die of 315.468 x 157.680 µm, both 2:1 with the long edge
north. The arithmetic is in the specification, section 11, and the flow uses
this outline from then on. An RTL change from here needs a reason from a
report, a review or a failing test, named in its commit.

## Status

Closed so far:
- Specification, interface, integration notes and the design review table in
  `doc/`, with the cases of a second review of the plan (rows 20 to 24). Every
  fault of the review table is fixed, including rows 16 and 17.
- Murphi models of the ordering protocol and the heap pipeline (`make model`,
  outside CI). The ordering model covers the enable bound `R`, the merge freeze
  and the tie rule, and passes.
- The whole RTL at full size (`CHANNELS` = 24), frozen, and the self-checking
  testbench with its reference model (17 tests in 12 runs). Coverage and
  mutants run in CI.
- The whole flow on the frozen RTL, from synthesis to the GDS and the hand-off
  views (run f2): scan swap and 16 stitched chains, clock trees with the macro
  clock pins on the register tree, repair at SS and FF, global and detailed
  routing (0 router markers, 0 antenna violations), extraction and a hold ECO
  by Vt swap on the routed database, fill, GDS, LEF, Liberty for each corner
  in a session of its own, SPEF and SDC.
- A whole sign-off run (s1) in both modes at every corner. Passed: lock, design,
  bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, power, corners, parasitics, clocks, sdc, and setup
  in both modes. Routing, DRC and LVS pass on the rebuilt database (s2).
- Own checks on the final database: design figures, scan flush of all 16
  chains, bump feed points, four-state simulation, reset synchronizer and AHB
  unit benches, each shown to fail on its bad input (`make check-cases`).

Open (each failing sign-off item has a row in `signoff/pending`):
- Static IR drop of 10.2% on VDD and VSS at the heap macros on the south edge,
  against 2%, with the bump feed points. The macros' connection to the grid
  has not been examined yet.
- Hold: `func` misses by 0.7 ps at FF on three endpoints that the Vt ECO cannot
  reach, and `shift` by up to 35.1 ps from `scan_in` to the chains' first
  flops, which the flow does not time. Both need hold buffers, and the ECO's
  incremental detailed route re-routed the whole design when it was tried.
- Slew: 91 pins above the 0.32 ns limit at SS (worst 0.45 ns), in both modes.
- The whole sign-off run was not repeated after the patch fix. The rebuilt
  database has the same netlist, cells and places, so s1's function, logic,
  timing, power and IR results are taken for it, but only routing, DRC and
  LVS were run on it.
- The RTL comparison rests on random cycles for 717 of 44,688 compare points,
  and 370 registers behind the recoded ones never changed in those cycles.
- DRC ran on 103 of the die's 512 windows, as the command draws them; other
  windows have not been checked.
- Constraints: in `func`, the scan ports have false paths and no delays, so
  `constrained` and `exceptions` fail. The fix changes the constraints that
  every stage from placement reads.
- The fixes of design review rows 16, 17 and 21 to 23 change the architecture
  and have had no review of their own yet. The merge freeze against a racing
  time advance is covered by the testbench only, because a three-channel run
  of the ordering model did not finish.
- Mutants 23, 90, 92 and 107 survive: 90 and 92 do not change the function,
  107 cannot be reached with a core reset of at least four cycles, and 23
  delays admission only with 255 messages in one group, which the
  specification does not bound.
- The cell count, 76,855 after synthesis, is well above the requirement's
  estimate of about 47,000 (the locked ceiling holds). The four heaps take
  about 9,500 cells each.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
`rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of CI): lock, design, bench, mutants and coverage, the flow through global placement and chain stitching, the floorplan and chain check and its bad case, and `signoff run --early` on the placed design |
| `make place` ... `make groute`, `make route`, `make eco`, `make final`, `make views` | the flow stages into `build/base/` (synth, scan, floorplan, pins, grid, place, chains, repair, cts, groute, route, eco, final, views), each restarting only when the content of its inputs changes |
| `make signoff` | everything to the GDS and views, the whole `signoff run` (extra flags in `SIGNOFF_ARGS`, such as `--record`), and every own check and bad case (hours, outside CI) |
| `make groute-report`, `make runs-picture`, `make final-picture` | timing, congestion and the layout picture after global routing; the routed picture with its wires |
| `make check-figures`, `check-scan-flush`, `check-four-state`, `check-reset-sync`, `check-ahb`, `check-feed-points`, `check-cases` | the project's own checks (`scripts/checks.mk`) |
| `make signoff/power_sources.toml` | the bump feed points of the IR-drop check, from the grid database |
| `make ir-grid` | static IR drop on the floorplan grid with the planned load |
| `make model` | the Murphi models, outside CI |
| `tb/heap/run.sh`, `tb/ahb/run.sh`, `tb/reset/run.sh` | unit benches of the heap, the AHB slave and the reset synchronizer |
| `signoff run signoff/tms.toml --only bench` | the testbench alone |

`build/` is where every stage writes; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the four macros, with the LEF's pins |
| `tb/` | top-level testbench and reference model; unit benches of the heap, AHB slave and reset synchronizer; the four-state bench |
| `model/` | Murphi models |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one a stage, settings, pin order table |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
