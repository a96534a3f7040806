Lane multipliers
================

The lane's first RTL wrote each product with ``*`` and left the mapping to
Yosys. A trial synthesis of the slice (RVT cells at SS, wire load ignored,
ideal clocks, no uncertainty or derate) put the two register stages of
each multiply at 1.1 to 1.35 ns, against the 888.89 ps period. The
generated array multiplier ends in a ripple of full adders, and the stage
boundary that the RTL gave fell in the middle of it.

Each multiply is now written as radix-4 Booth partial products
(``dds_booth_rows``) and a 3:2 carry-save reduction (``dds_carry_save_tree``)
in one stage, and the carry-propagate add of the two rows in the next.
The same trial then gave +110 to +175 ps on those stages. The two loops
that the plan names were left with the least margin in that trial:
+37 ps on the phase step and +44 ps on the partial-sum accumulate, before
Vt swapping.

.. list-table::
   :header-rows: 1

   * - lane multiplier stages
     - worst stage delay or slack
   * - inferred array multipliers
     - 1.1 to 1.35 ns of logic
   * - Booth rows and reduction, then add
     - +110 to +175 ps slack

The trial ran a scratch Yosys and OpenSTA script outside the flow, on RTL
before it was first committed. The placed figures of the committed design
are in the run table.
