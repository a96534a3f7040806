Closing run
===========

The closing run is one ``make signoff`` on a fresh clone with an empty
build folder, thread counts as the Makefile pins them (8 for each flow and
sign-off run, 4 for the ECO stage). It builds both levels to GDS, ECO
included, runs the sign-off command on each, and then every own check on
the final layouts.

Run closing-1
-------------

The first start (commit 5396d61) stopped at the top's final report, after
the slice had passed sign-off but for the record of figures, which the
pending list held open while ``runs/signoff.csv`` still held the figures
of the runs before the peak power window::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    Error: final_report.tcl, 61 PSM-0069

The ECO stage had added 68 slew buffers, and 14 of them stood in flipped
rows with their supply pins on the wrong rails. The record ``eco.rst``
gives the cause and the fix (commit 85465da). In that run ``make signoff``
also stopped at the first level that failed. It now goes on to every
later part and fails at the end, so that one run shows every miss.

Run top-preview-1
-----------------

The fixed ECO stage was run on the routed top of closing-1, whose inputs
up to the ECO are those of the next start, and sign-off was run on its
result while the next start built the slice. It found two classes that the
earlier runs had not shown::

    FAIL  crossings    9 of 12 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_host_bridge.u_response_fifo.write_binary[1] (core_clk) to u_host_bridge.u_response_fifo.u_write_pointer_sync.stage_first[1] (fabric_clk).
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 4 pins over; worst g_switched[7].u_clamp.g_bit[43].u_and/A 0.3462 ns (at most 0.32), g_switched[7].u_clamp.g_bit[41].u_and/A 0.3455 ns (at most 0.32)

Bit 1 of a two-bit Gray pointer equals bit 1 of the binary pointer, and
synthesis merged the two registers of the response FIFO's write pointer
as it had merged those of its read pointer. The synchronized pointer is
still Gray coded, so the merged register joins the synchronizer entry of
``signoff/dds_top.toml`` (commit 3c07d39, before the top's sign-off in
closing-2 began).

The four slew misses are on wires from slice 7's ``cfg_rsp_rdata``
outputs to their clamps. An output net of a switched slice is kept free of
cells up to its clamp, so that nothing on ``VDD`` hangs on a floating
input, and the placer put these clamps in the channel 60 um west of slice
7, next to the configuration bus's registers that they feed. The slice's
output buffer then drives the whole wire. The fix is to place each clamp
beside the slice pin that drives it, so that the wire behind the clamp is
on ``VDD`` and can be buffered. That changes the top's placement and needs
a full run, so the miss stands in ``signoff/pending`` with its figure.

Run closing-2
-------------

The second start (commit 85465da, build folder empty, 02:46 UTC) built the
slice to GDS in 26 minutes and its views and sign-off in 11 more, then
built the top to GDS in 63 minutes, 28 of them in the ECO stage, and
signed it off in 29. Commit 3c07d39 was pulled into the run's
checkout before the top's sign-off, and e5531a1 and 600e59a before the
own checks' summary. They change only ``signoff/dds_top.toml`` (the crossing
entry above), ``signoff/pending`` and ``runs/signoff.csv``, none of which
the flow reads::

    SIGNOFF PASS dds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dds_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those of top-preview-1 in every digit, and its
``record`` check passed against ``runs/signoff.csv`` written from that
run.

.. list-table:: sign-off timing (ps), the same in func, func_swoff and mbist
   :header-rows: 1

   * - level
     - setup WNS SS
     - setup WNS FF
     - setup TNS
     - hold WNS SS
     - hold WNS FF
     - hold TNS
   * - dds_slice
     - +111.0
     - +268.0
     - 0
     - +26.6
     - +7.2
     - 0
   * - dds_top
     - +27.0
     - +240.6
     - 0
     - +22.1
     - +3.7
     - 0

In ``scan_shift`` the worst setup slack is +4,489.7 ps in the slice and
+1,932.5 ps at the top (``test_tdo``), and hold is as above.

.. list-table:: other figures of the sign-off runs
   :header-rows: 1

   * - figure
     - dds_slice
     - dds_top
     - limit
   * - port registers against the mean clock arrival, worst mode and corner
     - 9.0 ps
     - 23.0 ps (``test_clk``), 16.2 ps (``core_clk``)
     - 44.4 ps for ``core_clk``
   * - clock-pin slew at TT
     - 24.6 ps
     - 42.8 ps
     - 60 ps
   * - data slew at SS
     - pass
     - 346.2 ps on 4 pins (pending)
     - 320 ps
   * - power over the peak window, TT
     - 28.47 mW
     - 235.2 mW
     -
   * - static IR at the peak
     - 0.49% ``VDD``, 0.46% ``VSS``
     - 1.05% ``VDD``, 1.64% ``VDD_SW``, 1.13% ``VSS``
     - 0.5% and 1.9%
   * - DRC (judged rules), router violations
     - 0, 0
     - 0, 0
     - 0
   * - LVS
     - clean
     - clean
     -
   * - die area
     - 11,780.9 um2
     - 133,563.8 um2
     - 11,800 and 133,700 um2

The top's flow inserted 165 hold buffers at the tree and 24 at global
route, 189 in all, against 138 in top-cand-1 and 1,450 with the stock
tree. The rise from top-cand-1 is the sample hop's hold, which the new
slice views show to the top (``slice_views.rst``). The ECO stage found
four slew misses and no hold miss on the extraction, added 68 buffers,
turned 14 of them to their rows, and routed 2,364 nets again without
violation. Global route ended with no overflow.

Own checks of closing-2
-----------------------

