Run 04: detailed route
======================

This run continued run 03 in ``build/flow`` with ``make flow-route`` (eight threads), from the globally
routed database with no overflow and setup within 0.14 ns of met. Its floorplan and clock-tree stages ran
before commit ``43d0db0``, which renamed the nets of the shared tie cells and of the bank clock branch, so
its netlist still gives those nets the names of their own cells. Sign-off's Verilog readers refuse that
(``Failed to detect width for identifier \_89020__share907``), so this database serves the routing
figures only, and the next run must start from the floorplan.

The router converged in five passes and 37 minutes::

    [INFO DRT-0199]   Number of violations = 14386.
    [INFO DRT-0199]   Number of violations = 2820.
    [INFO DRT-0199]   Number of violations = 2266.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3564858 um.
    Total number of vias = 354050.
    [INFO GRT-0012] Found 10 antenna violations.
    [INFO GRT-0015] Inserted 12 diodes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire length (um)
   * - Metal2
     - 768,231
   * - Metal3
     - 1,154,380
   * - Metal4
     - 659,466
   * - Metal5
     - 982,779

No signal uses Metal1, TopMetal1 or TopMetal2. The antenna repair after detailed routing added 12 diodes
and routed again.

The flow then filled the rows and wrote the final database and a GDS (``make flow-final``). Its own
report, with the flow's extracted parasitics (``6_final.spef``, not sign-off's extraction), shows that
routing lost what global routing had won::

    setup WNS                 -2.026 ns
    setup TNS                -61.200 ns
    hold WNS slow             -0.270 ns
    hold WNS fast             -0.198 ns
    sram_to_unpermute          2.183 ns
    unpermute_to_port         -1.690 ns  g_bank[4].read_word[13] -> u_result_port.res_data[141]
    fold                      -0.652 ns  g_bank[5].read_word[20] -> u_fold_path.g_bank[5].u_bank.folded[30]
    correlator                -2.026 ns  g_bank[4].read_word[13] -> u_correlator.capture_word[13]

The worst paths start at the read-data registers of the far banks. The register drives 0.353 pF with a
2.2 ns slew, and the placement-stage buffers after it drive long routed wires with 1.8 ns slews::

    g_bank[4].read_word[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   2   0.353   2.214   1.799   5.428
    place15799/X (sg13g2_buf_4)                           2   0.523   0.793   1.062   6.498
    place15798/X (sg13g2_buf_2)                           3   0.577   1.805   1.293   7.814

A second reading of the same database by ``scripts/final_report.tcl``, with the views' own extraction
(nominal rules scaled by 1.12 and 0.88) and one corner per session, disagrees on setup: it finds setup met
in all four groups at both corners (slow: SRAM to unpermute +2.143, unpermute to port +2.085, fold +0.671,
correlator +1.246 ns) and hold missed in two (fold -0.222 ns slow and -0.141 ns fast, correlator -0.442 ns
slow and -0.243 ns fast). Its clock arrivals also differ from the flow's report. Sign-off's own timing group (``signoff run --only timing``,
which extracts afresh and times one corner a session) then settled it on the side of the flow's report::

    slack setup/func/slow_1p08V_125C  -2.6993 ns, g_bank[4].read_word[13]$_DFF_P_/Q to u_correlator.capture_word[13]$_DFF_P_/D; 290 of 12835 endpoints miss
    slack hold/func/slow_1p08V_125C   -0.25591 ns, u_correlator.g_row[0].u_row.sum_i[138]$_DFF_P_/Q to rotation_access[0]$_DFF_P_/SCD
    slack hold/func/fast_1p32V_m40C   -0.14475 ns
    slack output_hold/func/fast_1p32V_m40C  -0.042951 ns, u_result_port.res_data[178]
    clocks port_skew/func/slow_1p08V_125C/clk  0.77065 ns (at most 0.5)
    electrical slew 190 pins over, capacitance 136 pins over (slow)
    parasitics 1862 of 51419 loaded nets have no or partial parasitics: _89020__share963 ...

The sdc, constrained and exceptions checks passed. The nets without parasitics are the shared tie nets that
carry their cell's name, which commit ``43d0db0`` renames.

One cause is the scan stitching: some chain hops cross the macro bar, so the wire from a read-data
register's output to the next flop's scan input loads the functional net (0.353 pF on ``read_word[13]``
above). Ordering the chains so that no hop crosses the bar, or buffering the long hops at the flop, is
the fix to try first.

The read data of every bank crosses the die to the central unpermute and on to the east edge, and the
picture shows those buses as the dense Metal3 bands on both sides of the center bar. No repair ran after
detailed routing, so the slew and capacitance of these nets were never fixed on real wires. The next step
is a scripted repair on the routed database (repair_design for slew and capacitance, then repair_timing,
with incremental routing), started from a fresh run of the committed scripts.

.. image:: 04_final.png

Not checked in this run: sign-off's own extraction and timing, DRC, LVS, IR drop and the views.
