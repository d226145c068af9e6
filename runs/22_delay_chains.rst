Runs 20 to 22: delay chains kept off the bank row
=================================================

Cause of run 19's hold misses
-----------------------------

Run 19's tree-stage database (``4_cts.odb``, commit ``5dc62aa``, twelve threads) was routed globally in a
probe session of its own: both corners loaded, the flow's wire parasitics (``flow/set_rc.tcl``) and
layer adjustments (``flow/fastroute.tcl``), the func constraints, propagated clocks, and no repair. Worst
hold was +0.02 ns on the placement's estimate and -1.07 ns on the global routes, setup -1.57 ns. The worst
hold path at the fast corner, from the permute into fold bank 4, reads on its capture clock::

     2    0.220    0.029    0.058    1.070 ^ delaybuf_58_clk/X (sg13g2_buf_8)
     1    0.013    0.030    0.378    1.448 ^ delaybuf_59_clk_far/X (sg13g2_buf_8)
     2    0.215    0.028    0.058    1.559 ^ delaybuf_61_clk/X (sg13g2_buf_8)
     1    0.012    0.028    0.323    1.882 ^ delaybuf_62_clk_far/X (sg13g2_buf_8)
     2    0.231    0.029    0.059    2.179 ^ delaybuf_49_clk_far/X (sg13g2_buf_8)
     1    0.005    0.028    0.359    2.538 ^ delaybuf_50_clk_far/X (sg13g2_buf_8)
     1    0.012    0.040    0.110    2.758 ^ u_fold_path.g_bank_gate[4].u_gate.u_gate/GCLK (sg13g2_slgcp_1)
                   0.021    0.003    2.949 ^ u_fold_path.g_bank[4].u_bank.staged_sample[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                    -0.801   slack (VIOLATED)

The tree builder balances the fold banks' gates against the rest of the tree with a chain of 14 delay
buffers (``delaybuf_49`` to ``delaybuf_62``) on branch points in the center bar. Legalizing put the links
on both edges of the west column, at y = 676 and y = 998 um, and the chain crossed banks 2 and 4 at three
links. The placement's estimate takes each crossing as a straight wire of about 0.32 mm; the global router
took the three nets round the bank row, with guides reaching from x = 72 to 892 um and adding up to
1.86, 2.32 and 2.08 mm. Each such net carried 0.22 pF and added 0.32 to 0.38 ns, so the bank's gate
was clocked about 0.8 ns later than the tree stage had estimated. The split of crossing clock nets made it
no better: on a net with one load it only moves the crossing to the driver's input and leaves the driver
without loads (15 such buffers in run 19's tree).

Runs 18 and 19 share this placement, which is consistent with their 526 and 634 hold endpoints. Runs 14
and 15 were placed on eight threads with the solved die; their trees were not examined for crossings.

The change
----------

The step after the tree now stacks every chain of delay buffers that crosses a bank anywhere between its
driver and its last buffer on its driver, in passes from the root down, and a split net whose loads are
all across moves its driver instead of copying it (specification, Clock tree). In a trial of the tree stage on run 19's
placement, on twelve threads, the step reported (run 22's tree stage later printed the same lines)::

    post_cts: 2 delay buffers from delaybuf_49_clk crossed the banks 1 times, stacked on delaybuf_53_clk
    post_cts: 3 delay buffers from delaybuf_51_clk crossed the banks 1 times, stacked on delaybuf_62_clk
    post_cts: 9 delay buffers from delaybuf_54_clk crossed the banks 1 times, stacked on clkbuf_1_0_2_clk
    post_cts: 2 delay buffers from delaybuf_49_clk crossed the banks 1 times, stacked on delaybuf_53_clk
    post_cts: 3 delay buffers from delaybuf_51_clk crossed the banks 1 times, stacked on delaybuf_62_clk
    post_cts: 2 delay buffers from delaybuf_49_clk crossed the banks 1 times, stacked on delaybuf_53_clk
    post_cts: 6 delay chains of 21 buffers stacked on their drivers

The three chains move again in the second and third passes because the chain above each had moved; the
counts are of moves, 14 buffers in all. The same probe on that tree read -0.18 ns of hold with 44
endpoints below zero (151 below the repair's 0.05 ns margin), against -1.07 ns before. The clock estimate
(``make clock-estimate``, run 12's activity) read 9.86 mW for the tree and 60.0 mW in all.

Runs 20 and 21 were ``make signoff`` from clean checkouts of ``77c29f6`` and ``97ce2f4``, two earlier
versions of the step, and were stopped in the tree stage: the first looked at the tree before checking
that it was legalized and at single buffers only, the second at chains of any buffer, and neither moved a
buffer of run 19's tree. Neither has a result.

Run 22
------

Run 22 is ``make signoff`` from a clean checkout of ``89d2b0b`` on twelve threads, started at 07:45. Its
placement database equals run 19's byte for byte (``3_place.odb``, same MD5 sum). Global routing's repair met setup at its 0.1 ns margin (+0.067 ns) and found
145 hold endpoints down to -0.190 ns, which 27 hold buffers mended in 103 seconds (run 19: 634 endpoints
down to -0.843 ns). The stage report after the repair::

    setup WNS                 -0.035 ns
    setup TNS                 -0.061 ns
    hold WNS slow              0.052 ns
    hold WNS fast              0.040 ns
    correlator                -0.035 ns  u_correlator.row_first[1]$_DFFE_PN0P_/Q -> u_correlator.g_row[1].u_row.sum_q[20]$_DFF_P_/D

Detailed routing left setup at -1.074 ns at the slow corner on the flow's extraction (TNS -18.3 ns, 13
slew and 26 capacitance misses), on the correlator's write-data path that run 14 had ended on: an
``sg13g2_a21o_1`` drove 0.29 pF at 1.5 ns of slew. The routed repair's rounds::

    eco: before repair, slow: setup WNS -1.074 ns, TNS -18.289 ns, hold WNS -0.196 ns
    eco: placed, pass 2, slow: setup WNS 0.122 ns, TNS 0.000 ns, hold WNS 0.089 ns
    eco_repair: 224 cells added, 475 nets rerouted
    eco: after repair, slow: setup WNS -0.343 ns, TNS -0.906 ns, hold WNS 0.095 ns
    eco: placed, pass 2, slow: setup WNS 0.118 ns, TNS 0.000 ns, hold WNS 0.095 ns
    eco_repair: 11 cells added, 32 nets rerouted
    eco: after round 2, slow: setup WNS 0.122 ns, TNS 0.000 ns, hold WNS 0.094 ns
    eco: after round 2, fast: setup WNS 2.156 ns, TNS 0.000 ns, hold WNS 0.052 ns

Sign-off, from the run's log::

    FAIL  slack        39 of 40 items passed, 310 s
            fail pending/*: nothing fails under the pending row nakara_cir:slack: remove the row
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row nakara_cir:goals:die_area_um2: remove the row
    SIGNOFF FAIL nakara_cir (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed on the design; the two that failed did so because ``signoff/pending`` still listed run
14's misses, which run 22 no longer has. Commit ``7130ab1`` changes only ``signoff/pending``,
removing the two rows. Every
own check passed (scan shift 9 of 9, clock report 6 of 6, pin order 8 of 8, final report 8 of 8,
correlation, timing models within 0.0013 ns, floorplan 9 of 9, keep-out, power table, clock gate activity
with all 39 gates within their allowance, reset simulation). The flow has no input in ``signoff/pending``,
so run 22's build is also the build of ``7130ab1``. In run 22's checkout, moved to
``7130ab1``, ``signoff run signoff/nakara_cir.toml --record`` was run again on the same build (10:12 to
10:33)::

    PASS  slack        39 of 39 items passed, 260 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_sweep_cycles=8212 bench_fold_msps=998.43 synth_cells=52619 die_area_um2=3.5356e+06 core_area_um2=3.4561e+06 cell_area_um2=8.2924e+05 wire_length_um=3.2875e+06 power_mw=58.231 period_ns=7.011 setup_slack_ns=0.12163 hold_slack_ns=0.051602 timed_endpoints=28438 exceptions=10 excepted_endpoints=3358 max_delays_ns=7
    SIGNOFF PASS nakara_cir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this sign-off recorded.

Figures of run 22's sign-off (typical corner for power and clock-pin slew):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 14
     - Release 1.0, run 12
   * - Power, workload
     - 58.231 mW
     - 54.864 mW
     - 74.2 mW
   * - clock network / registers / SRAMs / other logic
     - 9.709 / 16.617 / 21.438 / 10.468 mW
     - 6.452 / 16.509 / 21.443 / 10.459 mW
     - 22.9 / 17.6 / 21.4 / 12.3 mW
   * - Clock tree buffers by size
     - buf_16 2, buf_8 818, buf_4 716, buf_2 10
     - buf_16 11, buf_8 32, buf_4 219, buf_2 1,319
     - buf_16 1,863, buf_8 75, buf_4 8
   * - Setup, slow / typical / fast
     - +0.122 / +1.481 / +2.113 ns
     - -0.001 / +1.692 / +2.291 ns
     - +0.079 / +1.338 / +2.007 ns
   * - Hold, slow / typical / fast
     - +0.094 / +0.090 / +0.052 ns
     - +0.031 / +0.036 / +0.009 ns
     - +0.181 / +0.096 / +0.026 ns
   * - Port skew (sign-off)
     - 0.291 ns
     - 0.499 ns
     - 0.247 ns
   * - Clock-pin slew, typical
     - 112.3 ps
     - 103.5 ps
     - 90.5 ps
   * - Mean register latency on ``clk``, slow / fast
     - 3.555 / 1.439 ns
     - 4.086 / 1.620 ns
     - 2.810 / 1.248 ns
   * - Bank clock lead, slow / fast (own clock report)
     - 1.677 / 0.676 ns
     - 1.380 / 0.459 ns
     - 1.457 / 0.678 ns
   * - Static IR drop
     - 0.203% (2.44 mV)
     - 0.091%
     - 0.182%
   * - Die area
     - 3,535,639.6 um2
     - 3,548,440.2 um2
     - 3,535,639.6 um2

The buffers by size are the sums of the subtree table of each run's power table (``power_run22.txt``,
``power_run14.txt``, ``power_1.0.txt``). The bank clock lead grew from the tree stage's 1.524 ns to
1.677 ns after routing and is further from the planned 1.2 ns than release 1.0's; the banks' input hold
and the read path are met with it (``sram_to_unpermute`` +1.662 ns of setup at the slow corner and
+0.918 ns of hold at the fast corner, own final report).

Every gated register hangs below its own gate: in the power table's subtree table the ``clk`` port's
tree reaches 243 registers and the 37 gates on ``clk``, and each gate's subtree holds only its own
registers, so a closed gate stops its whole subtree. Where each gate stands against its registers
(``make gate-placement`` on run 22's final database, ``gates_run22.txt``): 32 of the 39 gates lie within
75 um of the center of their registers, whose bounding boxes span 35 to 2,631 um of half-perimeter. The
farthest are the fold path's main gate (884 registers, 274 um from their center, across a 2,631 um
spread), bank 0's read gate (32 registers, 226 um) and the configuration, ring and correlator write gates
(165 to 185 um, each over more than 1,100 um), and bank 6's read gate (113 um). The placer put the gates; the flow does not move them.

``make power-phases`` on run 22's build gave idle 5.77, fold 98.82, drain 13.68, sweep 69.39 and
read-back 39.51 mW (``power_phases_1.1.txt``) and failed its own check: without the SRAMs the phases come to
3,185.1 nJ against the whole run's 3,219.1 nJ, 1.06% apart against the 1% bound. Weighted over the
phases the registers read 16.23 mW against 16.62 mW for the whole run; clock and other logic agree within
0.05%. Release 1.0's phases had the registers 2% short as well (17.24 against 17.6 mW) and passed at 0.67%.

.. image:: 22_final.png

Run 23
------

Run 23 is ``make signoff`` in one command from a clean checkout of ``7130ab1`` on twelve threads, started
at 10:07, to confirm the release by the one-command route. Its machine was shut down while it was in the
repair on the routed database, after the tree, global and detailed routing had printed run 22's lines; it
has no verdict and nothing of it was kept. Run 24 repeated it (run record "Run 24: release 1.1 in one
command").