The own checks ran on the final layouts and netlists of both levels in two
groups side by side, the timing checks in one and the simulations in the
other. The same checks had run before on top-preview-1 and gave the same
figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing, every mode at SS and FF
     - pass
     - setup +27.0 ps SS, hold +22.2 ps SS and +2.9 ps FF, TNS 0; slice views at most 2.5 ps above flat (limit 5), 13.3 ps below at worst
   * - sample path, two cycles
     - pass
     - hop 1 setup +544.2 ps SS, hold +34.6 ps FF (was -21.2 in flat-1); hop 2 hold +15.8 ps FF
   * - SLVT share
     - pass
     - slice 32.65%, top 23.54%, chip 32.16% (limit 35)
   * - clock tree targets
     - fail, pending
     - SS: flat insertion 352.2 ps (355.6), skew 65.6 ps (88.9), slices 1.5 to 11.9 ps from the top's port registers (20); FF: insertion 232.3 ps, skew 45.0 ps, slice 3 at 21.6 ps (20), the other slices 6.5 to 14.7 ps
   * - scan shift, 19 chains
     - pass
     - every chain flushed on the final netlists
   * - four-state reset
     - pass
     - 84 probes known after reset with ``test_clk`` stopped
   * - memory BIST, 48 SRAMs
     - pass
     - fail mask 00 fault-free, d7 with six planted faults in slices 0, 1, 2, 4, 6 and 7
   * - ``VDD_SW`` off and on
     - pass
     - with unknown and with random power-up of slices 4 to 7: channels 0 to 3 bit-exact over 340 sample periods, channels 4 to 7 at the clamped value while off, 177 host transfers answered as specified (6 refused), no always-on bit unknown once known
   * - IR on ``VDD`` with ``VDD_SW`` off
     - pass
     - 7.33 mV (1.05%) at slice 3, limit 1.9%

The flat hold miss of flat-1 on the sample hop is gone because the slice
views now bound flat timing and the top repairs that hop, at the cost of
51 more hold buffers than top-cand-1. The clock check's FF miss on slice 3
fell from 34.5 ps to 21.6 ps with the new views' insertion, but the trunk
was balanced at SS and still is (``top_clock_tree.rst``).

The run ended at 05:50 UTC, 3 hours 4 minutes after it began, with the
IR maps, the layout pictures and the tree's balance points written::

    own check clock-check: FAIL, pending
    own checks: 9 run, failed: clock-check
    make signoff: every part passed

Closing-2's pictures were replaced by those of closing-3.

Release runs and hand-off of closing-2
--------------------------------------

With ``runs/signoff.csv`` written from the closing run, ``signoff run
--release`` ran at both levels on the databases of closing-2 (run
release-1, commit e5531a1, each into a folder of its own)::

    SIGNOFF PASS dds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   21 of 25 items passed
    SIGNOFF FAIL dds_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

At a release a pending row holds nothing open, so the top's slew miss
fails it. Every other check passed, ``levels`` and ``record`` included.

``make handoff`` then wrote the views of both levels from the same
databases and sign-off exports (run handoff-2), and every one of its 35
read-backs passed::

    ok   manifest
    ok   lef_dds_top
    ok   gds_dds_top
    ok   model_dds_top_slow
    ok   corners_dds_top
    ok   timing_dds_top_func_SS
    ok   upf
    handoff read-back: PASS

Its manifest lists, for ``dds_top``, GDS, LEF, Liberty at the slow,
typical and fast corners, the netlist with and without supplies, SPEF at
SS, TT and FF, the SDC of each of the four modes at each corner, the UPF,
the bump sites, and IR maps of ``VDD``, ``VDD_SW`` and ``VSS`` at the peak
and of ``VDD`` with ``VDD_SW`` off. For ``dds_slice`` it lists the same
views but the UPF and bumps, with its three modes and its maps of ``VDD``
and ``VSS``. Each row gives the file's size and SHA-256, its source, the
sign-off verdict of that source's run and the commit.

Run top-preview-2
-----------------

The clamp fix was tried on a copy of closing-2's build folder, where only
the top was built again, from synthesis to global route, with 7 threads
beside the next start. ``flow/dds_top/global_place.tcl`` moves each of the
280 clamps after global placement to the row beside the slice pin that
drives it, and the detailed placer legalises them with the rest. Three
starts:

1. The hook read the floorplan's halo setting, which the placement stage
   erases::

       Error: global_place.tcl, 78 can't read "::env(MACRO_ROWS_HALO_Y)": no such variable

   It now takes the nearest row outside the slice from the block's rows
   (commit f39bcc2).

