# Nakara-CIR

Nakara-CIR is the channel impulse response accumulator of a UWB anchor radio. It folds the preamble of an
IEEE 802.15.4z HRP frame (64 MHz PRF, length-127 Ipatov code) into one 1,016-sample symbol in eight SRAM
banks, tracks the carrier with a frequency loop, correlates the folded symbol with the code over all 1,016
lags and hands the results and their peak to the time-of-arrival engine. It is one flat block in IHP SG13G2
at 142.6 MHz, about 40,000 cells plus eight two-port 256x32 SRAMs.

![Routed layout, run 12](runs/12_final.png)

The block is **signed off**: `make signoff` in one command from a clean checkout of the release tag `v1.0`
(run 12, 2 hours 36 minutes on eight threads) rebuilds it from synthesis to GDS and views and ends with
`SIGNOFF PASS` for `nakara_cir` in `func` and `shift` at every corner, 30 checks passed and none open, and
with every own check passing. Run 12 repeats run 11, the first release run, figure for figure, and its
views equal run 11's. The flow's timing equals sign-off's to the picosecond.

## RTL freeze

The RTL is frozen at commit `d8f2862`. It synthesizes to 39,860 cells and 633,097 um2 of logic (722,946 um2
with scan flops) beside 770,133 um2 of macros, which at 46% utilization gives a die of 2101.92 x 1682.10 um
with a north-east keep-out of 462.72 x 472.50 um. An RTL change now needs a reason from a report, a review or
a failing test, as the specification says under Floorplan.

Two cell counts appear in sign-off's figures. `logic_cells` (39,860) counts the synthesized cells without
the 11,858 buffers that ABC inserts, which the floorplan removes before placement; this is the size that the
specification's target refers to. `synth_cells` (51,722) counts every standard cell of the synthesized
netlist, those buffers included. The placed block has about 52,000 cells once scan, the clock tree, the
repairs and the tie cells are added.

## Targets and results

Each figure below is from run 12, the release's `make signoff` at `v1.0`. Run 11, built from `e6054e3`
with the same design, constraints and flow files, gave the same figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, slow corner, 5% OCV, 0.24 ns uncertainty | 7.011 ns, setup WNS >= 0 | +0.079 ns (closed; run 09 -0.033) | run 12, `11f8d70` |
| Setup, typical and fast corners; `shift` mode | >= 0 | +1.338 and +2.007 ns; `shift` +4.628 ns slow (closed) | run 12, `11f8d70` |
| Hold, every corner and mode | >= 0 | +0.026 ns fast, +0.096 typical, +0.181 slow (closed) | run 12, `11f8d70` |
| Port skew on `clk` | <= 0.5 ns | 0.247 ns at the slow corner (closed) | run 12, `11f8d70` |
| Clock-pin slew, typical corner | <= 150 ps | 90.5 ps (closed; 419 ps in run 06) | run 12, `11f8d70` |
| Slew and capacitance limits | none over | none over at any corner (closed; run 09: 3 capacitance pins) | run 12, `11f8d70` |
| Flow against sign-off, 20 worst endpoints | within 5% of each path's delay | 0.00% on all 20 | run 12, `11f8d70` |
| Timing models against the flat block, port paths | within 0.020 ns | at most 1.3 ps, both corners | run 12, `11f8d70` |
| Four path groups, slow corner | setup and hold >= 0 | sram_to_unpermute +1.578, unpermute_to_port +0.872, fold +0.831, correlator +0.079 ns setup (closed) | run 12, `11f8d70` |
| Static IR drop | < 3% per rail | 0.182% (2.19 mV), feed points at the assumed chip TopMetal2 crossings (closed) | run 12, `11f8d70` |
| Power, bench workload, typical corner | (reported) | 74.2 mW, 21.4 mW of it in the banks and 22.9 mW in the clock | run 12, `11f8d70` |
| DRC (kit deck, main rules), LVS, antennas | clean | 0 DRC markers, LVS clean, antennas clean (closed) | run 12, `11f8d70` |
| Global and detailed route | no overflow, no violations | 0 overflow; 0 violations, also after the repair round (closed) | run 12, `11f8d70` |
| Bank clock lead over the mean register, slow corner | 1.2 ns planned | 1.457 ns (listed below) | run 12, `11f8d70` |
| Sweep of 1,016 lags | <= 14,262 cycles | 8,212 cycles | run 12, `11f8d70` (bench `workload`) |
| Fold rate | >= 998.4 MS/s | 998.43 MS/s | run 12, `11f8d70` (bench `workload`) |
| Result latency | <= 5 cycles | 5 cycles, every state | bench, `d8f2862` |
| Starting utilization (core less keep-out) | 46% | 46.0% | floorplan, `d8f2862` |
| Utilization of the whole core, routed | (reported) | 47.9% | run 12, `11f8d70` |
| Outline | 1.25:1 less a 22% x 28% north-east keep-out | 2101.92 x 1682.10 um, keep-out 462.72 x 472.50 um | RTL freeze, `d8f2862` |
| Size | about 33,000 cells (limit 66,000) | 39,860 logic cells (LAG_ROWS = 2) | synthesis, `d8f2862` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 12, `11f8d70` |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | run 12, `11f8d70` |

