# Nakara-CIR

Nakara-CIR is the channel impulse response accumulator of a UWB anchor radio. It folds the preamble of an
IEEE 802.15.4z HRP frame (64 MHz PRF, length-127 Ipatov code) into one 1,016-sample symbol in eight SRAM
banks, tracks the carrier with a frequency loop, correlates the folded symbol with the code over all 1,016
lags and hands the results and their peak to the time-of-arrival engine. It is one flat block in IHP SG13G2
at 142.6 MHz, about 40,000 cells plus eight two-port 256x32 SRAMs.

![Routed layout, run 07](runs/07_final.png)

The design is **not signed off**. The last `make signoff` in one command from a clean checkout (run 07,
commit `65a6e6d`) ended with SIGNOFF FAIL: 26 checks passed, setup missed by 6 ps on 3 endpoints, 7 slew
and 19 capacitance pins were over their limits, and the record and clocks checks failed on stale entries
(the figures recorded from run 06 and a pending row for a miss that run 07 had fixed). The flow's own
figures now equal sign-off's to the picosecond. DRC, LVS, antennas, routing, IR drop, power, equivalence,
gate-level simulation, structure, crossings, hold at every corner, the port skew and the clock-pin slew
pass. The repair stage that answers the remaining misses (commit `208a2d1`) has not yet been through a whole
`make signoff`: its one run from a clean checkout (run 08) was stopped before sign-off, as listed under Open
items.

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

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, slow corner, 5% OCV, 0.24 ns uncertainty | 7.011 ns, setup WNS >= 0 | -0.006 ns on 3 endpoints, TNS -0.011 ns (open) | run 07, `65a6e6d` |
| Hold, every corner | >= 0 | +0.030 ns at the fast corner (+0.093 typical, +0.178 slow) (closed) | run 07, `65a6e6d` |
| Port skew on `clk` | <= 0.5 ns | 0.245 ns at the slow corner (closed) | run 07, `65a6e6d` |
| Clock-pin slew, typical corner | <= 150 ps | 90.6 ps (closed) | run 07, `65a6e6d` |
| Slew and capacitance limits | none over | slew over on 7 pins and capacitance on 19 at the slow corner, the bank 4 enable's slew at the typical and fast corners (open) | run 07, `65a6e6d` |
| Flow against sign-off, 20 worst endpoints | within 5% of each path's delay | 0.00% on all 20 | run 07, `ed618be` |
| Static IR drop | < 3% per rail | 0.182% (2.2 mV), feed points at the assumed chip TopMetal2 crossings (closed) | run 07, `65a6e6d` |
| Power, bench workload, typical corner | (reported) | 74.4 mW, 21.5 mW of it in the banks and 22.9 mW in the clock | run 07, `65a6e6d` |
| DRC (kit deck, main rules), LVS, antennas | clean | 0 DRC markers, LVS clean, antennas clean (closed) | run 07, `65a6e6d` |
| Detailed route | no violations | 0, and 0 after the repair (closed) | run 07, `65a6e6d` |
| Sweep of 1,016 lags | <= 14,262 cycles | 8,212 cycles | bench `workload`, `d8f2862` |
| Fold rate | >= 998.4 MS/s | 998.43 MS/s | bench `workload`, `d8f2862` |
| Result latency | <= 5 cycles | 5 cycles, every state | bench, `d8f2862` |
| Starting utilization (core less keep-out) | 46% | 46.0% | floorplan, `d8f2862` |
| Utilization of the whole core, routed | (reported) | 47.8% | run 07, `65a6e6d` |
| Outline | 1.25:1 less a 22% x 28% north-east keep-out | 2101.92 x 1682.10 um, keep-out 462.72 x 472.50 um | RTL freeze, `d8f2862` |
| Size | about 33,000 cells (limit 66,000) | 39,860 logic cells (LAG_ROWS = 2) | synthesis, `d8f2862` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 07, `65a6e6d` |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | run 07, `65a6e6d` |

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
| `make flow-eco` | repair on the extracted routed database, with a second round where anything is still open, then fill, final database and GDS (variant `eco`, the delivered one) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order |
| `make correlate` | the 20 worst slow-corner endpoints timed with sign-off's SPEF and with the flow's, after a sign-off run |
| `make own-checks` | scan shift simulation, clock report, pin order, routed path groups, correlation, floorplan and keep-out GDS checks, reset simulation |
| `make signoff` | the whole rebuild from synthesis to GDS and views, `signoff run signoff/nakara_cir.toml` and the own checks (about two and a half hours on eight threads, run 07) |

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

- Setup misses by 6 ps at the slow corner on 3 correlator endpoints (run 07). The repair stage reached +0.083
  ns on its estimates of the changed nets and lost it when they were routed again.
- Slew is over on 7 pins and capacitance on 19 at the slow corner, and the bank 4 enable's slew at the
  typical and fast corners (run 07). repair_design plans buffers on Steiner trees, which cross the center
  bar where the routes go round it. Commit `208a2d1` buffers these nets at their drivers and adds a second
  round of repair; applied to run 07's routed database it has not yet been through sign-off.
- The one `make signoff` of the final scripts (run 08, commit `ed618be`) was stopped in its repair stage,
  before sign-off, to land within the session. Up to that point it matched run 07 exactly.
- `runs/signoff.csv` holds run 07's slack and routing figures, recorded after the run; run 07 itself failed
  the record check against run 06's figures.
- The bank clock branch leads the mean register by 1.45 ns at the slow corner after routing, where 1.2 ns
  was planned (1.32 ns at the clock stage).
- The hand-off Liberty models written before commit `ed618be` have no wire delay.
- The planned size was corrected from 33,000 to about 40,000 cells (run 01).
- Four mutant survivors are clock-gate enables that only open gates more often than needed, which no port
  shows and sign-off's proof does not settle on this design; the testbench notes list them.