2. Placement passed, and timing repair at global route stopped::

       [ERROR ODB-0373] Attempt to connect iterm to dont_touch net g_switched\[7\].u_clamp.data_in\[56\]

   Each clamp now stands up to 110 um from the configuration bus's
   registers that it feeds, and repair took a move that connects a
   clamp's inputs anew (gate cloning or pin swapping) on a net that
   ``slices.tcl`` keeps from repair. Keeping the clamps themselves from
   repair (commit 8213012) stopped the placer's repair of the clamp
   enable, whose loads are the clamps' B pins::

       [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_switched\[4\].u_clamp.g_bit\[10\].u_and/B' is dont_touch. Cannot insert a buffer.
       [ERROR RSZ-3006] Failed to insert buffer before loads for net clamp_open

3. The clamps are free again, and the top's timing repair skips gate
   cloning and pin swapping (``SKIP_GATE_CLONING``, ``SKIP_PIN_SWAP``,
   commit d46a252). In closing-2 the top's repair after the tree and at
   global route cloned no gate and swapped no pin, so nothing that it
   used is lost. The run reached global route.

.. list-table:: top at global route, sign-off's corners on the flow's estimate
   :header-rows: 1

   * - figure
     - closing-2
     - top-preview-2 (d46a252)
   * - farthest clamp from its slice pin after detailed placement
     - 125 um (global placement)
     - 4.1 um
   * - worst slew at a clamp input, SS, global-route estimate
     - 346.2 ps (sign-off, extracted)
     - 112.6 ps (``g_switched[6].u_clamp.g_bit[2]``)
   * - setup repair at global route, endpoints before repair
     - 26
     - 24
   * - hold buffers, tree and global route
     - 165 + 24 = 189
     - 169 + 32 = 201
   * - setup WNS SS / FF after repair (flow's report)
     - not kept in closing-2's build folder
     - +20.0 / +229.8 ps
   * - hold WNS SS / FF (flow's report)
     - not kept
     - +24.9 / +10.1 ps

Run closing-3
-------------

The third start of the closing run is one ``make signoff`` on a fresh
clone of commit d46a252 with an empty build folder, begun at 07:23 UTC.
Two earlier starts of the same day, on 1397b65 and 8213012, were stopped
during the slice's stages, before the top began, when top-preview-2 found
the two stops above. The slice was built to GDS in 26 minutes, its views
and sign-off took 12 more, the top was built to GDS in 35 minutes, the
ECO stage included, and signed off in 25.
Commits 032f977, 11ac434 and 32a6f50 were pulled into the run's checkout
while the own checks ran. They change only ``runs/closing.rst``,
``runs/signoff.csv``, the slew row of ``signoff/pending`` and the UPF's
list of isolation cells, none of which the flow, the sign-off runs or the
own checks read. The run ended at 10:01 UTC, 2 hours 38 minutes after it
began::

    SIGNOFF PASS dds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   25 of 26 items passed, 162 s
            fail pending/slew/*: nothing fails under the pending row dds_top:electrical:slew/*: remove the row
    SIGNOFF FAIL dds_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    own check clock-check: FAIL, pending
    own checks: 9 run, failed: clock-check
    make signoff: failed: signoff-top

The top's one failure is the pending row of the clamp slew, which now
fails nothing: every slew item passes, the worst data slew being 255.2
ps at SS (``u_host_executor.state[2]``'s SE pin), against 346.2 ps at the
clamps in closing-2. The row was removed (commit 11ac434) and the release
runs below judge the top without it. The slice's sign-off items equal
those of closing-2 in every item, and its figures but for the RTL
simulation's run time.

.. list-table:: sign-off timing (ps) of closing-3
   :header-rows: 1

   * - level, modes
     - setup WNS SS
     - setup WNS FF
     - setup TNS
     - hold WNS SS
     - hold WNS FF
     - hold TNS
   * - dds_slice, func and mbist
     - +111.0
     - +268.0
     - 0
     - +26.6
     - +7.2
     - 0
   * - dds_top, func and mbist
     - +26.2
     - +247.1
     - 0
     - +20.7
     - +4.2
     - 0
   * - dds_top, func_swoff
     - +36.6
     - +247.1
     - 0
     - +20.7
     - +4.2
     - 0
   * - dds_top, scan_shift
     - +1,933.6 (``test_tdo``)
     - +2,060.6
     - 0
     - +20.7
     - +4.2
     - 0

The top's worst setup path runs from ``u_regs.power_clamp`` to
``u_cfg_bus.slice_rdata[1][124]``, and its worst FF hold path from
``u_cfg_bus.stage_wdata[21]`` into the scan input of
``u_host_executor.wdata_q[16]``.

.. list-table:: other figures of the top in closing-3 against closing-2
   :header-rows: 1

   * - figure
     - closing-2
     - closing-3
     - limit
   * - worst data slew at SS
     - 346.2 ps at 4 clamp inputs
     - 255.2 ps
     - 320 ps
   * - port registers against the mean clock arrival, ``core_clk``
     - 16.2 ps
     - 16.2 ps (FF), 11.4 ps (SS)
     - 44.4 ps
   * - port registers against the mean clock arrival, ``test_clk``
     - 23.0 ps
     - 20.3 ps (SS)
     - 1 ns
   * - clock-pin slew at TT
     - 42.8 ps
     - 41.4 ps
     - 60 ps
   * - mean ``core_clk`` arrival at the top's registers, SS
     - 318.8 ps
     - 321.2 ps
     -
   * - static IR at the peak
     - 1.05% ``VDD``, 1.64% ``VDD_SW``, 1.13% ``VSS``
     - 1.05% ``VDD``, 1.64% ``VDD_SW``, 1.13% ``VSS``
     - 1.9%
   * - power over the peak window, TT
     - 235.2 mW
     - 235.1 mW
     -
   * - DRC (judged rules), router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
     -
   * - hold buffers, tree and global route
     - 165 + 24 = 189
     - 169 + 32 = 201
     - fewer than the stock tree's 1,450
   * - ECO stage
     - 68 slew buffers, 14 turned to their rows
     - nothing to repair: 0 slew, capacitance or hold misses on the extraction
     -
   * - global route overflow
     - 0
     - 0
     - 0

The clamps beside the slice pins took the long wires off the slices'
output drivers, and the ECO stage, which in closing-2 repaired slew on four
long channel nets, found none. Twelve more hold buffers went in at the tree
and global route than in closing-2.

Own checks of closing-3
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing, every mode at SS and FF
     - pass
     - setup +26.2 ps SS, hold +22.0 ps SS and +3.3 ps FF, TNS 0; slice views at most 3.3 ps above flat (limit 5)
   * - sample path, two cycles
     - pass
     - hop 1 setup +543.8 ps SS, hold +36.0 ps FF; hop 2 hold +14.3 ps FF
   * - SLVT share
     - pass
     - slice 32.65%, top 23.54%, chip 32.16% (limit 35)
   * - clock tree targets
     - fail, pending
     - SS: latest clock pin 357.6 ps (355.6), skew 67.0 ps (88.9), slices within 13.1 ps of the top's port registers (20); FF: insertion 238.3 ps, skew 48.3 ps, slice 3 at 27.2 ps (20), the other slices within 17.3 ps
   * - scan shift, 19 chains
     - pass
     - every chain flushed on the final netlists, lengths and inversion as in closing-2
   * - four-state reset
     - pass
     - 84 probes known after reset with ``test_clk`` stopped
   * - memory BIST, 48 SRAMs
     - pass
     - fail mask 00 fault-free, d7 with six planted faults in slices 0, 1, 2, 4, 6 and 7
   * - ``VDD_SW`` off and on
     - pass
     - with unknown and with random power-up of slices 4 to 7: channels 0 to 3 bit-exact over 340 sample periods, channels 4 to 7 at the clamped value while off (33 periods), 177 host transfers answered as specified (6 refused)
   * - IR on ``VDD`` with ``VDD_SW`` off
     - pass
     - 7.33 mV (1.05%) at slice 3, limit 1.9%

The clock check missed at SS too in this run, by 2.0 ps on the latest
clock pin, and slice 3's offset at FF grew from 21.6 to 27.2 ps. The
tree is built by the same scripts as in closing-2, but the placement that
it serves changed with the clamps (``top_clock_tree.rst``).

The pictures in ``doc/images`` and the IR maps in ``doc/images/ir`` are
those of closing-3.

Release runs and hand-off of closing-3
--------------------------------------

With the slew row removed and ``runs/signoff.csv`` written from
closing-3, ``signoff run --release`` ran at both levels on the databases
of closing-3 (run release-2, commit 11ac434, the slice from 09:07 and the
top from 09:12 UTC, each into a folder of its own)::

    SIGNOFF PASS dds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  electrical   25 of 25 items passed, 155 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same databases (run handoff-3) first failed one
read-back, the power intent::

    FAIL output u_slice7/cfg_rsp_error reaches g_switched[7].u_clamp.g_bit[68].u_and/A (AND2x2_ASAP7_75t_SL) without a clamp
    FAIL output u_slice7/cfg_rsp_rdata[31] reaches g_switched[7].u_clamp.g_bit[67].u_and/A (AND2x4_ASAP7_75t_L) without a clamp
    handoff read-back: FAIL, 1 failed: upf

With the clamps beside the slice pins, the placer's repair resized 18 of
the 280 clamps to drive their output nets to the configuration bus: 262
stay ``AND2x2_ASAP7_75t_R``, and 4 are ``AND2x2_ASAP7_75t_SL``, 11
``AND2x4_ASAP7_75t_L`` and 3 ``AND2x4_ASAP7_75t_SL``. Each is still an
AND gate on the always-on supply with ``clamp_open`` on its other input,
but the UPF named only the first cell as the isolation cell. The UPF now
lists the AND2 cells of drive 2, 4 and 6 in each threshold voltage
(commit 32a6f50), and ``make handoff`` was run again on the same
databases: every view written, and all 35 read-backs passed::

    ok   manifest
    ok   model_dds_top_slow
    ok   corners_dds_top
    ok   timing_dds_top_func_SS
    ok   upf
    handoff read-back: PASS

The top's Liberty views now carry ``core_clk`` clock tree paths over all
of the block's registers (commit 76447ba): 258.8 to 355.4 ps at SS, where
OpenSTA's model writer gave 145.8 to 174.0 ps from the slices' clock pins
alone, against a mean arrival of 321.2 ps at the top's registers.

The manifest of handoff-3 gives the top's views the verdict FAIL, that of
closing-3's own sign-off run, which failed on the stale pending row. The
hand-off of the release was therefore made from the exports of the
release runs, which judged the same databases and passed
(``HANDOFF_TOP_RUN`` and ``HANDOFF_SLICE_RUN`` set to their folders). Run
handoff-4 did so on the clone at 32a6f50, where the closing run's pictures
were not yet committed, and its manifest named the commit as dirty. With
the pictures committed (e71d694) and the clone clean, run handoff-5
repeated it: 49 views, each with the verdict PASS and the commit e71d694
in the manifest, and all 35 read-backs passed. Its Liberty views give the
same clock tree paths as handoff-3's.

Bad-input tests
---------------

The own checks' bad-input tests ran again in this session. On the
databases of closing-2 (before the closing-3 start had finished):
``slvt-share-test`` 3 of 3, ``clock-check-test`` 2 of 2,
``sample-path-test`` 2 of 2 and ``flat-timing-test`` 12 of 12 cases
failed as required. On the final netlists and databases of closing-3:
``scan-sim-test`` (chain 17 cut), ``reset-xsim-test`` (the AHB slave's
state flop left unknown), ``swoff-sim-test`` (bit 35 of slice 5's clamp
left open), ``ir-test`` and ``handoff-test`` (12 of 12 cases, the new
slice view without its latest clock tree path among them) each failed on
its bad input as required, and ``mbist-sim-test`` (the set coupling
fault of slice 6 left out of the expectation) failed there as required.

The hand-off's UPF read-back also failed on a real input in handoff-3,
on the resized clamps above, before the UPF listed them.

Not checked
-----------

The clock tree paths of ``fabric_clk`` and ``test_clk`` in the top's
Liberty views are those of OpenSTA's model writer and are not compared
with the registers' arrivals. The read-backs check the views' pins
against the netlists and time the netlists with them, and none compares
a view's clock tree paths with sign-off's arrivals. No fourth trunk was
built for the clock tree targets, and no further run was made after
closing-3.

Run handoff-6
-------------

The top's Liberty views of handoff-5 took the clock tree paths of
``fabric_clk`` and ``test_clk`` from OpenSTA's model writer, which no
read-back compared with the registers. The view writer now measures every
clock as it measured ``core_clk``, over every register clock pin on it,
and counts each path from the port edge that starts it, so that the
``test_tdo`` register, clocked on the falling edge of ``test_clk``, gives
the negative-unate paths (commit 0559d73). A model path that no register
shows, or a register sense without a model path, stops the view. The new
read-back ``tree_dds_top_*`` compares each view with report_clock_latency
on the hand-off netlist, parasitics and func SDC, without the SDC's
derates and driving cells (commit ebb80e2).

``make handoff`` ran on the exports of release-2 on a clean clone at
ebb80e2 in 10 min 44 s, with the views and runs of closing-3 read through
links in the build folder. No slice register is on ``fabric_clk`` or
``test_clk``, and the slice's views have ``core_clk`` as their only clock
pin::

    fabric_clk: clock tree paths from 177 register clock pins, 0 of them on hardened blocks
    test_clk negative_unate max_rise: model 103.1, registers 103.1
    test_clk: clock tree paths from 48 register clock pins, 0 of them on hardened blocks
    ok   tree_dds_top_slow
    handoff read-back: PASS

.. list-table:: clock tree paths (ps) of the top's views to a rising register clock pin, handoff-5 against handoff-6
   :header-rows: 1

   * - clock
     - corner
     - handoff-5, model writer
     - handoff-6, registers
   * - ``fabric_clk``
     - SS, TT, FF
     - 75.3 to 92.4, 56.9 to 73.0, 46.8 to 62.4
     - the same
   * - ``test_clk``
     - SS, TT, FF
     - 74.6 to 80.1, 60.7 to 65.4, 52.2 to 56.3
     - the same
   * - ``test_clk``, inverted
     - SS, TT, FF
     - 98.2 to 103.1, 76.9 to 80.6, 64.3 to 67.1
     - the same

Every value in the three views is within 0.00002 ps of handoff-5's, so the
model writer's paths of the two clocks were already those of their
registers. All 49 views have the verdict PASS and all 38 read-backs
passed. ``make handoff-test`` on these views (commit 1aee6f1) failed all
15 cases as required, among them a view without the latest path of
``fabric_clk``, one with the earliest inverted path of ``test_clk`` 10 ps
late, and a model without that clock's inverted latest path::

    FAIL the view has no positive_unate max_rise clock tree path on fabric_clk, where the registers see fabric_clk at 92.4 ps
    FAIL test_clk negative_unate min_rise is 108.2 ps in the view and 98.2 ps at the registers
    FAIL registers see test_clk as negative_unate max_rise, and the model has no such clock tree path on test_clk

The slice's own views are not read back against its registers. The
writer's stops on a register without an arrival, on two model paths of
one kind and on an unknown start edge were not seen to fail.

Runs closing-4 and closing-5
----------------------------

Release 1.1 adds spare cells at both levels and a fourth clock tree
attempt (``top_clock_tree.rst``). Its first closing run, closing-4
(commit 496580d, 16:34 UTC, top flow files pulled to 555d783 before the
top started), stopped at the slice's sign-off. Each spare tie net had the
name of its tie cell, and the sign-off command could not read the netlist
that it wrote from the layout::

    ERROR rtl  yosys exited with 1: .../layout/final.v:127395: ERROR: Cannot add cell `\spare_banks_0_tie_0' because a signal with the same name was already created
    FAIL  parasitics  fail SS: 37 of 27985 loaded nets have no or partial parasitics (unrouted or open?): spare_lane1_table_0_tie_0, ...

The tie nets are now named ``spare_<group>_low_<n>``. With the 37 nets of
closing-4's slice renamed in place, the checks that had stopped passed
except IR, which the SLVT buffers at the SRAM clock pins had pushed over
the slice's share::

    FAIL  ir  fail drop/VDD: 0.523 % (at most 0.5), 3.66 mV at lanes[0].table_mem/sram_clock_buffer2776 (19.71, 42.39)

The same layout with those eight buffers back in LVT read 0.495% on
``VDD`` and 0.460% on ``VSS``, and with every clock buffer in LVT 0.493%,
so only the buffers at the SRAM pins stay LVT (commit 3c41185). The second
start, closing-5 (commit 9d689af, 17:27 UTC), was stopped by hand in the
slice's detailed route once that was known.

Run closing-6
-------------

The third start of release 1.1, closing-6, began at 17:39 UTC on a fresh
clone at commit 3c41185 with an empty build folder. Two commits were
pulled into it while the slice was built, each before the top stage that
reads it: 3327f98, which lets the top's spare cover take up to 30 groups
(CI's placement on the placed slice's views had stopped the flow at 16),
before the top's placement, and 249c0dc, which repairs setup at the top's
ECO stage, before that stage. The slice's inputs did not change, and its
stamps held.

The slice passed sign-off with all 30 checks, the design's two faults
among them::

    SIGNOFF PASS dds_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's routed database missed setup at SS by 1.0 ps on one register of
the configuration bus, and hold at FF by 6.8 ps on five scan and data
inputs of the host executor and the formatter::

    u_cfg_bus.cfg_req_valid[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1111.19 1112.22   -1.02 (VIOLATED)
    u_host_executor.issue_wdata[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  250.60  243.83   -6.78 (VIOLATED)

The ECO stage repaired hold alone, so the run was stopped there, and the
top's ECO stage now repairs setup ahead of hold on the same extracted
parasitics. After the fix ``make signoff`` was started again in the same
clone, which ran the slice's sign-off a second time (the same result) and
the top from its ECO stage on::

    [INFO FLW-1010] eco: setup WNS -1.0 ps at SS, repaired ahead of hold
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0971] eco after the repair, flow mode: hold WNS 24.4 ps (slow), 6.0 ps (fast), setup WNS 6.8 ps (slow), 0 slew and 0 capacitance violations
    [INFO FLW-0974] eco: 5 cells added, 0 removed, 1 resized, 0 moved, 144 nets routed again

The ECO's detailed route ended with no violation after 24 minutes.

The top then passed 30 of its 31 checks, the design's two faults among
them, and failed only the record, whose figures the spares and the new
tree had moved::

    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 0.006949, recorded as 0.026222 (within 0.0178)
            fail wire_length_um: 1.7723e+05, recorded as 1.8216e+05 (within 3.64e+03)
    SIGNOFF FAIL dds_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

Own checks of closing-6 (``make signoff`` ended "failed: own-checks
signoff-top"):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - pass, 24 of 24: setup +5.2 ps SS, hold +24.2 ps SS and +4.1 ps FF; the slice views at most 2.1 ps above flat; 359 spare flop clock pins unclocked by design
   * - sample path
     - pass, 4 of 4: hop 1 hold +36.2 ps, hop 2 hold +9.0 ps at FF
   * - SLVT share
     - pass: slice 32.76%, top 23.67%, chip 32.27%
   * - clock check
     - fail, pending: insertion at SS 342.8 ps (met), slices against the top's port registers 24.2 ps at SS and 28.2 ps at FF (``top_clock_tree.rst``)
   * - spare check
     - pass: slice 481 spares (1.72%), worst distance 22.7 um (limit 30); top 231 spares (1.80%), worst 48.9 um at ``wire3717`` (limit 50)
   * - IR on ``VDD`` with ``VDD_SW`` off
     - pass, 1.063% (7.44 mV)
   * - four-state reset
     - pass, 84 probes known
   * - memory BIST
     - pass: fail mask 00 fault-free, d7 with six planted faults
   * - scan shift
     - fail in the run: the chain list check counted the top's 21 spare scan flops as flops missing from the chains; with the spares counted apart (commit ad71a66) it passed on the run's netlists, 19 chains
   * - switched-off simulation
     - fail in the run: the script knew no state pin of ICGx2, the read gates' master since release 1.1; with it added (commit a4d1e63) it passed on the run's netlists, with unknown and with random power-up (channels 0 to 3 bit-exact over 340 sample periods, 177 host transfers as specified, 6 refused, no always-on bit unknown once known)

The bad-input tests of the scan shift and switched-off simulations were
not run again after those table changes. The floorplan check learned the
spare flops as well (commit 92e5ead), with a bad-input case of a spare
stitched into a logic net, and the flat timing check counts the spare
flops' clock pins apart, with a bad-input case of an unclocked register
(run on closing-3's exports, 13 of 13 cases as required).

Run release-3
-------------

The figures of closing-6's databases were recorded by a run of the checks
that give recorded figures at each level (bench, size, placement, routing,
power, slack, constrained, exceptions) with ``--record``, since the
sign-off command refuses to record in a release run, and
``runs/signoff.csv`` was taken from it (commit e201333). ``signoff run
--release`` on the same databases then gave::

    SIGNOFF PASS dds_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, antenna, rebuilt

Run eco-metal-5
---------------

The metal-only ECO flow ran with no change (``ECO_NAME=none``) on
closing-6's final databases, in a clone at commit ad71a66. At the slice
the ECO's own sign-off gave SIGNOFF PASS with 30 checks, its frozen check
7 of 7 (0 cells added, removed, resized or moved, 0 nets rerouted, base
layers unchanged). At the top the frozen check alone was run and passed
7 of 7. No change was applied, so the cone copy and the reroute of
changed nets were not exercised.

Run handoff-8
-------------

Run handoff-7 had passed 37 of its 38 read-backs, the miss being the
slice's ``scan_shift`` hold at FF (+7.3 ps in OpenSTA against sign-off's
+4.8 ps). On the same files, OpenSTA kept ``core_clk`` on every register
clock pin but the 37 spare flops', yet reported no path into any pin
behind the eight SRAM clock gates, whose ``SE`` the mode holds at 1. With
case analysis 0 set on those eight ``SE`` pins in the session, the worst
hold path became sign-off's, into a state SRAM's data input::

    lanes[1].state_mem/regfile_a/wdata_in[47] (fakeregfile_64x64)  152.93  157.69    4.76 (MET)

The read-back and the flat timing checks now set that case on every clock
gate whose ``SE`` the SDC holds at 1, and stop on a gate whose ``ENA`` is
held at 1 (``scripts/held_clock_gates.tcl``, commit 940de42). Run
handoff-8, ``make handoff`` on release-3's exports in a clean clone at
940de42, wrote all 49 views with the verdict PASS and that commit in the
manifest, and passed 38 of 38 read-backs::

    scan_shift FF hold: 4.8 ps, sign-off 4.8 ps
    handoff read-back: PASS

``make handoff-test`` then failed each of its 16 read-backs on its bad
input, the new case being the slice's ``scan_shift`` SDC with one SRAM
clock gate's ``ENA`` held at 1::

    ok   timing_gate_ena_held
    handoff-test: every read-back failed on its bad input

The flat timing check, run again at FF in ``scan_shift`` on closing-6's
exports with the 64 gates of the eight slices opened, gave the same
figures as before (setup +2,065.6 ps, hold +4.1 ps on the host
executor's scan input), and ``flat-timing-test`` failed 13 of 13
cases as required. The bad-input tests of the scan shift and switched-off
simulations, not run after closing-6's table changes, were run on
closing-6's netlists and failed as required: chain 17 cut at its middle
flop fails alone (18 chains ok), and clamp bit 35 of slice 5 left open
fails on channel 5 and on the formatter's channel register with unknown
power-up.

Run closing-7
-------------

Closing-6 was not one clean run: it was started again at the top's ECO
stage, its top failed the record, and two own checks first failed on their
scripts. Closing-7 repeated release 1.1 by one ``make signoff`` on a fresh
clone at commit 32c8915 with an empty build folder, begun at 21:38 UTC
with the thread counts of the Makefile (8 for the flow and sign-off).
Commit db4e676, which changes own checks' scripts, the hand-off's
read-back and records and no stage input, was pulled at 22:30 during the
top's tree stage, so that the own checks ran with the clock gates held open
by ``SE`` timed. The stage stamps hash the same flow files as in closing-6.

The slice reached GDS at 22:06 and passed sign-off at 22:17, the top
reached GDS at 23:24 (31 minutes in the ECO stage, which again repaired
1.0 ps of setup at SS, one VT swap and five hold buffers) and passed
sign-off at 23:59, and the own checks ended at 01:05::

    SIGNOFF PASS dds_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, antenna, rebuilt
    own check clock-check: FAIL, pending
    own checks: 10 run, failed: clock-check
    make signoff: every part passed

Every figure of both sign-off reports equals closing-6's, the simulation
time alone aside, and so do the slice's Liberty views and the top's
netlist. The record check passed at both levels on the figures taken
from closing-6, and ``scripts/record_figures.py`` on closing-7's reports
leaves ``runs/signoff.csv`` unchanged. The own checks gave closing-6's
figures as well: flat timing 24 of 24 (setup +5.2 ps SS, hold +24.2 ps SS
and +4.1 ps FF, the 64 SRAM clock gates of the slices timed open in
``scan_shift``), sample path 4 of 4, SLVT 32.27% for the chip, spare
check 2 of 2, IR on ``VDD`` with ``VDD_SW`` off 1.063%, reset 84 probes,
memory BIST 00 and d7, scan shift 19 chains, and the switched-off run with
unknown and with random power-up (channels 0 to 3 bit-exact over 340
sample periods). The clock check failed as in closing-6 and stands in the
pending list.

``signoff run --release`` on closing-7's databases (run release-4, each
level into ``build/signoff_release``) gave::

    SIGNOFF PASS dds_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, antenna, rebuilt

Run handoff-9, ``make handoff`` on release-4's exports in a clean clone at
db4e676, wrote all 49 views with the verdict PASS and that commit in the
manifest, and passed all 38 read-backs. Its Liberty views of the top
equal handoff-8's byte for byte.

Run closing-8
-------------

Closing-8 built release 1.1's RTL without the fourth tree attempt's
balance at both corners and SLVT slice tree (``top_clock_tree.rst``), by
one ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone at commit
25a9204 with an empty build folder, begun at 01:33 UTC with the thread
counts of the Makefile (8 for the flow and sign-off). The change moves the
sign-off figures, so the run wrote them to ``runs/signoff.csv`` in place of
comparing them (b8becd6). The clone stood where no locked limits lie
beside it, so the lock check had nothing to compare. CI (ci-18) ran
beside it for the first 36 minutes.

The slice reached GDS at 02:14 and passed sign-off at 02:32, the top
reached GDS at 03:28 (its ECO stage found nothing to repair) and passed
sign-off at 04:08, and the own checks ended at 05:47::

    SIGNOFF PASS dds_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    own checks: 10 run, failed: clock-check spare-check swoff-sim

The clock check failed at FF alone (slice 3 45.5 ps after the top's port
registers), and the spare check failed at the top::

    FAIL dds_top: spare share 2.07% (264 of 12756 standard cells) is over 2.0%
    FAIL dds_top: 3 logic cells are over 50 um from the nearest inv spare, worst 67.55 um at wire1986 (nearest spare_cover_8_inv_0)

The other own checks passed: flat timing 24 of 24 (setup +43.4 ps SS,
hold +22.8 ps SS and +4.2 ps FF, the views at most 2.5 ps above flat),
sample path 4 of 4 (hop 2 hold +14.1 ps at FF), SLVT 31.66% for the chip,
IR on ``VDD`` with ``VDD_SW`` off 1.046%, reset 84 probes, memory BIST 00
and d7, and scan shift 19 chains. The switched-off simulation passed with
unknown power-up, and its run with random power-up stopped at the
simulator's 30-minute time-out (``swoff sim: FAIL: vvp ran past 1800 s``),
while release-5, eco-metal-7, handoff-10 and CI ran beside it on the
machine; it was not run again. Sign-off's figures:

.. list-table:: closing-8 against closing-7 (ps, mW)
   :header-rows: 1

   * - figure
     - closing-7
     - closing-8
   * - slice setup WNS SS / FF
     - +105.5 / +253.2
     - +104.7 / +255.0
   * - slice hold WNS SS / FF
     - +26.4 / +4.8
     - +22.8 / +6.6
   * - top setup WNS SS / FF
     - +6.9 / +244.2
     - +45.6 / +226.3
   * - top hold WNS SS / FF
     - +24.2 / +5.1
     - +19.5 / +4.2
   * - slice IR on ``VDD``, top IR on ``VDD_SW``
     - 0.495%, 1.66%
     - 0.493%, 1.64%
   * - power a slice, block, at the workload's peak (TT)
     - 28.90, 238.6
     - 28.45, 235.0

``signoff run --release`` on closing-8's databases (run release-5, from a
checkout at b8becd6 beside the locked limits) gave SIGNOFF PASS at both
levels (slice 30, top 31 passed), and ``make handoff`` on its exports (run
handoff-10, clean checkout at c4be5af) wrote 49 views with the verdict
PASS and passed 38 of 38 read-backs. Since the spare check failed,
closing-8 is not release 1.1: release 1.1 stays closing-7's build of
249c0dc, with release-4 and handoff-9, and ``runs/signoff.csv`` keeps
closing-7's figures. The flow files went back to 249c0dc's.

Run closing-9
-------------

Closing-9 built the memory BIST mend (``mbist_tap.rst``) by one ``make
signoff SIGNOFF_RECORD=--record`` on a fresh clone beside the locked
limits, with an empty build folder, begun at 13:38 UTC at commit 76571a5
with the thread counts of the Makefile (8 for the flow and sign-off). The
mend's commits (45e2a6e to 57d56b5: controller, TAP, SDC bound of the
fail-mask crossing, bench, and the top's synthesis stamp without
``design.json``) were pulled while the slice was built, before the top's
synthesis began at 14:58. The slice's inputs did not change. Every flow
file is release 1.1's, so release 1.2 is the design of 57d56b5.

The slice reached GDS at 14:37 and passed sign-off at 14:58 with release 1.1's figures (its rows of
``runs/signoff.csv`` were written again unchanged). The top's tree stage
put 156 hold buffers in and 77 delay buffers ahead of the taps and slice
pins, its ECO stage found nothing to repair (setup +29.9 ps at SS on the
flow's own extraction), it reached GDS at 16:46 and its sign-off ended at
17:38::

    SIGNOFF PASS dds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL dds_top: 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, record

The crossings check found two crossings that the configuration did not
name::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_host_bridge.u_request_fifo.read_binary[1] (core_clk) to u_host_bridge.u_request_fifo.u_read_pointer_sync.stage_first[1] (fabric_clk), u_host_bridge.u_request_fifo.write_binary[1] (fabric_clk) to u_host_bridge.u_request_fifo.u_write_pointer_sync.stage_first[1] (core_clk).

Synthesis of the changed top merged bit 1 of each request FIFO pointer's
Gray code with the same bit of its binary count, as it had done for the
response FIFO before, and named the flop after the binary bit. Both names
were added to the synchronizer entry (27fb39d), and ``signoff run --only
crossings`` on closing-9's top then passed 12 of 12 items. The other 29
checks passed, lock among them.

The own checks ended at 18:55::

    own check clock-check: FAIL, pending
    own checks: 10 run, failed: clock-check

Flat timing passed 24 of 24 (setup +21.9 ps SS, hold +8.8 ps SS and
+4.8 ps FF, the slice views at most 2.1 ps above flat), the sample path 4
of 4 (hop 2 hold +9.9 ps at FF), the SLVT share 31.77% for the chip,
static IR on ``VDD`` with ``VDD_SW`` off 1.064%, the four-state reset 84
probes, the scan shift 19 chains (the top's core chains now 1,310 and
1,311 flops), and memory BIST on the final netlists fail mask 00 with no
fault and d7 with six planted faults. The switched-off run passed with
unknown and with random power-up, channels 0 to 3 bit-exact over 340
sample periods. The spare check passed at both levels::

    dds_slice: 481 spares of 28043 standard cells, 1.72% (limits 1.5% to 2.0%)
    dds_top: 253 spares of 13017 standard cells, 1.94% (limits 1.5% to 2.0%)

The flow placed 23 groups at the top (21 in closing-7), and the worst
distance to a spare of a kind is 46.1 um there (limit 50) and 22.7 um in
the slice (limit 30). The clock check failed at both corners::

    flat_func_slow: FAIL flat slow: insertion delay of core_clk (latest clock pin) 355.8 ps is over the limit of 355.6 ps
    flat_func_slow: FAIL flat slow: mean arrival of u_slice3 registers less that of the top registers on its edge, absolute 27.2 ps is over the limit of 20.0 ps
    flat_func_fast: FAIL flat fast: mean arrival of u_slice3 registers less that of the top's port registers, absolute 25.9 ps is over the limit of 20.0 ps

At SS every slice lies within 11.1 ps of the top's port registers, which
closing-7 missed. The pending row carries the figures.

.. list-table:: closing-9 against closing-7 (ps, mW, um)
   :header-rows: 1

   * - figure
     - closing-7
     - closing-9
   * - top setup WNS SS / FF
     - +6.9 / +244.2
     - +30.5 / +233.5
   * - top hold WNS SS / FF
     - +24.2 / +5.1
     - +3.6 / +5.8
   * - top routed wire
     - 177,226
     - 221,123
   * - top clock-pin slew at TT
     - 32.7
     - 55.6
   * - hold buffers at the top, tree + global route + ECO
     - 161 + 20 + 5
     - 156 + 49 + 0
   * - flat insertion SS, skew SS
     - 342.8, 62.3
     - 355.8, 88.5
   * - block power at the workload's peak (TT)
     - 238.6
     - 238.7

The wire growth and the clock-pin slew were not examined further. The
slice's sign-off figures equal closing-7's.

``signoff run --release`` on closing-9's databases (run release-6, from a
clean checkout at e1d1bed beside the locked limits, with the crossing
names of 27fb39d, each level into ``build/signoff_release``) gave::

    SIGNOFF PASS dds_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, antenna, rebuilt

in 12 and 53 minutes beside the own checks.

``make handoff`` on release-6's exports (run handoff-11, the same
checkout) wrote all 49 views with the verdict PASS and commit e1d1bed in
the manifest, and passed all 38 read-backs, in 16.5 minutes.
