Run 06: full pass with the repaired stage
=========================================

This run built the block again from placement to GDS with the scripts of commit ``79ac0fd``, repaired it a
second time with those of commit ``e842ea0``, in a work
folder of its own beside run 05 and with eight threads, and became the delivered database. It differs from
run 05 in two places. Every main-clock scan chain starts and ends on an ungated flop, and the repair stage
estimates the nets it makes before it reads the extracted wires over the rest.

Stages
------

The three western stripes hold almost no ungated flops, so their chains take their end flops from chain 3::

    scan_chains: chain 0 takes u_peak.stage_index[1]$_DFF_PN0_ from chain 3 for its first flop, 1120 um away
    scan_chains: 146531 um of chain wire, as Manhattan distance between cells
    scan_chains: 147 hop buffers on hops over 60 um

At the clock stage, with estimated wires, the registers on ``clk`` port paths arrived between 3.585 and
3.966 ns at the slow corner (mean 3.840 ns), where run 05 had 3.578 to 4.444 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Clock tree, after repair
     - +0.088
     - 0.000
     - +0.065 / +0.051
     - banks lead the mean register by 1.913 ns (target 1.2)
   * - Global route, after repair
     - -0.157
     - -0.464
     - +0.058 / +0.049
     - overflow 0 (24.95% of resources), antennas 218 to 0
   * - Detailed route (flow's extraction)
     - -0.240
     - -1.607
     - -0.169 / -0.195
     - 0 violations, 18 slew and 35 capacitance violations
   * - Repair stage (flow's extraction)
     - -0.028
     - -0.050
     - +0.052 / -0.004
     - 12 slew and 6 capacitance violations

The router converged in seven passes and 45 minutes, and after its antenna repair (12 violations, 16
diodes) in four more::

    [INFO DRT-0199]   Number of violations = 13683.
    [INFO DRT-0199]   Number of violations = 2663.
    [INFO DRT-0199]   Number of violations = 2070.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3363240 um.
    Total number of vias = 350047.

The repair stage then worked on the extracted wires::

    [INFO RSZ-0034] Found 44 slew violations.
    [INFO RSZ-0036] Found 85 capacitance violations.
    [INFO RSZ-0038] Inserted 13 buffers in 110 nets.
    [INFO RSZ-0094] Found 74 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 5 buffers.
    [INFO RSZ-0046] Found 173 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    eco_repair: 191 cells added, 3523 nets rerouted

Sign-off after the first repair
-------------------------------

``signoff run signoff/nakara_cir.toml --record --out build/signoff/run06`` ran every check on this database
in 25 minutes. Every check whose only failing item was a stale pending row passed its own items. What
failed on the layout::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.48796 ns, g_bank[6].read_word[1]$_DFF_P_/Q to
                  u_result_port.res_data[1]$_DFF_PN0_/D; 64 of 12835 endpoints miss, by 10.42 ns in all
    FAIL  clocks  slew/func/typ_1p20V_25C: 418.58 ps (at most 150), u_correlator.select_sum_q[125]; 4 pins
    FAIL  electrical  slew/func/slow_1p08V_125C: 11 pins over, worst high_sum[5]/D 4.053 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 29 pins over, worst place15506/X 649.7 fF (at most 600)
                      slew/func/typ_1p20V_25C and fast: g_bank[2].u_bank.u_sram/B_ADDR[1], 0.4926 and 0.3817 ns

Hold is met at every corner (+0.003 ns at the fast corner) and so is the port skew (0.250 ns, at most 0.5),
which failed in run 05. The flow's extraction had put setup at -0.028 ns on the same path. Sign-off's slow
corner takes the extraction's capacitance times 1.12, and its extraction gives Via1 to Via4 20 ohm a cut
where the flow's layer settings give 2 ohm, so the path misses by 0.488 ns there.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 05
     - Run 06, first repair
   * - Setup, slow corner
     - -2.145 ns, 232 endpoints
     - -0.488 ns, 64 endpoints
   * - Hold, worst corner
     - -0.097 ns (fast), 4 endpoints
     - +0.003 ns (fast)
   * - Slew, slow / typical / fast
     - 34 / 4 / 4 pins
     - 11 / 1 / 1 pins
   * - Capacitance, slow / typical / fast
     - 34 / 12 / 1 pins
     - 29 / 6 / 0 pins
   * - Fanout
     - none over
     - none over
   * - Port skew on ``clk``, slow
     - 1.117 ns
     - 0.250 ns
   * - Clock-pin slew, typical
     - 342 ps, 2 pins
     - 419 ps, 4 pins
   * - DRC (kit deck, main rules)
     - 0
     - 0
   * - Antenna
     - clean
     - clean
   * - LVS
     - clean
     - clean
   * - IR drop
     - 0.177%
     - 0.185% (2.2 mV)
   * - Power
     - 74.7 mW
     - 74.0 mW

The clock-pin slew comes from leaf buffers that the tree builder pushed to the edge of the macro bar, which
then drive registers on the other side of it. No repair in the flow works on clock nets, so this miss stays
until the tree is built around the bar.

The own checks passed the scan shift of all nine chains, the LEF pin order, the floorplan check and the
keep-out check of the GDS. The clock report and the path groups failed, and both disagree with sign-off's
timing: they read the views' SPEF, in which all 16 bank clock pins arrive at exactly one time (0.518 ns at
the slow corner), a sign that those parasitics leave out the bank clock branch. Their readings are hold
-0.183 ns in the fold group and -0.581 ns in the correlator group at the slow corner, where sign-off finds
hold met.

Second repair
-------------

The flow's extraction and sign-off disagree by 0.46 ns on the worst path, so a second repair (``make
flow-eco2``) started from the first repair's routed database and read the SPEF files that sign-off had
extracted from its final database, one for each corner. Read back, they gave sign-off's figures exactly::

    eco: read back for repair, slow: setup WNS -0.488 ns, TNS -10.418 ns, hold WNS 0.094 ns
    eco: read back for repair: 11 slew and 29 capacitance violations

