# Tutuila-TMS

Tutuila-TMS is the time-ordered message scheduler of the co-emulation host
chip. It takes 256-bit messages for up to 40 channels from the host
transaction hub, sorts them in four pipelined binary heaps (one per channel
group, the lower four levels of each in register-file macros), and releases
them to the emulator transactors in timestamp order once no older message can
still arrive. It also publishes the 48-bit design time up to which the
emulator may run. The block is one flat level, `tms`, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with 8 payload macros and 16 heap macros.

![Placed design, run p4](runs/tms_place.png)

The picture shows run p4 after global placement and repair: payload macros in
the west and east thirds, the four heaps' macros in the centre strip, and the
logic in the north band above them.

## Targets and results

The following table compares the targets with the latest measured figures.
Every figure names the run that gave it (records under `runs/`). Nothing is
signed off yet: the design has not been routed, and no whole sign-off run has
been made.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 38 ps uncertainty | 800 MHz, slack >= 0 | +12.9 ps after placement and repair (estimated wires, ideal clock) | p4, commit `7e99ec6` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +29.9 ps at SS with ideal clocks; FF not run | p4 |
| Fabric clock and crossings | 200 MHz, crossings within 1.25 ns | constrained; no fabric path among the worst paths of p4 | p4 |
| Port budgets | 450 / 500 / 680 / 2,000 ps | constrained and accepted by `signoff run --early`; slack judged only by a whole sign-off run, not yet made | CI early run |
| Utilization | 54% at RTL freeze | 55.1% after repair (core 305.0 x 152.8 µm, set by the flow at 54% from the synthesized area) | p4 |
| Signal layers / supply layers | M1-M7 / up to M9 | set in the flow; not yet routed | - |
| SLVT share of cells | <= 35% | 0.6% | p4 |
| Static IR drop, VDD and VSS | <= 2% | 1.87% / 1.99% on the floorplan grid with the planned load (estimate) | ir1, commit `48b61fa` grid |
| Spread rate in / out (msg per 1,000 cycles) | 1,000 / 1,000 | 1,000 / 1,000 | bench `+test=workload`, commit `4ca2dd0` |
| Single-group rate in / out | 500 / 500 | 500 / 500 | bench `+test=rates`, commit `4ca2dd0` |
| Paired and random group order (reported, no goal) | - | 666 / 809 | bench `+test=rates`, commit `4ca2dd0` |
| Cells | about 47,000 (locked ceiling 94,000) | 76,086 after synthesis at CHANNELS = 24 (81,549 at 32) | p4, trial synthesis |

## Status

Closed so far:
- Specification, interface, integration notes and design review table in `doc/`.
- Murphi models of the ordering protocol and the heap pipeline (`make model`,
  five configurations, last run with no error; outside CI).
- The whole RTL at full size (`CHANNELS` = 24, chosen at the trial synthesis,
  specification section 15), and the self-checking testbench with its
  reference model. On commit `66890fa`, `signoff run --only
  lock,design,bench,mutants` passed (27 of 30 and 17 of 20 control mutants
  caught, survivors listed in the run's notes), and `--only coverage` passed.
- Constraints for `func` and `shift`, and the flow from synthesis through
  global placement and repair on the designed floorplan. The floorplan check
  passes and is shown to reject a bad case; `signoff run --early` on the
  placed database runs in CI.

Open:
- The clock tree, routing, GDS, hand-off views, the sign-off IR check and a
  whole sign-off run, so nothing is signed off. VSS has almost no IR-drop
  margin on the floorplan grid (run ir1).
- Scan chains are not stitched yet (every flop is swapped to a scan flop and
  the 16 chain ports exist).
- Two faults from the review of the changes made after the first design
  review are open (design review rows 16 and 17): an enable after heads above
  the new horizon were sent can break the order of the new channel's first
  message, and order-error data near the design time can let it reach that
  data's time. Their planned fixes are in the specification, section 17.
- The cell count, 76,086 at 24 channels, is well above the requirement's
  estimate of about 47,000. The four heaps take about 9,500 cells each, and
  the channel count moves the total by only about 550 cells a channel.
- Setup holds only about 13 ps of margin at placement (run p4).

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
`rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of CI): lock, design, bench and mutants, the flow through global placement, the floorplan check and its bad case, and `signoff run --early` on the placed design |
| `make place` / `make repair` / `make report` | the flow stages into `build/base/`, each restarting only when the content of its inputs changes |
| `make ir-grid` | static IR drop on the floorplan grid with the planned load |
| `make model` | the Murphi models, outside CI |
| `tb/heap/run.sh`, `tb/ahb/run.sh` | unit benches of the heap and the AHB slave |
| `signoff run signoff/tms.toml --only bench` | the testbench alone |

`build/` is where every stage writes; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the four macros, with the LEF's pins |
| `tb/` | top-level testbench and reference model; unit benches of the heap and AHB slave |
| `model/` | Murphi models |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one a stage, settings, pin order table |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/cases/` | the floorplan check and its bad case |
