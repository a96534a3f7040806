ci-1: both levels placed from a clean clone
===========================================

The CI script ran on a fresh clone of commit 4baf08c with an empty home
folder and its own build folder, in 22 minutes 53 seconds on 15 cores.
``make top-report`` and ``make top-grt`` then ran in the same clone.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - cells after placement
     - 26,814 and 6 SRAMs
     - 11,107 and 8 slices
   * - SLVT share
     - 33.5%
     - 11.9%
   * - utilization
     - 53.1% of 11,548 um2
     - 81.3% of the L's 118,429 um2 core, slices included
   * - core_clk setup WNS / TNS
     - +132.7 ps / 0
     - -34.9 ps / -34.9 ps
   * - hold WNS
     - +33.6 ps
     - not reported at placement
   * - global route overflow
     - not run
     - 0 (8.63% of resources, M7 0.15%)
   * - early sign-off
     - lock, placement, constrained, exceptions, sdc pass
     - lock, placement, constrained, exceptions, sdc pass
   * - floorplan check
     - 31 items pass
     - 96 items pass, and the test's four bad inputs fail

Slice, from ``placed_timing.rpt``::

    setup WNS                         132.7 ps
    setup TNS                           0.0 ps
    hold WNS                           33.6 ps
    standard cells                    26814
    SLVT share                         33.5 %
    utilization                        53.1 %

The slice's worst paths are in the lane interpolation, from
``lanes[0].lane/fraction_2`` to the ``cosine_sum_3`` and ``cosine_carry_3``
registers of the Booth reduction.

Top, from ``placed_timing.rpt`` and the global route log::

    core_clk setup WNS                -34.9 ps (-3.9% of 888.89 ps)
    setup TNS                         -34.9 ps
    u_formatter.channel_data[1][127]$_DFF_P_/QN (dds_top) scan_out[17] (output)  -34.85
    Total          3772778        325506            8.63%             0 /  0 /  0

The one failing top path is the last flop of scan chain 17, which the
stitcher took from the formatter at the notch corner, to its pin on the
west edge, about 250 um away, under the func mode's 40% budget on scan
outputs. The stitcher orders flops by location but does not yet end a
chain near its output pin. The fabric reset path that showed -968 ps in
the trial placement is gone: its crossing into the core half is now
bounded by one fabric period, since the pin already carries the AHB budget.

The timing repair that ORFS runs after global route was stopped. The clock
tree in that run is the stock one, without the project's settings, and the
repair chased slack of about -18.9 ns at the slices' scan outputs, which
means nothing before the tree is designed. ``make top-grt`` now skips it.

Mutants
-------

The slice passed its bars (28 of 30 over all modules, 18 of 20 in control
logic) and the top did not (22 of 30 and 14 of 20). The survivors and the
tests that answered them are in the record of the mutants.

Not run
-------

Clock trees, detailed routing, GDS, parasitic extraction, IR, gate-level
simulation, equivalence and the full sign-off run at either level.

Run ci-2 repeated the CI script on a clean clone of commit c4c7a28, with
the new scan stitcher and the mutant tests, in 21 minutes 20 seconds. The
slice's figures were the same. The top placed at +106.1 ps with TNS 0 and
11,122 cells, mutants passed at both levels, and the early sign-off and the
floorplan check passed as before.

Run ci-3 repeated it on commit c441534, with the SRAMs moved onto the M4
tracks, in 23 minutes 47 seconds. The slice placed at +141.3 ps setup and
+33.8 ps hold with 26,811 cells. The top, placed against the new slice
abstract, read +39.4 ps on core_clk with TNS 0. Coverage, mutants, the
early sign-off and the floorplan check passed at both levels.
