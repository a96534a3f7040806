Cell counts at synthesis
========================

The slice was synthesized at each allowed ``LANES`` setting with the flow's
own synthesis step (``make slice-synth LANES=n``, ORFS Yosys with the SS
libraries, LVT, RVT and SLVT, SRAMs as black boxes) on commit 4baf08c.
The counts include the six, three or nine SRAM macros and the clock gates,
before placement buffering.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2, macros included)
     - distance from 27,000 cells
   * - 1
     - 15,494
     - 3,129
     - 11,506
   * - 2
     - 28,540
     - 5,966
     - 1,540
   * - 3
     - 41,870
     - 8,825
     - 14,870

``LANES`` stays at its default of 2, the setting nearest the planned
27,000 cells a slice. The first synthesis of the slice in the flow, on the
RTL before its multipliers were split into Booth reduction and add stages,
gave 27,353 cells at ``LANES`` = 2. The split added about 1,200 cells.

Report lines (``synth_stat.txt``, ``LANES`` = 2)::

    28540  5965.75 cells
    Chip area for top module '\dds_slice': 5965.750460

The top's synthesis in run ci-1 (commit 4baf08c, the slices as hardened
blocks) gave 10,853 cells, of which 8 are the slices: 10,845 top cells
against 14,000 planned, with 2,786 flops that the floorplan step swaps for
scan twins, 46 TAP flops on
asynchronous reset and 439 AND2 cells, most of them clamps. Placement
brought the top to 11,107 cells.
