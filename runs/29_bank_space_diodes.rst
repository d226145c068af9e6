Run 29: the bank space and the bank diodes, stopped after the GDS
==================================================================

Run 29 is ``make signoff`` from a clean clone of commit ``d8f3f3d``, with ``build/`` linked to an empty
folder under /var/cache and the flow on twelve threads. It is the first build to the GDS with banks 4 and 5
one row (3.78 um) above the center line and with an ``sg13g2_antennanp`` at every bank signal input and at
every gate that a bank output drives. It started at 18:02 and was stopped at 20:17, after release 1.1's
final database and GDS and before its views and sign-off, because its routed repair had left one slew
violation that sign-off's electrical check would fail. Its GDS was copied out first and the two own checks
on the banks' layout were run on the copy.

Stages
------

The tree stage placed 2,720 diodes, 2,464 at bank inputs and 256 at gates that banks drive, and repaired
to +0.099 ns of setup and +0.050 ns of hold on the placement's estimate (slow and fast corner). The stage
reports, from ``make`` in the clone::

    nakara_cir after cts, func mode, 4_cts.odb, parasitics from placement
    setup WNS                  0.099 ns
    hold WNS fast              0.050 ns
    instances                  54279

    nakara_cir after grt, func mode, 5_1_grt.odb, parasitics from global_routing
    setup WNS                 -0.020 ns
    hold WNS fast             -0.020 ns
    correlator                -0.020 ns  u_correlator.select_shift[1]$_DFF_P_/Q -> u_correlator.wr_data[26]$_DFF_P_/D
    instances                  54868

Detailed routing ended with 0 violations and the router's antenna check with 0 net and 0 pin violations.

The repair on the routed database ran all six rounds. From its extraction logs::

    eco: before repair, slow: setup WNS -0.497 ns, TNS -4.309 ns, hold WNS 0.040 ns
    eco: before repair: 24 slew and 48 capacitance violations
    eco: after repair, slow: setup WNS -0.040 ns, TNS -0.040 ns, hold WNS 0.127 ns
    eco: after repair: 1 slew and 0 capacitance violations
    eco: after round 2, slow: setup WNS -0.066 ns, TNS -0.066 ns, hold WNS 0.127 ns
    eco: after round 3, slow: setup WNS 0.183 ns, TNS 0.000 ns, hold WNS 0.128 ns
    eco: after round 6, slow: setup WNS 0.183 ns, TNS 0.000 ns, hold WNS 0.128 ns
    eco: after round 6, fast: setup WNS 2.130 ns, TNS 0.000 ns, hold WNS 0.054 ns
    eco: after round 6: 1 slew and 0 capacitance violations

Rounds 3 to 6 added no cell, and rounds 4 to 6 routed no net again. A timing session on round 4's database
with its slow extraction named the violation::

    Pin                                    Limit    Slew   Slack
    g_bank[4].u_bank.u_sram/B_ADDR[2]       0.60    0.64   -0.04 (VIOLATED)

The pin's net, ``net20839``, is driven by an ``sg13g2_buf_8`` at (667, 678) um and reaches
``B_ADDR[2]`` of bank 2 at (574, 702) um below the bar and of bank 4 at (574, 980) um above it, with
0.267 pF of wire: the route goes round the end of the bar. The repair buffered a net within the slew
margin only at its driver, and never a net whose driver was already an ``sg13g2_buf_8`` or ``buf_16``, so
every round left it. Commit ``8e27eb1`` buffers such a load beside itself. The same session, with the
new rule run on round 4's database and the new cells placed, put an ``sg13g2_buf_4`` at five bank address
pins (``B_ADDR[2]`` and ``A_ADDR[5]`` of bank 4, ``B_ADDR[3]`` of bank 3, ``B_ADDR[5]`` and
``A_ADDR[3]`` of bank 5); on the placement's estimate the worst slew was then 0.46 ns. That session
routed nothing; run 30 is the routed test.

The banks' layout
-----------------

The two own checks that read the banks' own layout ran on the copy of the final GDS
(``build/flow/results/ihp-sg13g2/nakara_cir/eco/6_final.gds`` of the clone), each by its script, with
``scripts/antenna_strict.sh`` on four threads (29 minutes) and ``scripts/check_bank_edges.py`` on three
processes::

    antenna_strict: PASS 0 antenna markers, none over 220
    check_bank_edges: cut 988487 shapes around 8 banks, ring 10.0 um each side of every edge
    check_bank_edges: 82019 markers on the cut's borders not counted
    check_bank_edges: PASS no marker around the 8 banks, main tables and extra rules

On the GDS built at ``0fa373e``, with the banks back to back and no bank diodes, the same checks found 78
antenna markers (54 above 220) and 2,068 M2.b and 8 NW.b markers on y = 839.16 um. Run 29's GDS is not
the released one: run 30 rebuilds it with the repair's new rule.

The views, sign-off, the other own checks and the ECO level were not run.

.. image:: 29_grt.png
   :width: 100%

The global route (the flow's stage picture, scaled to 800 pixels wide).
