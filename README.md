# Nakara-CIR

Nakara-CIR is the channel impulse response accumulator of a UWB anchor radio. It folds the preamble of an
IEEE 802.15.4z HRP frame (64 MHz PRF, length-127 Ipatov code) into one 1,016-sample symbol in eight SRAM
banks, tracks the carrier with a frequency loop, correlates the folded symbol with the code over all 1,016
lags and hands the results and their peak to the time-of-arrival engine. It is one flat block in IHP SG13G2
at 142.6 MHz, about 40,000 cells plus eight two-port 256x32 SRAMs.

![Release 1.3, run 30](runs/30_final.png)

Release 1.3 (commit `8e27eb1`) is **signed off**. It is release 1.2's function, ports, pins, clocks, modes,
constraints and outline in a rebuilt layout that keeps the kit's rules at the banks: the bar's upper bank
row stands one row above the center line, and an antenna diode stands at every bank signal input and at
every gate that a bank output drives. Run 30, `make signoff` in one command from a clean checkout of
`8e27eb1` (4 hours 29 minutes, started at 20:09), rebuilt release 1.1's level `nakara_cir` from synthesis to its views and built the
ECO of release 1.2 on it, and ended with `SIGNOFF PASS` for both levels, `nakara_cir` (29 passed) and
`nakara_cir_eco` (30 passed), in `func` and `shift` at every corner with none open. Every own check of
both levels passed, `bank-edges` and `antenna-strict` among them: no kit rule marker round the banks and no
antenna marker on the strict deck, on either level's GDS. The ECO adds 784 cells and moves,
resizes or removes none of the level `nakara_cir`'s.
The block takes 58.8 mW on the bench workload. The section Release 1.3 gives the details.

Release 1.2 (commit `37db607`) passed sign-off, but its GDS breaks kit rules that sign-off does not see
(Open items); release 1.3 replaces it. It is a functional ECO on release 1.1's routed database
that adds one status bit, results saturated (bit 164), and mends two outcomes at the ports: an
`sfd_found` sampled in wait or at the drain's last edge starts the sweep at that edge, and a `ring_load`
while the ring domain is in reset is ignored. Run 28, `make signoff` in one command from a clean checkout
of `37db607` (94 minutes 51 seconds), rebuilt release 1.1 from synthesis to its views and built the ECO on
it, and ended with `SIGNOFF PASS` for both levels, `nakara_cir` (29 passed) and `nakara_cir_eco` (30
passed), in `func` and `shift` at every corner with none open, and every own check of both levels passed.
The ECO adds 775 cells and moves, resizes or removes none of release 1.1's, and the block takes 58.3 mW on
the bench workload. The section Release 1.2 gives the details.

Release 1.1 (commit `7130ab1`) passed sign-off, and its GDS breaks the same kit rules as release 1.2's. Run 24, `make signoff` in one command from a clean
checkout of `7130ab1` (1 hour 56 minutes on twelve flow threads), rebuilt it from synthesis to GDS and
views and ended with `SIGNOFF PASS` for `nakara_cir` in `func` and `shift` at every corner, 28 checks
passed and none open, and every check of `make own-checks` passed. It takes 58.2 mW on the bench workload
against the 63.0 mW goal, where release 1.0 took 74.2 mW, with the function, clocks, modes, constraints,
outline and pins of 1.0. The run's `lock` check had no locked copy beside the clone and was not
applicable; `signoff lock` passed there afterwards, and CI runs it. Run 22's build, signed off again at
the same commit, gave the same figures to the last digit. The phase power check, which is not among the
own checks, fails by 0.06 points (Open items). The section Release 1.1 gives the runs. To rebuild release
1.1 alone, check out `7130ab1` in a fresh clone, link `build/` to an empty folder and run `make signoff`;
at later commits `make signoff-full` still builds and signs off release 1.1 alone, from the same flow files.

Release 1.0 (commit `11f8d70`) passed sign-off: `make signoff` in one command from a clean checkout of
that commit (run 12, 2 hours 36 minutes on eight threads) rebuilds it from synthesis to GDS and views and
ends with `SIGNOFF PASS`, 30 checks passed and none open, with every own check of that commit passing. It
placed the bar's bank rows back to back on the center line as well, and the two checks of the banks' layout
have not been run on its GDS.

## RTL freeze

The RTL is frozen at commit `d8f2862`. It synthesizes to 39,860 cells and 633,097 um2 of logic (722,946 um2
with scan flops) beside 770,133 um2 of macros, which at 46% utilization gives a die of 2101.92 x 1682.10 um
with a north-east keep-out of 462.72 x 472.50 um. An RTL change now needs a reason from a report, a review or
a failing test, as the specification says under Floorplan.

