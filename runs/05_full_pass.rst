Run 05: first full pass
=======================

This run built the block from the floorplan to GDS with the committed scripts of commit ``95b889e`` (scan
chains by band, hop buffers, port buffers at their pins, 20% slew and capacitance margin, rows a site short
of the keep-out) and the repair stage of commit ``b04f1c6``, in ``build/flow`` with eight threads. Synthesis
and the outline are those of the frozen RTL (``d8f2862``).

What changed since run 04
-------------------------

Run 04's routed setup miss came from read-data registers that drove scan hops across the macro bar, and
from wires that no repair had seen after detailed routing. The chains now cover each stripe south of the
bar, cross it once and cover the north side, and every hop over 60 um starts with a buffer beside its flop.
The stitching also placed the scan port buffers at a corner of the core, because it read the pin
location's status flag as x, so the scan ports drove wires across the die. Both are fixed::

    scan_chains: 144587 um of chain wire, as Manhattan distance between cells
    scan_chains: 132 hop buffers on hops over 60 um

Run 04 had 178,701 um of chain wire. The keep-out check of the GDS found N-well and pSD of the cells
against the corner's west edge inside the keep-out on run 04's GDS, so the rows now end one site short.

The repair stage (``make flow-eco``) extracts the routed wires, repairs slew, capacitance, setup and hold on
them, places the new and resized cells, reroutes the nets whose pins changed and the nets on bank pins and
ports, and finishes in the ``eco`` variant.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Clock tree, after repair
     - +0.099
     - 0.000
     - +0.070 / +0.051
     - banks lead the mean register by 1.910 ns (target 1.2)
   * - Global route, after repair
     - -0.032
     - -0.046
     - +0.078 / -0.010
     - overflow 0 (25.1% of resources), antennas 202 to 0
   * - Detailed route (flow's extraction)
     - -0.851
     - -12.012
     - -0.141 / -0.353
     - 0 violations, 20 slew and 39 capacitance violations
   * - Repair stage (flow's extraction)
     - -1.631
     - -25.192
     - +0.033 / -0.097
     - 16 slew and 12 capacitance violations

The clock tree and global route figures use estimated wires. The router converged in 59 minutes, beside
other jobs::

    [INFO DRT-0199]   Number of violations = 13906.
    [INFO DRT-0199]   Number of violations = 2657.
    [INFO DRT-0199]   Number of violations = 2077.
    [INFO DRT-0199]   Number of violations = 79.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3383490 um.
    Total number of vias = 354074.

The repair stage added 12 buffers and 84 hold buffers, resized 38 cells and rerouted 3,354 nets::

    [INFO RSZ-0034] Found 53 slew violations.
    [INFO RSZ-0036] Found 89 capacitance violations.
    [INFO RSZ-0038] Inserted 12 buffers in 118 nets.
    [INFO RSZ-0094] Found 66 endpoints with setup violations.
    [INFO RSZ-0046] Found 99 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 84 hold buffers.
    eco_repair: 96 cells added, 3354 nets rerouted

The repair made setup worse. With only the extracted wires read, it saw no wire on the nets that it made
(EST-0027) and drove them with the smallest buffers. After rerouting, one of them drove a bank's write
address::

    wire19196/X (sg13g2_buf_2)   0.219 pF   0.700 ns slew
    wire19190/X (sg13g2_buf_1)   0.245 pF   1.546 ns slew
    g_bank[2].u_bank.u_sram/B_ADDR[1]       -1.631 ns slack

Commit ``79ac0fd`` estimates every net from the placement before the extracted wires are read over it, so
that the repair sizes new nets from their length. Run 06 used it.

The bank clock branch leads the mean register by 1.91 ns instead of the planned 1.2 ns, because the
script's search for a deeper tap only follows ``clkbuf`` cells and the tree now reaches the registers
through ``delaybuf`` chains. The extra 0.7 ns comes off every path into a bank's inputs, such as the write
address above.

Sign-off
--------

``signoff run signoff/nakara_cir.toml --out build/signoff/run05`` ran every check in 25 minutes. The
verdict was SIGNOFF FAIL. Every check whose only failing item was a stale pending row (the pending list
still held the rows of run 04) passed its own items, so the misses of the layout are these::

    FAIL  slack   setup/func/slow_1p08V_125C: -2.1453 ns, u_correlator.wr_en$_DFF_PN0_/Q to
                  g_bank[2].u_bank.u_sram/B_ADDR[1]; 232 of 12835 endpoints miss
                  hold/func/typ_1p20V_25C: -0.008421 ns; hold/func/fast_1p32V_m40C: -0.097261 ns, 4 endpoints
                  output_hold/func/fast_1p32V_m40C: -0.000511 ns, 1 of 268 endpoints
    FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 1.1173 ns (at most 0.5), g_bank[7].read_word[14]
                  slew/func/typ_1p20V_25C: 342.26 ps (at most 150), 2 of 6190 pins
    FAIL  electrical  slew/func/slow_1p08V_125C: 34 pins over, worst B_ADDR[1] 2.304 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: 34 pins over, worst place15503/X 697.9 fF

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - Setup
     - -2.145 ns at the slow corner, 232 endpoints
   * - Hold
     - -0.097 ns at the fast corner (4 endpoints), -0.008 ns at the typical corner (1 endpoint)
   * - Slew
     - 34 pins over at the slow corner, 4 at the typical and fast corners
   * - Capacitance
     - 34 pins over at the slow corner
   * - Fanout
     - none over
   * - DRC (kit deck, main rules)
     - 0
   * - Antenna
     - clean
   * - LVS
     - clean (banks as black boxes)
   * - IR drop
     - 0.177% (2.1 mV)
   * - Clock
     - port skew 1.117 ns, clock-pin slew 342 ps on 2 pins

The router's checker found no violation, and structure, crossings, equivalence, gate-level simulation,
power (74.7 mW) and every other check passed their items. The port skew miss is the last flop of chain 3,
a bank's read-data register behind its gated clock, which the clock report at the clock stage had already
shown 0.613 ns late. Commit ``6002722`` ends every chain on ungated flops, and run 06 used it.

The own checks passed the scan shift of all nine chains, the LEF pin order, the floorplan check and the
keep-out check of the GDS, and failed the clock report (port registers up to 0.715 ns after the mean with
the views' parasitics) and the path groups (hold -0.126 ns in the fold group at the slow corner).

.. image:: 05_final.png
