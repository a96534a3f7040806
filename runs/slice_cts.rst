Slice clock tree and global route
=================================

The first clock tree of the slice was the flow's stock one (run
slice-cts-0, in a copy of the placed slice). The SDC sets the port budgets
with ``at_mean_arrival``, which before the tree refers to the ideal clock,
and the stock flow repairs timing without reading the SDC again. Every
register behind an input port then missed hold by about the tree's
insertion delay, and repair could not close it::

    [INFO RSZ-0046] Found 4576 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -330.568 | -673153.812 | cfg/cfg_rsp_rdata[21]$_SDFF_PP0_/SI
    [WARNING RSZ-0066] Unable to repair all hold violations.

The project's tree (run slice-cts-1) takes the eight SRAM clock gates off
``core_clk`` before the tree is built, so that the tree builder does not
give them a macro tree of their own, and taps them from the register tree
afterwards, with a buffer at each SRAM clock pin. The clock wire is
estimated on M5 (``set_wire_rc -clock -layer M5``) and routed on M4 to M6,
with BUFx12 leaves in clusters of 20 sinks within 25 um. The hook after the
tree sets ``clock_tree_built``, reads the SDC again and repairs setup and
hold at both corners, hold with a 10 ps margin for the top's flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clock
     - stock tree (slice-cts-0)
     - project tree at global route (slice-cts-1)
   * - setup WNS, SS / FF
     - +132.7 ps
     - -102.8 ps (``scan_out[1]``)
     - +103.6 / +267.3 ps
   * - hold WNS, SS / FF
     - +33.6 ps
     - -330.6 ps on 4,576 endpoints
     - +31.4 / +9.2 ps
   * - standard cells, SLVT
     - 26,814, 33.5%
     - 28,258, 32.5%
     - 27,509, 32.7%
   * - register clock latency at SS
     -
     -
     - 204.8 to 218.9 ps (14.1 ps spread)
   * - worst clock pin slew, SS / typical
     -
     -
     - 56.7 / 48.4 ps (limit 60 at typical)
   * - hold buffers
     -
     -
     - 476
   * - global route overflow
     -
     - 0
     - 0 (16.6% of resources)

Detailed routing then stopped on a router error at the lane 0 table SRAM::

    [ERROR DRT-0255] Maze Route cannot find path of net lanes\[0\].table_mem/ram_data\[60\] ...

The table SRAMs stood on the core edge at y 0.540 um, which put their 24 nm
M4 pins 12 nm off the M4 tracks (y = 0.012 + 0.048k um), and the router
reported every one of their 139 pins with no track through its centre
(DRT-0419). The same error came up on the stock-tree database, so the tree
is not the cause. With the two table SRAMs moved up 36 nm in a scratch copy,
the route converged to 0 violations in 13 minutes, with setup at +130.1 ps
and hold at +27.6 ps (SS) and +6.3 ps (FF) after extraction. That scratch
route skipped the repair after global route, so five ``scan_en`` pins
missed their slew limit there. The floorplan now moves every SRAM up to the
next position where its M4 pins lie on the tracks.

Runs slice-cts-0 and slice-cts-1 used the flow on commit 95a9b87's RTL in
build folders of their own, before the hooks were committed in 6e2c9e9.

Detailed route
--------------

Run slice-route-1 took the slice from synthesis to detailed route with
``make slice-route`` on commit c441534, in which the table SRAMs stand at
y 0.576 um with their pins on the M4 tracks. Detailed route converged::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Elapsed time: 15:04.53[h:]min:sec. ... Peak memory: 11209000KB.

.. list-table::
   :header-rows: 1

   * - figure, func mode, from ``route_slow_fast.rpt``
     - SS
     - FF
   * - setup WNS / TNS
     - +111.0 ps / 0
     - +268.0 ps / 0
   * - hold WNS / TNS
     - +26.6 ps / 0
     - +7.2 ps / 0
   * - register clock latency, late (SS) or early (FF)
     - 169.0 to 189.1 ps
     - 87.0 to 100.2 ps
   * - worst clock pin slew
     - 45.2 ps
     -

The route has 27,560 standard cells, 535 hold buffers and 32.7% SLVT. The
report's utilization of 97.3% counts the fill cells. These figures are the
flow's own, before sign-off's extraction, and no sign-off check has run on
the routed slice yet; hold at FF is 7.2 ps, within the 10 ps margin that
the flow was asked for, so the margin is not held everywhere.