Release 1.1 changes the RTL twice, each time for a reason that the power table of run 12 gave: the lag
rows' gates stay closed on steps whose code element is zero (`535b62d`), and the fold banks and the
unpermute see the read-data registers only while those hold their own reader's word (`e90d057`). The
1.1 RTL synthesizes to 40,393 logic cells and 637,475 um2 of logic (727,339 um2 with scan flops). The
outline stays that of the freeze, which the flow now keeps instead of solving it again; the 1.1 logic
needs 46.1% of the core outside the keep-out there (run 22's floorplan).

Two cell counts appear in sign-off's figures. `logic_cells` (39,860 in 1.0, 40,393 in 1.1) counts the synthesized cells without
the 11,858 buffers that ABC inserts, which the floorplan removes before placement; this is the size that the
specification's target refers to. `synth_cells` (51,722 in 1.0, 52,619 in 1.1) counts every standard cell of the synthesized
netlist, those buffers included. The placed block has about 52,000 cells once scan, the clock tree, the
repairs and the tie cells are added.

## Targets and results

Release 1.3's figures are from run 30, its `make signoff` at `8e27eb1`, with the sign-off of
`nakara_cir_eco` and that level's own checks. Release 1.2's figures are from run 28, its `make signoff` at `37db607`, with the sign-off of
`nakara_cir_eco` and that level's own checks. Release 1.1's figures are from run 24, its `make signoff` at
`7130ab1`, and from that run's own checks (run 22's build, signed off again at `7130ab1`, and run 28's
rebuild gave the same figures), except the path groups, which come from run 28's own checks with
`fold_data` among the starts of `unpermute_to_port`;
release 1.0's from run 12, its `make signoff` at `11f8d70` (run 11, built from `e6054e3` with the same
design, constraints and flow files, gave the same figures). Bench figures come from sign-off's bench check
on the `workload` run.

