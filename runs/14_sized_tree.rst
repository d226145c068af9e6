Run 14: the sized tree to sign-off, and runs 15 to 18
=====================================================

Run 14 was ``make signoff`` from a clean checkout of ``e90d057``: run 13's design (the sized tree of trial
K, the lag rows' gates closed on zero code elements) with the read-data isolation, which holds the fold
banks' and the unpermute's copies of the read-data registers at zero while the other reader owns them. It
ran on eight threads beside run 15 and ended with ``SIGNOFF FAIL`` on two checks::

    FAIL  slack        38 of 39 items passed, 542 s
            fail setup/func/slow_1p08V_125C: -0.001137 ns (at least 0), u_correlator.select_shift[0]$_DFF_P_/Q to u_correlator.wr_data[19]$_DFF_P_/D; 1 of 12837 endpoints miss, by 0.001137 ns in all
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 3.5484e+06 (at most 3.5357e+06)
    SIGNOFF FAIL nakara_cir (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the power goal among them: 54.9 mW at the workload against 74.2 mW in run 12. The
own checks passed except the routed path-group report, which read the same -0.001 ns of setup and
-0.002 ns of hold at the fast corner on ``scan_in[5]`` to ``u_correlator.reread[0]``, where the repair had
read +0.014 ns.

Causes
------

The repair on the routed database ran its three rounds and closed setup round by round, each round's
estimate on the placed repair reading about +0.11 ns::

    before repair, slow: setup WNS -0.424 ns, TNS -2.535 ns, hold WNS -0.322 ns
    after repair, slow: setup WNS -0.393 ns, TNS -0.581 ns, hold WNS 0.012 ns
    after round 2, slow: setup WNS -0.200 ns, TNS -0.200 ns, hold WNS 0.009 ns
    after round 3, slow: setup WNS -0.001 ns, TNS -0.001 ns, hold WNS 0.031 ns

The last path launches 0.39 ns later than it captures (select gate tree 4.053 ns, write gate tree
3.660 ns) and crosses two long nets, a ``mux2_2`` driving 0.262 pF and a repair buffer driving 0.319 pF.

The die is solved at the floorplan from the synthesized area at 46% utilization. The 512 AND gates of the
isolation added 4,378 um2 of cells, which grew the die from 2101.92 x 1682.10 um to 2104.80 x 1685.88 um,
past the outline that the RTL freeze fixed.

The clock check passed with almost no room. The registers on port paths lay within 0.499 ns of their mean
arrival (sign-off's ``port_skew_ns``, at most 0.5 ns), with a mean latency of 4.09 ns at the slow corner
(run 12: 0.247 ns and 2.81 ns). The own clock report gives the spread:

.. list-table::
   :header-rows: 1

   * - Port registers on ``clk``
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
   * - slow, run 14
     - 4.148
     - 3.587
     - 4.534
   * - slow, run 12
     - 2.733
     - 2.588
     - 3.057

The banks' clock led the mean register by 1.380 ns at the slow corner and 0.459 ns at the fast corner, and
the clock-pin slew was 103.5 ps at the typical corner.

Power
-----

``power_run14.txt`` is the table of this run. Against run 12:

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Run 12
     - Run 14
   * - Clock tree and gates
     - 22.9
     - 6.5
   * - Registers
     - 17.6
     - 16.5
   * - SRAMs
     - 21.4
     - 21.4
   * - Other logic
     - 12.3
     - 10.5
   * - Total
     - 74.2
     - 54.9

The lag rows' trees fell from 7.2 to 1.4 mW and the ``clk`` port's tree from 5.5 to 1.9 mW. The
correlator's logic fell from 8.2 to 7.4 mW and the fold path's from 2.8 to 1.8 mW with the isolation.

.. image:: 14_final.png

Runs 15 to 17
-------------

Run 15 (``51c8692``, the isolation with the unsized tree of trial D) was started beside run 14 when run 13's
setup was blamed on the sized tree's latency. It had -0.142 ns after global routing and was stopped in its
repair stage once run 14's die area showed that it would fail the same goal. Its tree stage put the
registers on port paths within 0.293 ns of their mean on the placement's estimate, where run 14's were
within 0.346 ns.

Run 16 (``3a900a3``, run 14 with up to six repair rounds) repeats run 14 exactly on the same thread count
up to its third round, and was stopped in detailed routing for the same reason.

Run 17 (``eae7dcb``) added the frozen outline, 0.05 ns of hold margin in the routed repair and twelve
threads. At the floorplan it read::

    die_size: frozen outline, 46.1% of the core outside the keep-out is needed
    die_size: die 2101.92 x 1682.10 um, core 2082.72 x 1659.42 um

It was stopped in placement once run 14's port skew was read, and run 18 took its place with the unsized
tree.

Run 18 (``ca10a46``) ran alone on twelve threads. Its tree stage, read with the own clock report on the
placement's estimate, showed that the unsized tree does not keep the port registers together either::

    port registers   clk       slow     370    4.033    3.413    4.321    0.908    3.888    0.500

The early ones were the 65 sample input registers under ``u_fold_path.u_main_gate`` (3.413 to 3.662 ns),
which sit near the gate at the root of the deepest gated tree. The late ones were the result port's output
registers (4.131 to 4.205 ns) and its seven address registers (4.321 ns), whose gate the tree builder had
put behind six delay buffers to match the deeper trees. Trials of the tree stage on run 18's placed database
gave the same pattern with buf_8 leaves of 24 sinks (3.365 to 4.091 ns), with a buf_16 trunk (3.381 to
4.074 ns) and with the builder's level balancing, which changed nothing. Run 18 was stopped in global
routing, and the tree stage gained a step that brings the port registers to within 0.25 ns of the mean.
On run 18's placement that step added 11 buffers in front of early leaves and took out 2 delay buffers,
and left the port registers between 3.653 and 3.953 ns against a mean of 3.890 ns, with a worst clock-pin
slew of 130.8 ps at the typical corner. A first version that took out delay buffers without upsizing the
buffer above them left 163.8 ps on the output gate's clock pin.
