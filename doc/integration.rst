Nakara-CIR integration notes
============================

Nakara-CIR is delivered as one hard block, ``nakara_cir``, in IHP SG13G2. It runs at 142.6 MHz on ``clk``
and contains about 40,000 standard cells and eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs. The anchor
uses two instances, one for each receive chain. These notes tell you how to place, power, connect and time
the block on the chip. The ports and their behaviour are specified in the interface specification.

The two instances are identical and share no signal inside. You can drive both from the same ``clk`` and
``ring_clk`` sources and reset them together. Because the ring is a plain shift chain, you can also chain
``ring_out`` of one instance to ``ring_in`` of the other and load both with one sequence of 550 shifts and
a common ``ring_load``, shifting first the configuration of the instance at the far end of the chain. Each instance then reports its own load-refused
flag in its status word. Each instance keeps its own north-east corner free of cells, signal routing and
power grid, so the chip's trim fuse bank can go in either corner.

Views
-----

You build every view from the final database with ``make views``. The files are written to
``build/views/``. For releases 1.2 and 1.3 you build the same files from the ECO's database with ``make eco-views``,
which writes them to ``build/eco/views/``. The block keeps the name ``nakara_cir`` in every view.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``nakara_cir.gds``
     - Layout, with the SRAMs and standard cells merged in
   * - ``nakara_cir.lef``
     - Abstract, with the pins, the L-shaped outline on the ``OVERLAP`` layer and obstructions on Metal1 to
       TopMetal1 that leave the keep-out corner open
   * - ``nakara_cir_slow.lib``
     - Timing model at the slow corner (1.08 V, 125 C, SRAMs at 1.08 V, 125 C), with parasitics at maximum RC
   * - ``nakara_cir_fast.lib``
     - Timing model at the fast corner (1.32 V, -40 C, SRAMs at 1.32 V, -55 C), with parasitics at minimum RC
   * - ``nakara_cir.v``
     - Gate-level netlist without fill and decap cells
   * - ``nakara_cir_slow.spef``, ``nakara_cir_fast.spef``
     - Extracted parasitics at maximum and minimum RC
   * - ``nakara_cir_func.sdc``, ``nakara_cir_shift.sdc``
     - Block constraints of each mode, written by the timer after the clock tree. Their port delays refer
       to internal clock pins, so they serve to time the netlist with its SPEF, not the chip.
   * - ``nakara_cir_pin_order.cfg``
     - Pin order, edge and layer of every signal pin
   * - ``MANIFEST``
     - Each file's checksum and the step that wrote it, with the commit, the run and the final database's
       path relative to the checkout

The parasitics come from the PDK's OpenRCX rules, which are nominal, with each via cut's resistance taken
from the technology LEF (20 ohm on Via1 to Via4). Both files hold the same values, and their ``*C_UNIT``
line scales the capacitance by 1.12 for maximum RC and by 0.88 for minimum RC, which covers the spread of
the PDK's other rule sets. Your reader must honour a ``*C_UNIT`` other than 1 PF.

Each timing model is written in an OpenROAD session that loads only its own corner. The models are
written in ``func`` mode from the block constraints without the driving cell and without the OCV derates.
Your chip constraints supply the drive of each input and apply the derates to the model's arcs. The clock
insertion delay of the block is part of every arc.

Outline and keep-out
--------------------

The die is 2,101.92 um wide and 1,682.10 um tall. The fuse-bank keep-out is the north-east corner from
x = 1,639.20 um to the east edge and from y = 1,209.60 um to the north edge, that is 462.72 um by
472.50 um (block coordinates, origin at the south-west corner). The block has no cells, rows, signal
routing, supply straps or fill in that corner. The corner is reserved for the chip's trim fuse bank, and
you must keep your own cells and routing out of it as well, apart from the fuse bank itself.

The LEF gives ``SIZE`` as the full rectangle, so a tool that ignores the ``OVERLAP`` layer will see the
block covering the corner. Place the fuse bank with the ``OVERLAP`` polygon in view, or with a placement
blockage of your own over the block's corner removed.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. Its supply pins are vertical
TopMetal1 straps, 2.2 um wide, with a pitch of 75.6 um for each net:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres
     - Straps
   * - ``VDD``
     - x = 61.0 + 75.6 k um
     - 27
   * - ``VSS``
     - x = 23.2 + 75.6 k um
     - 28

