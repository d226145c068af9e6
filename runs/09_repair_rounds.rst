Run 09: the final repair stage on run 07's routed database
==========================================================

Run 08 was ``make signoff`` in one command from a clean checkout of commit ``ed618be``, with the repair
stage of commit ``208a2d1`` (buffers at the drivers of nets over their limits, and a second round where
anything stays open). It matched run 07 exactly through global and detailed routing and through the first
round's repair, and was stopped during that round's antenna routing so that the work could land within
the session. It reached no sign-off.

Run 09 is that repair stage, ``make flow-eco`` with the scripts of commit ``ed618be`` (unchanged since),
on a copy of run 07's routed database (``5_2_route.odb`` of the base variant), on four threads. Its first
round made the same changes as run 08's (15 nets buffered, 94 cells added, the same router passes). It then
went through fill, the final database and GDS, the views on four threads, a full ``signoff run
signoff/nakara_cir.toml -D work=eco_test`` and the own checks of commit ``5e8bb75``.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - Step (flow's extraction, equal to sign-off's)
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew / capacitance pins over
   * - Detailed route
     - -0.282
     - -0.153 / -0.121
     - 25 / 65
   * - First round: 15 nets buffered at their drivers, 94 cells added, 3,423 nets routed again
     - +0.008
     - +0.174 / +0.030
     - 2 / 9
   * - Second round: 6 nets buffered, 12 cells added, 3,109 nets routed again
     - -0.033
     - +0.173 / +0.031
     - 0 / 3

The buffers at the drivers took the slew misses of the rotator lanes' sums and the bank enable to none,
as planned. The capacitance misses of the second round are flop outputs (``rotated`` of the rotator lanes,
``bank_sample`` of the permute) that were within their limit on repair_design's own estimates when the
first round buffered, and went over once their nets were routed again. Each round routes every net on a
bank pin or a port again (about 3,000 nets), so its result moves by a few tens of picoseconds, which is the
size of the setup miss that the second round left.

Sign-off
--------

::

    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_fold_path.u_permute.bank_sample[67]$_DFF_P_/Q
                 309.8 fF (at most 300), u_fold_path.u_permute.bank_sample[96]$_DFF_P_/Q 303.8 fF (at most 300)
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.032753 ns (at least 0), u_correlator.wr_en$_DFF_PN0_/Q to
                 g_bank[4].u_bank.u_sram/B_DIN[8]; 1 of 12835 endpoints miss, by 0.03275 ns in all
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF OPEN nakara_cir (not signed off): 28 passed; open: slack, electrical; not applicable: frozen,
                 rebuilt, levels, faults

Hold is met at every corner (+0.031 ns fast, +0.090 typical, +0.173 slow), the port skew is 0.236 ns, the
clock-pin slew 90.5 ps, IR drop 0.182% and power 74.3 mW. The record check passed against the figures
recorded from run 07.

The own checks ran on this database and its views (``make own-checks`` with this run's folders). Scan
shift first failed because the copied work folder lacked the flow's scan chain report, and passed all nine
chains once the report was copied in. The clock report passed 6 of 6 (port registers at most 0.238 ns
from the mean register where sign-off reads 0.236 ns, banks 1.454 ns ahead), and the four path groups passed at both corners::

    group              setup slow hold slow setup fast hold fast
    sram_to_unpermute      1.587     3.290     5.000     0.951
    unpermute_to_port      0.260     1.560     4.206     0.579
    fold                   0.815     0.173     2.471     0.037
    correlator             0.116     0.203     2.678     0.046

The correlation check agreed on all 20 worst endpoints, the failing bank input among them at -0.033 ns with
both SPEFs. Pin order, floorplan, keep-out GDS and the four-state reset check passed.

What is open
------------

The repair stage does not converge to zero: one round leaves what the next routing moves. Two changes follow
from this run and were not made. The buffers at the drivers should be placed before repair_design, from
the extracted figures with the stage's 20% margins, since repair_design's own estimate hides these nets.
The nets on bank pins and ports should be routed again only where their pins moved. Neither has been run.

.. image:: 09_final.png
   :width: 600