| Target | Specification | Release 1.3, run 30 (`nakara_cir_eco`) | Release 1.2, run 28 | Release 1.1, run 24 | Release 1.0, run 12 |
|---|---|---|---|---|---|
| Main clock, slow corner, 5% OCV, 0.24 ns uncertainty | 7.011 ns, setup WNS >= 0 | +0.063 ns (`nakara_cir` +0.150 ns) | +0.085 ns | +0.122 ns | +0.079 ns |
| Setup, typical and fast corners; `shift` mode | >= 0 | +1.412 and +2.055 ns; `shift` +3.133 ns slow | +1.382 and +2.034 ns; `shift` +3.108 ns slow | +1.481 and +2.113 ns; `shift` +4.537 ns slow | +1.338 and +2.007 ns; `shift` +4.628 ns slow |
| Hold, every corner and mode | >= 0 | +0.032 ns fast, +0.069 typical, +0.105 slow | +0.038 ns fast, +0.076 typical, +0.090 slow | +0.052 ns fast, +0.090 typical, +0.094 slow | +0.026 ns fast, +0.096 typical, +0.181 slow |
| Port skew on `clk` | <= 0.5 ns | 0.448 ns at the slow corner (`nakara_cir` 0.445 ns) | 0.300 ns at the slow corner | 0.291 ns at the slow corner | 0.247 ns |
| Clock-pin slew, typical corner | <= 150 ps | 91.7 ps | 112.9 ps | 112.3 ps | 90.5 ps (419 ps in run 06) |
| Slew and capacitance limits | none over | none over at any corner | none over at any corner | none over at any corner | none over (run 09: 3 capacitance pins) |
| Flow against sign-off, 20 worst endpoints | within 5% of each path's delay | 0.00% on all 20 (`nakara_cir` the same) | 0.00% on all 20 | 0.00% on all 20 | 0.00% on all 20 |
| Timing models against the flat block, port paths | within 0.020 ns | at most 1.9 ps, both corners (`nakara_cir` 2.0 ps) | at most 1.4 ps, both corners | at most 1.3 ps, both corners | at most 1.3 ps, both corners |
| Four path groups, slow corner, setup | >= 0 | sram_to_unpermute +1.535, unpermute_to_port +0.254, fold +0.472, correlator +0.063 ns | sram_to_unpermute +1.669, unpermute_to_port +0.219, fold +0.151, correlator +0.085 ns | sram_to_unpermute +1.662, unpermute_to_port +0.226, fold +0.201, correlator +0.122 ns (run 28's rebuild) | +1.578, +0.872, +0.831, +0.079 ns |
| Static IR drop | < 3% per rail | 0.108% (1.30 mV), the same feed points | 0.203% (2.44 mV), the same feed points | 0.203% (2.44 mV), feed points at the assumed chip TopMetal2 crossings | 0.182% (2.19 mV) |
| Power, bench workload, typical corner | at most 63.0 mW from release 1.1 | 58.8 mW, run 30 at `8e27eb1` (clock 9.8, banks 21.5, registers 16.5, other logic 11.1) | 58.3 mW, run 28 at `37db607` (clock 9.7, banks 21.4, registers 16.6, other logic 10.5) | 58.2 mW, run 24 at `7130ab1` (clock 9.7, banks 21.4, registers 16.6, other logic 10.5) | 74.2 mW, run 12 at `11f8d70` (clock 22.9, banks 21.4, registers 17.6, other logic 12.3) |
| DRC (kit deck, main rules), LVS, antennas | clean | 0 DRC markers, LVS clean, antennas clean; own checks: no marker round the banks, no strict antenna marker | 0 DRC markers, LVS clean, antennas clean; own checks on the GDS as built at `0fa373e`: 2,076 markers round the banks, 78 strict antenna markers | the same as 1.2 | 0 DRC markers, LVS clean, antennas clean; the own checks of the banks' layout not run |
| Global and detailed route | no overflow, no violations | 0 violations after the ECO's routing; `nakara_cir` 0 violations after three repair rounds | 0 violations after the ECO's routing of its changed nets | 0 overflow; 0 violations after the two repair rounds | 0 overflow; 0 violations |
| Bank clock lead over the mean register, slow corner | 1.2 ns planned | 1.720 ns (0.703 ns fast) | 1.682 ns (0.678 ns fast) | 1.677 ns (listed below) | 1.457 ns (listed below) |
| Sweep of 1,016 lags | <= 14,262 cycles | 8,211 cycles | 8,211 cycles | 8,212 cycles | 8,212 cycles |
| Fold rate | >= 998.4 MS/s | 998.43 MS/s | 998.43 MS/s | 998.43 MS/s | 998.43 MS/s |
| Result latency | <= 5 cycles | 5 cycles, every state (bench) | 5 cycles, every state (bench) | 5 cycles, every state (bench, `d8f2862`; the locked bench passes on 1.1) | 5 cycles, every state |
| Starting utilization (core less keep-out) | 46% | release 1.1's floorplan | release 1.1's floorplan | 46.1% in the frozen outline | 46.0% |
| Utilization of the whole core, routed | (reported) | 47.2% | 46.5% | 46.3% | 47.9% |
| Outline | 1.25:1 less a 22% x 28% north-east keep-out | as 1.1 | as 1.1 | 2101.92 x 1682.10 um, keep-out 462.72 x 472.50 um, as 1.0 | the same |
| Size | about 33,000 cells (limit 66,000) | 41,073 logic cells (the copy's synthesis) | 41,073 logic cells (the copy's synthesis) | 40,393 logic cells | 39,860 logic cells (LAG_ROWS = 2) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% of lines and branches | 99.7% lines, 97.3% branches | 99.7% lines, 97.3% branches | 99.7% lines, 97.3% branches | 100% lines, 99.6% branches |

## Release 1.3

Release 1.3 is releases 1.1 and 1.2 rebuilt with two layout changes that sign-off does not see, since its
drc reads the banks as black boxes and its antenna check leaves out the metal drawn inside them. The
function, ports, pins, clocks, modes, constraints and outline are those of release 1.2, and of release 1.1
for the level `nakara_cir`.

- Banks 4 and 5 stand one row (3.78 um, `CIR_BANK_SPACE` in `flow/config.mk` rounded up to whole rows)
  above the die's center line, with their lower edges at 842.94 um, where they stood back to back with
  banks 2 and 3 at 839.16 um. Each bank's N-well reaches its upper edge and its Metal2 comes within
  0.03 um of it, so two banks back to back break the kit's NW.b (0.62 um) and M2.b (0.21 um): on the GDS
  built at `0fa373e` the own check `make bank-edges` found 2,068 M2.b and 8 NW.b markers, all on
  y = 839.16 um. The floorplan check holds the space to whole rows of at least 0.62 um.
- An `sg13g2_antennanp` stands at each of the 2,464 bank signal inputs and at each of the 256 gates that a
  bank output drives (`flow/sram_diodes.tcl`, after the clock tree and before its repair). The router's
  antenna check reads a bank's pins from its abstract, while a bank's own wire takes up to 41% of an
  input's limit; counting that metal and only diodes as protection (`make antenna-strict`), the GDS built
  at `0fa373e` had 78 antenna markers, 54 of them above 220 (largest 263.3 on Metal2), against the
  technology LEF's 200.
- The repair on the routed database buffers a load beside itself when it stays within the slew margin on a
  net that an `sg13g2_buf_8` or `buf_16` already drives (run 29: 0.64 ns against a bank's 0.60 ns at
  bank 4's `B_ADDR[2]`, on an address net routed round the end of the bar).

The ECO of release 1.2 is built, unchanged, on the rebuilt release 1.1 database, by the steps given under
Release 1.2. `make signoff` runs both levels as for release 1.2.

Its runs:

| Run | Commit | Result |
|---|---|---|
| 29 | `d8f3f3d` | `make signoff` from a clean checkout, stopped after release 1.1's GDS: the routed repair left one slew violation (0.64 ns against 0.60 ns at bank 4's `B_ADDR[2]`) through six rounds; `antenna-strict` (0 markers) and `bank-edges` (no marker) pass on its GDS |
| 30 | `8e27eb1` | `make signoff` in one command from a clean checkout: `SIGNOFF PASS` for `nakara_cir` (29 passed) and `nakara_cir_eco` (30 passed); every own check of both levels passed |

The records are "Run 29: the bank space and the bank diodes, stopped after the GDS" and "Run 30: release
1.3 in one command". Run 30's figures against release 1.2's run 28:

| Figure | `nakara_cir`, run 30 | `nakara_cir`, run 28 | `nakara_cir_eco`, run 30 | `nakara_cir_eco`, run 28 |
|---|---|---|---|---|
| setup slack func slow (ns) | +0.150 | +0.122 | +0.063 | +0.085 |
| hold slack func fast (ns) | +0.038 | +0.052 | +0.032 | +0.038 |
| port skew on `clk`, slow (ns) | 0.445 | 0.291 | 0.448 | 0.300 |
| power, bench workload (mW) | 58.751 | 58.231 | 58.812 | 58.292 |
| static IR drop | 0.108% | 0.203% | 0.108% | 0.203% |
| strict antenna markers / markers round the banks | 0 / 0 | not run on run 28's GDS; 78 (54 above 220) / 2,076 on the GDS built at `0fa373e` | 0 / 0 | not run on run 28's GDS |

The level `nakara_cir` takes 0.52 mW more than in run 28, most of it in other logic (11.0 mW against
10.5 mW), the kind that counts the diodes' loads and the repair's new buffers; the split between the two
has not been measured. The port registers on `clk` spread further from their mean, to 0.445 ns of the
0.5 ns limit at the slow corner, and the static drop fell from 0.203% to 0.108%; neither change has been
traced to its cause. The hand-off views of release 1.3 are those that `make signoff` writes
to `build/eco/views` from `8e27eb1` (manifest `runs/manifest_1.3.txt`), and those of the level
`nakara_cir` are in `build/views` (`runs/manifest_1.3_nakara_cir.txt`). To rebuild release 1.3, check
out `8e27eb1` in a fresh clone, link `build/` to an empty folder and run `make signoff`.

## Release 1.2

Release 1.2 is release 1.1 with status bit 164, results saturated, added by a functional ECO, and with two
outcomes at the ports mended in the same ECO. The bit tells whether the result shift and saturation
clamped R_I or R_Q of any lag that the frame's sweep wrote. It reads 0 until `res_done` rises, and holds
the frame's value until the next accepted start or `rst_n` (interface specification, Status word). An
`sfd_found` sampled in wait, or at the last edge of the drain, now starts the sweep at that edge, so an
`sfd_sync` one edge later is judged in sweep, and a sweep takes exactly 126 ceil(127/G) + 147 cycles from
the edge at which it starts (specification, Correlator). A `ring_load` while the ring domain is in reset
is ignored, so the hold register keeps its value (interface specification, Requests that meet). No port,
pin, budget or ring bit changes.

`rtl/`, `model/`, `tb/`, `tests/cases/` and `constraints/` stay at release 1.1's content, and so does the
flow that builds release 1.1's database, so make still rebuilds that database. The ECO is built on it in
these steps, which `make signoff` runs after release 1.1's build:

| Step | Command | What it does |
|---|---|---|
| Patched copy | `make eco-copy` | applies `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch` to a copy of `rtl/`, `model/`, `tb/` and the case generator in `build/eco/src`, and writes the patched bench's cases there |
| Synthesis of the copy | `make eco-synth`, `make eco-estimate` | the flow's own synthesis of the copy; it has 575 cells more than release 1.1's, the ECO's estimate, which sets the `cells_added` goal at 1,150 |
| ECO stage | `make eco-route` | `eco/eco_insert.tcl` (with `eco/eco_mend.tcl`), `eco/eco_extract.tcl`, `eco/eco_repair.tcl` and `eco/eco_antenna.tcl` on release 1.1's final routed database, then the flow's finish and GDS in the variant `flag` |
| Views | `make eco-views` | the hand-off views of the ECO database in `build/eco/views`, with their manifest |
| Own checks | `make eco-own-checks` | the own checks of the ECO level, on its netlist, database, chain report and sign-off run, and on the patched RTL and bench |
| Sign-off | `signoff run signoff/nakara_cir_eco.toml` | the same limits as `nakara_cir`, a `[frozen]` table on release 1.1's database and the ECO's goals |

The copy's flag register and its sixteen clamp detects are modules that synthesis keeps whole
(`cir_saturation_flag` and `cir_clamp_detect`), so that the ECO stage can take the new register's cone from
the copy's netlist without the saturation logic of release 1.1. The stage leaves out the cone's synthesis
buffers, as the flow's floorplan does. Each release 1.1 net that the cone reads (bits 15 to 22 of
`select_sum_i` and `select_sum_q`, `select_shift`, `select_write`) gains one pin, an `sg13g2_buf_2` beside
its register. The register is an `sg13g2_sdfrbpq_1` on an ungated leaf of `clk`, stitched into scan chain 3,
and the stage writes the chain report with it. Three new gates (`sg13g2_nor2b_1`, `sg13g2_and2_1`,
`sg13g2_a21o_1`) beside the register of `res_data[164]` OR the status term `status_stage[3] &&
!memory_stage[3] && res_done && results_saturated` into its input, whose release 1.1 driver stays.

