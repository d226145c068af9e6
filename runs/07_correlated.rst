Run 07: one command from a clean checkout, with sign-off's parasitics in the flow
================================================================================

This run is ``make signoff`` in one command, from a clean checkout of commit ``65a6e6d`` with ``build/``
linked to an empty folder, on eight threads (four for the views). It took 145 minutes and ended with
SIGNOFF FAIL: 26 checks passed, setup and electrical failed on a few pins, and the record and clocks checks
failed on stale entries (below). The RTL is the frozen ``d8f2862``.

What changed from run 06
------------------------

Run 06 missed setup by 0.382 ns where the flow's own extraction read +0.081 ns. Sign-off's extraction
script, which it keeps in its log folder, sets each via cut to the technology LEF's resistance (20 ohm on
Via1 to Via4) before it extracts with the platform's nominal rules, and then writes the slow and fast
SPEF with ``*C_UNIT 1.12 PF`` and ``0.88 PF``. The flow had 2 ohm a cut, which the platform's settings
write into the database, and nominal capacitance at both corners. The flow now does the same as sign-off
in its estimates (``flow/set_rc.tcl``) and in every extraction (``flow/extract.tcl``). On a routed test
block the flow's SPEF and sign-off's have the same total resistance and capacitance, to the last digit.
With the repair seeing the real figures, the second repair on sign-off's SPEF was dropped.

