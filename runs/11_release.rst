Run 11: release 1.0
===================

Run 11 is ``make signoff`` in one command from a clean checkout of commit ``e6054e3``, with ``build/``
linked to an empty folder under /var/cache, on eight threads. It started at 16:00 and ended at 18:37
(2 hours 37 minutes): synthesis to detailed route, one repair round, fill, final database and GDS, the
views, ``signoff run signoff/nakara_cir.toml`` and the own checks. Its front end matched run 07 and
trial C of run 10 exactly, as the repair stage's first lines show (before repair: setup -0.282 ns, 25 slew
and 65 capacitance pins over).

Repair stage
------------

::

    142 nets within the margins of a slew or capacitance limit on the extracted wires
    eco: placed, pass 1, slow: setup WNS 0.007 ns, TNS 0.000 ns, hold WNS 0.177 ns
    eco: placed, pass 2, slow: setup WNS 0.151 ns, TNS 0.000 ns, hold WNS 0.177 ns
    eco_repair: 225 cells added, 450 nets rerouted
    eco: after repair, slow: setup WNS 0.079 ns, TNS 0.000 ns, hold WNS 0.181 ns
    eco: after repair, fast: setup WNS 2.097 ns, TNS 0.000 ns, hold WNS 0.026 ns
    eco: after repair: 0 slew and 0 capacitance violations

One round met everything on the flow's extraction, so no second round ran. The router ended with no
violation and the antenna check with none after two repair passes.

Sign-off
--------

Every check of the run's own sign-off passed, and it still ended with ``SIGNOFF FAIL``, because the
checkout's pending list held the slack and electrical rows of run 09, under which nothing failed any
more::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row nakara_cir:electrical: remove the row
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row nakara_cir:slack: remove the row
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL nakara_cir (not signed off): 28 passed; failed: slack, electrical; not applicable:
                 frozen, rebuilt, levels, faults

Commit ``e575922`` removed the two rows and changes nothing else that the flow or sign-off reads (beside
``signoff/pending`` it adds only run 10's record). ``signoff run signoff/nakara_cir.toml --record`` from a
checkout of ``e575922`` on run 11's build folder then gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nakara_cir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run wrote. Sign-off's own notes stand as it printed
them: the SRAMs are black boxes to DRC and LVS, the kit's extra DRC rules and density were not run (over
10,000 cells), equivalence compares only with ``scan_en`` and ``scan_mode`` low, and mode ``shift`` was
not searched for crossings.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 09
     - Run 11
   * - Setup WNS, slow / typical / fast (ns)
     - -0.033 / +1.339 / +2.008
     - +0.079 / +1.338 / +2.007
   * - Hold WNS, slow / typical / fast (ns)
     - +0.173 / +0.090 / +0.031
     - +0.181 / +0.096 / +0.026
   * - Slew / capacitance pins over
     - 0 / 3
     - 0 / 0
   * - Port skew on ``clk`` (ns)
     - 0.236
     - 0.247
   * - Clock-pin slew, typical (ps)
     - 90.5
     - 90.5
   * - Mean register clock latency, slow (ns)
     - 2.806
     - 2.810
   * - Static IR drop
     - 0.182%
     - 0.182% (2.19 mV)
   * - Power at the bench workload, typical (mW)
     - 74.3
     - 74.2 (21.4 in the banks, 22.9 in the clock)
   * - Cell area (um2), placed cells
     - 883,578
     - 886,735, 52,416
   * - Utilization of the whole core
     - 47.8%
     - 47.9%
   * - Wire length (m), vias
     - 3.497, 356,502
     - 3.462, 357,233

Own checks
----------

``make own-checks`` ran in the same command and passed every check: scan shift (nine chains, 706, 706,
706, 698, 704, 704, 704, 703 and 559 flops), clock report (6 of 6), pin order and its swapped-pin test,
the four path groups at both corners, correlation (20 endpoints, 0.00% apart), the timing models against
the flat block, floorplan, keep-out GDS and the four-state reset simulation.

::

    clock_report: port registers on clk at slow: 368 pins, mean 2.733 ns, 2.588 to 3.057 ns, at most 0.249 ns from 2.808 ns
    clock_report: SRAM clock leads the mean register by 1.457 ns at slow
    final_report: sram_to_unpermute  slow  setup   1.578 ns
    final_report: unpermute_to_port  slow  setup   0.872 ns
    final_report: fold               slow  setup   0.831 ns
    final_report: correlator         slow  setup   0.079 ns
    correlate: 20 endpoints compared, 0 over 5%
    model-check: pass

The largest difference between a timing model and the flat block is 1.3 ps (``res_data`` clock to output
at the slow corner).

Views and manifest
------------------

``make views VIEWS_RUN="run 11 (release 1.0)"`` from the checkout of ``e575922`` wrote the views again on
run 11's final database, with the manifest naming that commit and run. The GDS, LEF, netlist, Liberty and
SDC checksums equal those in the manifest that the run itself wrote. The two SPEF files carry the time of
writing in their ``*DATE`` line, so their checksums differ, and the rest of them was not compared.
``make pin-order`` then passed on the delivered LEF, and its test failed a copy with ``res_data[3]`` and
``res_data[4]`` swapped, as it should::

    # Hand-off views of nakara_cir, written by make views (flow/handoff.mk)
    # commit e575922, run run 11 (release 1.0)
    # final database build/flow/results/ihp-sg13g2/nakara_cir/eco/6_final.odb
    edea2aaca4d3f416  nakara_cir.gds  copy of the final GDS
    3048da0d6bc67de1  nakara_cir.lef  flow/write_views.tcl, step abstract
    c4a3a7919fbf541f  nakara_cir.v  flow/write_views.tcl, step abstract
    6fd5a50128a00517  nakara_cir_slow.spef  flow/write_views.tcl, step abstract
    cf417f692a396ff3  nakara_cir_fast.spef  flow/write_views.tcl, step abstract
    613cf084a42c2741  nakara_cir_slow.lib  flow/write_views.tcl, step model
    e16a5589c72c6344  nakara_cir_fast.lib  flow/write_views.tcl, step model
    1d96680ec3581e67  nakara_cir_func.sdc  flow/write_views.tcl, step sdc
    8b0b68fc9dbedde8  nakara_cir_shift.sdc  flow/write_views.tcl, step sdc
    8bde9341591af08e  nakara_cir_pin_order.cfg  copy of flow/pin_order.cfg

What stays open
---------------

The bank clock branch leads the mean register by 1.457 ns at the slow corner, where 1.2 ns was planned.
The four clock-gate enable mutants survive as listed in the testbench notes. The release run's own
sign-off verdict is ``SIGNOFF FAIL`` for the stale pending rows; the pass comes from the second sign-off
run on the same build at ``e575922``.

.. image:: 11_final.png
   :width: 600