The mends are in `eco/rtl.patch` as well. In `cir_control` the drain-to-sweep and wait-to-sweep transitions
read `found_recorded || sfd_found`, and in `cir_ring` every use of `ring_load` reads `ring_load &&
ring_rst_n`, the ring's synchronized reset. `eco/eco_mend.tcl` follows each load of `found_recorded`
through buffers and inverters to the registers that it reaches. Loads that reach only the state logic move
to a new `sg13g2_or2_1` of `found_recorded` and `sfd_found` (an `sg13g2_nor2_1` on an inverted branch), and
the loads of the record's own input and of the stop rule keep the register. A new `sg13g2_buf_8` beside
`sfd_found`'s input buffer drives the new gates and the release 1.1 load. `ring_load`'s input buffer drives
a new `sg13g2_and2_1` with the nearest branch of `ring_rst_sync_n`, which takes all of its former loads.
Sign-off's equivalence check proves the result against the copy's synthesis.

New cells go on sites that held fill cells, nearest the point where their nets pull them, and every
release 1.1 cell keeps its master and place. After routing, the drive repair puts an `sg13g2_buf_8` beside
the driver of each new net within the slew or capacitance margins on the extracted wires, or with more
than 0.5 ns of slew, and diodes on fill take the antenna violations. Only nets whose pins changed are
routed again, though the router rips up some neighbours of the new wires.

