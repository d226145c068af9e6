Run 03: scan chains, clock tree and global route
================================================

This run took the RTL of commit ``d8f2862`` through synthesis, the floorplan, placement with the scan
chains stitched, the clock tree and global routing in ``build/flow`` (``make flow-place flow-cts
flow-grt``, eight threads). A scratch run on the RTL of the commit before tried the clock tree and global
route scripts first.

Scan chains
-----------

Chains 0 to 7 take the ``clk`` flops, cut into eight stripes of equal count from west to east, and chain 8
takes every ``ring_clk`` flop. Each stripe runs up its western half and down its eastern half, so both ends
lie near the scan pins on the south edge. Each synchronizer's first stage is placed right ahead of its own
second stage, so no chain ends on a first stage. Chains 0 to 7 hold 704 flops each (chain 7 holds 703) and
chain 8 holds 559.

Clock tree
----------

The eight banks' clock pins are left out of the tree and get their own branch, built after it: a
``sg13g2_buf_16`` at the die center, one ``sg13g2_buf_8`` for each pair of banks that face one band and one
``sg13g2_buf_4`` in front of each bank. The branch hangs on the tree net whose arrival leaves the banks
about 1.2 ns ahead of the mean register, which covers the banks' 1.03 ns input hold less a fold register's
clock-to-output and gives the read path the same time::

    post_cts: registers 3.710 ns, banks 2.041 ns, lead 1.669 ns from the clk port
    post_cts: tap clknet_1_0_0_clk, registers 3.559 ns, banks 2.109 ns, lead 1.450 ns
    [INFO RSZ-0046] Found 856 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 743 hold buffers.

The SRAM read path gained from about +0.1 ns at ideal clocks to +1.66 ns. The tree builder balances the
ungated registers against the clock-gated branches with a chain of 18 ``sg13g2_buf_16`` delay buffers, so
the mean register latency is 3.6 ns at the slow corner and the two groups share no buffer. Most hold
buffers sit on scan shift paths that cross between gated and ungated branches.

Reading the SDC again after the tree crashed OpenSTA (signal 11 in ``sta::VertexInEdgeIterator``, on the
``set_load`` of the supply ports). ``sta::network_changed_non_sdc`` before ``read_sdc`` cured it. The flow
mode of the SDC also times ``scan_en`` at its 3.6 ns input budget, which missed by up to 3.5 ns at clock
gates near the root, so ``post_cts.tcl`` sets a setup false path from ``scan_en`` and ``scan_mode`` for the
flow alone. Both are constant in every sign-off mode.

Global route
------------

Global routing ended without overflow. Antenna repair after it went from 228 violations to none in four
rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          228641         99869           43.68%             0 /  0 /  0
    Metal3          394473        162784           41.27%             0 /  0 /  0
    Metal4          559279         93215           16.67%             0 /  0 /  0
    Metal5          685772        139777           20.38%             0 /  0 /  0
    Total          1868165        495645           26.53%             0 /  0 /  0

The first hold repair after global route, at a 0.1 ns margin, stalled for ten minutes without progress in
the scratch run and was stopped. The margin was lowered to 0.05 ns for this run.

.. list-table::
   :header-rows: 1

   * - Figure (func mode)
     - After the tree and its repair (scratch)
     - After global route and its repair
   * - Setup WNS / TNS, slow
     - -0.565 / -14.634 ns
     - -0.136 / -0.374 ns
   * - Hold WNS, slow / fast
     - +0.109 / +0.093 ns
     - +0.107 / +0.016 ns
   * - SRAM to unpermute
     - +1.656 ns
     - +1.763 ns
   * - Unpermute to port
     - +0.911 ns
     - +0.431 ns
   * - Fold
     - +0.066 ns
     - +0.338 ns
   * - Correlator
     - -0.451 ns
     - -0.136 ns
   * - Cell area
     - 875,894 um2
     - 880,271 um2
   * - Utilization, core less keep-out / whole core
     - 50.7% / 47.6%
     - 50.8% / 47.8%

The remaining miss is the correlator's ``row_first`` register, which drives every accumulator of its row
and is clocked through the tree's delay chain about 0.4 ns after the row's gated clock. Detailed routing
started from this database, with no overflow and setup within 0.14 ns of met.

Not checked in this run: the scan shift simulation on the routed netlist, IR drop, DRC and LVS.
