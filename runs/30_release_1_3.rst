Run 30: release 1.3 in one command
==================================

Run 30 is the release run of release 1.3: ``make signoff`` in one command from a clean clone of commit
``8e27eb1``, with the locked copy beside the clone and ``build/`` linked to an empty folder under
/var/cache. It rebuilt release 1.1 from synthesis to its views with the bank space and the bank diodes,
signed it off and ran its own checks, and built the ECO of release 1.2 on that database to its views,
signed it off and ran its own checks. Both sign-offs ran with ``--record``. The flow ran on twelve threads
and the ECO stages on eight. It started at 20:09; the sign-off of ``nakara_cir`` passed at 22:20, that
of ``nakara_cir_eco`` at 23:34, and the run ended at 00:38 (4 hours 29 minutes).

From ``scripts/signoff_levels.sh``::

    signoff: release-1.1 passed
    signoff: signoff-1.1 passed
    signoff: own-checks passed
    signoff: eco-copy passed
    signoff: eco-synth passed
    signoff: eco-route passed
    signoff: eco-views passed
    signoff: signoff-eco passed
    signoff: eco-own-checks passed
    signoff: nakara_cir PASS
    signoff: nakara_cir_eco PASS
    signoff: both levels built, signed off and checked

The level ``nakara_cir``
------------------------

