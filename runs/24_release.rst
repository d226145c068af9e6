Run 24: release 1.1 in one command
==================================

Run 24 is ``make signoff`` in one command from a clean clone of the repository checked out at commit
``7130ab1``, with ``build/`` linked to an empty folder under /var/cache and the flow on twelve threads. It
started at 11:38 and ended at 13:34 (1 hour 56 minutes): synthesis to detailed route, two repair rounds on
the routed database, fill, final database and GDS, the views,
``signoff run signoff/nakara_cir.toml --record`` and the own checks. It is release 1.1's verdict from one
command. Run 23, the same command started at 10:07 that morning, was ended without a verdict when its
machine was shut down during the routed repair; nothing of it was kept.

Sign-off
--------

The run's sign-off, from its log::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        12 of 12 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  placement    3 of 3 items passed, 204 s
    PASS  antenna      1 of 1 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 260 s
    PASS  slack        39 of 39 items passed, 265 s
    PASS  corners      12 of 12 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 290 s
    PASS  grid         7 of 7 items passed, 310 s
    PASS  macros       7 of 7 items passed, 338 s
    PASS  gatesim      16 of 16 items passed, 393 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  constrained  19 of 19 items passed, 409 s
    PASS  clocks       16 of 16 items passed, 409 s
    PASS  sdc          23 of 23 items passed, 411 s
    PASS  power        4 of 4 items passed, 511 s
    PASS  routing      6 of 6 items passed, 639 s
    PASS  ir           2 of 2 items passed, 903 s
    PASS  rtl          6 of 6 items passed, 926 s
    PASS  lvs          10 of 10 items passed, 1350 s
    PASS  drc          3 of 3 items passed, 1431 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nakara_cir: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``goals`` check holds the power goal (``power_mw`` at most 63.0) and the outline goal. The ``lock``
check had nothing to compare with, because the clone had no locked copy beside it; the locked copy was
then put beside the clone and ``signoff lock`` gave ``LOCK PASS`` (0 of 35 locked files missing or
changed, no pending row off the locked list), and ``signoff run signoff/nakara_cir.toml --only lock`` with
its own output folder passed its 3 items. The re-signoff of run 22's build at ``7130ab1`` counted 29
passed, ``lock`` among them, because that checkout had the locked copy beside it. CI runs the lock check
on every commit.

The notes that sign-off printed are those of release 1.0's run 12: the SRAMs are black boxes to DRC and
LVS, equivalence compares only with ``scan_en`` and ``scan_mode`` low, mode ``shift`` was not searched for
crossings, activity comes from a run without cell delays so glitch power is left out, and four mutants
survive (``read_pending`` stuck at 1, two of the fold path's ``pipeline_busy`` terms and the frequency
loop's ``busy`` term), each of which opens a clock gate more often than needed and shows at no port.

Figures
-------

The figures that sign-off recorded (``runs/signoff.csv``) equal those of run 22's re-signoff byte for
byte, and every figure of ``report.json`` that run 22's record gives equals run 22's to its last digit.
The placement database equals run 22's (the same MD5 sum of ``3_place.odb``), global routing's repair
again found 145 hold endpoints and inserted 27 hold buffers, and the routed repair's rounds printed run
22's lines::

    eco: placed, pass 2, slow: setup WNS 0.118 ns, TNS 0.000 ns, hold WNS 0.095 ns
    eco_repair: 11 cells added, 32 nets rerouted
    eco: after round 2, slow: setup WNS 0.122 ns, TNS 0.000 ns, hold WNS 0.094 ns
    eco: after round 2, fast: setup WNS 2.156 ns, TNS 0.000 ns, hold WNS 0.052 ns

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``report.json``)
     - Run 24
   * - Power at the bench workload, typical (mW)
     - 58.231: clock 9.709, registers 16.617, SRAMs 21.438, other logic 10.468, leakage 0.012
   * - Setup WNS, ``func``, slow / typical / fast (ns)
     - +0.122 / +1.481 / +2.113
   * - Hold WNS, ``func``, slow / typical / fast (ns)
     - +0.094 / +0.090 / +0.052
   * - Setup WNS, ``shift``, slow / typical / fast (ns)
     - +4.537 / +5.506 / +6.065
   * - Port skew on ``clk`` (ns)
     - 0.291
   * - Clock-pin slew, typical (ps)
     - 112.3
   * - Mean register clock latency on ``clk``, slow / typical / fast (ns)
     - 3.555 / 2.196 / 1.439
   * - Mean register clock latency on ``ring_clk``, slow (ns)
     - 1.469
   * - Static IR drop
     - 0.203% (2.44 mV)
   * - Die, core (um2)
     - 3,535,639.6 (2101.92 x 1682.10 um), 3,456,107.2
   * - Cell area, placed cells, utilization
     - 829,240.7 um2, 51,970, 46.28%
   * - Logic cells, synthesized cells, registers
     - 40,393, 52,619, 6,191
   * - Wire length, vias
     - 3,287,462 um, 352,584
   * - DRC, router violations
     - 0, 0
   * - Sweep, fold rate
     - 8,212 cycles, 998.431 MS/s
   * - Lines, branches, mutants
     - 99.67%, 97.29%, 93.3% (control 90.0%)

