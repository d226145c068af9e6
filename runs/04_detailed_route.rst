Run 04: detailed route
======================

This run continued run 03 in ``build/flow`` with ``make flow-route`` (eight threads), from the globally
routed database with no overflow and setup within 0.14 ns of met. Its floorplan and clock-tree stages ran
before commit ``43d0db0``, which renamed the nets of the shared tie cells and of the bank clock branch, so
its netlist still gives those nets the names of their own cells. Sign-off's Verilog readers refuse that
(``Failed to detect width for identifier \_89020__share907``), so this database serves the routing
figures only, and the next run must start from the floorplan.

The router converged in five passes and 37 minutes::

    [INFO DRT-0199]   Number of violations = 14386.
    [INFO DRT-0199]   Number of violations = 2820.
    [INFO DRT-0199]   Number of violations = 2266.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3564858 um.
    Total number of vias = 354050.
    [INFO GRT-0012] Found 10 antenna violations.
    [INFO GRT-0015] Inserted 12 diodes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire length (um)
   * - Metal2
     - 768,231
   * - Metal3
     - 1,154,380
   * - Metal4
     - 659,466
   * - Metal5
     - 982,779

No signal uses Metal1, TopMetal1 or TopMetal2. The antenna repair after detailed routing added 12 diodes
and routed again.

Not checked in this run: timing with extracted parasitics, fill, the GDS, DRC, LVS, IR drop and the views.