The straps run from the south edge of the core to its north edge, except the six of each net east of
x = 1,639.20 um, which end at y = 1,207.96 um below the keep-out. Below TopMetal1 the grid has Metal5
straps over the SRAMs and Metal1 rails along the cell rows. TopMetal2 is left entirely to the chip.

The IR-drop analysis assumes horizontal chip TopMetal2 straps that cross the block and connect to every
TopMetal1 strap of the same net with TopVia2:

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 strap centres
     - Feed points
   * - ``VDD``
     - y = 90 + 180 k um, k = 0 to 8
     - 231
   * - ``VSS``
     - y = 180 + 180 k um, k = 0 to 8
     - 234

A feed point is each crossing of a TopMetal2 strap with a TopMetal1 strap of its net. The block has no
straps in the keep-out, so no feed point lies there. The sign-off
configuration lists every feed point. The static drop must stay under 3% of the supply per rail, measured
from these points. That 3% is the block's share, so the drop of your TopMetal2 grid down to the crossings
must be budgeted separately. If your TopMetal2 pitch is coarser than 180 um for each net, or your straps
land elsewhere, the analysis must be repeated with your feed points.

With these feed points sign-off read a static drop of 0.182% (2.19 mV) in run 11, on the activity of the
testbench's ``workload`` run at the typical corner. The block then takes 74.2 mW, of which 21.4 mW are in
the SRAMs and 22.9 mW in the clock network. That power is an average over a workload that spends 19% of
its time folding and 66% sweeping. The fold phase alone drew 113 mW and the sweep 89 mW (run 12, sign-off's
power check on each phase's window), so size the supply for the fold rather than for the average.

Release 1.1 takes 58.2 mW on the same workload (run 24, its one-command release run; run 22 gave the same), 9.7 mW of it in the clock network and 21.4 mW in
the SRAMs, with a static drop of 0.203% (2.44 mV). Its phases are given under Results. Its clock tree also
moves the block's insertion delay: the mean register latency on ``clk`` is 3.555 ns at the slow corner and
1.439 ns at the fast corner in run 24, against 2.810 and 1.248 ns in release 1.0, so chip-level clock
budgets made for the 1.0 views must be made again for 1.1.

Pins
----

Every signal pin is on the edge and in the order that ``flow/pin_order.cfg`` gives. The spans are fractions
of the edge's length, counted from its south or west end, and ports are listed in rising coordinate order.
No pin is on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - Edge
     - Layer
     - Span
     - Ports, in rising order
   * - west
     - Metal3
     - 0.30 to 0.70
     - ``s_axis_tvalid``, ``s_axis_tdata[0]`` to ``s_axis_tdata[63]``
   * - south
     - Metal2
     - 0.800 to 0.836
     - ``sfd_sync``, ``sfd_found``, ``sfd_offset[0]`` to ``sfd_offset[9]``
   * - south
     - Metal2
     - 0.852 to 0.870
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
   * - south
     - Metal2
     - 0.886 to 0.904
     - ``ring_in``, ``ring_shift``, ``ring_load``, ``ring_out``
   * - south
     - Metal2
     - 0.920 to 0.980
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to ``scan_out[8]``
   * - east
     - Metal3
     - 0.04 to 0.06
     - ``res_rd``, ``res_addr[0]`` to ``res_addr[6]``
   * - east
     - Metal3
     - 0.07 to 0.56
     - ``res_valid``, ``res_done``, ``res_data[0]`` to ``res_data[255]``

Signals inside the block route on Metal2 to Metal5, and every pin is on Metal2 or Metal3. The sample input
faces the receiver's front end on the west, and the result port faces the time-of-arrival engine on the
lower east edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - ``func``
     - ``shift``
   * - ``clk``
     - Main clock
     - 7.011 ns (142.6 MHz)
     - 40 ns from the tester
   * - ``ring_clk``
     - Register ring and scan chain 8
     - 40 ns, asynchronous to ``clk``
     - 40 ns from the tester
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low
     - asynchronous, released through a two-flop synchronizer
     - drives the flops directly
   * - ``ring_rst_n``
     - Reset of the ``ring_clk`` domain, active low
     - asynchronous, released through a two-flop synchronizer
     - drives the flops directly

The two clocks are never timed together. Every crossing inside the block, and the path from each reset pin
to its synchronizer, is bounded to 7.0 ns, so you need no constraint between the clocks beyond declaring
them asynchronous. Each clock must reach its pin with a slew the driving cell ``sg13g2_buf_2`` would give,
or better.

The input and output budgets in ``nakara_cir_func.sdc`` count from the mean clock arrival at the block's
registers. Every port register sits at its pin. Inside the block the SRAM clocks are built to arrive earlier
than the register clocks, which settles the SRAM input hold. The insertion delays are given in the results
below, and the timing models already contain them.

Bring-up and configuration
--------------------------

The two domains can leave reset in either order, and each can be reset alone. A reset ends at the second
edge of the domain's own clock after its pin rises. Program the block as follows:

1. Release ``ring_rst_n`` and ``rst_n``.
2. Shift the 275-bit configuration in with ``ring_shift`` high for 275 ``ring_clk`` edges, bit 0 first.
3. Hold ``ring_load`` high for one ``ring_clk`` edge. The ``clk`` side takes the load three or four ``clk``
   edges later and copies it into the active configuration one edge after that.
4. Read the status word and check the load-refused flag. A load sampled within five ``ring_clk`` edges of
   an accepted load is refused; load again from the sixth edge on.

A frame uses the configuration copied at its start, so a load during a frame applies to the next one.
After a reset of ``rst_n`` alone the ``clk`` side asks for the held configuration again and the ring side
sends it, so you need not shift it in again. Until that copy completes, ``sfd_sync`` is ignored and sets
the dropped-frame flag. After a reset of ``ring_rst_n`` alone the running configuration stays, but the held
copy is lost for the next ``rst_n`` until you load again. The interface specification gives every edge,
in its sections Register ring and Resets.

Scan
----

The block has full scan with nine chains. The flow replaces every flip-flop with its scan twin and stitches
the chains after placement, in stripes from west to east. No chain crosses between clocks, so the chains
contain no lockup latch.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``scan_mode``
     - low
     - high, reset synchronizers bypassed
   * - ``scan_en``
     - low
     - high, every flop takes its scan input and every clock gate is open
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - unused, ``scan_out`` follows the last flop of its chain
     - chains 0 to 7, shifted on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - unused
     - chain 8, shifted on ``ring_clk``

Hold ``rst_n`` and ``ring_rst_n`` high while you shift. Each chain is shifted on the rising edge of its
clock, and ``scan_out`` changes after that edge. Each port has 16 ns of the 40 ns tester clock in and out.
The chain lengths are listed below.

Results
-------

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2's function in a rebuilt layout: the bar's upper bank row (banks 4 and 5) stands
one row (3.78 um) higher, with its lower edge at 842.94 um, and an antenna diode stands at every bank signal
input and at every gate that a bank output drives. The ports, pins, outline, keep-out, power straps, clocks,
modes and timing budgets are those of release 1.2, so a chip built for release 1.2 takes release 1.3 with
its new views. The LEF and the pin order have release 1.2's checksums; the GDS, netlist, parasitics, SDC and
timing models are new and replace release 1.2's, whose GDS breaks the kit's NW.b and M2.b rules where the
bar's two rows met and has bank inputs above the antenna limit once the metal inside the banks is counted.
The netlist holds the antenna diodes as ``sg13g2_antennanp`` instances (2,922 in run 30's ECO level), so a
chip-level LVS sees them as devices of the block.

The figures below come from run 30, ``make signoff`` in one command from a clean checkout of commit
``8e27eb1``, which ended with ``SIGNOFF PASS`` for ``nakara_cir_eco`` and ``nakara_cir`` and no open item
(run record "Run 30: release 1.3 in one command"). Timing is in ``func`` mode.

.. list-table:: Release 1.3, timing by corner, in ns (run 30, level ``nakara_cir_eco``)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - slow, 1.08 V, 125 C
     - +0.063
     - +0.105
   * - typical, 1.20 V, 25 C
     - +1.412
     - +0.069
   * - fast, 1.32 V, -40 C
     - +2.055
     - +0.032

The registers on port paths lie within 0.448 ns of the mean register latency on ``clk`` at the slow corner,
against the 0.5 ns limit (release 1.2: 0.300 ns), so chip-level clock budgets made for the 1.2 views must be
checked again with the 1.3 models. The block takes 58.8 mW on the bench workload at the typical corner
(release 1.2: 58.3 mW), with a static drop of 0.108%. The chains are stitched again from the new placement:
in run 30's ECO level they hold 706, 706, 705, 699, 705, 704, 704, 704 and 559 flops (chains 0 to 8), and
the results-saturated register sits in chain 4 between ``u_correlator.select_sum_i[23]`` and
``u_peak.peak_magnitude[16]``.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds status bit 164, results saturated, which tells the firmware whether any result of the
last frame was clamped, so that it can pick the next frame's result shift without reading all 127 result
words. The bit reads 0 until ``res_done`` rises and then holds the frame's value until the next accepted
start or ``rst_n``, as the interface specification gives under Status word.

Two outcomes at the ports also differ from release 1.1. An ``sfd_found`` sampled in wait, or at the last
edge of the drain, starts the sweep at that edge, so an ``sfd_sync`` one edge later is ignored and sets the
dropped-frame flag, and ``res_done`` rises one edge earlier than in release 1.1 after a start in wait.
A ``ring_load`` while the ring domain is in reset is ignored, where release 1.1's hold register took the
cleared chain. Both are given in the interface specification under Delimiter strobes and Requests that
meet. The ports, pins, timing budgets and the other status fields are those of release 1.1, so a chip
built for release 1.1 takes release 1.2 with no other change.

The figures below come from run 28, ``make signoff`` in one command from a clean checkout of commit
``37db607``, which ended with ``SIGNOFF PASS`` for ``nakara_cir_eco`` and ``nakara_cir`` and no open item,
and from the ECO level's own checks (run record "Run 28: release 1.2 in one command"). Timing is in
``func`` mode.

.. list-table:: Release 1.2, timing by corner, in ns (run 28)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - slow, 1.08 V, 125 C
     - +0.085
     - +0.090
   * - typical, 1.20 V, 25 C
     - +1.382
     - +0.076
   * - fast, 1.32 V, -40 C
     - +2.034
     - +0.038

In ``shift`` mode the slow corner has +3.108 ns of setup and the fast corner +0.038 ns of hold. The mean
clock latency of the registers on ``clk`` is 3.549 ns at the slow corner and 1.432 ns at the fast corner,
and the registers on port paths lie within 0.300 ns of it. The block takes 58.3 mW on the bench workload
at the typical corner (release 1.1: 58.2 mW), with a static drop of 0.203%. Compared with release 1.1,
setup at the slow corner is 0.037 ns lower, in the correlator group, and hold at the fast corner 0.014 ns
lower. Neither loss has been traced to its share of added load and rerouted wire. The routed path groups
at the slow corner are ``sram_to_unpermute`` +1.669 ns, ``unpermute_to_port`` +0.219 ns (from
``fold_data`` as well as the read words, lane sources and rotation), ``fold`` +0.151 ns and
``correlator`` +0.085 ns. The timing models differ from the flat block by at most 1.4 ps on the port
paths. The scan chains are those of release 1.1, except chain 3, which has the new register between
``u_correlator.g_row[1].u_row.sum_i[127]`` and ``u_peak.peak_magnitude[13]`` and is 699 flops long.

Release 1.1
~~~~~~~~~~~

The figures of this subsection come from run 24, ``make signoff`` in one command from a clean checkout of
commit ``7130ab1``, which ended with ``SIGNOFF PASS`` and no open item, and from its own checks
(run record "Run 24: release 1.1 in one command"). Sign-off of run 22's build at the same commit gave the same
figures (run record "Runs 20 to 22: delay chains kept off the bank row"). The scan chains are those of
release 1.0, listed below. Timing is in ``func`` mode unless noted.

.. list-table:: Release 1.1, timing by corner, in ns
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - slow, 1.08 V, 125 C
     - +0.122
     - +0.094
   * - typical, 1.20 V, 25 C
     - +1.481
     - +0.090
   * - fast, 1.32 V, -40 C
     - +2.113
     - +0.052

In ``shift`` mode the slow corner has +4.537 ns of setup and the fast corner +0.052 ns of hold.

The mean clock latency of the registers on ``clk`` is 3.555 ns at the slow corner and 1.439 ns at the fast
corner, and the registers on port paths lie within 0.291 ns of it (sign-off's port skew). On ``ring_clk``
the mean latency is 1.469 ns at the slow corner. The banks' early branch leads the mean register by
1.677 ns at the slow corner and 0.676 ns at the fast corner (own clock report).

``make model-check`` on run 24's views (run 22's gave the same), with the plain constraints described under Timing models against
the block below; slack in ns, flat / model:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slow
     - Fast
   * - ``res_addr`` to its register
     - setup / hold
     - 8.799 / -1.927, the same
     - 7.800 / -0.834, the same
   * - ``res_rd`` to its register
     - setup / hold
     - 8.485 / -2.035, the same
     - 7.669 / -0.916, the same
   * - ``s_axis_tdata`` to its register
     - setup / hold
     - 8.569 / -1.927, the same
     - 7.719 / -0.824, the same
   * - ``sfd_sync`` to its register
     - setup / hold
     - 7.750 / -1.769, the same
     - 7.429 / -0.810, the same
   * - ``ring_in`` to its register (``ring_clk``, 40 ns)
     - setup / hold
     - 40.456 / -0.590, the same
     - 40.233 / -0.280, the same
   * - ``res_data`` from its register
     - setup / hold
     - 3.166 / 3.401 flat, 3.167 / 3.400 model
     - 5.439 / 1.429 flat, 5.439 / 1.428 model
   * - ``res_valid`` from its register
     - setup / hold
     - 2.746 / 4.257 flat, 2.747 / 4.255 model
     - 5.209 / 1.802 flat, 5.210 / 1.800 model

The largest difference is 1.3 ps, on ``res_valid`` at the slow corner.

Power by phase of the workload (``make power-phases`` on run 24's build, sign-off's power check on each
phase's window, typical corner, runs/power_phases_1.1.txt; run 22's build gave the same), in mW: idle 5.8, fold 98.8, drain 13.7,
sweep 69.4, read-back 39.5, against 8.7, 113.3, 18.4, 88.9 and 45.9 in release 1.0. Size the supply for
the fold. The script's own check that the phases add up to the whole run failed on this build: without
the SRAMs the phases come to 3,185.1 nJ against the whole run's 3,219.1 nJ, 1.06% apart against its 1%
bound. The registers' internal energy accounts for it (16.23 mW weighted over the phases against 16.62 mW
for the whole run), while every kind's switching energy adds up exactly: a register's internal power is
conditioned on its pin states, whose probability over a window is not its share of the whole run's. In
release 1.0 the registers were 2% short as well, which the larger clock share then hid. The phase
figures carry an error of that order.

Release 1.0
~~~~~~~~~~~

The figures below come from run 11, the first release run, and sign-off of its build, which passed with
no open item. Run 12, ``make signoff`` in one command from a clean checkout of ``v1.0``, ended with
``SIGNOFF PASS`` and gave the same figures and the same views (the records of both runs are in runs/).
Timing is in ``func`` mode unless noted.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 2
     - ``clk``
     - 706
   * - 3
     - ``clk``
     - 698
   * - 4 to 6
     - ``clk``
     - 704
   * - 7
     - ``clk``
     - 703
   * - 8
     - ``ring_clk``
     - 559

.. list-table:: Timing by corner, in ns
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - slow, 1.08 V, 125 C
     - +0.079
     - +0.181
   * - typical, 1.20 V, 25 C
     - +1.338
     - +0.096
   * - fast, 1.32 V, -40 C
     - +2.007
     - +0.026

In ``shift`` mode the slow corner has +4.628 ns of setup and the fast corner +0.026 ns of hold.

The mean clock latency of the registers on ``clk`` is 2.810 ns at the slow corner and 1.248 ns at the fast
corner, and the registers on port paths lie within 0.247 ns of it. On ``ring_clk`` the mean latency is
1.506 ns at the slow corner. Port budgets count from that mean arrival, so your chip-level timing should
use it as the block's clock insertion delay. The banks are clocked from an early branch 1.457 ns ahead of
the mean register at the slow corner (0.678 ns at the fast corner), which covers their 1.03 ns input
hold.

Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-check`` times the port paths below twice at each corner, once on the final database with that
corner's SPEF and once on that corner's Liberty model, with the same plain constraints: clocks at their
ports with no latency, zero input and output delays, no driving cell, derate or uncertainty, and 20 fF on
each output. With a zero input delay the setup slack is the period less the model's setup arc, so it
exceeds the period by the clock insertion delay, and the hold slack is minus the hold arc. For outputs the
setup slack is the period less the clock-to-output delay. Slack in ns, run 11:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slow, flat
     - Slow, model
     - Fast, flat
     - Fast, model
   * - ``res_addr`` to its register
     - setup / hold
     - 8.166 / -1.883
     - 8.166 / -1.883
     - 7.594 / -0.880
     - 7.594 / -0.880
   * - ``s_axis_tdata`` to its register
     - setup / hold
     - 7.936 / -1.548
     - 7.936 / -1.548
     - 7.549 / -0.730
     - 7.549 / -0.730
   * - ``sfd_sync`` to its register
     - setup / hold
     - 7.097 / -1.395
     - 7.097 / -1.395
     - 7.204 / -0.684
     - 7.204 / -0.684
   * - ``ring_in`` to its register (``ring_clk``, 40 ns)
     - setup / hold
     - 40.655 / -0.764
     - 40.655 / -0.764
     - 40.312 / -0.349
     - 40.312 / -0.349
   * - ``res_data`` from its register
     - setup / hold
     - 3.802 / 2.860
     - 3.803 / 2.859
     - 5.640 / 1.253
     - 5.641 / 1.253

The largest difference is 1.3 ps, on ``res_data`` at the slow corner, where the model's clock-to-output
table is interpolated at the 20 fF load. The input arcs agree to 0.1 ps because the model was written from
the same database, SPEF and corner. The negative hold slacks are not misses: they say that an input must
stay stable for 1.883 ns (slow) after the clock edge at the ``clk`` port, because the block's clock arrives
that much later at its registers. The chip constraints in ``nakara_cir_func.sdc`` count from the mean
register arrival instead. The SRAM timing in both models comes from the kit's slow and fast Liberty views
of the macro, so no figure here rests on a typical-only or abstract SRAM model.

Checking the block
------------------

``make own-checks`` runs the project's own checks on the final database and its views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it checks
   * - ``scripts/scan_shift.sh``
     - Shifts a random pattern through every chain of the netlist in Verilator and compares each
       ``scan_out`` bit with the bit that entered its chain one chain length earlier
   * - ``scripts/clock_report.tcl``
     - Clock arrival at the registers on port paths against the mean register, and at the SRAM clock
       pins, at both corners
   * - ``scripts/check_pin_order.py``
     - Every LEF pin against the pin order, by edge, layer, span and order
   * - ``scripts/final_report.tcl``
     - Worst setup and hold slack of the four path groups at both corners
   * - ``scripts/correlate.tcl``
     - The 20 worst endpoints at the slow corner, timed with sign-off's SPEF and with the views' SPEF,
       which must agree within 5% of each path's delay
   * - ``scripts/model_check.tcl``
     - Port paths of each timing model against the flat timing of the final database with the same
       corner's SPEF, one corner and side a session, within 0.020 ns
   * - ``scripts/check_floorplan.tcl``
     - Utilization outside the keep-out, keep-out, pins, macros, scan flops and supply layers
   * - ``scripts/check_keepout_gds.py``
     - No shape of any layer of the final GDS inside the keep-out

``make signoff-full`` builds the block to GDS, runs sign-off and then the own checks.
