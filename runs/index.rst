Runs
====

Each run that decided something has a record beside this table. Runs 25 to 27 judge the ECO level
``nakara_cir_eco`` of release 1.2 on development builds, and run 28 is its release run. Run 29 is the first
build with the bank space and the bank diodes, and run 30 is the release run of release 1.3.
``signoff.csv`` holds the figures as ``signoff run --record`` wrote them in run 30, ``make signoff`` from a
clean checkout of commit ``8e27eb1``: the rows of ``nakara_cir`` and of ``nakara_cir_eco``. The figures of
earlier runs, run 28's and run 24's among them, stand in that file's history. Timing is at the slow corner in func mode with 5% OCV and 0.24 ns setup uncertainty. Placed figures use ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - 01 sizing, ``LAG_ROWS`` = 4
     - before ``dd4456a``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 705,978
   * - 01 sizing, ``LAG_ROWS`` = 2
     - ``dd4456a``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 594,710
   * - 02 first placement
     - ``dd4456a``
     - global route, no repair
     - +0.061 placed, -0.71 routed
     - 0.000 placed
     - -0.481 (ideal clocks)
     - 0
     - not run
     - not read
   * - 02 after the first RTL fixes
     - ``d5ddfed`` working tree
     - global route, no repair
     - -0.054 placed, -1.33 routed
     - -0.082 placed
     - -0.484 (ideal clocks)
     - not read
     - not run
     - 764,340
   * - 03 clock tree (scratch)
     - ``d5ddfed``
     - clock tree and repair
     - -0.565
     - -14.634
     - +0.093 fast
     - not run
     - not run
     - 875,894
   * - 03 global route
     - ``d8f2862``
     - global route and repair
     - -0.136
     - -0.374
     - +0.016 fast
     - 0
     - not run
     - 880,271
   * - 04 detailed route and finish
     - ``d8f2862``, nets renamed later
     - final database and GDS; sign-off timing
     - -2.699 (sign-off)
     - -158.1 (sign-off)
     - -0.256 slow, -0.145 fast (sign-off)
     - 0
     - 0 after five passes
     - 2,320,765 with fill
   * - 05 first full pass
     - ``d8f2862``, scripts of ``95b889e`` and ``b04f1c6``
     - final database and GDS; full sign-off
     - -2.145 (sign-off)
     - -70.68 (sign-off)
     - -0.097 fast (sign-off)
     - 0
     - 0
     - 880,784
   * - 06 full pass, first repair
     - ``d8f2862``, scripts of ``79ac0fd``
     - final database and GDS; full sign-off
     - -0.488 (sign-off)
     - -10.42 (sign-off)
     - +0.003 fast (sign-off)
     - 0
     - 0
     - 875,711
   * - 06 second repair
     - ``d8f2862``, scripts of ``e842ea0``
     - final database and GDS; full sign-off, SIGNOFF OPEN
     - -0.382 (sign-off)
     - -2.611 (sign-off)
     - +0.024 fast (sign-off)
     - 0
     - 0
     - 876,270
   * - 07 correlated parasitics, one command
     - ``d8f2862``, scripts of ``65a6e6d``
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL (record, clocks), slack and electrical open
     - -0.006 (sign-off)
     - -0.011 (sign-off)
     - +0.030 fast (sign-off)
     - 0
     - 0
     - 882,867
   * - 08 final scripts, one command
     - ``d8f2862``, scripts of ``ed618be``
     - stopped in the repair stage; matched run 07 to there
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
   * - 09 final repair stage on run 07's routed database
     - ``d8f2862``, scripts of ``ed618be``
     - final database, GDS and views; full sign-off, SIGNOFF OPEN
     - -0.033 (sign-off)
     - -0.033 (sign-off)
     - +0.031 fast (sign-off)
     - 0
     - 0
     - 883,578
   * - 10 repair rounds with margins on run 07's routed database (trial C)
     - ``d8f2862``, scripts of ``e6054e3``
     - repair stage, flow's extraction (equal to sign-off's); not signed off
     - +0.079 (flow)
     - 0.000 (flow)
     - +0.026 fast (flow)
     - not read
     - 0 (router)
     - not measured
   * - 11 release 1.0, one command
     - ``d8f2862``, scripts of ``e6054e3``
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL on two stale pending rows only; sign-off of
       the same build at ``e575922``: SIGNOFF PASS
     - +0.079 (sign-off)
     - 0.000 (sign-off)
     - +0.026 fast (sign-off)
     - 0
     - 0
     - 886,735
   * - 12 release 1.0, one command
     - ``d8f2862``, scripts of ``11f8d70`` (``v1.0``)
     - ``make signoff`` from a clean checkout of ``v1.0``: SIGNOFF PASS, 30 passed; views equal run 11's
     - +0.079 (sign-off)
     - 0.000 (sign-off)
     - +0.026 fast (sign-off)
     - 0
     - 0
     - 886,735
   * - 13 sized clock tree, one command
     - ``46cab52``
     - ``make signoff`` from a clean checkout, stopped in detailed routing
     - -0.125 (global route)
     - -0.494 (global route)
     - +0.003 fast (global route)
     - 0
     - not run
     - 803,745
   * - 14 sized tree and read-data isolation, one command
     - ``e90d057``
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL on slack and on the die area goal
     - -0.001 (sign-off)
     - -0.001 (sign-off)
     - +0.009 (sign-off)
     - 0
     - 0
     - 815,180
   * - 15 unsized tree and isolation, one command
     - ``51c8692``
     - stopped in the repair on the routed database
     - -0.142 (global route)
     - -0.142 (global route)
     - +0.015 fast (global route)
     - 0
     - not run
     - 823,201
   * - 16 run 14 with six repair rounds
     - ``3a900a3``
     - stopped in detailed routing; equal to run 14 to there
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
   * - 17 frozen outline
     - ``eae7dcb``
     - stopped in placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 18 unsized tree, frozen outline, one command
     - ``ca10a46``
     - stopped in global routing; port registers up to 0.475 ns from the mean after the tree
     - +0.068 (tree stage)
     - 0.000 (tree stage)
     - +0.000 fast (tree stage)
     - not read
     - not run
     - 818,988
   * - 19 port registers balanced after the tree, one command
     - ``5dc62aa``
     - global routing's repair: setup met, 634 hold endpoints still being repaired; no sign-off
     - +0.071 (global route repair)
     - 0.000 (global route repair)
     - -0.509 fast (global route repair, still running)
     - not read
     - not run
     - not measured
   * - 20 delay chain step, first version, one command
     - ``77c29f6``
     - stopped in the tree stage: the step moved no buffer
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 21 delay chain step, second version, one command
     - ``97ce2f4``
     - stopped in the tree stage: the step moved no buffer
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 22 delay chains stacked on their drivers, one command
     - ``89d2b0b``
     - ``make signoff`` from a clean checkout: every check passed but slack and goals, which failed on stale pending rows; sign-off run again on the same build at ``7130ab1``: SIGNOFF PASS, 29 passed
     - +0.122 (sign-off)
     - 0.000 (sign-off)
     - +0.052 fast (sign-off)
     - 0
     - 0
     - 829,241
   * - 23 release 1.1 in one command
     - ``7130ab1``
     - ended in the routed repair by a shutdown of its machine; no verdict
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
   * - 24 release 1.1 in one command
     - ``7130ab1``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, 28 passed (lock not applicable in the clone, ``signoff lock`` passed there after), every own check passed; the figures of run 22
     - +0.122 (sign-off)
     - 0.000 (sign-off)
     - +0.052 fast (sign-off)
     - 0
     - 0
     - 829,241
   * - 25 the ECO's first routed database (release 1.2, development build)
     - release 1.1 with ``eco/rtl.patch``
     - ECO stage to GDS on run 24's database; sign-off of ``nakara_cir_eco``: SIGNOFF FAIL on slack, electrical, frozen (an except entry that matched nothing) and record
     - -7.120 (sign-off)
     - -7.261 (sign-off)
     - +0.046 fast (sign-off)
     - not read
     - 0
     - 835,105
   * - 26 the ECO on the development build
     - release 1.1 with ``eco/rtl.patch``
     - ECO stage with the drive repair to GDS on run 24's database; sign-off of ``nakara_cir_eco``: 30 passed, failed only record (no recorded figures of the level yet); own checks of the ECO level
     - +0.092 (sign-off)
     - 0.000 (sign-off)
     - +0.038 fast (sign-off)
     - not read
     - 0
     - 835,421
   * - 27 the mends in the ECO, development build (three tries)
     - release 1.1 with ``eco/rtl.patch`` and the frame-control and ring mends
     - ECO stages to GDS on release 1.1 rebuilt from ``050a813``; sign-off of ``nakara_cir_eco``: try 1 failed slack (-0.436), try 2 failed slack (-0.024), try 3 30 passed, failed only record
     - +0.085 (sign-off, try 3)
     - 0.000 (sign-off, try 3)
     - +0.038 fast (sign-off, try 3)
     - not read
     - 0
     - 835,606
   * - 28 release 1.2 in one command
     - release 1.1 with ``eco/rtl.patch`` at ``37db607``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for ``nakara_cir`` (29 passed) and ``nakara_cir_eco`` (30 passed), every own check of both levels passed
     - +0.085 (sign-off)
     - 0.000 (sign-off)
     - +0.038 fast (sign-off)
     - not read
     - 0
     - 835,606
   * - 29 the bank space and bank diodes, stopped after the GDS
     - release 1.1 at ``d8f3f3d``
     - ``make signoff`` from a clean checkout, stopped after release 1.1's GDS: one slew violation after six routed repair rounds; ``antenna-strict`` and ``bank-edges`` pass on its GDS
     - +0.183 (flow, round 6)
     - 0.000 (flow)
     - +0.054 fast (flow)
     - not read
     - 0
     - not read
   * - 30 release 1.3 in one command
     - release 1.1 with ``eco/rtl.patch`` at ``8e27eb1``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for ``nakara_cir`` (29 passed) and ``nakara_cir_eco`` (30 passed); every own check of both levels passed
     - +0.063 (sign-off)
     - 0.000 (sign-off)
     - +0.032 fast (sign-off)
     - not read
     - 0
     - 860,766