Run 06's clock-pin slew (419 ps at the typical corner) came from leaf nets whose driver the legalizer had
pushed to one edge of the center bar while some sinks lay on the other. After the tree, every clock net
with sinks across a macro row now gets a copy of its driver among the far sinks (33 nets and 79 sinks in
this run). The bank branch's tap search now follows every buffer of the tree, delay buffers included.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Clock tree, after repair
     - +0.098
     - 0.000
     - +0.064 / +0.051
     - banks lead the mean register by 1.323 ns (target 1.2; 1.615 before the tap search)
   * - Global route, after repair
     - +0.040
     - 0.000
     - +0.125 / +0.028
     - overflow 0 (26.3% of resources), 200 antenna violations to 0 with 87 diodes
   * - Detailed route (flow's extraction)
     - -0.282
     - -1.029
     - -0.153 / -0.121
     - 0 violations after 25 passes, 25 slew and 65 capacitance violations
   * - Repair stage (flow's extraction)
     - -0.006
     - -0.011
     - +0.178 / +0.030
     - 7 slew and 19 capacitance violations
   * - Sign-off
     - -0.006
     - -0.011
     - +0.178 / +0.030
     - port skew 0.245 ns, clock-pin slew 90.6 ps at the typical corner

For the first time the flow's last figures equal sign-off's. The repair stage's log::

    eco: read back for repair, slow: setup WNS -0.282 ns, TNS -1.029 ns, hold WNS -0.153 ns
    [INFO RSZ-0034] Found 72 slew violations.
    [INFO RSZ-0036] Found 82 capacitance violations.
    [INFO RSZ-0038] Inserted 8 buffers in 103 nets.
    final |       0 |      11 |        1 |      0 |     3 |    +0.0% |    0.083 | ... | u_correlator.wr_data\[51\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 70 hold buffers.
    eco_repair: 79 cells added, 3394 nets rerouted
    eco: after repair, slow: setup WNS -0.006 ns, TNS -0.011 ns, hold WNS 0.178 ns

Sign-off
--------

::

    OPEN  electrical   7 of 19 items passed
            fail slew/func/slow_1p08V_125C: 7 pins over; worst u_fold_path.g_rotator[3].u_lane.high_sum[1]$_DFF_P_/D 3.066 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 19 pins over; worst u_fold_path.g_rotator[5].u_lane.rotated[1]$_DFF_P_/Q 390 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst g_bank[4].u_bank.u_sram/B_MEN 0.5039 ns (at most 0.476)
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.005756 ns (at least 0), u_correlator.row_first[0]$_DFFE_PN0P_/Q to
                 u_correlator.g_row[0].u_row.sum_i[113]$_DFF_P_/D; 3 of 12835 endpoints miss, by 0.01127 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row nakara_cir:clocks: remove the row
    SIGNOFF FAIL nakara_cir (not signed off): 26 passed; failed: clocks, record; open: slack, electrical

The clock check's own items all passed, so its pending row had become stale. The record check failed on
``setup_slack_ns`` (-0.0058 against the recorded -0.3818) and ``wire_length_um`` (3.507 against 3.350
mm, 4.7% more), because ``runs/signoff.csv`` still held run 06's figures. DRC, LVS, antennas, routing, IR
drop (0.182%), power (74.4 mW), equivalence, gate-level simulation, crossings and hold at every corner
passed.

Correlation
-----------

``make correlate`` (commit ``ed618be``) times the final database at the slow corner once with sign-off's
SPEF and once with the flow's, which are the same extraction. Its 20 worst endpoints agree to the
picosecond; the first five::

    endpoint                                                          sign-off      flow   arrival  diff %
    u_correlator.g_row[0].u_row.sum_i[113]$_DFF_P_/D                    -0.006    -0.006     8.783    0.00
    u_correlator.g_row[0].u_row.sum_i[89]$_DFF_P_/D                     -0.004    -0.004     8.754    0.00
    u_correlator.g_row[0].u_row.sum_i[87]$_DFF_P_/D                     -0.002    -0.002     8.768    0.00
    u_correlator.g_row[0].u_row.sum_i[91]$_DFF_P_/D                      0.018     0.018     8.741    0.00
    u_correlator.g_row[0].u_row.sum_i[114]$_DFF_P_/D                     0.039     0.039     8.740    0.00

The same script with the flow's capacitance unit halved flags all 20 and exits 1.

Worst paths
-----------

The worst path is now in the correlator, from the row-start flag through its fanout tree of five buffers
to a row sum: 5.135 ns in cells and 0.096 ns in wires, launched at 3.552 ns. The read path that failed in
run 06 passes by 0.232 ns::

    g_bank[7].read_word[8]$_DFF_P_/CLK        launch clock   3.248 ns (through the bank's read gate)
    g_bank[7].read_word[8]$_DFF_P_/Q  ->  u_result_port.res_data[8]$_DFF_PN0_/D
                                              data path      5.486 ns, 4.519 in cells (clock-to-output
                                                             included) and 0.611 in wires
    u_result_port.res_data[8]$_DFF_PN0_/CLK   capture clock  2.550 ns (through the output gate)
    slack +0.232 ns

The cells dominate this path and the clock skew against it is 0.70 ns. Moving the north row 200 um east
would shorten about 0.1 ns of its wire, so neither the macro rows nor placement regions were changed.

Electrical misses and their cause
---------------------------------

Every slew and capacitance miss is on a net that repair_design found but did not change. The worst, net
``_01400_``, runs from an xnor2_1 at (404, 542) in the south band to a register at (406, 1008) in the north
band. Its route goes round the center bar, 0.239 pF of wire, and gives 3.07 ns of slew. repair_design plans
buffers on the net's Steiner tree, a straight 466 um wire that meets the limit, and the cell has no larger
size. The capacitance misses are flop outputs (sdfrbpq_1) on similar routes. Commit ``208a2d1`` buffers
every such net at its driver with a buf_8 after repair_design. Tried on this run's repaired database, timed
with its extracted wires before any new routing, that buffered 23 nets and left no slew or capacitance
violation at any corner, the bank enable's included. Routed again, new misses can appear on other nets,
which is why the same commit adds a second round.

Own checks
----------

The own clock report and path-group script failed again. The cause was in both scripts, not in the views'
SPEF: they called ``sta::network_changed_non_sdc`` after ``read_spef``, which drops every annotation, so
they timed the block without wires. ``write_timing_model`` was called the same way, so the hand-off
Liberty models of runs 06 and 07 have no wire delay (a ``clk`` arc of 1.609 ns reads 1.742 ns with wires).
With the constraints read first (``ed618be``) and the port registers measured from the mean register
(``5e8bb75``), the scripts on this run's database give:

* clock report: 6 passed; port registers at most 0.247 ns from the mean register at the slow corner
  (sign-off: 0.245 ns); banks lead the mean register by 1.453 ns;
* path groups: sram_to_unpermute +1.587, unpermute_to_port +0.232, fold +0.814 and correlator -0.006 ns at
  the slow corner, which fails as sign-off does.

Scan shift (9 chains), pin order, floorplan, keep-out GDS and the four-state reset check passed.

What was not done
-----------------

The bank lead stays 0.25 ns over its 1.2 ns target after routing. The setup miss of 6 ps was left to the
second repair round that ``208a2d1`` adds; run 09 is its test.

.. image:: 07_final.png
   :width: 600
