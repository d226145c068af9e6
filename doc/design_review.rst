Design review
=============

The Nakara-CIR implementation plan was reviewed against the customer's requirements before design work, and
a second review later worked four more cases through it. Every finding below held for the plan, and
the specification and the interface specification contain its fix. Bench runs are named as in the verification plan
of the specification. Later work that changes the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At full rate with ``sfd_found`` in symbol 40 of 128, the sweep began while the last words were still in
       the rotator, so the fold and the correlator drove port A at once.
     - serious
     - Drain state. The sweep starts only after the fold's last write, and each port has one requester.
     - Ownership assertions in every run, ``full_rate``
   * - R2
     - ``sfd_sync`` in a sweep let a new fold overwrite the lower half under the correlator, and a lone
       ``sfd_found`` in idle or done swept stale memory.
     - serious
     - Strobe table. ``sfd_sync`` in a sweep is ignored and flagged, and ``sfd_found`` counts only in
       accumulate, drain and wait.
     - ``strobes``
   * - R3
     - ``ring_rst_n`` between the request and its capture cleared the hold register, and a second load one
       ring cycle later was lost or mixed in.
     - serious
     - The hold register has no reset and is frozen while a request is pending. Loads then are refused.
     - ``ring``
   * - R4
     - After ``rst_n`` alone the active configuration stayed at reset values, because nothing sent the
       loaded values again.
     - serious
     - The ``clk`` side asks for the hold register after reset. Configuration valid is in the status word.
     - ``clk_reset``
   * - R5
     - With 0.39 to 0.42 mm\ :sup:`2` of cells the die is about 1.83 mm wide, and the planned north double
       row ran 27 to 38 um into the keep-out.
     - serious
     - North row abutted and flush west, clear of the keep-out down to a 1,828 um core. Die size from 46% at
       the first synthesis.
     - Run 02 (placed floorplan), own floorplan check in CI
   * - R6
     - Two double rows forced about 290 nets through a 60 um gap with about 250 tracks on Metal2 and Metal4.
     - serious
     - Three macro rows with every pin edge facing an open band, a 200 um center gap and a central permute.
     - Run 02 (global route, no overflow)
   * - M1
     - The size estimate summed to 23,200 cells at G = 4, not 25,000.
     - minor
     - Corrected.
     - Size table of the specification, first synthesis
   * - M2
     - Choosing G from the cell count reads like adding logic to reach a size.
     - minor
     - None needed. G is the requirements' own parameter, every value is full function, and a count still
       off 33,000 corrects the planned size.
     - Run 01 (first synthesis)
   * - M3
     - The SRAM hold figures were those of the address pins, and the count of switching inputs was 1,700
       instead of about 420.
     - minor
     - Corrected. The clock advance or hold repair is sized from 1.03 ns.
     - Sign-off hold at both corners
   * - M4
     - Scan, clock tree and repair add 26 to 33% of area, not 15 to 25%.
     - minor
     - Corrected.
     - Run 02 (placed floorplan)
   * - M5
     - Clock and reset pins in the middle of the south edge fell on the south macro row.
     - minor
     - South-edge pins sit east of the south row.
     - Own floorplan check in CI
   * - M6
     - Sign-off's utilization counts the whole core, so the 46% basis was ambiguous.
     - minor
     - The own floorplan check holds 46% over the core outside the keep-out.
     - Own floorplan check in CI
   * - M7
     - Fold saturation can never occur.
     - minor
     - Kept as the requirements ask. The arithmetic in the specification, section Fold, shows that its
       branches cannot be reached.
     - None. The branches carry no coverage exclusion, and coverage counts them as missed.
   * - M8
     - The chip-group bank property fails across the wrap past word 126.
     - minor
     - Stated. Every access is a whole aligned word.
     - ``offsets``, address assertion in every run
   * - M9
     - \|I\| + \|Q\| reaches 65,536.
     - minor
     - 17-bit magnitude.
     - ``saturation``
   * - M10
     - The read-data registers serve three users.
     - minor
     - Their clock gate enable is the OR of all three.
     - ``workload``, ``strobes``
   * - M11
     - Folded symbols of the delimiter corrupt the fold.
     - minor
     - None in the block. The firmware keeps the length within the preamble left after ``sfd_sync``.
     - Firmware rule in the interface specification
   * - M12
     - Offsets 1,016 to 1,023 were undefined.
     - minor
     - Taken modulo 1,016.
     - ``offsets``
   * - M13
     - A rotator shift that rounds 63.5 up wraps to -64.
     - minor
     - The scaling keeps every output within -45 to 45.
     - Model self-test over all inputs and phases
   * - M14
     - A transfer on the release edge of a reset synchronizer was undefined.
     - minor
     - A reset ends at the second edge, and inputs count from the third.
     - ``clk_reset``, ``ring``
   * - M15
     - The frequency update beat must exceed the loop's depth at a beat on every cycle.
     - minor
     - The update takes effect at word 32 of the next symbol, counted in beats.
     - ``freq_loop``, ``full_rate``
   * - M16
     - A ring load during a frame changed the configuration under it.
     - minor
     - A frame copy is taken at the start.
     - ``ring``
   * - M17
     - Clock groups between ``clk`` and ``ring_clk`` would remove the crossing bound.
     - minor
     - ``set_max_delay`` with ``set_false_path -hold``, never clock groups.
     - Sign-off clock-domain crossing check
   * - M18
     - Runs of a few seconds each could exceed 40 s together.
     - minor
     - Every run together stays under 40 s.
     - Sign-off bench check
   * - C1
     - The NCO ran on between frames, so two instances 100 Hz apart drifted half a turn in 5 ms, and a
       restart could inherit the old frame's frequency update.
     - serious
     - Every accepted start zeroes phase, frequency, integrator and symbol sum and discards updates in
       flight.
     - ``freq_loop``
   * - C2
     - Rails, straps and feed points ran through the keep-out and could short the fuse bank at chip
       assembly.
     - serious
     - Fixed in the flow's power grid script, which ends every grid shape at the keep-out boundary. The
       final GDS check for shapes in the corner comes with the routed layout.
     - Own floorplan check in CI
   * - C3
     - ``sfd_sync`` just after ``rst_n`` started a frame with the reset configuration, which later read
       back as valid.
     - serious
     - ``sfd_sync`` is ignored and sets the dropped-frame flag while the configuration is not valid.
     - ``clk_reset``, ``strobes``
   * - C4
     - A load during the refetch after ``rst_n``, or a second load while ``clk`` stayed in reset, was
       refused without trace.
     - serious
     - Sticky load-refused flag in the status word. The firmware loads again when it is set.
     - ``ring``, ``clk_reset``

