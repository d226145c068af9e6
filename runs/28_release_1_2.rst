Run 28: release 1.2 in one command
==================================

Run 28 is the release run of release 1.2: ``make signoff`` in one command from a clean clone of commit
``37db607``, with the locked copy beside the clone and ``build/`` linked to an empty folder. It rebuilt
release 1.1 from synthesis to its views, signed it off and ran its own checks, and built the ECO (the
results-saturated flag and the frame-control and ring mends) on that database to its views, signed it off
and ran its own checks. Both sign-offs ran with ``--record``. It took 94 minutes 51 seconds, with the
flow on twelve threads and the ECO stages on eight. ``make eco-views VIEWS_RUN="28 (release 1.2)"`` then
wrote the ECO views' manifest again with the run's name (``runs/manifest_1.2.txt``); the views and their
checksums are those that the run wrote.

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

Release 1.1
-----------

::

    SIGNOFF PASS nakara_cir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_sweep_cycles=8212 ... power_mw=58.231 period_ns=7.011 setup_slack_ns=0.12163 hold_slack_ns=0.051602

Sign-off's figures equal run 24's, and the recorded rows of ``nakara_cir`` in ``runs/signoff.csv`` are
unchanged. The rebuilt views' LEF, netlist, Liberty, SDC and pin order have run 24's checksums
(``runs/manifest_1.1.txt``). The GDS and the two SPEF files do not: the GDS carries the time of its
writing, and each SPEF its ``*DATE`` line. Run 24's GDS and SPEF are not on this machine, so they were
not compared in any other way. Every own check passed.

The own path group report now starts ``unpermute_to_port`` at ``fold_data`` as well, whose register gates
every ``lane_read_data`` bit into the unpermute. On release 1.1 the group reads +0.226 ns at the slow
corner, on ``fold_data`` to ``u_result_port.res_data``, where the old grouping read +0.631 ns. The other
three groups are as before.

ECO level
---------

From the ECO stages' report::

    cone: 570 cells from the copy's synthesis, register u_correlator.u_saturation.saturated$_DFFE_PN0P_
    taps: 132 release 1.1 nets buffered beside their registers
    found_now: sfd_found's branch net81 of input81 drives eco_found_strobe, which takes its 1 loads
    found_now: 3 pins of polarity 1 on eco_found_now_net, inputs found_recorded and eco_found_strobe_net, at (1589.0, 292.9) um
    found_now: 2 pins of polarity 0 on eco_found_now_n_net, inputs found_recorded and eco_found_strobe_net, at (1586.3, 287.3) um
    load_seen: 2 loads of net10 on eco_load_seen_net, reset branch net17015, at (1830.6, 134.2) um
    placed 755 new cells on 1847 fill cells, 8.3 um from their points on average
    cells: 755 added, 1847 fill cells removed and 318 added; nets: 755 new, 146 of release 1.1 rerouted
    drive repair: 14 new nets within the slew or capacitance margins
    drive repair: 6 more new nets over 0.5 ns of slew
    drive repair: 20 buffers, 15 fill cells added, 40 nets routed again
    antennas: 11 diodes on 22 fill cells, 8 fill cells added

The stages' report equals that of run 27's third try line for line, apart from the list of rerouted nets,
and the picture below equals run 27's byte for byte.

Sign-off, from its log::

    PASS  bench        16 of 16 items passed, 46 s
    PASS  crossings    6 of 6 items passed, 86 s
    PASS  electrical   19 of 19 items passed, 149 s
    PASS  slack        39 of 39 items passed, 152 s
    PASS  frozen       7 of 7 items passed, 260 s
    PASS  power        4 of 4 items passed, 362 s
    PASS  lvs          10 of 10 items passed, 780 s
    PASS  gatesim      24 of 24 items passed, 831 s
    PASS  drc          3 of 3 items passed, 876 s
    PASS  equiv        6 of 6 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  ir           2 of 2 items passed, 887 s
    PASS  rtl          6 of 6 items passed, 932 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_sweep_cycles=8211 bench_fold_msps=998.43 synth_cells=53194 ... power_mw=58.292 period_ns=7.011 setup_slack_ns=0.08454 hold_slack_ns=0.038062
    SIGNOFF PASS nakara_cir_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals: ``cells_moved`` 0 (at most 0), ``cells_added`` 775 (at most 1,150), ``nets_rerouted`` 1,292
(at most 1,800). ``record`` wrote the level's first rows to ``runs/signoff.csv`` and compared nothing.

Own checks of the ECO level, from ``make eco-own-checks``::

    scan_shift: 9 passed, 0 failed
    clock_report: 6 passed, 0 failed
    check_pin_order: 8 passed, 0 failed
    final_report: 8 passed, 0 failed
    correlate: 20 endpoints compared, 0 over 5%
    model-check: pass
    check_floorplan: 9 passed, 0 failed
    check_keepout_gds_test: 1 passed, 0 failed
    power_table: pass, the kinds add up to sign-off's 58.292 mW
    gate_activity: PASS
    reset_xcheck: 1 passed, 0 failed
    own-checks: every check passed

The routed path groups of the ECO (``final_report``, slow corner, setup): ``sram_to_unpermute`` +1.669,
``unpermute_to_port`` +0.219, ``fold`` +0.151 and ``correlator`` +0.085 ns. The timing models differ from
the flat block by at most 1.4 ps on the port paths. The correlation's worst endpoint is
``u_control.res_done``, at +0.002 ns with both sign-off's and the flow's parasitics, on the path from
``sfd_found`` through the new OR gate, where sign-off's own slack check reads at least +0.085 ns on every
endpoint. The correlation reads the SDC before the SPEF, so ``at_mean_arrival`` picks its reference
register on unextracted wires. Its port delays count from ``u_config.active[148]``'s clock at 3.974 ns,
where sign-off's effective SDC names ``g_bank[2].read_word[31]``. The same session with the SPEF read
first picks that register, whose clock arrives at 3.726 ns, and reads +0.251 ns at ``u_control.res_done``.
The correlation's check, sign-off's SPEF against the flow's in one session, is not affected.

Against release 1.1 (``runs/28_eco_table.txt``, from ``eco/eco_table.py`` on the two levels' sign-off
reports and routed path group reports of this run):

.. include:: 28_eco_table.txt
   :literal:

The ECO costs 0.037 ns of setup at the slow corner, in the correlator group, whose worst path is now
``u_correlator.wr_data``, 0.050 ns in the fold group, and 0.014 ns of hold at the fast corner. ``shift`` setup at the slow corner falls from
+4.537 to +3.108 ns. None of these paths has been traced to its share of added load and rerouted wire.
The power table of the workload is ``runs/power_run28.txt``.

.. image:: 28_eco_cells.png
   :width: 100%

The new cells and the wires of the new nets (``eco/eco_picture.tcl``).
