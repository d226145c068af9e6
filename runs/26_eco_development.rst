Run 26: the ECO on the development build
========================================

Run 26 is the results-saturated ECO with the fixes that run 25 decided, on the development build, where
release 1.1's database was copied from run 24's clean build. Its stages ran from this session's working
tree: ``make eco-route`` to the routed database, then the drive repair, antenna, finish and GDS stages with
the commands of ``eco/eco.mk``, after the drive repair stage's first try stopped on a command that
OpenROAD does not have. The insert stage ran before two later edits, which write the list of new cells and
name the diodes, and do not change the cells or wires. Sign-off then ran with
``signoff run signoff/nakara_cir_eco.toml -j 11 -D variant=flag4``, and the own checks with
``make eco-own-checks ECO_VARIANT=flag4``. It is not the release run, which builds both levels with
``make signoff`` from a clean checkout and records the figures.

Stages
------

From the ECO stage's report::

    cone: 570 cells from the copy's synthesis, register u_correlator.u_saturation.saturated$_DFFE_PN0P_
    taps: 132 release 1.1 nets buffered beside their registers
    clock: leaf clknet_leaf_9_clk_regs of u_peak.peak_magnitude[13]$_DFFE_PN0P_, 166.1 um from the cone's register point
    status bit: release 1.1 driver _67363_ kept, new gates at (2018.6, 584.0) um
    scan: chain 3, between u_correlator.g_row[1].u_row.sum_i[127]$_DFF_P_ and u_peak.peak_magnitude[13]$_DFFE_PN0P_, 0.0 um longer
    repair_design: 46 buffers added on the new nets
    placed 751 new cells on 1832 fill cells, 8.3 um from their points on average
    cells: 751 added, 1832 fill cells removed and 317 added; nets: 751 new, 141 of release 1.1 rerouted
    drive repair: 14 buffers, 10 fill cells added, 28 nets routed again
    antennas, pass 1: 11 pins in violation
    antennas, pass 3: 0 pins in violation
    antennas: 12 diodes on 24 fill cells, 8 fill cells added

Before the drive repair the flow's timer read setup -2.897 ns at the slow corner, with 14 slew and 3
capacitance violations, all on new nets. Seven of the fourteen were the Q detects' outputs, which run from
the Q band to the OR tree beside the register. Two of the twelve diodes sit on release 1.1 nets: the net
of the status bit's release 1.1 driver, which now reaches a new gate, and a net that the router rerouted
beside the new wires.

Sign-off
--------

The run's sign-off, from its log::

    PASS  electrical   19 of 19 items passed, 249 s
    PASS  slack        39 of 39 items passed, 253 s
    PASS  frozen       7 of 7 items passed, 404 s
    PASS  power        4 of 4 items passed, 481 s
    PASS  gatesim      24 of 24 items passed, 600 s
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  equiv        6 of 6 items passed, 684 s
    PASS  rtl          6 of 6 items passed, 958 s
    PASS  lvs          10 of 10 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 1515 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nakara_cir_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but ``record``, which has no figures of ``nakara_cir_eco`` in ``runs/signoff.csv`` to
compare with; the release run writes them with ``--record``. The goals then were ``cells_moved`` (0, at most
0) and ``cells_added`` (765, at most 1,078); the ``nets_rerouted`` goal (at most 1,800) was added after the
run, from its 1,273 rerouted nets, and has not yet been judged by a run. The frozen check counts no fill
cell, and found no release 1.1 cell moved, resized or removed, the pins, ports, pin order and outline
unchanged, and the clock tree changed only by the new register.

ECO table
---------

From ``eco/eco_table.py`` on run 26's and run 24's sign-off reports and routed path group reports
(``runs/26_eco_table.txt``; the verdict that it names for the ECO level is the record failure above).

.. include:: 26_eco_table.txt
   :literal:

The ECO costs 0.030 ns of setup at the slow corner, on the path from ``select_shift[0]``, which it taps, to
``u_correlator.wr_data[28]``, and 0.024 ns in the fold group, whose registers it does not touch. Hold at the
fast corner is 0.014 ns lower, on the path from ``u_fold_path.stage_first[6]`` to
``u_peak.stage_valid[1]``, neither of whose registers or clock leaves the ECO touches. The shares of added
load and of wires that the router rerouted beside the new ones have not been separated. Every path group
stays above 0 at the slow and fast corners, and the power goal holds at 58.282 mW.

Own checks
----------

``make eco-own-checks ECO_VARIANT=flag4`` ran every own check of the ECO level on its netlist, database,
chain report and sign-off run, and on the patched RTL and bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain of the ECO netlist, against the ECO's chain report
     - 9 passed, chain 3 of 699 flops
   * - Clock report
     - 6 passed; the bank clock leads the mean register by 1.684 ns at slow, 0.679 ns at fast
   * - Pin order on the ECO's LEF, and its swap test
     - 8 passed; the swapped LEF fails
   * - Routed path groups
     - 8 passed; all four groups above 0 at slow and fast
   * - Correlation of the flow's and sign-off's parasitics, 20 worst endpoints
     - 0.00% on all 20
   * - Timing models against the flat block, and the test with slow delays in a fast model
     - pass, at most 1.3 ps; the test fails as it must
   * - Floorplan, on the ECO's database
     - 9 passed
   * - Keep-out GDS, and the ECO's layout with a shape added in the corner
     - pass; the bad layout fails
   * - Power table, and its five damaged inputs
     - failed, then passed after a fix of its test (below)
   * - Clock gate activity on the patched RTL and bench, and the four enable mutants
     - 39 gates pass; every mutant fails
   * - Four-state reset simulation of the patched RTL
     - 441 cycles, no unknown control output

The power table itself passed (the kinds add up to sign-off's 58.282 mW, ``runs/power_run26.txt``), but its
test failed on its ``short`` case, which dropped the table's last line and expected the instance count to
catch it. On release 1.1's run that line was a fill cell; on the ECO's it is a repair buffer of the ECO,
which the table catches first as a cell without power. The test now drops the last fill cell's line, and
passes on run 24's and run 26's sign-off output. ``make eco-power-table`` then passed.

Picture
-------

.. image:: 26_eco_cells.png
   :width: 100%

The new cells and the wires of the new nets (``eco/eco_picture.tcl``), over release 1.1's cells. The I
band's detects lie below the bank row, the Q band's above it, and the status gates at the east edge beside
``res_data[164]``.
