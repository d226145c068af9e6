Run 10: repair rounds with margins on the extracted wires
=========================================================

Run 09 left the repair stage short of zero because each round routed the 3,000 nets on bank pins and
ports again and because the buffers for slew and capacitance were chosen after repair_design, whose
placement estimate hides the nets that detour round the center bar. Run 10 tries the two changes that
run 09 pointed to, each time as ``make flow-eco`` on a copy of run 07's routed database (``5_2_route.odb``
of the base variant), so that the result compares directly with run 09.

Trials
------

Trial A used the scripts of commit ``9e150f1`` on eight threads. Before any repair, the round lists every
net that the extracted wires put within the stage's 20% slew and capacitance margins
(``report_check_types -max_count`` at both corners) and buffers each at its driver. Only the nets whose
pins changed or moved are routed again. Trial B was the same with every bank and port net routed again
(``CIR_ECO_REROUTE=edges``) on four threads, to see what that costs. B was stopped during its first
round's antenna routing to free the cores for the release run, so its only figures are the router's.

.. list-table::
   :header-rows: 1

   * - Step (flow's extraction, equal to sign-off's)
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew / capacitance pins over
   * - Run 07's detailed route
     - -0.282
     - -0.153 / -0.121
     - 25 / 65
   * - A, first round: 142 nets near a limit, 139 buffered at their drivers, 231 cells added, 462 nets routed again
     - -0.059 (TNS -0.235)
     - +0.194 / +0.026
     - 0 / 0
   * - A, second round: 1 net buffered, 9 cells added, 25 nets routed again
     - -0.529 (TNS -1.804)
     - +0.193 / +0.032
     - 0 / 0

The buffers at the drivers took every slew and capacitance miss away in one round, where run 09 needed
two and still left three. Routing only the changed nets cut the rerouted nets from 3,423 (run 09) to 462,
and the first pass of the router ended with 5,159 violations against B's 5,946 for the same changes. No
DRT-1010 stop occurred with the bank and port nets left in place, so the earlier reason for routing them
all again no longer holds.

Setup got worse in the second round. The worst path after it, from the round's own extraction::

    Startpoint: u_correlator.select_shift[0]$_DFF_P_
    Endpoint: u_correlator.wr_data[50]$_DFF_P_
         3    0.085    0.277    0.358    3.252 ^ place16602/X (sg13g2_buf_2)
         6    0.300    0.193    0.290    3.562 ^ place16601/X (sg13g2_buf_8)
         7    0.211    0.344    0.419    4.001 ^ place16588/X (sg13g2_buf_4)
         2    0.229    0.369    0.487    4.504 ^ place16585/X (sg13g2_buf_4)
         8    0.252    1.590    1.278    5.788 ^ fanout20398/X (sg13g2_buf_1)
                       1.590    0.028    5.815 ^ _70686_/S (sg13g2_mux2_1)
         ...
         1    0.427    0.235    0.305    9.320 ^ place13782/X (sg13g2_buf_8)
                       0.793    0.400    9.719 ^ u_correlator.wr_data[50]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        -0.529   slack (VIOLATED)

``fanout20398`` is not in run 07's database: repair_design made it in a repair round, an
``sg13g2_buf_1`` that drives 252 fF of select pins with 1.59 ns of slew. The round's repair_timing
finished at +0.157 ns on its own figures, which time the new cells where the repair put them and the new
nets from the placement, while the routed block read -0.529 ns. Both mismatches come from the stage
timing cells before they are legalized and nets before they are routed.

Fix
---

Commit ``e6054e3`` drops repair_design from the rounds, since the buffers at the drivers now cover slew
and capacitance from the extracted wires, and repairs setup and hold twice, placing the new cells after
each pass, so that the second pass times them where they stand. Trial C ran these scripts on the same copy
of run 07's routed database on six threads, beside the release run, which uses them from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - Trial C, first round
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew / capacitance pins over
   * - Repair, first pass, placed (the round's own estimate)
     - +0.007
     - +0.177 / +0.030
     - 1 / 0
   * - Repair, second pass, placed (the round's own estimate)
     - +0.151
     - +0.177 / +0.030
     - 1 / 0
   * - Routed and extracted: 139 nets buffered at their drivers, 225 cells added, 450 nets routed again
     - +0.079
     - +0.181 / +0.026
     - 0 / 0

One round met every target on the flow's extraction, so no second round ran. The second pass found 0.144
ns more on the same endpoints (``u_correlator.wr_data``), and routing took 0.072 ns of it back, within the
0.1 ns setup margin of the repair.

What was not checked
--------------------

Trial B reached no timing. Neither trial A's nor trial C's database was taken to sign-off, because the
release run replaced them. Whether legalization or the new nets' estimates made up the larger part of the +0.157
against -0.529 ns was not separated.
