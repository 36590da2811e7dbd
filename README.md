# Tutuila-TMS

Tutuila-TMS is the time-ordered message scheduler of the co-emulation host
chip. It takes 256-bit messages for up to 40 channels from the host
transaction hub, sorts them in four pipelined binary heaps (one per channel
group, the lower four levels of each in register-file macros), and releases
them to the emulator transactors in timestamp order once no older message can
still arrive. It also publishes the 48-bit design time up to which the
emulator may run. The block is one flat level, `tms`, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with 8 payload macros and 16 heap macros.

![Globally routed design, run f1](runs/tms_groute.png)

The picture shows run f1 after global routing: payload macros in the west and
east thirds, the four heaps' macros in the centre strip, and the logic in the
north band above them.

## Targets and results

The following table compares the targets with the latest measured figures.
Every figure names the run that gave it (records under `runs/`). Nothing is
signed off yet: no detailed route has finished, and no whole sign-off run has
been made. Timing after the clock tree rests on estimated parasitics.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 38 ps uncertainty | 800 MHz, slack >= 0 | +2.3 ps after global routing and repair (propagated clocks, estimated parasitics) | f1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +5.0 ps after global routing and repair (estimated) | f1 |
| Fabric clock and crossings | 200 MHz, crossings within 1.25 ns | constrained; the worst crossing path (`ahb.cross_word` to `regs.lookahead_read_q`) arrives at 582 ps of 1,250 | f1 |
| Port budgets | 450 / 500 / 680 / 2,000 ps | constrained and accepted by `signoff run --early`; slack judged only by a whole sign-off run, not yet made | CI early run |
| Utilization | 54% at RTL freeze | 54.0% in the frozen outline (floorplan stage); 56.7% after global routing with tree and hold buffers | f1 |
| Signal layers / supply layers | M1-M7 / up to M9 | M2-M7 in global routing, straps on M5-M9 | f1 |
| SLVT share of cells | <= 35% | 1.0% | f1 |
| Clock insertion and spread at the sinks (SS) | reported | `core_clk` 424 to 533 ps (spread 110 ps), `fabric_clk` 108 to 111 ps | f1, `scripts/design_figures.tcl` |
| Static IR drop, VDD and VSS | <= 2% | 1.87% / 1.99% on the grid of the earlier outline with the planned load (estimate); the sign-off check with the bump feed points of `signoff/power_sources.toml` waits for a routed database | ir1 |
| Scan | 16 chains, flushed | 15 chains of 907 or 908 `core_clk` flops and one of 98 `fabric_clk` flops; all 16 flushed in the chains-stage order (the order after the tree not yet) | f1 |
| Spread rate in / out (msg per 1,000 cycles) | 1,000 / 1,000 | 1,000 / 1,000 | bench `+test=workload`, commit `167a31d` |
| Single-group rate in / out | 500 / 500 | 500 / 500 (paired 666, random order 807, reported only) | bench `+test=rates`, commit `167a31d` |
| Equal times over four groups, in / out | 1,000 / 1,000 | 1,000 / 1,000 | bench `+test=equal_time`, commit `167a31d` |
| Coverage of lines / branches | >= 90% / 90% | 100% / 100% | `signoff run --only coverage` in the CI run of commit `167a31d` |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 (survivors listed in the run's notes) | `signoff run --only mutants` in the CI run of commit `167a31d` |
| Cells | about 47,000 (locked ceiling 94,000 after synthesis) | 76,855 after synthesis, 87,488 after global routing | f1 |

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
  testbench with its reference model (15 tests in 12 runs). Coverage and mutants run in CI (figures below).
- The flow through synthesis, scan swap, floorplan, pins, power grid,
  placement, chain stitching, repair, clock trees and global routing on the
  frozen RTL (run f1), with scripts for detailed routing, the final database,
  the GDS and the hand-off views.
- Own checks: floorplan, chains and layers (in CI), design figures, scan flush,
  bump feed points, four-state simulation, reset synchronizer and AHB unit
  benches, each shown to fail on its bad input (`make check-cases`).

Open:
- Detailed routing. The first route of the first-pass design ended its first
  pass with 38,580 markers, mostly on M2, after 80 minutes and 35 GB, and was
  stopped (run r1). The global-route adjustments were raised on M2 and M3 for
  it; no detailed route with them has run yet.
- Therefore no GDS, views, extracted timing, sign-off IR drop, DRC, LVS or
  whole `signoff run` exists yet, so nothing is signed off.
- The setup margin after global routing is only 2.3 ps and the hold margin
  5 ps, on estimated parasitics.
- Clock skew: the gated leaves of `core_clk` land up to 110 ps apart at the
  flops.
- The flow times only `func`; shift-mode hold rests on repair with `scan_en`
  left free.
- The fixes of design review rows 16, 17 and 21 to 23 change the architecture
  and have had no review of their own yet. The merge freeze against a racing
  time advance is covered by the testbench only, because a three-channel run
  of the ordering model did not finish.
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
