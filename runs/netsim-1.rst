netsim-1: scan shift and four-state reset on the placed netlists
================================================================

The two netlist simulations ran in Icarus on netlists written from the
placed databases of both levels (``make scan-sim reset-xsim`` and their
bad-input tests), with the kit's cell models and the project's SRAM
models. The final netlists do not exist yet, so these runs stand in until
they do.

Scan shift, with slices 4 to 7 clamped and in group reset before
``scan_mode`` rises, a 10 ns shift clock and the pattern 0011 eight times,
a single one and zeros:

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - inverted
     - result
   * - 0 to 15 (slices)
     - 1604
     - no
     - pattern seen after exactly the length
   * - 16
     - 1303
     - yes
     - pattern seen
   * - 17
     - 1304
     - no
     - pattern seen
   * - 18 (fabric)
     - 177
     - yes
     - pattern seen

Before the shift the bench read ``POWER 00000003, scan_out[15:8]
00000000``, so the clamps were closed, and the chains through slices 4 to
7 passed once ``scan_mode`` opened them.

Four-state reset, with ``test_clk`` held at 0 and ``test_trst_n`` low
throughout, ``core_rst_n`` low for 45 core cycles and ``fabric_rst_n`` for
4 fabric cycles: all 84 probes (the control outputs, the BIST select nets
and nine strobes at each slice) were known from 3 core cycles after the
later release, for 500 core cycles with three AHB reads. The run ended
``XSIM PASS``.

Each script failed on its bad input: a chain 17 cut at its middle flop
gave ``FAIL: chain 17 length 1304: 17 bits wrong`` with the other 18
chains passing, and an AHB slave state flop with an unknown D gave
``FAIL: ahb_hresp unknown``.

VDD_SW is not modelled, so every slice simulates as powered. The top's
placed database was older than the slice's, against an earlier slice
abstract with the same ports.
