Top clock tree, route and sign-off
==================================

Stock tree and a trial route
----------------------------

The first top clock tree (run top-cts-1, on the abstract of the routed
slice) let the tree builder put the eight slice clock pins on a macro tree
and the top's 2,607 core registers on a register tree. The registers came
out at a mean of 453 ps at SS and the slice pins at 219 to 326 ps, so the
slices' registers, 145.9 ps behind their pins, were clocked up to 90 ps
before the top's. The hook after the tree now adds delay buffers in front
of each slice pin until the pin plus the slice's own insertion lies within
half a buffer of the top's mean::

    [INFO FLW-0772] slice clock: top registers at 453.0 ps, slice insertion 145.9 ps, slice pins wanted at 307.2 ps
    [INFO FLW-0774] slice clock: u_slice7 pin from 225.6 to 309.1 ps with 3 buffers (registers at 454.9 ps)

In the same run the flow's own mode timed ``scan_en`` at the core period,
and repair chased -589 ps on its 2,800 scan-enable pins. Both enables are
held in every functional mode and change only between patterns, so the
flow's mode now bounds them by the 10 ns shift period, as ``scan_shift``
does.

A trial route of that tree (run top-route-trial, 8 threads) reached 0
router violations in 18.6 minutes and 0 global-route overflow. Its final
report stopped at ``deleteRoutingObstructions``::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The obstructions over the notch belong to the die polygon, so the top's
final-report hook now keeps them. The top's GDS also needs the slice's
GDS (``ADDITIONAL_GDS``).

A sign-off run of the trial layout (with the grid of that time, and
without mutants, coverage, bench and DRC) found these classes:

- Verilog that Yosys could not read, because ``insert_buffer`` had given a
  delay buffer and its net the same name (``slice_clock_delay2770``).
  The nets now have names of their own.
- Slew of 305 ps at ``u_slice0/core_clk``, which shared a 120 um wire
  with slice 2, and 137 ps (limit 60 at typical) at one register that the
  builder had hung on an upper tree net. Every slice pin now gets a BUFx12
  beside it, and every register more than 40 um from its clock driver a
  buffer halfway along the wire.
- Data slew up to 438 ps (limit 320) on long channel nets, so the top
  repairs to 80% of the limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
- ``scan_out[15]`` from slice 7 at -24 ps in ``func``. Outside
  ``scan_shift`` a chain's port carries only its last flop, which nothing
  reads, so those ports keep a tenth of the period there.

Run top-signoff-1
-----------------

The top was built again with those fixes and the grid sized for the bumps
(``make top-cts top-grt`` and the route and final stages, 27 minutes from
synthesis to GDS on 8 threads), and ``signoff run signoff/dds_top.toml
--record`` ran every check on it::

    SIGNOFF FAIL dds_top (not signed off): 23 passed; failed: structure, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause and fix
   * - structure
     - 8 unread inputs: ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``
     - the slave ignores them, as the interface specification states;
       listed under ``[[allow]]``
   * - routing, lvs
     - one short, VDD to VDD_SW on M6 at (267.3, 124.7) um
     - the top's own M5 and M6 straps reached 0.4 um into slice 5 and
       touched its M6 pins; the grid script now cuts them back to the
       switched slices' edges
   * - slack
     - hold at FF -12.7 ps, 53 endpoints, shift paths (``SI``) in the
       formatter
     - the flow repairs hold to 10 ps on its own estimate, which read
       about 22 ps better than the extraction; the ECO stage repairs hold
       on the routed database from the extracted parasitics
   * - electrical
     - slew up to 430 ps on six pins at SS, at buffers that repair had
       put 113 um apart
     - the ECO stage repairs slew from the extracted parasitics
   * - clocks
     - port registers up to 65.5 ps from the mean arrival (limit 44.4), 44
       of 173, the link registers of the formatter the latest
     - open; the register tree spreads 120 ps over the L

Figures of top-signoff-1: setup WNS +13.7 ps at SS (+209.1 at FF), hold
+18.9 ps at SS and -12.7 ps at FF, IR drop 9.3 mV (1.33% of 0.7 V, limit
1.9%) on the worst net, 191.7 mW at the workload of which 184.7 mW in the
slices, 0 router violations, DRC clean on 274 of 1,368 windows (161,554
markers in 17 rules that stock blocks break too), bench, gatesim, rtl,
equivalence, crossings, mutants, coverage and levels passed.

ECO attempt and a larger hold margin
------------------------------------

An ECO on the routed top of run top-route-5 (the grid fix in place)
repaired slew and hold from the database's own extraction: 31 slew
violations with 22 buffers, and 100 hold endpoints at a 5 ps margin with
101 hold buffers, which with legalizing moved 463 cells and left 701 nets
to route again. Locking the unchanged cells around legalizing left 121 of
the new cells unplaced (DPL-0036). Without the lock, the incremental
global route and detailed route that followed did not keep the untouched
wiring, and the router stopped::

    Completing 100% with 401243 violations.
    Error: checkConnectivity break, net net4258
    Error: eco.tcl, 85 DRT-0206

The ECO stage was therefore taken out of the flow, and the hold and slew
misses stay open. A rebuild of the top with a hold margin of 30 ps in
place of 10 (run top-cts-6) ran out of repair buffers at the clock tree::

    [INFO RSZ-0032] Inserted 4464 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

so the margin stays at 10 ps.

Run top-signoff-2
-----------------

The top of run top-route-5, with the grid cut back from the switched
slices, passed routing and LVS. ``signoff run signoff/dds_top.toml
--record``::

    SIGNOFF FAIL dds_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func, func_swoff, mbist
     - +16.5 ps
     - +146.3 ps
     - +211.4 ps
   * - setup WNS, scan_shift
     - +1,962.5 ps
     - +2,040.0 ps
     - +2,085.8 ps
   * - hold WNS, every mode
     - +18.9 ps
     - +8.0 ps
     - -11.9 ps (54 endpoints)
   * - port registers from the mean arrival (limit 44.4 ps)
     - 65.6 ps
     - 61.7 ps
     - 59.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - TNS at SS
     - 0
   * - static IR at the workload, bumps as sources (limit 1.9%)
     - VDD 5.94 mV (0.85%), VDD_SW 9.30 mV (1.33%), VSS 6.46 mV (0.92%)
   * - static IR on VDD with VDD_SW off (``make ir-swoff``, run ir-swoff-1)
     - 5.94 mV (0.85%), with slices 0 to 3 at 23.08 mW each and the top's
       cells at 7.05 mW from the sign-off power
   * - power at the workload (typical)
     - 191.7 mW, of which 184.7 mW in the slices
   * - router violations, DRC (judged rules), LVS shorts and opens
     - 0, 0 (on 274 of 1,368 windows), 0
   * - global route overflow (run top-route-5)
     - 0
   * - placed cells, SLVT
     - 12,877, 10.4%
   * - clock latency, skew, slew (typical)
     - 412.9 ps, 154.9 ps, 31.3 ps

The database of top-signoff-2 was built once more in place by make, after
its folder had been renamed, since the stage stamps hold the folder's
name. The rebuilt ``6_final.odb`` equals the signed one byte for byte.
The GDS differs in its bytes, and its content was not compared.

With the three misses in ``signoff/pending``, a run of the checks slack,
clocks and electrical on the same layout (run pending-check, ``--only``
into its own folder) read OPEN on all three, so a whole run now ends in
SIGNOFF OPEN.