Own checks
----------

Every own check passed (``own-checks: every check passed``): scan shift (9 chains of 9, 559 to 706 flops
each), clock report (6 of 6), pin order (8 of 8, and its test on a swapped LEF failed as it should), the
routed path groups (8 of 8), correlation (20 endpoints, none over 5%), the timing models (largest
difference 0.0013 ns against 0.020 ns, and a fast model with slow delays failed as it should), floorplan (9
of 9), keep-out GDS (no shape on 34 layers), power table (the kinds add up to sign-off's 58.231 mW; five bad
inputs fail), clock gate activity (39 gates, each within its allowance; the four mutants fail it) and the
reset simulation.

Power table
-----------

``make power-table`` on the run, kinds (``power_run24.txt``, generated by ``scripts/power_table.py``; it
equals ``power_run22.txt`` line for line but for the path in its first line)::

    kind                             cells  internal switching  leakage    total  share
    clock tree buffers, inverters     1546     5.023     4.548    0.001    9.572  16.4%
    clock gates                         39     0.110     0.027    0.000    0.137   0.2%
    registers                         6191    14.555     2.058    0.004   16.617  28.5%
    SRAMs                                8    21.261     0.175    0.001   21.438  36.8%
    other logic                      43999     3.013     7.449    0.006   10.468  18.0%
    fill, antenna                   419417     0.000     0.000    0.000    0.000   0.0%
    sum                             471200                                58.231

Clock tree
----------

From the power table's subtree table and the own clock report of run 24 (``clock_report.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (release 1.1)
     - Run 12 (release 1.0)
   * - Clock tree buffers by size
     - buf_16 2, buf_8 818, buf_4 716, buf_2 10 (1,546)
     - buf_16 1,863, buf_8 75, buf_4 8
   * - Clock network power (sign-off)
     - 9.709 mW
     - 22.9 mW
   * - Clock-pin slew, typical (sign-off)
     - 112.3 ps
     - 90.5 ps
   * - Port skew (sign-off)
     - 0.291 ns
     - 0.247 ns
   * - Port registers on ``clk``, slow: mean, min, max (own clock report)
     - 3.499, 3.264, 3.839 ns (370 pins)
     - 2.733, 2.588, 3.057 ns (368 pins)
   * - Bank clock lead over the mean register, slow / fast
     - 1.677 / 0.676 ns (planned 1.2 ns)
     - 1.457 / 0.678 ns

``make gate-placement`` on run 24's final database printed ``gates_run22.txt`` unchanged.

Phases
------

``make power-phases`` in the run's checkout, after the run, gave run 22's phase figures to the digit and
failed its own sum check as run 22's did (``power_phases_1.1.txt``)::

    phase         from ns      to ns    total    clock registers    SRAMs    logic  (mW)
    idle              0.0    12049.4     5.77     3.42     2.11     0.00     0.24
    fold          12049.4    28343.0    98.82    12.72    21.81    50.63    13.66
    drain         28343.0    28847.8    13.68     5.02     5.81     0.54     2.30
    sweep         28847.8    86415.1    69.39    10.30    17.86    29.38    11.86
    readback      86415.1    87491.3    39.51     5.29     7.21    20.56     6.46
    power_phases: without the SRAMs, phases 3185.1 nJ, whole run 3219.1 nJ
    power_phases: the phases' energy is more than 1% from the whole run's

