Run 25: the ECO's first routed database
=======================================

Run 25 is the first pass of the results-saturated ECO through every stage and a whole sign-off of the ECO
level, on the development build, where release 1.1's database was copied from run 24's clean build. The
ECO script of the time inserted the flag's cone into release 1.1's final routed database, repaired
antennas with diodes on fill and finished the variant. ``signoff run signoff/nakara_cir_eco.toml`` then
judged it. It decided two changes to the ECO stage.

Trials before it
----------------

The first cone came from a copy whose flag module held all sixteen detects in one kept module. Synthesis
gave 370 cells, but mixed the lanes in the OR tree, so that gates read sums of the I band (about
y = 400 um) and the Q band (about y = 1,100 um) at once. Routed, the trial added 143 mm of wire, with 3,184
router violations in the first iteration. It was stopped, and each detect became a kept module of its own
(``cir_clamp_detect``), which keeps each detect's cells beside the eight registers it reads. A second trial
stopped on a wire and a cell both named ``eco_status_bit``, which Yosys refused in the netlist that
sign-off writes; the nets were renamed.

Sign-off
--------

The run's sign-off, from its log::

    FAIL  electrical   3 of 19 items passed, 252 s
        fail slew/func/slow_1p08V_125C: 41 pins over; worst u_correlator.u_saturation.g_detect[4].u_sum_q._66_/B 4.326 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 15 pins over; worst fanout20702/X 372.1 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_8_clk_regs/X 9 (at most 8), place17750/X 9 (at most 8)
    FAIL  slack        37 of 39 items passed, 262 s
        fail setup/func/slow_1p08V_125C: -7.1205 ns (at least 0), u_correlator.select_shift[2]$_DFF_P_/Q to u_correlator.u_saturation.saturated$_DFFE_PN0P_/D
    FAIL  frozen       6 of 7 items passed, 438 s
        fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  equiv        6 of 6 items passed, 725 s
    PASS  rtl          6 of 6 items passed, 989 s
    PASS  lvs          10 of 10 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 1423 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nakara_cir_eco (not signed off): 27 passed; failed: frozen, slack, electrical, record

Everything else passed: the bench on the patched RTL, gate-level simulation, mutants, the equivalence of
the ECO netlist with the copy's synthesis, the match with the patched RTL, placement, routing, antennas,
DRC, LVS, IR drop (0.204%) and power (58.372 mW against 58.231 mW in release 1.1). The frozen check found
no release 1.1 cell moved, resized or removed and 750 cells added; it counts fill cells as neither, so the
``FILLER_*`` entry of the except list matched nothing. The record check had no figures of the ECO level to
compare with.

Cause
-----

The stage placed the cone by pulling each cell to the mean of the pins on its nets. The seven nets of the
shift mask reach all sixteen detects, so they pulled every detect toward the middle of the two bands, on
the bank row, where no fill lies. Legalization then moved the new cells 68.6 um from their points on
average, and nets from single-drive gates ran hundreds of microns, which gave the 4.3 ns slews and the
setup miss. The clock leaf and a branch of ``memory_stage[3]`` that the stage tapped already had eight
loads, and the ninth broke the fanout limit.

Fix
---

The stage now leaves nets with eight or more pins out of the pull, which brought the average move to
8.3 um in the next run. A drive repair stage extracts the routed wires and puts an ``sg13g2_buf_8`` beside
the driver of every new net within the slew or capacitance margins, on fill. Every net that the stage
taps, and the clock leaf, must have fewer than eight loads. The except list names only the new register.

.. image:: 25_eco_routed.png
   :width: 100%

The routed layout of run 25, with every layer shown (``flow/report_stage.tcl``).
