# Nakara-CIR

Nakara-CIR is the channel impulse response accumulator of a UWB anchor radio. It folds the preamble of an
IEEE 802.15.4z HRP frame (64 MHz PRF, length-127 Ipatov code) into one 1,016-sample symbol in eight SRAM
banks, tracks the carrier with a frequency loop, correlates the folded symbol with the code over all 1,016
lags and hands the results and their peak to the time-of-arrival engine. It is one flat block in IHP SG13G2
at 142.6 MHz, about 40,000 cells plus eight two-port 256x32 SRAMs.

![Routed layout, run 09](runs/09_final.png)

The design is **not signed off**. The last `make signoff` in one command from a clean checkout (run 07,
commit `65a6e6d`) ended with SIGNOFF FAIL: 26 checks passed, setup missed by 6 ps on 3 endpoints, 7 slew
and 19 capacitance pins were over their limits, and the record and clocks checks failed on stale entries
(run 06's recorded figures and a pending row for a miss that run 07 had fixed). The repair stage of the
committed scripts, run on run 07's routed database (run 09), gives SIGNOFF OPEN with 28 checks passed.
Setup misses by 33 ps on one bank input and 3 flop outputs are up to 10 fF over their capacitance limit,
both on the pending list. Every other check passes, DRC, LVS, antennas, IR drop, power, equivalence,
gate-level simulation, crossings, hold at every corner, the port skew and the clock-pin slew among them. The own checks pass on
run 09. The flow's figures equal sign-off's to the picosecond. A `make signoff` of the committed scripts
in one command from a clean checkout (run 08) was stopped before sign-off to land within the session.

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
| Main clock, slow corner, 5% OCV, 0.24 ns uncertainty | 7.011 ns, setup WNS >= 0 | -0.033 ns on 1 endpoint, a bank input (open); run 07: -0.006 ns on 3 | run 09, `ed618be` |
| Hold, every corner | >= 0 | +0.031 ns at the fast corner (+0.090 typical, +0.173 slow) (closed) | run 09, `ed618be` |
| Port skew on `clk` | <= 0.5 ns | 0.236 ns at the slow corner (closed) | run 09, `ed618be` |
| Clock-pin slew, typical corner | <= 150 ps | 90.5 ps (closed; 419 ps in run 06) | run 09, `ed618be` |
| Slew and capacitance limits | none over | capacitance over on 3 flop outputs at the slow corner, up to 309.8 fF for 300 (open); run 07: 7 slew and 19 capacitance pins | run 09, `ed618be` |
| Flow against sign-off, 20 worst endpoints | within 5% of each path's delay | 0.00% on all 20 | runs 07 and 09, `5e8bb75` |
| Four path groups, slow corner | setup and hold >= 0 | sram_to_unpermute +1.587, unpermute_to_port +0.260, fold +0.815, correlator +0.116 ns setup (closed) | run 09, `ed618be` |
| Static IR drop | < 3% per rail | 0.182% (2.2 mV), feed points at the assumed chip TopMetal2 crossings (closed) | run 09, `ed618be` |
| Power, bench workload, typical corner | (reported) | 74.3 mW, 21.5 mW of it in the banks and 22.9 mW in the clock | run 09, `ed618be` |
| DRC (kit deck, main rules), LVS, antennas | clean | 0 DRC markers, LVS clean, antennas clean (closed) | run 09, `ed618be` |
| Detailed route | no violations | 0, and 0 after each repair round (closed) | run 09, `ed618be` |
| Sweep of 1,016 lags | <= 14,262 cycles | 8,212 cycles | bench `workload`, `d8f2862` |
| Fold rate | >= 998.4 MS/s | 998.43 MS/s | bench `workload`, `d8f2862` |
| Result latency | <= 5 cycles | 5 cycles, every state | bench, `d8f2862` |
| Starting utilization (core less keep-out) | 46% | 46.0% | floorplan, `d8f2862` |
| Utilization of the whole core, routed | (reported) | 47.8% | run 09, `ed618be` |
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

- Setup misses by 33 ps at the slow corner on one bank input, `u_correlator.wr_en` to bank 4's `B_DIN[8]`
  (run 09); run 07 missed by 6 ps on 3 correlator endpoints. Each repair round routes the 3,000 nets on bank
  pins and ports again, which moves the result by a few tens of picoseconds, so the rounds do not converge.
- Capacitance is over on 3 flop outputs of the permute at the slow corner, up to 309.8 fF for 300 fF (run
  09). Their nets met the limit on repair_design's estimate when the round buffered its leftovers, and went
  over when routed again. The buffers should go in before repair_design, from the extracted figures with
  the stage's margins; that is not yet written.
- Run 09 is the committed repair stage on run 07's routed database, not a `make signoff` in one command: the
  one such run of the committed scripts (run 08) was stopped during its repair stage to land within the
  session. Up to there it matched run 07 and run 09 exactly.
- Run 07 failed the record check against run 06's figures; `runs/signoff.csv` now holds run 07's slack and
  wire length.
- The bank clock branch leads the mean register by 1.45 ns at the slow corner after routing, where 1.2 ns
  was planned (1.32 ns at the clock stage).
- The hand-off Liberty models written before commit `ed618be` have no wire delay.
- The planned size was corrected from 33,000 to about 40,000 cells (run 01).
- Four mutant survivors are clock-gate enables that only open gates more often than needed, which no port
  shows and sign-off's proof does not settle on this design; the testbench notes list them.
