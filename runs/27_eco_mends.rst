Run 27: the mends in the ECO, on a development build
=====================================================

Run 27 adds the frame-control and ring mends to the ECO of release 1.2 and tries it on a development
build. Release 1.1 was rebuilt from commit ``050a813`` in a clone of its own with ``make flow-synth
flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco``, and the ECO stages then ran there from
later commits. It is not the release run.

The mends are in ``eco/rtl.patch``. In ``cir_control`` the drain-to-sweep and wait-to-sweep transitions read
``found_recorded || sfd_found``, and in ``cir_ring`` every use of ``ring_load`` reads ``ring_load &&
ring_rst_n`` (the ring's synchronized reset). The insertion stage sources ``eco/eco_mend.tcl``, which
follows each load of ``found_recorded`` through buffers and inverters to the registers that it reaches,
moves the loads that reach only the state logic (the state register, ``sweep_start``, ``res_done``) to a new
``sg13g2_or2_1`` or, on an inverted branch, ``sg13g2_nor2_1`` of ``found_recorded`` and ``sfd_found``, and
keeps those that reach the record's own input or the stop rule in ``u_fold_path``. ``ring_load``'s input
buffer drives a new ``sg13g2_and2_1`` with the nearest branch of ``ring_rst_sync_n``, which takes all of its
former loads. From the stage's report::

    found_recorded: _85472_/A2 polarity 1 moved, reaches {u_control.state[5]$_DFF_PN0_} _90799_ _90800_ {u_control.sweep_start$_DFF_PN0_} {u_control.res_done$_DFF_PN0_}
    found_recorded: _87690_/B1 kept, reaches {u_control.found_recorded$_DFFE_PN0P_}
    found_recorded: _86255_/B1 kept, reaches {u_fold_path.u_input.word_frame_last$_DFF_P_} {u_fold_path.u_input.accum_end$_DFF_PN0_} ...
    found_now: 3 pins of polarity 1 on eco_found_now_net, inputs found_recorded and eco_found_strobe_net, at (1589.0, 292.9) um
    found_now: 2 pins of polarity 0 on eco_found_now_n_net, inputs found_recorded and eco_found_strobe_net, at (1586.3, 287.3) um
    load_seen: 2 loads of net10 on eco_load_seen_net, reset branch net17015, at (1830.6, 134.2) um

The copy's synthesis gave 575 cells more than release 1.1's, where the flag alone gave 539, so the
``cells_added`` goal is now 1,150. The two flows' synthesis also merge different equal registers of
``u_fold_path.u_input.previous_data``, which the equivalence check takes as merged registers.

Three tries
-----------

Each try ran the ECO stages to GDS and sign-off of ``nakara_cir_eco``.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Setup WNS slow
     - Worst path
   * - 1
     - the mends, the drive repair as in run 26
     - -0.436 ns
     - ``u_correlator.select_shift[2]`` to ``u_correlator.u_saturation.saturated``
   * - 2
     - drive repair also on new nets with over 0.5 ns of slew (repair stage again on try 1's routed
       database)
     - -0.024 ns
     - ``sfd_found`` to ``u_control.res_done``
   * - 3
     - a strong buffer on ``sfd_found``'s branch (whole ECO stage again)
     - +0.085 ns
     - met

In try 1 the flag's path through the shift mask took 1.196 ns in one fanout buffer, an ``sg13g2_buf_1``
that drove 295 fF with 1.52 ns of slew. That is inside the slew limit and its margin, so the drive repair
of run 26 left the net alone. The shift mask's cone differs from run 26's because the copy's synthesis
changed with the mends. The drive repair now also buffers every new net whose slowest pin sees more than
0.5 ns of slew (six nets in try 3, among them ``results_saturated`` at 1.37 ns on its way to the status
gate).

In try 2 the new gates hung on ``net81``, the output of ``sfd_found``'s one-times input buffer ``input81``,
300 um from the pin. The buffer drove 73 fF with 0.47 ns of slew, and the path from the port's 3.6 ns
input budget through the new OR and five release 1.1 gates to ``res_done`` missed by 0.024 ns. A new
``sg13g2_buf_8`` beside ``input81`` now takes all of ``net81``'s loads.

Try 3, from its sign-off log::

    PASS  slack        39 of 39 items passed, 170 s
    PASS  frozen       7 of 7 items passed, 315 s
    PASS  lvs          10 of 10 items passed, 821 s
    PASS  drc          3 of 3 items passed, 889 s
    PASS  gatesim      24 of 24 items passed, 1129 s
    PASS  equiv        6 of 6 items passed, 1137 s
    PASS  rtl          6 of 6 items passed, 1180 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_sweep_cycles=8211 ... power_mw=58.292 period_ns=7.011 setup_slack_ns=0.08454 hold_slack_ns=0.038062
    SIGNOFF FAIL nakara_cir_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` has no row of ``nakara_cir_eco`` yet. Its other figures:
setup +1.382 ns typical and +2.034 ns fast, hold +0.090, +0.076 and +0.038 ns at slow, typical and fast,
``shift`` setup +3.108 ns slow, 775 cells added, none moved, resized or removed, 1,292 nets rerouted. The
equivalence check proved the ECO's netlist against the copy's synthesis with the mends. The own checks of
the ECO level were not run on this build; they ran in the release run.

.. image:: 27_eco_mends.png
   :width: 100%

The new cells and the wires of the new nets of try 3 (``eco/eco_picture.tcl``). The mends' four cells lie
in the south-east, between x = 1,587 and 1,831 um and below y = 295 um, too small to see at this scale.
