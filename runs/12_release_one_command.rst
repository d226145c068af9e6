Run 12: release 1.0 in one command
==================================

Run 12 is ``make signoff`` in one command from a clean checkout of the tag ``v1.0`` (commit ``11f8d70``),
with ``build/`` linked to an empty folder under /var/cache, on eight threads. It started at 19:02 and ended
at 21:38 (2 hours 36 minutes): synthesis to detailed route, one repair round, fill, final database and
GDS, the views, ``signoff run signoff/nakara_cir.toml`` and the own checks. Run 11's own sign-off had ended
``SIGNOFF FAIL`` on two stale pending rows; ``v1.0`` has none, and this run is the release's verdict from
one command.

Sign-off
--------

The last lines of the run's sign-off::

    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        39 of 39 items passed, 234 s
    PASS  corners      12 of 12 items passed, 241 s
    PASS  mutants      2 of 2 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 390 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  lvs          10 of 10 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 1250 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nakara_cir: 30 passed; not applicable: frozen, rebuilt, levels, faults

Thirty checks passed where run 11's second sign-off counted 29, because this run was not started with
``--record``: its ``record`` check compared the run's figures with ``runs/signoff.csv`` (run 11's) and
passed, where run 11's wrote the file and was not applicable. ``runs/signoff.csv`` is unchanged. The notes
that sign-off printed are the same as run 11's: the SRAMs are black boxes to DRC and LVS, equivalence
compares only with ``scan_en`` and ``scan_mode`` low, mode ``shift`` was not searched for crossings, and
the four clock-gate enable mutants listed in the testbench notes survive.

Figures from the run's ``report.json``, each equal to run 11's to the digits that run 11's record gives:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 12
   * - Setup WNS, slow / typical / fast (ns)
     - +0.079 / +1.338 / +2.007
   * - Hold WNS, slow / typical / fast (ns)
     - +0.181 / +0.096 / +0.026
   * - Setup WNS, ``shift``, slow (ns)
     - +4.628
   * - Port skew on ``clk`` (ns)
     - 0.247
   * - Clock-pin slew, typical (ps)
     - 90.5
   * - Mean register clock latency, slow (ns)
     - 2.810
   * - Static IR drop
     - 0.182% (2.19 mV)
   * - Power at the bench workload, typical (mW)
     - 74.2 (21.4 in the banks, 22.9 in the clock)
   * - Cell area (um2), placed cells
     - 886,735, 52,416
   * - Utilization of the whole core
     - 47.9%
   * - Wire length (m), vias
     - 3.462, 357,233
   * - DRC markers, router violations
     - 0, 0

Repair stage
------------

The repair stage printed the same lines as in run 11 (before repair: setup -0.282 ns, 25 slew and 65
capacitance pins over; 139 nets buffered at their drivers; 225 cells added, 450 nets rerouted)::

    eco: placed, pass 2, slow: setup WNS 0.151 ns, TNS 0.000 ns, hold WNS 0.177 ns
    eco: placed, pass 2, fast: setup WNS 2.097 ns, TNS 0.000 ns, hold WNS 0.030 ns
    eco_repair: 225 cells added, 450 nets rerouted

Own checks
----------

``make own-checks`` ran in the same command and ended ``own-checks: every check passed``: scan shift on
nine chains, clock report, pin order, the four path groups at both corners, correlation, the timing models
against the flat block, floorplan, keep-out GDS and the four-state reset simulation::

    clock_report: port registers on clk at slow: 368 pins, mean 2.733 ns, 2.588 to 3.057 ns, at most 0.249 ns from 2.808 ns
    correlate: 20 endpoints compared, 0 over 5%
    model-check: pass
    reset_xcheck: 441 cycles checked, 0 with an unknown control output

The routed path groups from the flow's own report of the final database::

    setup WNS                  0.079 ns
    hold WNS fast              0.026 ns
    sram_to_unpermute          1.578 ns  g_bank[0].u_bank.u_sram/A_DOUT[3] -> g_bank[0].read_word[3]$_DFF_P_/D
    unpermute_to_port          0.872 ns  lane_source[21]$_DFF_P_/Q -> u_result_port.res_data[237]$_DFF_PN0_/D
    fold                       0.831 ns  u_control.frame_symbols[0]$_SDFF_PP0_/Q -> u_fold_path.u_input.symbols_folded[5]$_DFFE_PN0P_/D
    correlator                 0.079 ns  u_correlator.select_shift[0]$_DFF_P_/Q -> u_correlator.wr_data[48]$_DFF_P_/D

Views against run 11's
----------------------

The run wrote its views with the manifest's run name unset; the manifest alone was then written again with
``make views VIEWS_RUN="run 12 (release 1.0)"`` on the same checkout, which rewrote no view (the
checksums are the ones the run wrote)::

    # Hand-off views of nakara_cir, written by make views (flow/handoff.mk)
    # commit 11f8d70, run run 12 (release 1.0)
    95624fb0d09826d4  nakara_cir.gds  copy of the final GDS
    3048da0d6bc67de1  nakara_cir.lef  flow/write_views.tcl, step abstract
    c4a3a7919fbf541f  nakara_cir.v  flow/write_views.tcl, step abstract
    4dd0bcab32e82280  nakara_cir_slow.spef  flow/write_views.tcl, step abstract
    929cde498317e1a4  nakara_cir_fast.spef  flow/write_views.tcl, step abstract
    613cf084a42c2741  nakara_cir_slow.lib  flow/write_views.tcl, step model
    e16a5589c72c6344  nakara_cir_fast.lib  flow/write_views.tcl, step model
    1d96680ec3581e67  nakara_cir_func.sdc  flow/write_views.tcl, step sdc
    8b0b68fc9dbedde8  nakara_cir_shift.sdc  flow/write_views.tcl, step sdc
    8bde9341591af08e  nakara_cir_pin_order.cfg  copy of flow/pin_order.cfg

Against run 11's views: the LEF, netlist, both Liberty files, both SDC files and the pin order have the
same checksums. The two SPEF files are equal line by line once their ``*DATE`` lines are left out. The two
GDS files have the same number of records (8,338,834) and differ only in the time stamps of the library
record and of the 234 structure records; KLayout's layout comparison finds them identical. The flow
therefore rebuilds the release's views exactly from the tagged commit at eight threads.

What stays open
---------------

The bank clock branch leads the mean register by 1.457 ns at the slow corner, where 1.2 ns was planned.
The four clock-gate enable mutants survive as listed in the testbench notes. The repair stage's 0.1 ns
setup margin absorbed the 0.072 ns that routing took back here as in run 11; that is not a guarantee for
another database.

.. image:: 12_final.png
   :width: 600
