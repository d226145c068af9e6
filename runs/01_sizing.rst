Run 01: first synthesis and the choice of LAG_ROWS
==================================================

The first full-size synthesis ran the whole RTL through the project's flow (``make flow-synth``, ABC area
script, ABC buffers removed before counting) with the SRAMs as black boxes. The RTL was the working tree
that was committed as ``dd4456a``, first with ``LAG_ROWS`` = 4 and then with 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LAG_ROWS`` = 4
     - ``LAG_ROWS`` = 2
   * - Logic cells (no ABC buffers, no tie cells)
     - 47,397
     - 39,243
   * - Flip-flops
     - 6,424
     - 5,688
   * - Cell area with scan flops
     - 0.801 mm2
     - 0.690 mm2
   * - Die from 46% over the core less the keep-out
     - 2155.68 x 1727.46 um
     - 2078.88 x 1663.20 um

The synthesis report's own lines for the second build::

    Synthesized nakara_cir, ABC buffers removed
    cells 40070
    flops 5688
    cell_area_um2 594709.5
    scan_cell_area_um2 677272.0
    macro_area_um2 770133.0

Every value of ``LAG_ROWS`` from 2 to 6 is full function, and the plan sets it to the value whose count
comes nearest 33,000. That is 2, which sweeps in 8,212 cycles (57.6 us), inside the firmware's 100 us and
the specification's limit of 14,262 cycles. The count is still about 21% over 33,000. As the plan asks, the
planned size was corrected to about 40,000 cells and nothing was added or removed to reach a number.

The main causes of the difference were read from a per-module synthesis of the RTL (Yosys ``abc -D 7011``,
a different script, so the numbers are lower): a rotator lane is about 1,050 cells against the estimate's
600, and a lag row about 3,400 against 2,600. The correlator's own control and write-out (4,900) and the
peak (2,600) were not in the estimate.

Not checked in this run: timing, which needs placement (run 02).