It resized 38 cells, added one buffer and 26 hold buffers, and rerouted 3,221 nets::

    [INFO RSZ-0034] Found 40 slew violations.
    [INFO RSZ-0036] Found 108 capacitance violations.
    [INFO RSZ-0094] Found 115 endpoints with setup violations.
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco_repair: 26 cells added, 3221 nets rerouted

The router reached zero violations, and after its antenna repair (6 violations, 10 diodes) zero again. The
flow's extraction of the result then read::

    eco: after the second repair, slow: setup WNS 0.081 ns, TNS 0.000 ns, hold WNS 0.050 ns
    eco: after the second repair, fast: setup WNS 2.075 ns, TNS 0.000 ns, hold WNS 0.029 ns
    eco: after the second repair: 11 slew and 0 capacitance violations

Both repair stages ran one detailed-route pass more than needed, after the antenna check had found nothing,
because the script asks ``repair_antennas`` and not ``check_antennas`` whether to route again. That pass
ended with no violation and cost about five minutes each time. Whether it moved any wire was not checked.

Sign-off of the delivered database
----------------------------------

``signoff run signoff/nakara_cir.toml --record --out build/signoff/run06b`` ran every check on the
database of the second repair in 22 minutes, with pending rows for slack, clocks and electrical::

    SIGNOFF OPEN nakara_cir (not signed off): 26 passed; open: slack, clocks, electrical; not applicable:
    frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.3818 ns, g_bank[6].read_word[1]$_DFF_P_/Q to
         u_result_port.res_data[1]$_DFF_PN0_/D; 14 of 12835 endpoints miss, by 2.611 ns in all
    fail slew/func/typ_1p20V_25C (clocks): 418.63 ps (at most 150), u_correlator.select_sum_q[125]; 4 pins
    fail slew/func/slow_1p08V_125C: 11 pins over; worst high_sum[5]/D 4.053 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 11 pins over; worst place15506/X 651.4 fF (at most 600)
    fail slew/func/typ_1p20V_25C: B_ADDR[1] of bank 2, 0.4981 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: B_ADDR[1] of bank 2, 0.3852 ns (at most 0.38)

.. list-table::
   :header-rows: 1

   * - Class
     - First repair
     - Second repair, delivered
   * - Setup, slow corner
     - -0.488 ns, 64 endpoints
     - -0.382 ns, 14 endpoints
   * - Hold, worst corner
     - +0.003 ns (fast)
     - +0.024 ns (fast)
   * - Slew, slow / typical / fast
     - 11 / 1 / 1 pins
     - 11 / 1 / 1 pins
   * - Capacitance, slow / typical / fast
     - 29 / 6 / 0 pins
     - 11 / 0 / 0 pins
   * - Fanout
     - none over
     - none over
   * - Port skew on ``clk``, slow
     - 0.250 ns
     - 0.244 ns
   * - Clock-pin slew, typical
     - 419 ps, 4 pins
     - 419 ps, 4 pins
   * - DRC (kit deck, main rules), antenna, LVS
     - clean
     - clean
   * - IR drop
     - 0.185%
     - 0.185% (2.2 mV)
   * - Power
     - 74.0 mW
     - 74.0 mW

The slew misses at the slow corner sit on the inputs of a few rotator-lane and correlator registers, driven
by gates with up to 4 ns of output slew. The flow's extraction finds the same 11 pins, yet neither repair
changed them, and the cause was not found in this run. The bank address pin is over the bank's own slew
limit only at the typical and fast corners, which the repairs do not time at that limit.

The own checks gave the same results as after the first repair: scan shift, pin order, floorplan and the
keep-out check of the GDS pass, and the clock report and path groups fail with the views' parasitics.

This run's stages were started one make target at a time. The second repair read the parasitics that the
full sign-off run of the first repair's database had written, where ``make signoff`` makes a timing-only
run of the same database for them. ``make signoff`` itself was not run in one command.

.. image:: 06_final.png
