Top placement: end of scan chain 17
===================================

Run ci-1 placed the top with one failing path, from the last flop of scan
chain 17 to its output pin::

    u_formatter.channel_data[1][127]$_DFF_P_/QN (dds_top) scan_out[17] (output)  -34.85

The stitcher shares a clock's flops between its chains by x and walks each
part in an even number of vertical strips, so that a chain ends near the
edge of its pins in y. That suits the slice, whose pins are on its south
edge. The top's scan pins are on the west edge, so chain 17, which took the
eastern half of the core flops, ended in the formatter at the notch corner,
about 250 um from ``scan_out[17]``, and the wire missed the 40% output
budget of the func mode.

The stitcher now takes the strip direction from the edge of the chain's
pins: pins on the west or east edge give horizontal strips and a split of
the flops by y, so every top chain ends near the west edge. The slice's
chains are unchanged. Run top-place-2 repeated the top's placement in the
ci-1 clone with only this script changed.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk setup WNS
     - setup TNS
     - top cells
     - floorplan check
   * - ci-1
     - -34.9 ps
     - -34.9 ps
     - 11,107
     - 96 items pass
   * - top-place-2
     - +106.1 ps
     - 0
     - 11,122
     - 96 items pass