Run 28 against release 1.1's sign-off in the same run, from `eco/eco_table.py` on the two sign-off
reports and routed path group reports (`runs/28_eco_table.txt`):

| Figure | Release 1.1 | ECO |
|---|---|---|
| cells added | - | 775 |
| cells removed, resized, moved | - | 0 |
| nets rerouted | - | 1292 |
| setup slack func slow, typ, fast (ns) | +0.122, +1.481, +2.113 | +0.085, +1.382, +2.034 |
| hold slack func slow, typ, fast (ns) | +0.094, +0.090, +0.052 | +0.090, +0.076, +0.038 |
| setup slack shift slow (ns) | +4.537 | +3.108 |
| hold slack shift fast (ns) | +0.052 | +0.038 |
| sram_to_unpermute setup slow, hold fast (ns) | +1.662, +0.918 | +1.669, +0.917 |
| unpermute_to_port setup slow, hold fast (ns) | +0.226, +0.297 | +0.219, +0.303 |
| fold setup slow, hold fast (ns) | +0.201, +0.059 | +0.151, +0.059 |
| correlator setup slow, hold fast (ns) | +0.122, +0.052 | +0.085, +0.043 |
| power (mW) | 58.231 | 58.292 |
| clock power (mW) | 9.709 | 9.724 |

The groups of this table start `unpermute_to_port` at `fold_data` as well, whose register gates every
`lane_read_data` bit into the unpermute; the grouping before it gave release 1.1 +0.631 ns there. Sign-off's
frozen check counts no fill cell. The ECO took out 1,847 of release 1.1's fill cells at its new cells'
sites and added 318 one-site fill cells where a new cell covered half of a two-site one (run 28's ECO
stage report).

The hand-off views of release 1.2 are those that `make signoff` writes to `build/eco/views` from
`37db607`: GDS, LEF, netlist, slow and fast SPEF and Liberty, the `func` and `shift` SDC and the pin order,
with a manifest that names the commit, the run and the database relative to the checkout
(`runs/manifest_1.2.txt`). To rebuild release 1.2, check out `37db607` in a fresh clone, link `build/` to an
empty folder and run `make signoff`.

Its runs:

