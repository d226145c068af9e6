# Nakara-CIR

Nakara-CIR is the channel impulse response accumulator of a UWB anchor radio. It folds the preamble of an
IEEE 802.15.4z HRP frame (64 MHz PRF, length-127 Ipatov code) into one 1,016-sample symbol in eight SRAM
banks, tracks the carrier with a frequency loop, correlates the folded symbol with the code over all 1,016
lags and hands the results and their peak to the time-of-arrival engine. It is one flat block in IHP SG13G2
at 142.6 MHz, about 40,000 cells plus eight two-port 256x32 SRAMs.

![Routed layout, run 06](runs/06_final.png)

The design is **not signed off**: sign-off's verdict on the delivered database is SIGNOFF OPEN, with 26
checks passed and slack, clocks and electrical open. The RTL is frozen at commit `d8f2862` (see below),
and the committed scripts build it to GDS and hand-off views, on which `signoff run
signoff/nakara_cir.toml` ran every check (run 06). DRC, LVS, antennas, IR drop, power, equivalence,
gate-level simulation, structure, crossings, hold and the port skew pass. Setup at the slow corner, the
clock-pin slew at the typical corner and some slew and capacitance limits still fail, as listed under Open
items.

## RTL freeze

The RTL is frozen at commit `d8f2862`. It synthesizes to 39,860 cells and 633,097 um2 of logic (722,946 um2
with scan flops) beside 770,133 um2 of macros, which at 46% utilization gives a die of 2101.92 x 1682.10 um
with a north-east keep-out of 462.72 x 472.50 um. An RTL change now needs a reason from a report, a review or
a failing test, as the specification says under Floorplan.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, slow corner, 5% OCV, 0.24 ns uncertainty | 7.011 ns, setup WNS >= 0 | -0.382 ns on 14 endpoints, TNS -2.611 ns (the flow's own extraction reads +0.081 ns) | run 06, `e842ea0` |
| Hold, every corner | >= 0 | +0.024 ns at the fast corner (+0.089 typical, +0.109 slow) | run 06, `e842ea0` |
| Port skew on `clk` | <= 0.5 ns | 0.244 ns at the slow corner | run 06, `e842ea0` |
| Clock-pin slew, typical corner | <= 150 ps | 419 ps on 4 pins | run 06, `e842ea0` |
| Slew and capacitance limits | none over | slew over on 11 pins and capacitance over on 11 pins at the slow corner, slew over on one bank address pin at the typical and fast corners | run 06, `e842ea0` |
| Static IR drop | < 3% per rail | 0.185% (2.2 mV), feed points at the assumed chip TopMetal2 crossings | run 06, `e842ea0` |
| Power, bench workload, typical corner | (reported) | 74.0 mW, 21.5 mW of it in the banks and 23.1 mW in the clock | run 06, `e842ea0` |
| DRC (kit deck, main rules), LVS, antennas | clean | 0 DRC markers, LVS clean, antennas clean | run 06, `e842ea0` |
| Detailed route | no violations | 0, and 0 after each repair | run 06 |
| Sweep of 1,016 lags | <= 14,262 cycles | 8,212 cycles | bench `workload`, `d8f2862` |
| Fold rate | >= 998.4 MS/s | 998.43 MS/s | bench `workload`, `d8f2862` |
| Result latency | <= 5 cycles | 5 cycles, every state | bench, `d8f2862` |
| Starting utilization (core less keep-out) | 46% | 46.0% | floorplan, `d8f2862` |
| Utilization of the whole core, routed | (reported) | 47.6% | run 06 |
| Outline | 1.25:1 less a 22% x 28% north-east keep-out | 2101.92 x 1682.10 um, keep-out 462.72 x 472.50 um | RTL freeze, `d8f2862` |
| Size | about 33,000 cells (limit 66,000) | 39,860 cells (LAG_ROWS = 2) | synthesis, `d8f2862` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off, `3314144` |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | sign-off, `3314144` |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog 13, KLayout with
its Python module and Python 3 with NumPy.

The test command is `make ci` (CI runs it as `.ci/run`). It runs the model self-test, the four-state reset
simulation in Icarus, the keep-out GDS check on a bad input, `signoff run signoff/nakara_cir.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks (`make flow-ci`:
unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the own
floorplan and scan check), and `signoff run --early` on the placed database. It takes about 20 minutes.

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
| `make flow-cts`, `flow-grt`, `flow-route` | later flow stages, each from the saved database of the stage before |
| `make flow-eco` | repair on the extracted routed database, then fill, final database and GDS (variant `eco`) |
| `make flow-eco2` | a second repair of that database with sign-off's own parasitics (variant `eco2`, the delivered one) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order |
| `make own-checks` | scan shift simulation, clock report, pin order, routed path groups, floorplan and keep-out GDS checks, reset simulation |
| `make signoff` | the whole rebuild to GDS, `signoff run signoff/nakara_cir.toml` and the own checks (about three hours on eight threads) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, reset check, scan shift and keep-out check tests |
| `model/` | NumPy reference model and its self-test |
| `constraints/` | the SDC for the func and shift modes |
| `flow/` | ORFS settings, the project's hooks and the repair stage |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records and sign-off's recorded figures |

## Open items

Every open sign-off item stands in `signoff/pending` with its last figure and cause. In short:

- Setup misses by 0.382 ns at the slow corner on 14 endpoints, the far banks' read data to the result port
  and the correlator. The flow's extraction sees these paths met, because sign-off's slow corner has 1.12
  times the capacitance and ten times the via resistance; the second repair, on sign-off's own parasitics,
  took the miss from 0.488 ns to 0.382 ns.
- Four clock pins see up to 419 ps of slew at the typical corner (limit 150 ps). Their leaf buffers were
  pushed to the edge of the macro bar by the tree builder and drive registers on its other side.
- Slew is over on 11 pins (up to 4.05 ns on a rotator lane's register input, which neither repair changed)
  and capacitance on 11 pins at the slow corner, and bank 2's write address bit 1 is 22 ps and 5 ps over the
  bank's slew limit at the typical and fast corners.
- The bank clock branch leads the mean register by 1.9 ns instead of the planned 1.2 ns, which costs the
  paths into the banks' inputs 0.7 ns.
- The own clock report and path-group script read the views' SPEF and disagree with sign-off (all bank
  clock pins at one arrival, hold misses that sign-off does not see); their readings stand as misses.
- `make signoff` was run as its stages, one make target after another, and not in one command from a clean
  checkout; the second repair read the parasitics of the full sign-off run of the first repair's database,
  which `make signoff` takes from a timing-only run of the same database.
- The planned size was corrected from 33,000 to about 40,000 cells (run 01).
- Four mutant survivors are clock-gate enables that only change power; the configuration
  acknowledge inversion is now caught by the ring run.
