Run 02: first placement and the RTL fixes it called for
=======================================================

The first placements ran the full design (``LAG_ROWS`` = 2) through ``make flow-ci`` to detailed placement,
then ``make flow-report`` for timing at the slow corner with the func constraints, 5% OCV, 0.24 ns setup
uncertainty, ideal clocks, scan flops and the RTL's clock gates. A global route of the same placement, with
no repair after placement, was run by hand to see how the paths hold once the wires are real.

Paths
-----

Setup met at placement, but several paths lost 0.3 to 1.3 ns once routed. Each was a fan-out or a long
select that a register cuts. The report lines that asked for a change::

    rotation[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   fanout 7   0.845
    place18007/X (sg13g2_buf_1)                             2.971   (sixth buffer)
    global route: rotation[*] -> u_result_port.res_data[*]   -0.710 (10 endpoints)

    u_correlator.out_row[0]$_DFFE_PN0P_/Q      0.349
    global route: out_row[*] -> wr_data[*]        -0.431 (38 endpoints)

    u_correlator.code[1]$_DFF_P_/Q             fanout 5   0.794
    global route: code[*] -> g_row[*].sum_i/sum_q         -0.350 (28 endpoints)

    sfd_sync (in)                    3.784
    u_correlator.code[156]/D         6.604   slack -0.196 (LAG_ROWS = 4)

The second round showed the rotator's rounding add sharing a cycle with the wire to the central permute
(-1.331 ns at global route), the result shift fanning out into the write-out (-1.275 ns), and the shared
first-step flag of the lag rows (-0.550 ns).

Fixes
-----

Two rounds of RTL changes followed (commits ``d5ddfed`` and ``d8f2862``). The selected lag-row sums are
registered ahead of the write-back shift and saturation, the code taps are decoded into per-row registers,
the fold permute has a register at each fold bank, each rotator lane registers its rounded sample, each
unpermute lane has its own select register, the write-out has its own result-shift register, each lag row
has its own first-step flag, and the wide loads behind ``sfd_sync`` (code register, frame copy, peak clear)
come from the registered start. Ports keep their timing, except that ``res_done`` rises one cycle later.
The testbench, the reset check and the mutant check pass after each round.

The flow changed on the way too:

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - rows cut one row under the keep-out
     - cell rails 0.22 um inside the keep-out, VSS check failed
     - check passes
   * - tie cells shared by up to 8 loads (not at bank pins)
     - 7,358 tie cells, 7% of the cell area
     - 2,605
   * - placer's routability passes off
     - placement 494 to 617 s, TNS -33.5 ns
     - 219 to 289 s, TNS -4.7 ns
   * - ``flow`` mode of the SDC, test pins free
     - scan_en with 6,459 loads unbuffered
     - buffered

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of ``dd4456a``
     - RTL after the first round
   * - Setup WNS, placed
     - +0.061 ns
     - -0.054 ns
   * - Setup TNS, placed
     - 0.000 ns
     - -0.082 ns
   * - Setup WNS after global route, no repair
     - -0.71 ns
     - -1.33 ns (rotator, fixed in the second round)
   * - Hold WNS, ideal clocks
     - -0.481 ns
     - -0.484 ns
   * - Global-route overflow
     - 0 (23% of resources)
     - not read

The hold miss is the banks' 1.03 ns input hold on port B data, which belongs to the clock tree step. The
SRAM read path had only +0.106 ns at ideal clocks, so it needs the planned early macro clock as well.

Not checked here: scan chains (not stitched yet), the clock tree, hold repair, repair after global route,
detailed routing, IR drop and antennas.