| Run | Commit | Result |
|---|---|---|
| 25 | development working tree | `SIGNOFF FAIL` of `nakara_cir_eco` on slack (-7.120 ns), electrical, frozen and record: the flag alone, new cells pulled away from their registers |
| 26 | development working tree | the flag alone on the development build: 30 passed, failed only record |
| 27 | `3426219`, then the two commits after it | the flag and the mends on a development build, three tries: slack -0.436 ns (a weak fanout buffer on the shift mask), -0.024 ns (`sfd_found`'s input buffer), then 30 passed, failed only record |
| 28 | `37db607` | `make signoff` in one command from a clean checkout: `SIGNOFF PASS` for `nakara_cir` (29 passed) and `nakara_cir_eco` (30 passed), every own check of both levels passing |

The records are "Run 25: the ECO's first routed database", "Run 26: the ECO on the development build",
"Run 27: the mends in the ECO, on a development build" and "Run 28: release 1.2 in one command".

## Release 1.1

Release 1.1 keeps release 1.0's function, clocks, modes, constraints, outline and pins, and saves power in
the clock tree and in logic that moved without need. It is commit `7130ab1`; later commits add records, documents
and report scripts that neither the flow nor `make signoff` runs (`make gate-placement`, the energy table
of `make power-phases`, `scripts/window_power_probe.sh`). Its changes against 1.0:

- The clock tree is built from `sg13g2_buf_8` with `sg13g2_buf_4` leaves of up to 16 sinks within 80 um and
  no dummy loads, where 1.0 used `sg13g2_buf_16` at every level with leaves of 8. After the tree, a step
  stacks the tree builder's delay chains that cross the bank row on their drivers, and another brings the
  registers on port paths to within 0.25 ns of the mean register. The tree took 9.7 mW in runs 22 and 24 against
  22.9 mW in 1.0.
- The lag rows' gates stay closed on steps whose code element is zero, and the fold banks and the
  unpermute see the read-data registers only while those hold their own reader's word.
- The flow keeps the frozen outline, repairs the routed database in up to six rounds with 0.05 ns of hold
  margin, runs on twelve threads, and `make signoff` records sign-off's figures in `runs/signoff.csv`.
- New own checks: the power table by kind, unit and clock subtree (`make power-table`), the clock gate
  activity check (`make gate-activity`, also in CI) and the power of each phase of the workload
  (`make power-phases`).

Its runs, from the run records in `runs/`:

| Run | Commit | Result |
|---|---|---|
| 14 | `e90d057` | `SIGNOFF FAIL`, 27 passed: setup -0.001 ns on one endpoint after three repair rounds, die area 3.5484e6 um2 against at most 3.5357e6; power 54.9 mW, port skew 0.499 ns against 0.5 |
| 18 | `ca10a46` | stopped after the tree: port registers up to 0.475 ns from the mean on the placement's estimate |
| 19 | `5dc62aa` | no verdict: after global routing 634 hold endpoints, down to -0.843 ns at the fast corner, from a delay chain that crossed the bank row three times |
| 20, 21 | `77c29f6`, `97ce2f4` | stopped in the tree stage: two first versions of the delay chain step moved no buffer |
| 22 | `89d2b0b` | `SIGNOFF FAIL` on two stale pending rows only, every other check and every own check passing; 58.2 mW, setup +0.122 ns, hold +0.052 ns, port skew 0.291 ns |
| 22, signed off again | `7130ab1` | `SIGNOFF PASS`, 29 passed, none open: sign-off run again on run 22's build |
| 23 | `7130ab1` | no verdict: `make signoff` in one command from a clean checkout, ended by a shutdown of its machine during the routed repair |
| 24 | `7130ab1` | `SIGNOFF PASS`, 28 passed, none open (`lock` not applicable in the clone; `signoff lock` passed there after): `make signoff` in one command from a clean checkout, every own check passing; the same figures as run 22 |

The release run's record is "Run 24: release 1.1 in one command" in `runs/`, with its power table `runs/power_run24.txt`, its
phases `runs/power_phases_1.1.txt`, its picture and its hand-off manifest `runs/manifest_1.1.txt`. The
hand-off views of 1.1 are those that `make signoff` writes to `build/views` from `7130ab1`: GDS, LEF,
netlist, slow and fast SPEF and Liberty, the `func` and `shift` SDC and the pin order, with a manifest
that names the commit, the run and the final database relative to the checkout.

## Release 1.0

Release 1.0 is commit `11f8d70`. Tags do not carry in this repository, so each release is named by its
commit. Its verdict is run 12: `make signoff` from a clean checkout of `11f8d70` gave `SIGNOFF PASS` (30
checks passed, none open) and every own check passed, at 74.2 mW on the workload. To rebuild it, check out
`11f8d70` in a fresh clone, link `build/` to an empty folder and run `make signoff`, which runs the flow on
eight threads and sign-off without `--record`. Its figures and views equal run 11's, which was built from
`e6054e3` with the same design, constraints and flow files.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME`, the IHP SG13G2 PDK at `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog 13, KLayout with
its Python module and Python 3 with NumPy.

The test command is `make ci` (CI runs it as `.ci/run`). It runs the model self-test, the four-state reset
simulation in Icarus, the keep-out GDS check on a bad input, `signoff run signoff/nakara_cir.toml --only
lock,design,bench,coverage,mutants`, the clock gate activity check, the flow through placement with its checks (`make flow-ci`:
unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the own
floorplan and scan check), and `signoff run --early` on the placed database. For the ECO level it makes the
patched copy and runs `signoff run signoff/nakara_cir_eco.toml --only lock,design,bench`, the same with
`mutants`, the flag mutant test `tests/flag_mutants.sh`, the copy's synthesis and `signoff run --early` on
its netlist. It takes 11 to 18 minutes on a clean clone (10 minutes 59 seconds at `3426219`).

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
| `make clock-estimate` | clock tree power and clock-pin slew at the typical corner on the tree's database, with a sign-off run's workload activity |
| `make flow-eco` | repair on the extracted routed database, with up to five more rounds where anything is still open, then fill, final database and GDS (variant `eco`, the delivered one) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order |
| `make correlate` | the 20 worst slow-corner endpoints timed with sign-off's SPEF and with the flow's, after a sign-off run |
| `make model-check` | each timing model against the flat block on the port paths, one corner and side a session |
| `make own-checks` | scan shift simulation, clock report, pin order, routed path groups, correlation, timing models, floorplan and keep-out GDS checks, power table, clock gate activity, the two checks of the banks' layout below, reset simulation |
| `make bank-edges` | the kit's main rule tables and extra rules on a ring 10 um either side of every bank edge, cut from the final GDS with the banks' own layout (about 11 minutes on four processes) |
| `make antenna-strict` | antenna ratios on the final GDS with the banks' own metal and gates, on a copy of the kit's antenna deck in which only diodes protect; fails above 220 (about 30 minutes) |
| `make power-table` | the workload's power by kind, unit and clock subtree from sign-off's per-instance power, with its test on bad inputs |
| `make gate-activity` | each clock gate's open cycles against its registers' loads on the workload, and the four enable mutants failing it |
| `make gate-placement` | where each clock gate stands against the registers it clocks, on the final database (a report) |
| `make power-phases` | sign-off's power check on each phase of the workload (idle, fold, drain, sweep, read-back), after a sign-off run, with each kind's internal and switching energy over the phases against the whole run |
| `make eco-copy`, `make eco-synth`, `make eco-estimate` | the ECO's patched copy in `build/eco/src`, its synthesis, and its cells against release 1.1's |
| `make eco-route` | the ECO stages on release 1.1's final database and the flow's finish, in the variant `flag` (eight threads) |
| `make eco-views`, `make eco-own-checks` | the ECO database's hand-off views in `build/eco/views`, and the own checks of the ECO level, `eco-bank-edges` and `eco-antenna-strict` among them |
| `bash tests/flag_mutants.sh` | the mutants of the flag's logic on the patched bench (also in CI) |
| `make signoff-full` | release 1.1's rebuild from synthesis to GDS and views, `signoff run signoff/nakara_cir.toml --record` and the own checks (2 hours 36 minutes on eight flow threads for release 1.0, run 12; about 2 hours 25 minutes on twelve for run 22, 1 hour 56 minutes for run 24) |
| `make signoff` | both levels (`scripts/signoff_levels.sh`): release 1.1's rebuild to its views, then the ECO's copy, synthesis, stages and views, each level's `signoff run --record` and own checks, release 1.1's sign-off beside the ECO's build (94 minutes 51 seconds in run 28; 4 hours 29 minutes in run 30, whose routed repair took three rounds and whose own checks of the banks' layout run on two threads) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, reset check, scan shift and keep-out check tests |
| `model/` | NumPy reference model and its self-test |
| `constraints/` | the SDC for the func and shift modes |
| `flow/` | ORFS settings, the project's hooks and the repair stage |
| `scripts/` | own checks |
| `eco/` | the ECO of release 1.2: the patches, the ECO stages, the copy's estimate and cone scripts, the ECO level's design file, make rules and flag mutants |
| `signoff/` | sign-off configurations of both levels, the specification's limits, the open items and the workload phases' configurations |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records and sign-off's recorded figures |