## Release 1.0

Version 1.0 is the tag `v1.0` (commit `11f8d70`). Its verdict is run 12: `make signoff` from a clean
checkout of the tag gave `SIGNOFF PASS` (30 checks passed, none open) and every own check passed, and the
views it wrote carry a manifest naming commit `11f8d70` and run 12. Its design, constraints and flow files
equal those of `e6054e3`, from which run 11 was built: run 11's own sign-off ended `SIGNOFF FAIL` only on two
pending rows for misses that it had closed, and passed once commit `e575922` removed them. Run 12's
figures and views equal run 11's: LEF, netlist, Liberty, SDC and pin order by checksum, SPEF line by line
apart from the `*DATE` line, GDS apart from its time stamps. The run records in `runs/` give the details.

The delivered files, from `make views` in `build/views/`, are `nakara_cir.gds`, `nakara_cir.lef`,
`nakara_cir_slow.lib`, `nakara_cir_fast.lib`, `nakara_cir.v`, `nakara_cir_slow.spef`,
`nakara_cir_fast.spef`, `nakara_cir_func.sdc`, `nakara_cir_shift.sdc`, `nakara_cir_pin_order.cfg` and
`MANIFEST`. The integration notes describe them. No sign-off item is listed as a miss; the weaknesses that
stay are listed under Open items below.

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
| `make flow-eco` | repair on the extracted routed database, with up to two more rounds where anything is still open, then fill, final database and GDS (variant `eco`, the delivered one) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order |
| `make correlate` | the 20 worst slow-corner endpoints timed with sign-off's SPEF and with the flow's, after a sign-off run |
| `make model-check` | each timing model against the flat block on the port paths, one corner and side a session |
| `make own-checks` | scan shift simulation, clock report, pin order, routed path groups, correlation, timing models, floorplan and keep-out GDS checks, reset simulation |
| `make signoff` | the whole rebuild from synthesis to GDS and views, `signoff run signoff/nakara_cir.toml` and the own checks (2 hours 36 minutes on eight threads, run 12) |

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

No sign-off item is open, and `signoff/pending` holds no row. What stays:

- The bank clock branch leads the mean register by 1.457 ns at the slow corner after routing, where 1.2 ns
  was planned (runs 11 and 12). Hold at the banks and the read path are met with it.
- The hand-off Liberty models written before commit `ed618be` have no wire delay.
- The planned size was corrected from 33,000 to about 40,000 cells (run 01).
- Four mutant survivors are clock-gate enables that only open gates more often than needed, which no port
  shows and sign-off's proof does not settle on this design; the testbench notes list them.
- The repair stage's estimate before routing was off by up to 0.7 ns in run 10's trial A; the committed
  stage times new cells after placing them, and its margin of 0.1 ns absorbed the 0.072 ns that routing
  took back in runs 11 and 12, which is not a guarantee for another database.