Results-saturated flag
----------------------

The plan for release 1.2, which adds the results-saturated status bit as a functional ECO on release 1.1's
routed database, was reviewed by working cases through it. Five findings held, and the specification,
the ECO stage and its sign-off configuration contain their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Sixteen clamp detects of eight bits each, masked by the 3-bit shift, cost about ten cells each, so
       the ECO adds several hundred cells, not 40 to 80, and a ``cells_added`` goal set from the first
       estimate would fail.
     - serious
     - The estimate is the patched copy's synthesis against release 1.1's, and the goal is twice that
       estimate.
     - Sign-off's ``cells_added`` goal of ``nakara_cir_eco``
   * - E2
     - The cone reads ``select_sum_i`` and ``select_sum_q`` bits 15 to 22 and ``select_shift``, which start
       the correlator group's worst paths. About 224 new pins there, and a repair that resizes release 1.1
       cells, would break setup or move release 1.1 cells.
     - serious
     - Each tapped net gains one pin, a new buffer beside its register. Release 1.1's cells keep their
       sizes and places, and the repairs work on new nets only.
     - Sign-off's ``frozen`` placement and ``cells_moved`` goal; correlator group at the slow corner
   * - E3
     - Copying the whole fan-in cone of the register that drives status bit 164 duplicates an unpermute bit
       across the macro rows and leaves its release 1.1 driver dead.
     - serious
     - The release 1.1 driver stays, and new gates beside the output register OR in the status term,
       which equals the patched multiplexer because the bit is 0 in release 1.1. Three cells are needed
       for the term and the OR.
     - Sign-off's equivalence check of ``nakara_cir_eco``; unpermute-to-port group
   * - E4
     - The scan shift simulation compares each chain with the flow's chain report, so the chain with the
       new flop fails it.
     - minor
     - The ECO stage writes its own chain report, and the ECO level's own checks run on its netlist and
       that report.
     - Scan shift simulation of the ECO netlist, every chain
   * - E5
     - The model knows beats, not cycles, so it cannot give the edge at which the flag rises in mid-sweep,
       and idle rows of the last pass repeat written words, so no idle-row case can be built.
     - minor
     - The bit reads 0 until ``res_done`` rises, like the peak's fields, and the model computes it from the
       results. The idle-row case is dropped, and the mutant that qualifies the flag with
       ``select_active`` is listed as not catchable.
     - ``flag_clamp``, ``flag_full_scale``, ``flag_resets``, ``flag_long``; the flag mutant test