## Open items

`signoff/pending` is empty. Sign-off's drc reads the banks as black boxes and its antenna check leaves out
the metal drawn inside them, so two own checks read the banks' layout on each level's GDS:

- The GDS of releases 1.1 and 1.2 breaks kit rules that sign-off does not see. As built at `0fa373e`
  (the same flow as `7130ab1` and `37db607`), `make bank-edges` found 2,068 M2.b and 8 NW.b markers on
  y = 839.16 um, where banks 2 and 4, and 3 and 5, stood back to back, and `make antenna-strict` found 78
  antenna markers, 54 of them above 220 (largest 263.3, on Metal2 at (1065.375, 1587.620) um). Release 1.3
  mends both (section Release 1.3); its GDS passes both checks: in run 30, `make bank-edges` and `make eco-bank-edges` found no marker, and `make antenna-strict` and
  `make eco-antenna-strict` no antenna marker.
- `make antenna-strict` runs a copy of the kit's antenna deck in which only a diode protects, and only from
  the metal that joins it, and allows a ratio up to 220 against the technology LEF's 200. On
  run 30's GDS of both levels it finds no antenna marker at all, so no ratio between 200 and 220 stands.
- `make bank-edges` runs the kit's main tables and extra rules (`sg13g2_maximal`) only on a ring 10 um
  either side of every bank edge, and does not count markers within 4 um of the ring's cut borders. Both
  levels' sign-off configurations keep `extra_rules = false`, so the extra rules have not been run on the
  rest of the die.

What else stays:

- The ECO costs 0.087 ns of setup at the slow corner in run 30 (correlator group +0.063 ns against +0.150 ns
  in the level `nakara_cir`), 0.039 ns in the fold group, and 0.006 ns of hold at the fast corner, on paths
  whose share of added load and of rerouted neighbouring wires has not been separated (run 28: 0.037 ns,
  0.050 ns and 0.014 ns). `shift` setup at the slow corner falls from +4.379 to +3.133 ns, a path that has
  not been read. Every group stays above 0. The ECO's routing reroutes 1,318 nets, more than the 755 new nets
  and the 146 of release 1.1 whose pins the ECO changes, because the router rips up neighbours of the new
  wires and the drive repair routes 58 nets again.