To find where the 1.06% comes from, ``scripts/power_phases.sh`` now also adds up each kind's internal and
switching energy over the windows from each window's per-instance power, and compares it with the whole
run's. Run on run 24's phase outputs (``PHASES_TABLE_ONLY=1``)::

    kind (cells)    internal, whole    phases     gap  switching, whole    phases     gap  (nJ)
    SRAMs                    1860.2    2523.2 +35.64%              15.3      15.3  -0.00%
    clock gates                 9.6       9.6  -0.00%               2.3       2.3  -0.00%
    other logic               703.1     703.4  +0.04%            1049.7    1049.7  -0.00%
    registers                1273.4    1239.1  -2.69%             180.0     180.0  -0.00%

Switching energy adds up to the last digit for every kind, and so does the clock gates' internal energy;
the gap is in the registers' internal energy (34.3 nJ short, where the whole gap is 34.0 nJ) and, as known, the SRAMs'. Both
cells' internal power in their Liberty is conditioned on pin states (a register's on ``D``, ``Q``, ``Q_N``
and ``RESET_B``), and a condition's probability taken from a window is not the window's share of the
whole run's. ``scripts/window_power_probe.sh`` shows this on one ``sg13g2_dfrbp_1`` in OpenROAD's timer
with the flow platform's typical Liberty (``window_power_probe.txt``): over a run whose data input is 1 in
90% of the first half's cycles and 10% of the second's, the register reads 5.841 uW over the whole run and
a mean of 6.620 uW over its halves, 13.3% apart, while a buffer on the same input adds up to 0.00%. The
phase check's 1% bound therefore cannot hold for registers whose state shifts between phases; the bound
stays, the check stays failing, and it is listed in the README.

``tests/power_phases_test.sh`` gained a case that removes one window's per-instance power and must fail
with ``cannot read``. On the real report its first case (the run as it is must pass) fails, as the check
does. Run once with a copy of the whole-run report whose power was set to the phases' sum, it passed all
three cases: the run as it is, the halved sweep failing, and the removed power failing.

Hand-off views
--------------

``make views VIEWS_RUN=24`` in the run's checkout, with ``runs/signoff.csv`` set back to the commit's
copy so that the manifest names a clean commit, wrote only the manifest again; the views are those that
``make signoff`` wrote (``manifest_1.1.txt``)::

    # Hand-off views of nakara_cir, written by make views (flow/handoff.mk)
    # commit 7130ab1, run 24
    # final database build/flow/results/ihp-sg13g2/nakara_cir/eco/6_final.odb, relative to the checkout
    ca1d130e76f46fda  nakara_cir.gds  copy of the final GDS
    3048da0d6bc67de1  nakara_cir.lef  flow/write_views.tcl, step abstract
    be446cd65698b5bf  nakara_cir.v  flow/write_views.tcl, step abstract
    07e46ded5cc8fa37  nakara_cir_slow.spef  flow/write_views.tcl, step abstract
    5b5d51ac21e620ad  nakara_cir_fast.spef  flow/write_views.tcl, step abstract
    a483a788676f19e9  nakara_cir_slow.lib  flow/write_views.tcl, step model
    c21017f293b358e6  nakara_cir_fast.lib  flow/write_views.tcl, step model
    02f77f9e3c3c247b  nakara_cir_func.sdc  flow/write_views.tcl, step sdc
    cd2b7e6e2404e3ee  nakara_cir_shift.sdc  flow/write_views.tcl, step sdc
    8bde9341591af08e  nakara_cir_pin_order.cfg  copy of flow/pin_order.cfg

The timing models were written one corner a session (slow, then fast), as the flow has done since release
1.0.

.. image:: 24_final.png
