Top placement spread in closing-9
=================================

Closing-9 laid out the memory BIST mend with release 1.1's flow files, and
the top's routed wire grew from 177,226 to 221,123 um, the clock-pin slew
at TT from 32.7 to 55.6 ps, and two clock tree targets broke: a flat
insertion of 355.8 ps at SS (limit 355.6) and slice 3 27.2 ps from the
top registers on its edge at SS (limit 20).

Cause
-----

The growth was already in the placement. Closing-9's detailed placement
ended at 193,519 um of HPWL, and release 1.1's RTL (commit 249c0dc) placed
with the same flow files at 152,533 um (run place-r11). The routed wire
is only 6% above the HPWL, so routing added no detour.

Both placements run the placer's routability mode. Its congestion estimate
counts the slices' own routing against the top, reads over a third of
the tiles as overflowed whatever the placer does, and never reaches its
target. It ends by putting every cell back at the snapshot of least
congestion, and the placer then goes on. In closing-9 the snapshot was
that of the first routability pass, and after the second timing-driven
repair (iteration 536) the last iterations spread the cells by a third in
HPWL before the overflow target stopped them::

      530 |   0.2092 |  1.402109e+05 |   -2.01% |  1.76e-06 |
      540 |   0.1685 |  1.403138e+05 |   +0.07% |  2.59e-06 |
      550 |   0.1353 |  1.605353e+05 |  +14.41% |  3.81e-06 |
      557 |   0.0954 |  1.870126e+05 |          |  5.19e-06 |

Release 1.1's RTL went through the same steps with a rise of 3.5% at the
end (1.367e5 to 1.439e5). The spread moved the west strip's logic, which
stood mostly between y 100 and 250 um, over the whole height of the edge
(cells with x under 20 um, by band of y):

.. list-table:: west strip cells by y (um), detailed placement
   :header-rows: 1

   * - run
     - 0 to 100
     - 100 to 200
     - 200 to 300
     - over 300
   * - place-r11 (release 1.1's RTL)
     - 106
     - 1,899
     - 587
     - 0
   * - closing-9
     - 1,179
     - 1,944
     - 676
     - 51

The registers of the host executor and the configuration bus then stood
up to 317 um high in the west strip. The tree stage grouped them with the
upper channel's registers in region upper4, 143 registers over 94 by
80 um, whose tree root drove 172.6 um of wire and whose leaf net
``clknet_4_5__leaf_clock_region_tap_upper4_out`` drove 66.9 um to 13
registers. That gave the worst clock pin of the top
(``u_host_executor.issue_wdata[31]``, 55.6 ps at TT) and spread upper4's
arrivals from 287 to 330 ps at SS on sign-off's extraction. Upper4, the
latest point before balancing, became the target of the balance, and slice
3, which shares its edge, came out 27.2 ps from it, while every other
point was delayed to upper4's late registers and slice 2's SRAM clock pins
reached 355.8 ps.

Fix
---

The routability mode is off at the top (``GPL_ROUTABILITY_DRIVEN = 0`` in
``flow/dds_top/config.mk``). The same kick after the second timing-driven
repair still comes, but the placer's divergence check now sees it and
returns to the snapshot of least HPWL, at an overflow of 0.177::

      300 |   0.2072 |  1.431488e+05 |   -0.39% |  1.62e-06 |
      310 |   0.2672 |  1.875289e+05 |  +31.00% |  2.38e-06 |
      320 |   0.1685 |  2.158164e+05 |  +15.08% |  3.48e-06 |
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  305 overflow: 0.177 HPWL: 144411265

Each trial below placed the top from synthesis in a folder of its own with
the Makefile's eight threads, so that the only change is the one named.
Run place-1 repeated closing-9's placement to the micron.

.. list-table:: placement trials (HPWL after detailed placement)
   :header-rows: 1

   * - run
     - RTL
     - change
     - HPWL (um)
     - spare groups
   * - place-1
     - release 1.2
     - none (closing-9 again)
     - 193,519
     - 23
   * - place-2
     - release 1.2
     - routability mode off
     - 150,523
     - 21
   * - place-3
     - release 1.2
     - density 0.70
     - 152,193
     - 22
   * - place-4
     - release 1.2
     - both
     - 150,819
     - 24
   * - place-r11
     - release 1.1
     - none
     - 152,533
     - 21
   * - place-5
     - release 1.1
     - routability mode off
     - 145,379
     - 24

Turning the routability mode off gave the smallest HPWL with either RTL
and kept the west strip's cells between y 100 and 200 um. A density of
0.70 alone left the west strip spread up to y 275 um. Global route of the
new placement had no overflow, with M2 at 13.5% and M7 at 0.3% of their
tracks.

The spare groups followed the placement from 21 to 24, and 24 groups at
the top (264 spares) break the 2% share, as in closing-8. The frame timer,
sequencer, memory BIST and TAP stand together at the west end of the lower
channel, their three groups 17 to 39 um apart in place-2, so they now
share one group in place of three (at 81.1, 120.7 um in closing-10). On
the placements above that takes 19 to 22 groups (place-2 20), each cell
still within 45 um of a group.

Result
------

Closing-10 built the top with both changes (``closing.rst``). Its
placement ended at 150,510 um of HPWL with 20 spare groups and its routed
wire at 176,212 um (closing-9 221,123, closing-7 177,226). Region upper4
holds 39 registers, the worst register clock pin at TT is 24.9 ps
(``u_cfg_bus.return_rdata[12]``), the flat insertion at SS is 346.8 ps
and every slice lies within 15.8 ps of the top registers on its edge at
both corners.

Two figures got worse. The spare check fails on one long-wire buffer
that the tree stage placed after the spares (``wire1964``, 69.3 um from
the nearest spare inverter), and at FF slice 2 arrives 29.4 ps after the
top's port registers (``top_clock_tree.rst``). Both are in
``signoff/pending``.
