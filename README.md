# Nakara-CIR

Nakara-CIR is the channel impulse response accumulator of a UWB anchor radio. It folds the preamble of an
IEEE 802.15.4z HRP frame (64 MHz PRF, length-127 Ipatov code) into one 1,016-sample symbol in eight SRAM
banks, tracks the carrier with a frequency loop, correlates the folded symbol with the code over all 1,016
lags and hands the results and their peak to the time-of-arrival engine. It is one flat block in IHP SG13G2
at 142.6 MHz, about 40,000 cells plus eight two-port 256x32 SRAMs.

![Placed layout, run 02](doc/layout_small.png)

The design is **not signed off**. The RTL, the testbench, the constraints and the flow through placement
are complete and run in CI. Scan chains, the clock tree with its early bank clock and global routing are
done (run 03), and detailed routing reached zero violations (run 04) on a database from just before a net
renaming that sign-off's netlist readers need. That run's GDS and hand-off views were written and its own
checks run, and sign-off's timing group fails on it (table below); no routed database of the committed
scripts exists yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, slow corner, 5% OCV, 0.24 ns uncertainty | 7.011 ns, WNS >= 0 | WNS -0.136 ns, TNS -0.374 ns after global route | run 03, `d8f2862` |
| Hold at the fast corner | >= 0 | +0.016 ns after global route | run 03, `d8f2862` |
| Four path groups (SRAM to unpermute, unpermute to port, fold, correlator) | each >= 0 | +1.763, +0.431, +0.338, -0.136 ns after global route | run 03, `d8f2862` |
| Placed timing (ideal clocks) | within 5% of the period | WNS -0.054 ns | run 02 |
| Global-route overflow | none | 0 (26.5% of resources) | run 03, `d8f2862` |
| Sweep of 1,016 lags | <= 14,262 cycles | 8,212 cycles | bench `workload`, `d8f2862` |
| Fold rate | >= 998.4 MS/s | 998.43 MS/s | bench `workload`, `d8f2862` |
| Result latency | <= 5 cycles | 5 cycles, every state | bench, `d8f2862` |
| Starting utilization (core less keep-out) | 46% | 46.0% | run 03 floorplan, `d8f2862` |
| Outline | 1.25:1 less a 22% x 28% north-east keep-out | 2101.92 x 1682.10 um, keep-out 462.72 x 472.50 um | run 03 floorplan, `d8f2862` |
| Size | about 33,000 cells (limit 66,000) | 39,860 cells (LAG_ROWS = 2) | run 03 synthesis, `d8f2862` |
| Static IR drop | < 3% per rail | not measured | |
| Detailed route | no violations | 0 after five passes, 12 antenna diodes | run 04 |
| Routed timing, `signoff run --only timing` | WNS >= 0, hold >= 0 | setup -2.699 ns slow (290 endpoints), hold -0.256 ns slow and -0.145 ns fast, 190 slew and 136 capacitance violations, port skew 0.77 ns | run 04 (database before the net renaming) |
| DRC, LVS, antennas | clean | not run on a GDS | |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog 13 and Python 3
with NumPy.

The test command is `make ci` (CI runs it as `.ci/run`). It runs the model self-test, the four-state reset
simulation in Icarus, `signoff run signoff/nakara_cir.toml --only lock,design,bench,coverage,mutants`, the flow
through placement with its checks (`make flow-ci`: unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies, and the own floorplan and scan check), and `signoff run --early` on the
placed database. It takes about 20 minutes.

| Command | What it does |
|---|---|
| `make model` | reference model self-test |
| `make cases` | regenerates the testbench's stimulus and expected results from the model |
| `make bench` | sign-off's lock, design and bench checks |
| `make mutants` | the same with mutants |
| `make reset-xcheck` | four-state reset simulation |
| `make flow-synth`, `flow-floorplan`, `flow-place` | flow stages, saving each stage's database in `build/flow` |
| `make flow-report` | placed timing, path groups, utilization and picture |
| `make check-floorplan` | own check of the floorplan and scan targets |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | later flow stages, each from the saved database of the stage before |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order |
| `make own-checks` | scan shift simulation, clock report, pin order and routed path groups |
| `make signoff` | the whole rebuild to GDS, `signoff run signoff/nakara_cir.toml` and the own checks (hours) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, reset check |
| `model/` | NumPy reference model and its self-test |
| `constraints/` | the SDC for the func and shift modes |
| `flow/` | ORFS settings and the project's hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records |

## Open items

Every open sign-off item stands in `signoff/pending` with its last figure. In short:

- The final database and GDS of the committed scripts, the hand-off views and the full sign-off run have
  not been made, so timing with extracted parasitics, IR drop, DRC, LVS and the final-netlist checks are
  open. Run 04 routed to zero violations on a database from before the net renaming.
- Setup missed by 0.136 ns after global route (run 03) and by 2.026 ns after detailed routing with the
  flow's extraction (run 04), on the far banks' read data. A repair on the routed database is the next step.
- The scan shift simulation, the clock report, the LEF pin-order check and the routed path groups are
  written but need the final database.
- The planned size was corrected from 33,000 to about 40,000 cells (run 01).
- Four mutant survivors are clock-gate enables that only change power; a fifth inverts the configuration
  acknowledge's release and was not shown to change any port. No better test was written for it yet.
