ECO on the routed database
==========================

The top's last sign-off run (top-signoff-2) missed hold at FF by 11.9 ps
on 54 scan-in (SI) endpoints in the formatter, and the slew limit of
320 ps on six pins, the worst at 430 ps (``wire2725/A``). The ECO stage
(``make top-eco``, ``make slice-eco``) repairs both on the extracted
parasitics of the routed database 5_route.odb and writes 5_4_eco.odb,
which the finish step then takes in place of its copy of 5_route.odb.
Every run below used copies of both levels' routed databases in
build/eco, on commit 172b153, with 4 threads.

Parasitics
----------

The stage extracts with OpenROAD's ``extract_parasitics`` and the
platform's rcx_patterns.rules, as the flow's final report does, and reads
the SPEF once for each corner. On the routed top this SPEF is the same as
sign-off's FF.spef line for line below its header, and so is the flow's
own 6_final.spef. All 54 failing endpoints had the same hold slack with
either file (mean and largest difference 0.00 ps), and the stage's report
before the ECO gives sign-off's figures in every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - hold TNS FF (ps)
     - slew violations
   * - func
     - +16.5
     - -11.9
     - -251.2
     - 6
   * - mbist
     - +16.5
     - -11.9
     - -251.2
     - 6
   * - scan_shift
     - +1962.5
     - -11.9
     - -251.2
     - 6

Cause of the earlier failures
-----------------------------

The first attempt (run eco-1) failed in two ways. With every unchanged
cell locked, the placer failed on 121 of the 127 new and resized cells,
every hold buffer among them, even within 60 um::

    [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 222 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 121 instances:
    [ERROR DPL-0036] Detailed placement failed.

Without the lock, the placer moved about 335 unchanged cells, and the
router's first pass ended with 401,243 violations before it stopped::

    [INFO FLW-0981] eco: 463 cells new, moved or resized, 701 nets routed again
        Completing 20% with 94306 violations.
        Completing 100% with 401243 violations.
    [ERROR DRT-0206] checkConnectivity error.

The router was not misled by the incremental global route. Scratch routes
of the unchanged top, each with one net's wire destroyed, showed what
breaks the existing wiring:

.. list-table::
   :header-rows: 1

   * - session before ``detailed_route``
     - violations at 20% of the first pass
   * - database as read
     - 12
   * - after ``remove_fillers``
     - 12
   * - after ``global_route -start_incremental`` and ``-end_incremental``
     - 12
   * - after ``extract_parasitics``
     - 97,189

The first attempt extracted the routed database in the session that then
routed it. Once extraction has run, the router no longer takes the
existing wires as routed.

The stage
---------

The stage now runs in sessions of its own. A report session extracts the
database, writes the SPEF and reports one mode, once for each of func,
mbist and scan_shift, before the ECO and again after it. The repair
session reads the SPEF written before it and never extracts. It repairs
in the flow's own mode, which leaves the scan enables free, with the
constraints' 5% OCV derates.

Slew and capacitance are repaired on global-route estimates of every net
(``estimate_parasitics -global_routing``). Repaired on the extracted
parasitics alone, each net that the repair touched lost its parasitics
(EST-0027), so the long channel nets looked mended and kept their slew.
The global-route estimates fall short of the extracted slew on the
channel nets, so the top repairs to a slew margin of 35%. In scratch
sessions through the repair, 30% left ``place2243/Y`` at 337 ps and 45%
inserted 401 buffers, against 111 at 35%. Hold is then repaired to a margin of
5 ps on the extracted parasitics, with ``repair_timing -max_buffer_percent
1``, a cap of 1% of the level's instances (226 at the top, fillers
removed), at which repair_timing stops with an error.

``detailed_placement -incremental`` with a window of 10 by 3 um legalizes
the new and resized cells and moves few others (38 at the top). A window
of 5 by 1 um left 68 cells unplaced and one of 6 by 2 um left seven
(DPL-0036). Every net with a new, resized or moved cell, or with changed
pins, loses its wire, and only those nets are routed again. Untouched
nets keep the guides that their wires were routed on. Once the global
route had given its estimates, the incremental global route rewrote the
guides of untouched nets (1,239 at the top, 4,278 at the slice), and the
stage put them back. Without the estimates (eco-2) it rewrote none.
DRT-1231 did not appear. The stage fails if the router leaves a
violation, or if the repair finds no SPEF from a report before it (seen
once on the slice, FLW-0973).

Results on the top
------------------

Run eco-2 repaired slew on the extracted parasitics alone, with the
flow's slew margin of 20%. Run eco-3 is the stage in its present form,
run before ``ECO_REPAIRS`` was added, with the same repairs. Run eco-4 was
a second round of hold repair alone on eco-3's database. Figures are in
the func mode, extracted after the ECO, and mbist gave the same.
scan_shift differed only in setup (+1962.5 ps before and after).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - eco-2
     - eco-3
     - eco-4
   * - hold WNS FF (ps)
     - -11.9
     - -3.7
     - -4.0
     - -2.9
   * - hold TNS FF (ps)
     - -251.2
     - -4.1
     - -4.0
     - -41.0
   * - hold WNS SS (ps)
     - +18.9
     - +18.9
     - +18.9
     - +18.9
   * - setup WNS SS (ps)
     - +16.5
     - +16.5
     - +16.4
     - +15.6
   * - slew violations (worst, ps)
     - 6 (430)
     - 5 (441)
     - 0
     - 0
   * - capacitance violations
     - 0
     - 0
     - 0
     - 0
   * - cells added (hold buffers)
     -
     - 147 (125)
     - 222 (111)
     - 22 (22)
   * - cells resized, moved
     -
     - 6, 0
     - 19, 38
     - 0, 2
   * - nets routed again
     -
     - 299
     - 518
     - 48
   * - router violations after the first pass, at the end
     -
     - 697, 0
     - 3,499, 0
     - 41, 0
   * - repair session with routing (s)
     -
     - 1,293
     - 1,450
     - 1,165