- The correlation reads the SDC before the SPEF, so `at_mean_arrival` picks its reference register on
  unextracted wires. In run 28 this put the ECO's port delays on `u_config.active[148]`'s clock (3.974 ns)
  where sign-off's session names `g_bank[2].read_word[31]` (3.726 ns), and the correlation read +0.002 ns
  at `u_control.res_done` against sign-off's +0.085 ns or more on every endpoint. In run 30 it reads
  +0.250 ns there, as sign-off does; which register it picked in run 30 has not been read. The
  correlation's check, sign-off's SPEF against the flow's in one session, is not affected.
- The rebuilt release 1.1 views of run 28 have run 24's checksums for LEF, netlist, Liberty, SDC and pin
  order. The GDS and SPEF checksums differ by their time stamps, and run 24's files were not at hand to
  compare their contents.
- The copy's synthesis maps each clamp detect to 34 cells, against the ten that the plan reckoned, so the
  flag's modules hold 570 cells. The estimate is 575 cells, because the rest of the copy synthesizes to 5
  cells more than release 1.1's netlist.
- Two flag mutants cannot be caught and are listed in `tests/flag_mutants.sh`: the flag qualified by
  `select_active` instead of `select_write` (idle rows of the last pass repeat written words), and the
  flag's reset value inverted (the flag is cleared at the start that every sweep needs and masked by
  `res_done` until that sweep ends). A mask bit of the shared shift mask set or cleared one shift step
  off is not caught at every shift (specification, Verification). A mutant that sets `load_refused` from
  `ring_load` instead of the qualified load cannot be caught, because the flag's register is held in reset
  whenever the two differ.
- `ring_load_reset` reaches the loads at `ring_clk` edges 1 and 2 after the ring reset only with `clk` slowed
  to 100 ns around the release of `rst_n`, because at its stated period `clk` edges 3 to 6 span 21 ns. The
  mends were not simulated in `scan_mode`.

- The bank clock branch leads the mean register by 1.677 ns at the slow corner after routing in release
  1.1 (runs 22 and 24), by 1.457 ns in release 1.0 (runs 11 and 12), where 1.2 ns was planned. Hold at the banks
  and the read path are met with it.
- The placement's estimate takes a clock net that crosses the bank row as a straight wire, while the
  router goes round the banks. Release 1.1 stacks crossing delay chains on their drivers, but tree nets
  that still cross (split nets, wire repeaters) are estimated short at the tree stage, and their error is
  left to the repairs after global routing.
- `make power-phases` fails on run 22's build and on run 24's: without the SRAMs the five phases' energy
  comes to 3,185.1 nJ against the whole run's 3,219.1 nJ, 1.06% apart against the check's 1% bound. The
  registers' internal energy accounts for it (34.3 nJ short over the phases); every kind's switching energy
  adds up to the last digit (run record "Run 24: release 1.1 in one command", section Phases). Registers' internal power in the Liberty is conditioned
  on their pin states, and a condition's probability over a window is not its share of the whole run's:
  `scripts/window_power_probe.sh` shows a register 13.3% apart between a whole run and the mean of its
  halves in OpenROAD's timer, and a buffer 0.00% apart. The bound stays and the check stays failing;
  the phase figures carry that error. Release 1.0's registers were 2% short as well (run 12), where the
  check passed at 0.67%.
- Sign-off's mutant check still leaves the four clock-gate enable mutants as survivors, because the locked
  testbench may not look inside the block. The own clock gate activity check fails on each of them.
- The SRAM figure rests on the macro's Liberty, whose read and write power is conditioned on two enables
  that the power tool takes as independent. Weighted by their length, the phases of run 12's workload sum
  to 29 mW of SRAM power against the whole run's 21.4 mW, so the whole-run figure is lower than the banks'
  accesses would give.
- The flow does not move clock gates to their registers; the placer puts them. On the final database of
  runs 22 and 24 (`make gate-placement`, `runs/gates_run22.txt`), 32 of the 39 gates lie within 75 um of
  the center of their registers; the fold path's main gate is 274 um from the center of its 884 registers,
  bank 0's read gate 226 um, the configuration, ring and correlator write gates 165 to 185 um, and bank 6's
  read gate 113 um. Every gated register hangs below its own gate, so a closed gate still stops its whole
  subtree; the distance costs the tree wire between the gate and its registers.
- Sizing every tree buffer down to its load took the clock network to 6.5 mW (run 14) but slowed the delay
  buffers that balance the gated trees and spread the port registers to 0.499 ns of the 0.5 ns limit, and
  is not used in release 1.1.
- The gate activity check simulates a Yosys-elaborated copy of the RTL, and holds the sample and result
  address ports at their last used values where the interface leaves them undefined, because the
  testbench drives random data there.
- The read-data isolation took coverage from 100% of lines and 99.6% of branches to 99.7% and 97.3%
  (runs 14 and 22), above the specification's 90%.
- The hand-off Liberty models written before commit `ed618be` have no wire delay.
- The planned size was corrected from 33,000 to about 40,000 cells (run 01).
- The repair on the routed database estimates its new cells before they are routed. In runs 22 and 24 its first
  round read +0.122 ns and routing took it to -0.343 ns; the second read +0.118 ns and routed at
  +0.122 ns. Up to six rounds are allowed, which is not a guarantee for another database.
