Run 13: clock tree trials and a sized tree
==========================================

Release 1.0 took 74.2 mW at the bench workload (run 12), and its power table (``power_1.0.txt``) put
22.8 mW in the clock tree: 1,687 tree buffers, every one ``sg13g2_buf_16``, 579 dummy loads and 91 delay
buffers. The tree builder had been given no buffer list, so it took the largest buffer at every level,
and clusters of 8 sinks. The trials below rebuilt only the tree on run 12's placed database and estimated
it with ``flow/clock_estimate.tcl``: the typical corner, wires estimated from the placement, and every
pin's activity from run 12's workload simulation, each tree buffer taking the activity of the port or gate
output above it. On run 12's own tree the estimate gave 22.6 mW for the clock against sign-off's 22.9 mW.

Trials
------

Each trial ran the flow's tree stage with four threads, ``post_cts.tcl`` included (split of nets across the
macro rows, bank branch, repair). Latency is the mean register's at the slow corner after the bank branch
was placed, slack is after the stage's repair, and slew is the worst register clock pin at the typical
corner on estimated wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Clock (mW)
     - Slew (ps)
     - Latency (ns)
     - Setup / hold (ns)
   * - run 12
     - buf_16, clusters of 8
     - 22.6
     - 123.5
     - 3.168
     - from run 12
   * - A
     - buffer list buf_2, buf_4, buf_8 (the builder took buf_8 throughout)
     - 13.7
     - 135.0
     - 3.825 before the branch move
     - +0.014 / +0.050
   * - C
     - the same, sink buffers from a cap derate of 1.0 (buf_2 throughout)
     - 8.1
     - 418.2
     - 4.834 before the move
     - +0.085 / +0.051
   * - D
     - buf_8 trunk, buf_4 leaves of up to 16 sinks within 80 um, no dummy loads
     - 9.8
     - 129.2
     - 3.388
     - +0.117 / +0.048
   * - E
     - as D with a buf_4 trunk
     - 9.2
     - 204.0
     - 4.076
     - +0.098 / +0.049
   * - F
     - as D with buf_8 leaves of up to 24 sinks within 100 um
     - 11.1
     - 124.8
     - 3.346
     - +0.022 / +0.050
   * - G
     - as D with up to 20 sinks within 120 um
     - 9.7
     - 118.1
     - 3.390
     - +0.103
   * - J
     - D, then every buffer sized from the leaves up to 0.16 ns of slew at the slow corner
     - 6.1
     - 377.6
     - 4.852
     - +0.102 / +0.049
   * - K
     - J, then upsized from the root down where a smaller driver above slowed the edge
     - 6.5
     - 113.5
     - 4.093
     - +0.111 / +0.050

A delay buffer derate of 0.5 and of 0 gave trees identical to D. J's leaves met the slew target when they
were sized, but their drivers were downsized afterwards and their input edges slowed, which the root-down
pass of K mends.

Run 13
------

Run 13 was ``make signoff`` from a clean checkout of ``46cab52``, with K's tree and the lag rows' gates
closed on zero code elements. It was stopped in detailed routing after global routing showed the cost of
the sized tree::

    setup WNS                 -0.125 ns
    setup TNS                 -0.494 ns
    hold WNS slow              0.009 ns
    hold WNS fast              0.003 ns
    correlator                -0.125 ns  u_correlator.row_first[1]$_DFFE_PN0P_/Q -> u_correlator.g_row[1].u_row.sum_q[21]$_DFF_P_/D

Run 12 had +0.040 ns at the same stage. The tree stage reported a mean register latency of 4.307 ns at the
slow corner after the branch move, where run 12 had 3.168 ns, and the 5% derate on the clock paths grows
with it. The clock path of ``row_first[1]``, an ungated register, runs through 24 delay buffers, which the
tree builder had placed as buf_8 to balance the ungated registers against the deepest gated tree
(``u_fold_path.main_clk``, 10 to 11 levels). Sized down to buf_2 they delay more than they were placed
for, and the other trees follow them. A minimum of buf_4 (4.312 ns) or a slew target of 0.12 ns
(4.200 ns), tried on run 13's placed database, did not bring the latency back.

The tree stage gave the sized tree 6.5 mW on the estimate, with 1,261 buf_2, 228 buf_4, 46 buf_8 and 11
buf_16, a bank lead of 1.436 ns and a worst clock-pin slew of 117.6 ps. Global routing had no overflow.

.. image:: 13_grt.png

Decision
--------

The latency was taken for the cause of the lost setup, and run 13 was stopped. Run 14 (the sized tree and
the read-data isolation) was left running, and run 15 was started with D's tree and the isolation. Run 15
then had -0.142 ns after global routing with a latency of 3.702 ns, so the sized tree's latency was not
what cost the setup at that stage: runs 13, 14 and 15 lost it alike on the correlator's write path and
the rows, which the repair on the routed database is there to close.