In eco-2 the formatter's shift paths were met, and two hold misses came
up behind the slew repair, ``u_slice2/cfg_req_wdata[6]`` (-3.7 ps) and
``u_cfg_bus.stage_valid[7]`` (-0.4 ps). ``wire2725/A`` stayed at 430 ps
and ``place2248/A`` rose to 441 ps.

In eco-3 every slew and capacitance limit was met, setup stayed at
+16.4 ps (SS), and the router converged to 0 violations in 21.9 minutes
(3,499, 133, 97, 1, 1, 0 over its passes) with a peak of 11.9 GB. One hold miss was left, again at
``u_slice2/cfg_req_wdata[6]`` (-4.0 ps). The slew repair had resized the
driver of that net (``place2247``, BUFx2 to BUFx3) and the net was routed
again. The repair session had seen +7.9 ps there with the net's earlier
extraction.

The second round (eco-4) mended that endpoint with 22 hold buffers and
routed 48 nets again, yet left 37 hold misses at FF, the worst
``u_cfg_bus.slice_rdata[0][102]`` at -2.9 ps (+5.1 ps in eco-3). Their
capture clocks came later than in eco-3 (required time 336.5 against
328.6 ps there), and the router had changed the wiring of eight clock
nets that the round did not touch, among them ``core_clk``,
``delaynet_0_core_clk`` and ``clknet_0_core_clk_regs``. The stage therefore runs one round. A first
try at the second round with the slew repair in it stopped on the
global-route estimates of a net that eco-3 had routed again::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_15885_/Y' and net '_05849_' at grid (211755, 121695): found route to 6 pins, expected 7

The slice
---------

The slice met every limit before the ECO (hold +7.2 ps at FF, no slew or
capacitance violation). The stage found nothing to repair, routed nothing
and reported the same figures after it. Its repair session took 85 s,
and its seven sessions 6.5 minutes beside the top's run.

Not checked
-----------

Sign-off was not run on any ECO database, and the finish step with the
ECO's database as its fill result (``make top-final``) was not run,
since it rebuilds the flow's own stages. The top still misses hold by
4.0 ps at one endpoint after the stage. Nets that the repair creates have
only global-route estimates until the report after the ECO extracts
them, so the repair session's own figures are estimates. The failure on
router violations (FLW-0977) was not seen on a bad input, since every
route converged. No other hold margin than 5 ps was tried.

On the new clock tree (run top-cand-1)
--------------------------------------

Run top-cand-1 built the top with the flow's own tree and ran the stage
on its routed database. The extraction showed no miss (hold +6.7 ps at FF
in the flow mode, no slew or capacitance violation), but the design repair
with its 35% margin on the estimates still added 34 cells and moved 11,
and the router then stopped::

    [ERROR DRT-1231] Pin u_formatter.channel_data\[1\]\[45\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 276 DRT-1231

Routing again the signal nets of every cell within 1 um of a changed cell
(1,052 more nets) did not help: the same pin stopped the router. The stage
now runs each repair only where the extraction shows a miss, so on
top-cand-1 it changes nothing and routes nothing (0 cells added, 0 nets
routed again). A pin left without access by an ECO's placement is still
not handled: where hold or slew do miss, the stage can stop in the same
way, and ``make`` then stops before GDS.

Cells in flipped rows (run closing-1)
-------------------------------------

The first closing run (closing-1, on 5396d61, build folder empty) built
the top on the slice views that bound flat timing. There the extraction
showed four slew misses, so the stage ran its design repair::

    [INFO FLW-0971] eco before the ECO, flow mode: hold WNS 21.5 ps (slow), 4.1 ps (fast), setup WNS 17.1 ps (slow), 4 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0038] Inserted 68 buffers in 42 nets.
    [INFO FLW-0974] eco: 68 cells added, 0 removed, 0 resized, 43 moved, 2364 nets routed again
    [INFO FLW-0971] eco after the ECO, func mode: hold WNS 21.2 ps (slow), 3.7 ps (fast), setup WNS 27.1 ps (slow), 4 slew and 0 capacitance violations

The route converged to no violation in 35 minutes (4 threads), with the
2,127 nets of neighbouring cells routed again, and DRT-1231 did not
appear. The final report then stopped on the supply check::

    [WARNING PSM-0039] Unconnected instance load_slew3882/VDD at location (3.942um, 122.580um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

All 14 cells that it named were new buffers in R0 in rows of orientation
MX, so their VDD pins lay on the VSS rail. The incremental placer had
kept the orientation that repair gave them. The stage now turns every
placed cell to its row's orientation, or that orientation's mirror image
about the y axis, before it collects the changed nets. On the routed
database of closing-1 the same 14 cells, and no other, were out of
orientation. Turning a cell with ``setOrient`` keeps its origin, so the
stage sets the lower-left corner again afterwards.

The slew misses themselves were not judged by sign-off in this run, since
it stopped before GDS.