The tree stage placed the same 2,720 diodes as run 29 and repaired to the same figures (setup +0.099 ns,
hold +0.050 ns at the fast corner, on the placement's estimate); global routing read -0.020 ns of setup
and -0.020 ns of hold at the fast corner, and detailed routing ended with 0 violations and 0 antenna
violations, as in run 29. The repair on the routed database met everything in three rounds, from its
extraction logs::

    eco: before repair, slow: setup WNS -0.497 ns, TNS -4.309 ns, hold WNS 0.040 ns
    eco: before repair: 24 slew and 48 capacitance violations
    eco: after repair, slow: setup WNS -0.023 ns, TNS -0.023 ns, hold WNS 0.113 ns
    eco: after repair: 0 slew and 0 capacitance violations
    eco: after round 2, slow: setup WNS -0.047 ns, TNS -0.047 ns, hold WNS 0.114 ns
    eco: after round 3, slow: setup WNS 0.150 ns, TNS 0.000 ns, hold WNS 0.114 ns
    eco: after round 3, fast: setup WNS 2.121 ns, TNS 0.000 ns, hold WNS 0.054 ns
    eco: after round 3: 0 slew and 0 capacitance violations

The first round buffered six bank address inputs beside themselves under the repair's new rule
(``A_ADDR[5]``, ``B_ADDR[2]`` and ``A_ADDR[3]`` of bank 4, ``A_ADDR[3]`` and ``B_ADDR[5]`` of bank 5,
``B_ADDR[3]`` of bank 3), each on a net that an ``sg13g2_buf_8`` drives round the end of the bar. The
rounds added 338, 5 and 0 cells.

The final stage report::

    nakara_cir after eco, func mode, 6_final.odb, parasitics from extracted
    setup WNS                  0.150 ns
    hold WNS fast              0.054 ns
    sram_to_unpermute          1.535 ns  g_bank[6].u_bank.u_sram/A_DOUT[1] -> g_bank[6].read_word[1]$_DFF_P_/D
    unpermute_to_port          0.305 ns  fold_data$_DFFE_PN0P_/Q -> u_result_port.res_data[92]$_DFF_PN0_/D
    fold                       0.511 ns  fold_data$_DFFE_PN0P_/Q -> u_fold_path.g_bank[3].u_bank.folded[30]$_DFF_P_/D
    correlator                 0.150 ns  u_correlator.select_shift[0]$_DFF_P_/Q -> u_correlator.wr_data[50]$_DFF_P_/D
    whole core                  47.0 %

Sign-off of ``nakara_cir``, from its log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        12 of 12 items passed, 21 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  crossings    6 of 6 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  placement    3 of 3 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        39 of 39 items passed, 192 s
    PASS  corners      12 of 12 items passed, 199 s
    PASS  grid         7 of 7 items passed, 359 s
    PASS  constrained  19 of 19 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 387 s
    PASS  clocks       16 of 16 items passed, 387 s
    PASS  sdc          23 of 23 items passed, 390 s
    PASS  macros       7 of 7 items passed, 436 s
    PASS  antenna      1 of 1 items passed, 470 s
    PASS  routing      6 of 6 items passed, 695 s
    PASS  power        4 of 4 items passed, 731 s
    PASS  gatesim      16 of 16 items passed, 1208 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  lvs          10 of 10 items passed, 1418 s
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  rtl          6 of 6 items passed, 1706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_sweep_cycles=8212 bench_fold_msps=998.43 synth_cells=52619 die_area_um2=3.5356e+06 core_area_um2=3.4561e+06 cell_area_um2=8.5418e+05 wire_length_um=3.3171e+06 power_mw=58.751 period_ns=7.011 setup_slack_ns=0.14959 hold_sl
    SIGNOFF PASS nakara_cir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures of this level are now the rows of ``nakara_cir`` in ``runs/signoff.csv``. Against run
28's rebuild of release 1.1: setup +0.150 ns (+0.122), hold +0.038 ns at the fast corner (+0.052), port
skew on ``clk`` 0.445 ns at the slow corner (0.291, limit 0.5), power 58.751 mW (58.231), static drop
0.108% (0.203%).

Own checks of this level, from ``make own-checks`` in the run::

    scan_shift: 9 passed, 0 failed
    clock_report: 1461 clock tree buffers
    clock_report: 374 registers on port paths
    clock_report: 6199 registers
    clock_report: 6 passed, 0 failed
    check_pin_order: 371 signal pins in a 2101.92 x 1682.1 um outline, 371 ports in 7 groups
    check_pin_order: 8 passed, 0 failed
    final_report: 8 passed, 0 failed
    correlate: 20 endpoints compared, 0 over 5%
    model-check: pass
    check_floorplan: 6191 scan flops
    check_floorplan: 9 passed, 0 failed
    check_keepout_gds: PASS no shape inside the keep-out (1639.2,1209.6;2101.92,1682.1) um on 34 layers of 6_final.gds
    power_table: pass, the kinds add up to sign-off's 58.751 mW
    gate_activity: PASS
    check_bank_edges: PASS no marker around the 8 banks, main tables and extra rules
    antenna_strict: PASS 0 antenna markers, none over 220
    reset_xcheck: 441 cycles checked, 0 with an unknown control output
    reset_xcheck: 1 passed, 0 failed
    own-checks: every check passed

The power table of this level (``runs/power_run30_nakara_cir.txt``) puts 9.8 mW in the clock network, 21.4 mW in the banks, 16.4 mW
in the registers and 11.0 mW in other logic, where run 28's release 1.1 had 10.5 mW of other logic: the
2,720 diodes add load to the bank nets, and the repair's buffers their own power.

ECO level
---------

From the ECO stages' report::

    cone: 570 cells from the copy's synthesis, register u_correlator.u_saturation.saturated$_DFFE_PN0P_
    taps: 132 release 1.1 nets buffered beside their registers
    scan: chain 4, between u_correlator.select_sum_i[23]$_DFF_P_ and u_peak.peak_magnitude[16]$_DFFE_PN0P_, 0.0 um longer
    placed 755 new cells on 1811 fill cells, 7.4 um from their points on average
    cells: 755 added, 1811 fill cells removed and 281 added; nets: 755 new, 146 of release 1.1 rerouted
    extracted, before the drive repair, slow: setup WNS -3.547 ns, TNS -3.547 ns, hold WNS 0.094 ns
    drive repair: 14 new nets within the slew or capacitance margins
    drive repair: 15 more new nets over 0.5 ns of slew
    drive repair: 29 buffers, 24 fill cells added, 58 nets routed again
    eco_antenna: antennas: 12 diodes on 24 fill cells, 11 fill cells added

The stages placed the new register in chain 4, where run 28 placed it in chain 3: the chains are stitched
from the new placement. The flow's report of the final ECO database read +0.063 ns of setup at the slow
corner and +0.052 ns of hold at the fast corner.

Sign-off of ``nakara_cir_eco``, from its log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  crossings    6 of 6 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 246 s
    PASS  placement    3 of 3 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        39 of 39 items passed, 273 s
    PASS  corners      12 of 12 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  exceptions   3 of 3 items passed, 435 s
    PASS  constrained  19 of 19 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 436 s
    PASS  grid         7 of 7 items passed, 443 s
    PASS  sdc          23 of 23 items passed, 449 s
    PASS  frozen       7 of 7 items passed, 491 s
    PASS  power        4 of 4 items passed, 587 s
    PASS  macros       7 of 7 items passed, 634 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 933 s
    PASS  ir           2 of 2 items passed, 1125 s
    PASS  equiv        6 of 6 items passed, 1380 s
    PASS  rtl          6 of 6 items passed, 1464 s
    PASS  mutants      2 of 2 items passed, 1475 s
    PASS  lvs          10 of 10 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 1611 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nakara_cir_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_sweep_cycles=8211 bench_fold_msps=998.43 synth_cells=53194 die_area_um2=3.5356e+06 core_area_um2=3.4561e+06 cell_area_um2=8.6077e+05 wire_length_um=3.3745e+06 power_mw=58.812 period_ns= ...

Own checks of the ECO level, from ``make eco-own-checks`` in the run::

    scan_shift: 9 passed, 0 failed
    clock_report: 1461 clock tree buffers
    clock_report: 374 registers on port paths
    clock_report: 6200 registers
    clock_report: 6 passed, 0 failed
    check_pin_order: 371 signal pins in a 2101.92 x 1682.1 um outline, 371 ports in 7 groups
    check_pin_order: 8 passed, 0 failed
    final_report: 8 passed, 0 failed
    correlate: 20 endpoints compared, 0 over 5%
    model-check: pass
    check_floorplan: 6192 scan flops
    check_floorplan: 9 passed, 0 failed
    check_keepout_gds_test: 1 passed, 0 failed
    power_table: pass, the kinds add up to sign-off's 58.812 mW
    gate_activity: PASS
    check_bank_edges: cut 988625 shapes around 8 banks, ring 10.0 um each side of every edge
    check_bank_edges: 82033 markers on the cut's borders not counted
    check_bank_edges: PASS no marker around the 8 banks, main tables and extra rules
    antenna_strict: PASS 0 antenna markers, none over 220
    reset_xcheck: 441 cycles checked, 0 with an unknown control output
    reset_xcheck: 1 passed, 0 failed
    own-checks: every check passed

The ECO level's power table is ``runs/power_run30.txt``.

Against the level ``nakara_cir`` of the same run (``runs/30_eco_table.txt``, from ``eco/eco_table.py`` on
the two levels' sign-off reports and routed path group reports of this run):

.. include:: 30_eco_table.txt
   :literal:

The banks' layout
-----------------

``make bank-edges`` and ``make antenna-strict`` ran in the own checks of ``nakara_cir`` on its final GDS,
``build/flow/results/ihp-sg13g2/nakara_cir/eco/6_final.gds``, on two threads each::

    check_bank_edges: cut 988454 shapes around 8 banks, ring 10.0 um each side of every edge
    check_bank_edges: 82033 markers on the cut's borders not counted
    check_bank_edges: PASS no marker around the 8 banks, main tables and extra rules
    antenna_strict: PASS 0 antenna markers, none over 220

The same two scripts ran beside the run on copies of both levels' final GDS, ``scripts/antenna_strict.sh``
on three threads and ``scripts/check_bank_edges.py`` on three processes, so that their figures were at
hand before the run's own checks reached them; the run's own checks of the ECO level then gave the same
results (above). On the GDS of ``nakara_cir`` the strict deck gave
``antenna_strict: PASS 0 antenna markers, none over 220``. On the ECO level's GDS,
``build/flow/results/ihp-sg13g2/nakara_cir/flag/6_final.gds``::

    check_bank_edges: cut 988625 shapes around 8 banks, ring 10.0 um each side of every edge
    check_bank_edges: 82033 markers on the cut's borders not counted
    check_bank_edges: PASS no marker around the 8 banks, main tables and extra rules
    antenna_strict: PASS 0 antenna markers, none over 220

On the GDS built at ``0fa373e``, with the banks back to back and no bank diodes, the same checks found
2,068 M2.b and 8 NW.b markers on y = 839.16 um, and 78 antenna markers, 54 of them above 220.

Views
-----

``make views VIEWS_RUN="30 (release 1.3, nakara_cir)"`` and ``make eco-views VIEWS_RUN="30 (release
1.3)"`` wrote the two manifests again with the run's name after the run (``runs/manifest_1.3_nakara_cir.txt``
and ``runs/manifest_1.3.txt``); the views and their checksums are those that the run wrote.

.. image:: 30_final.png
   :width: 100%

The level ``nakara_cir`` after the routed repair (the flow's stage picture, scaled to 800 pixels wide).

.. image:: 30_flag.png
   :width: 100%

The ECO level's final database (the flow's stage picture, scaled to 800 pixels wide).
