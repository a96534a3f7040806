Run table
=========

Timing is at SS in the func mode with placement parasitics and ideal
clocks, with scan flops, clock gates, 5% OCV, 10% on the SRAMs and 3%
setup uncertainty, unless the notes say otherwise. Figures on SRAM paths
rest on typical-only views and are estimates. Area is the standard-cell
area of the level, without macros or slices.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice-trial-1
     - before 108b5cd
     - slice
     - detailed placement
     - -49.4
     - -758
     -
     -
     -
     -
     - slice_place_combiner
   * - slice-trial-2
     - before 108b5cd
     - slice
     - detailed placement
     - +132.7
     - 0
     - +33.6
     -
     -
     - 3,747
     - slice_place_combiner
   * - lanes-1
     - 4baf08c
     - slice
     - synthesis, LANES 1, 2, 3
     -
     -
     -
     -
     -
     - 3,129 / 5,966 / 8,825 with macros
     - synthesis
   * - ci-1
     - 4baf08c
     - slice
     - detailed placement, abstract
     - +132.7
     - 0
     - +33.6
     -
     -
     - 3,747
     - ci-1
   * - ci-1
     - 4baf08c
     - top
     - detailed placement, global route
     - -34.9
     - -34.9
     -
     - 0
     -
     - 1,795
     - ci-1
   * - top-place-2
     - 4baf08c and the new stitcher
     - top
     - detailed placement
     - +106.1
     - 0
     -
     -
     -
     - 1,797
     - top_place_scan_end
   * - mutants-2
     - 95a9b87
     - both
     - mutant check
     -
     -
     -
     -
     -
     -
     - mutants
   * - ci-2
     - c4c7a28
     - slice
     - detailed placement, abstract
     - +132.7
     - 0
     - +33.6
     -
     -
     - 3,747
     - ci-1
   * - ci-2
     - c4c7a28
     - top
     - detailed placement
     - +106.1
     - 0
     -
     -
     -
     - 1,797
     - top_place_scan_end
   * - cov-1
     - 9314818
     - both
     - coverage check
     -
     -
     -
     -
     -
     -
     - README status table
   * - netsim-1
     - dfdfa3a
     - both
     - scan shift and four-state reset on placed netlists
     -
     -
     -
     -
     -
     -
     - netsim-1
   * - slice-cts-0
     - 95a9b87
     - slice
     - stock clock tree, global route
     - -102.8
     - -3,400
     - -330.6
     - 0
     -
     -
     - slice_cts
   * - slice-cts-1
     - 95a9b87 and the tree hooks
     - slice
     - clock tree, global route
     - +103.6 (FF +267.3)
     - 0
     - +31.4 (FF +9.2)
     - 0
     -
     - 3,833
     - slice_cts
   * - slice-route-1
     - c441534
     - slice
     - detailed route
     - +111.0 (FF +268.0)
     - 0
     - +26.6 (FF +7.2)
     - 0
     - 0
     - 3,836
     - slice_cts
   * - ci-3
     - c441534
     - slice
     - detailed placement, abstract
     - +141.3
     - 0
     - +33.8
     -
     -
     - 3,746
     - ci-1
   * - ci-3
     - c441534
     - top
     - detailed placement
     - +39.4
     - 0
     -
     -
     -
     -
     - ci-1
   * - slice-signoff-1
     - c441534 and the abstract from the routed slice
     - slice
     - fill, GDS, every sign-off check (record failed: no record yet)
     - +111.0 (FF +268.0)
     - 0
     - +26.6 (FF +7.2)
     - 0
     - 0
     - 3,836
     - slice_signoff
   * - slice-signoff-2
     - as slice-signoff-1
     - slice
     - every sign-off check, with ``--record``: SIGNOFF PASS
     - +111.0 (FF +268.0)
     - 0
     - +26.6 (FF +7.2)
     - 0
     - 0
     - 3,836
     - slice_signoff
   * - top-cts-1
     - 5ee0de6 before the pin buffers
     - top
     - clock tree on the routed slice's view
     - +9.0 (CTS estimate)
     - 0
     - +26.3 (FF +9.2)
     -
     -
     - 1,938
     - top_signoff
   * - top-route-trial
     - as top-cts-1
     - top
     - detailed route, trial sign-off without DRC
     - -24.2 (``scan_out[15]``)
     -
     -
     - 0
     - 0
     -
     - top_signoff
   * - top-signoff-1
     - 5ee0de6
     - top
     - every sign-off check: FAIL (short VDD to VDD_SW, hold, slew, port skew, unread inputs)
     - +13.7 (FF +209.1)
     - 0
     - +18.9 (FF -12.7)
     - 0
     - 0
     - 1,978
     - top_signoff
   * - top-route-5
     - d83f0fb
     - top
     - GDS, with the grid cut back from the switched slices
     -
     -
     -
     - 0
     - 0
     -
     - top_signoff
   * - eco-1
     - d83f0fb and the ECO stage
     - top
     - ECO on the routed top: router stopped (DRT-0206)
     - +16.5 before
     -
     - -11.9 (FF) before
     -
     - 401,243
     -
     - top_signoff
   * - top-cts-6
     - d83f0fb, hold margin 30 ps
     - top
     - clock tree: repair ran out of buffers (RSZ-0060)
     -
     -
     -
     -
     -
     -
     - top_signoff
   * - top-signoff-2
     - d83f0fb
     - top
     - every sign-off check: FAIL (hold at FF, slew, port skew), routing and LVS pass
     - +16.5 (FF +211.4)
     - 0
     - +18.9 (FF -11.9)
     - 0
     - 0
     - 1,978
     - top_signoff
   * - flat-1
     - d83f0fb
     - chip
     - flat timing, sample path, SLVT share, clock tree check
     - -8.1 (FF +206.5)
     - -25.3
     - +18.9 (FF -21.2)
     -
     -
     -
     - flat
   * - netsim-2
     - d83f0fb
     - both
     - scan shift and four-state reset on the final netlists: pass
     -
     -
     -
     -
     -
     -
     - netsim-2
   * - ci-4
     - cd20876
     - both
     - CI script on a clean clone (17 min 57 s): lint, test, coverage, mutants, placement of both levels on the placed slice's view, early sign-off, floorplan check
     - +106.8 (top placed)
     - 0
     -
     -
     -
     -
     - README status table
   * - top-tree-1
     - b1ae772 (trial)
     - top
     - routed, sign-off timing, clocks and electrical only; trunk with slice 3 fed over slice 2
     - +32.8
     -
     - -19.0 at FF
     - 0
     -
     -
     - top_clock_tree
   * - top-tree-2
     - b1ae772 (trial)
     - top
     - routed, sign-off timing, clocks and electrical only; the flow's tree; clock check passes at SS
     - +63.8
     - 0
     - +4.2 at FF
     - 0
     -
     -
     - top_clock_tree
   * - top-tree-3
     - b1ae772 (trial)
     - top
     - routed from the floorplan with clamp nets kept and long wires buffered; sign-off timing, clocks, electrical, routing
     - -8.4
     - -16.7
     - +7.3 at FF
     - 0
     -
     -
     - top_clock_tree
   * - eco-2, eco-3, eco-4
     - 172b153
     - top
     - ECO rounds on copies of the routed top of top-signoff-2; eco-3 is the stage
     - +16.4 (eco-3)
     -
     - -4.0 at FF (eco-3)
     -
     - 0 router violations
     -
     - eco
   * - estimate-1 to estimate-7
     - 172b153
     - top
     - the flow's estimate against sign-off's extraction on the 60 worst hold endpoints at FF
     -
     -
     -
     -
     -
     -
     - estimate
   * - netsim-mbist
     - 172b153
     - both
     - March C- through the TAP on all 48 SRAMs of the final netlists: fail mask 00 fault-free, d7 with six planted faults
     -
     -
     -
     -
     -
     -
     - netsim_mbist
   * - netsim-swoff
     - 12a65bf
     - both
     - whole chip on the final netlists of d83f0fb with VDD_SW off and on, unknown and random power-up: channels 0 to 3 bit-exact over 340 periods, no unknown in always-on state, scan_out[15:8] unknown after power-up in the unknown run (fail)
     -
     -
     -
     -
     -
     -
     - netsim_swoff
   * - slice-views-1
     - 94a0101
     - chip
     - slice views that bound flat timing (build/flat_views/views5) against the flat run of flat-1's layouts: the view-against-flat comparison passes in every mode and corner (worst +3.0 ps, limit 5); flat hold -21.2 ps at FF and setup -8.1 ps at SS remain on those layouts
     -
     -
     -
     -
     -
     -
     - slice_views
   * - top-cand-1
     - 1266042 flow, RTL and slice views of d83f0fb
     - top
     - GDS, and a full sign-off run: every check passes but the stale pending rows and the record; the ECO stage as of 1266042 finds nothing to repair on it; clock check fails only slice 3 against the port registers at FF (34.5 ps)
     - +15.0
     - 0
     - +7.9 at FF
     - 0
     - 0
     - 2,000
     - top_clock_tree
   * - handoff-1
     - 172b153
     - both
     - make handoff on the databases of slice-signoff-2 and top-signoff-2: 33 of 35 read-backs pass; the top GDS had been rebuilt since its sign-off, and 109 clamped outputs of slices 5 to 7 passed VDD buffers before their clamp
     -
     -
     -
     -
     -
     -
     - README status table
   * - ci-5
     - 1266042
     - both
     - CI script on a clean clone with only HOME and PATH set: every step passed in 19 min 45 s up to the floorplan check, which stopped on FLOW_HOME missing from the environment
     -
     -
     -
     -
     -
     -
     - README status table
   * - ci-6
     - 6378b2e
     - both
     - CI script on a clean clone with only HOME and PATH set, FLOW_HOME exported by the Makefile: pass in 19 min 19 s
     -
     -
     -
     -
     -
     -
     - README status table
   * - slice-peak-1
     - b1ae772
     - slice
     - sign-off power and IR over the workload's peak window: 28.47 mW, IR 0.49% (limit 0.5%)
     -
     -
     -
     -
     -
     -
     - slice_signoff
   * - closing-1
     - 5396d61
     - both
     - make signoff on a clean clone: slice signed off but for the record; the top stopped in its final report on PSM-0069 after the ECO stage put 14 new buffers in flipped rows
     - +17.1 (flow, before ECO)
     -
     - +4.1 at FF (flow)
     - 0
     - 0
     -
     - closing, eco
   * - top-preview-1
     - ECO of 85465da on the routed top of closing-1
     - top
     - GDS and a full sign-off run: FAIL on one unlisted crossing (merged Gray pointer bit) and slew of 346.2 ps on 4 clamp inputs; own checks pass but the clock check at FF
     - +27.0
     - 0
     - +3.7 at FF
     - 0
     - 0
     - 2,050
     - closing
   * - closing-2
     - 85465da
     - slice
     - make signoff on a clean clone: SIGNOFF PASS
     - +111.0
     - 0
     - +7.2 at FF
     - 0
     - 0
     - 3,836
     - closing
   * - closing-2
     - 85465da
     - top
     - SIGNOFF OPEN, slew of 346.2 ps on 4 clamp inputs pending; own checks pass but the clock check at FF (slice 3 at 21.6 ps)
     - +27.0
     - 0
     - +3.7 at FF
     - 0
     - 0
     - 2,050
     - closing
   * - release-1
     - e5531a1
     - both
     - signoff run --release on the databases of closing-2: slice PASS; top FAIL on the pending slew alone, every other check passing
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-2
     - e5531a1
     - both
     - make handoff on the databases of closing-2: every view written, 35 of 35 read-backs pass
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-7
     - 6688bab
     - both
     - CI script on a clean clone with only HOME and PATH set, at nice 10 beside closing-2: pass in 20 min 57 s
     -
     -
     -
     -
     -
     -
     - README status table
   * - ci-8
     - 3c07d39
     - both
     - CI script on a clean clone with only HOME and PATH set, at nice 10 beside closing-2: pass in 22 min 2 s
     -
     -
     -
     -
     -
     -
     - README status table
   * - ci-9
     - 51b48e5
     - both
     - CI script on a clean clone with only HOME and PATH set, on an idle machine: pass in 19 min 47 s
     -
     -
     -
     -
     -
     -
     - README status table
   * - top-preview-2
     - 1397b65, f39bcc2, 8213012, d46a252 on a copy of closing-2's build
     - top
     - the clamp fix to global route: stopped on the erased halo setting, on ODB-0373 (a move reconnecting a clamp input), on RSZ-3006 (kept clamps block buffering of their enable); the fourth reached global route, worst clamp input slew 112.6 ps (estimate)
     - +20.0 (flow)
     - 0
     - +10.1 at FF (flow)
     - 0
     -
     - 2,051
     - closing
   * - ci-10
     - 032f977
     - both
     - CI script on a clean clone with only HOME and PATH set, at nice 10 beside closing-3: pass in 22 min 7 s
     -
     -
     -
     -
     -
     -
     - README status table
   * - closing-3
     - d46a252
     - slice
     - make signoff on a clean clone: SIGNOFF PASS, every figure equal to closing-2's
     - +111.0
     - 0
     - +7.2 at FF
     - 0
     - 0
     - 3,836
     - closing
   * - closing-3
     - d46a252
     - top
     - SIGNOFF FAIL only on the clamp slew row, which no longer failed anything (worst data slew 255.2 ps); own checks pass but the clock check (SS insertion 357.6 ps, FF slice 3 at 27.2 ps)
     - +26.2
     - 0
     - +4.2 at FF
     - 0
     - 0
     - 2,051
     - closing
   * - release-2
     - 11ac434
     - both
     - signoff run --release on the databases of closing-3: SIGNOFF PASS at both levels
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-3
     - 32a6f50
     - both
     - make handoff on the databases of closing-3: first stopped on the UPF read-back (18 resized clamps not listed as isolation cells); with the cells listed, every view written and 35 of 35 read-backs pass
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-4
     - 32a6f50
     - both
     - make handoff on the exports of release-2: 35 of 35 read-backs pass, every view PASS; the manifest names the clone's commit as dirty (the closing run's pictures not yet committed there), so it was repeated
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-5
     - e71d694
     - both
     - make handoff on the exports of release-2, clean checkout: every view written with the verdict PASS, 35 of 35 read-backs pass; the Liberty clock tree paths equal handoff-3's
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-11
     - e71d694
     - both
     - CI script on a clean clone with only HOME and PATH set, beside handoff-5: pass in 21 min 54 s
     -
     -
     -
     -
     -
     -
     - README status table
   * - faults-1
     - fb141de and the fault entries
     - both
     - signoff run --only faults on 4 cores, each fault failing its whole check: 4 of 4 caught, slice in 69 s, top in 131 s; crossings on the unpatched netlist of make top-netlist pass 14 of 14 items, and the top's bench on the one-flop synchronizer patch passes 17 of 17
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - faults-2
     - 5fdeac2
     - both
     - signoff run --only faults on 4 cores, each fault on its named item: 4 of 4 caught; slice 74 s (each fault's bench 34 s, the clean bench 35 s), top 141 s (clamp_bit_open's bench 69 s, bridge_sync_one_stage's netlist 37 s and crossings 33 s, the clean bench 64 s and crossings 34 s)
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - handoff-6
     - ebb80e2
     - both
     - make handoff on the exports of release-2 with every clock's Liberty clock tree paths written from the registers: 49 views with the verdict PASS, 38 of 38 read-backs pass, the paths within 0.00002 ps of handoff-5's; handoff-test 15 of 15 cases on 1aee6f1
     -
     -
     -
     -
     -
     -
     - closing
   * - eco-metal-1
     - 3875be0 on closing-3's database, steps timed again on 9f0ce39
     - slice
     - metal-only ECO with no patch: database identical to the start; ECO sign-off SIGNOFF PASS with --record (frozen: 0 cells added, removed, resized or moved, 0 nets rerouted)
     - +111.0
     - 0
     - +7.2 at FF
     -
     - 0
     - 3,836
     - eco_metal
   * - eco-metal-2
     - 3875be0 on closing-3's database, steps timed again on 9f0ce39
     - top
     - metal-only ECO with no patch: database identical to the start; ECO sign-off FAIL on the record alone (no row yet), every other check passes (frozen: 0 cells added, removed, resized or moved, 0 nets rerouted); figures then recorded by a partial run
     - +26.2
     - 0
     - +4.2 at FF
     -
     - 0
     - 2,051
     - eco_metal
   * - eco-metal-3
     - 85ff6ce
     - slice
     - ``make eco-metal-test``: the bist_fail change stops on missing spares (FLW-0803), database not written
     -
     -
     -
     -
     -
     -
     - eco_metal
   * - eco-metal-4
     - test script between 9f0ce39 and b3a7ba4
     - slice
     - 30 spare groups added to a copy of closing-3's slice for a test of the cone copy: the route stopped on DRT-1231 and, retried in the same session, ended with 123 violations; test dropped
     -
     -
     -
     -
     -
     -
     - eco_metal

   * - closing-4
     - 496580d, top flow files at 555d783
     - slice
     - make signoff on a clean clone with the spare cells: slice sign-off could not read its netlist (each spare tie net named as its tie cell); stopped
     -
     -
     -
     -
     -
     -
     - closing
   * - closing-5
     - 9d689af
     - slice
     - make signoff on a clean clone with the tie nets renamed; stopped by hand in detailed route once closing-4's slice read 0.523% IR on VDD with SLVT buffers at the SRAM pins
     -
     -
     -
     -
     -
     -
     - closing
   * - closing-6
     - 3c41185, with 3327f98 and 249c0dc pulled before the top's placement and ECO
     - slice
     - make signoff on a clean clone: SIGNOFF PASS, 30 checks, the two faults caught
     - +105.5
     - 0
     - +4.8 at FF
     - 0
     - 0
     - 3,886
     - closing
   * - closing-6
     - 3c41185, with 3327f98 and 249c0dc pulled before the top's placement and ECO
     - top
     - 30 checks pass, record failed (setup slack moved from 26.2 to 6.9 ps); the ECO repaired setup -1.0 ps and hold -6.8 ps at FF (5 hold buffers, 1 cell to another Vt)
     - +6.9
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 2,075
     - closing
   * - ci-12
     - 3c41185
     - both
     - CI script on a clean clone beside closing-6: failed at the top placement, where the spare cover needed more than the 16 groups allowed at 42 um on the placed slice's views (FLW-1006)
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-13
     - 3327f98
     - both
     - CI script on a clean clone beside closing-6: failed in the floorplan check on the 37 spare scan flops of the slice as flops missing from the chains
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-14
     - 92e5ead
     - both
     - CI script on a clean clone with only HOME and PATH set, beside closing-6: pass in 22 min 5 s
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-15
     - e201333
     - both
     - CI script on a clean clone with only HOME and PATH set, at nice 10 beside release-3: pass in 30 min 22 s
     -
     -
     -
     -
     -
     -
     - README status table
   * - release-3
     - e201333
     - both
     - checks that give recorded figures run with --record on closing-6's databases, then signoff run --release: SIGNOFF PASS at both levels (slice 30, top 31 checks)
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-7
     - a4d1e63
     - both
     - make handoff on the exports of release-3, clean checkout: all 49 views with the verdict PASS in the manifest and 37 of 38 read-backs pass; the slice's scan_shift hold at FF reads 7.3 ps against sign-off's 4.8 ps, most likely because OpenSTA passes no clock edge through the SRAM write clock gates whose scan enable scan_shift holds at 1, which leaves sign-off's worst path, into an SRAM data input, untimed (not confirmed by a run)
     -
     -
     -
     -
     -
     -
     - closing
   * - eco-metal-5
     - ad71a66
     - both
     - metal-only ECO with no change on closing-6's databases: slice ECO sign-off SIGNOFF PASS (frozen 7 of 7, nothing added, removed, resized, moved or rerouted); top frozen check 7 of 7
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-16
     - a9889a4
     - both
     - CI on a clean clone with only HOME and PATH set: pass in 23 minutes
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-8
     - 940de42
     - both
     - make handoff on the exports of release-3, clean checkout, with the read-back timing the clock gates that scan_shift holds open by SE: all 49 views with the verdict PASS in the manifest and 38 of 38 read-backs pass (the slice's scan_shift hold at FF 4.8 ps, as sign-off); make handoff-test 16 of 16 cases fail as required, the new one a clock gate held shut by ENA
     -
     -
     -
     -
     -
     -
     - closing
   * - test-7
     - 940de42 and a9889a4
     - both
     - bad-input tests on closing-6's exports and netlists: scan-sim-test (chain 17 cut, 18 other chains ok), swoff-sim-test (clamp bit 35 of slice 5 open) and flat-timing-test (13 of 13) each fail as required
     -
     -
     -
     -
     -
     -
     - closing
   * - closing-7
     - 32c8915, db4e676 pulled during the top's tree stage
     - both
     - make signoff on a fresh clone with an empty build folder, 21:38 to 01:05 UTC: SIGNOFF PASS at both levels (slice 30, top 31 checks, record passing), every own check passing but the clock check (pending), make signoff: every part passed; every sign-off figure equal to closing-6's
     -
     -
     -
     -
     -
     -
     - closing
   * - release-4
     - db4e676
     - both
     - signoff run --release on closing-7's databases: SIGNOFF PASS for dds_slice (30) and dds_top (31)
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-9
     - db4e676
     - both
     - make handoff on release-4's exports, clean checkout: 49 views with the verdict PASS in the manifest, 38 of 38 read-backs pass, the top's Liberty views equal to handoff-8's
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-18
     - 25a9204
     - both
     - CI on a clean clone with only HOME and PATH set, beside closing-8: pass in 35 min 42 s
     -
     -
     -
     -
     -
     -
     - closing
   * - closing-8
     - 25a9204
     - slice
     - make signoff SIGNOFF_RECORD=--record on a clean clone, LVT slice tree with ICGx2 read gates: SIGNOFF PASS (28 passed, lock and record not applicable)
     - +104.7
     - 0
     - +6.6 at FF
     - 0
     - 0
     - 3,885
     - closing
   * - closing-8
     - 25a9204
     - top
     - the same run, tree balanced at SS alone: SIGNOFF PASS (29 passed, lock and record not applicable); own checks pass but the clock check (SS pass, FF slice 3 45.5 ps after the port registers), the spare check (top share 2.07%, 3 cells up to 69.2 um from a spare) and the switched-off run with random power-up (stopped at its 30-minute time-out beside other runs); not taken as release 1.1
     - +45.6
     - 0
     - +4.2 at FF
     - 0
     - 0
     - 2,053
     - closing
   * - eco-metal-6
     - 25a9204
     - slice
     - metal-only ECO with no change on closing-8's slice (not the release's): 481 spares, database byte for byte the start; ECO sign-off SIGNOFF PASS (29 passed, frozen 7 of 7, record 18 of 18)
     - +104.7
     - 0
     -
     -
     - 0
     -
     - eco_metal
   * - eco-metal-7
     - 25a9204
     - top
     - metal-only ECO with no change on closing-8's top: 264 spares, nothing patched; ECO sign-off 29 passed, record failed on the rows of release 1.0 (setup 45.6 against 26.2 ps, wire length); a full run with --record then SIGNOFF PASS (29 passed, record not applicable, rows not committed)
     - +45.6
     - 0
     - +4.2 at FF
     -
     - 0
     -
     - eco_metal
   * - release-5
     - b8becd6
     - both
     - signoff run --release on closing-8's databases from a checkout beside the locked limits: SIGNOFF PASS, slice 30 and top 31 passed (lock and record among them)
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-10
     - c4be5af
     - both
     - make handoff on release-5's exports, clean checkout: 49 views with the verdict PASS in the manifest, 38 of 38 read-backs pass; closing-8 not taken as release 1.1
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-19
     - 7b8cb14
     - both
     - CI on a clean clone with only HOME and PATH set, beside eco-metal-7 and the end of closing-8: pass in 39 min 57 s
     -
     -
     -
     -
     -
     -
     - closing
   * - mbist-tap-1
     - 57d56b5
     - top
     - bench on the previous MBIST controller and TAP (76571a5's) with the new cases: FAIL, run test=mbist, done never came after a clamp written at cycle 100
     -
     -
     -
     -
     -
     -
     - mbist_tap
   * - mbist-tap-2
     - 57d56b5
     - top
     - bench on the mended RTL: PASS, 12 runs
     -
     -
     -
     -
     -
     -
     - mbist_tap
   * - mbist-tap-3
     - 57d56b5
     - top
     - coverage PASS; mutants PASS, 26 of 30 and 18 of 20, the same six survivors
     -
     -
     -
     -
     -
     -
     - mbist_tap
   * - ci-20
     - 9713194
     - both
     - CI on a clean clone with only HOME and PATH set, beside closing-9: pass in 46 min 48 s
     -
     -
     -
     -
     -
     -
     - closing
   * - closing-9
     - 57d56b5
     - slice
     - make signoff SIGNOFF_RECORD=--record on a clean clone beside the locked limits, slice inputs as release 1.1: SIGNOFF PASS (29 passed, record not applicable), figures as release 1.1
     - +105.5
     - 0
     - +4.8 at FF
     - 0
     - 0
     - 3,886
     - closing
   * - closing-9
     - 57d56b5
     - top
     - the same run, the memory BIST mend laid out from synthesis: 29 passed, crossings failed on two flops renamed by synthesis and not listed (bit 1 of the request FIFO's pointers), record not applicable; own checks pass but the clock check (SS insertion 355.8 ps, slice 3 27.2 ps from the registers on its edge, FF slices 0, 2, 3 and 7 up to 25.9 ps after the port registers), spare check 2 of 2 (top 23 groups, 1.94%, 46.1 um)
     - +30.5
     - 0
     - +2.9 at TT
     - 0
     - 0
     - 2,159
     - closing
   * - crossings-9
     - 27fb39d
     - top
     - signoff run --only crossings on closing-9's top with the two names listed: PASS, 12 of 12 items
     -
     -
     -
     -
     -
     -
     - closing
   * - release-6
     - e1d1bed
     - both
     - signoff run --release on closing-9's databases from a clean checkout beside the locked limits: SIGNOFF PASS, slice 30 and top 31 passed (lock, crossings and record among them)
     -
     -
     -
     -
     -
     -
     - closing
   * - handoff-11
     - e1d1bed
     - both
     - make handoff on release-6's exports, clean checkout: 49 views with the verdict PASS in the manifest, 38 of 38 read-backs pass
     -
     -
     -
     -
     -
     -
     - closing
   * - test-21
     - baaa55f
     - both
     - make lint test on a clean clone with only HOME and PATH set (the test command of CI, without the flow): pass in 183 s
     -
     -
     -
     -
     -
     -
     - closing
   * - place-r11
     - 249c0dc
     - top
     - detailed placement of release 1.1's RTL with release 1.1's flow, in a clone of its own: HPWL 152,533 um, 21 spare groups
     -
     -
     -
     -
     -
     -
     - top_placement
   * - place-1
     - e315b34
     - top
     - closing-9's placement again (release 1.2's RTL, routability mode on): HPWL 193,519 um, equal to closing-9's, 23 spare groups
     -
     -
     -
     -
     -
     -
     - top_placement
   * - place-2
     - e315b34, the setting given on make's command line
     - top
     - routability mode off: HPWL 150,523 um, divergence check returned to iteration 305, 21 spare groups
     -
     -
     -
     -
     -
     -
     - top_placement
   * - place-3
     - e315b34, the setting given on make's command line
     - top
     - density 0.70, routability mode on: HPWL 152,193 um, west strip cells up to y 275 um, 22 spare groups
     -
     -
     -
     -
     -
     -
     - top_placement
   * - place-4
     - e315b34, the setting given on make's command line
     - top
     - density 0.70 and routability mode off: HPWL 150,819 um, 24 spare groups
     -
     -
     -
     -
     -
     -
     - top_placement
   * - place-5
     - 249c0dc
     - top
     - release 1.1's RTL with the routability mode off: HPWL 145,379 um, 24 spare groups
     -
     -
     -
     -
     -
     -
     - top_placement
   * - ci-22
     - 39e15f9
     - both
     - CI on a clean clone with only HOME and PATH set, beside closing-10: pass in 40 min 22 s
     -
     -
     -
     -
     -
     -
     - closing
   * - clock-route-1
     - 39e15f9
     - top
     - the own clock check run by hand on closing-9's sign-off layout and extraction: the same figures and misses as closing-9's own check
     -
     -
     -
     -
     -
     -
     - top_placement
   * - clock-route-2
     - 39e15f9
     - top
     - the own clock check on closing-10's routed top before its ECO stage, with the flow's extraction: insertion 346.8 ps SS, every slice within 15.9 ps of the registers on its edge, slices up to 20.6 ps from the port registers at SS and 29.4 ps at FF
     -
     -
     -
     -
     -
     -
     - top_placement
   * - tree-penalty-1
     - 5e0b299
     - top
     - closing-10's placement with a growing penalty past the SS allowance, stopped in its ECO stage; own clock check on the routed top with the flow's extraction: slices up to 21.0 ps from the port registers at SS and 33.2 ps at FF
     -
     -
     -
     -
     -
     -
     - top_clock_tree
   * - closing-10
     - 39e15f9
     - slice
     - make signoff-slice on closing-9's slice database, whose stamps matched: SIGNOFF PASS (30 passed, lock and record among them)
     - +105.5
     - 0
     - +4.8 at FF
     - 0
     - 0
     - 3,886
     - closing
   * - closing-10
     - 39e15f9
     - top
     - make signoff-top SIGNOFF_RECORD=--record from synthesis, placement mended: SIGNOFF PASS (30 passed, record not applicable); own checks pass but the clock check (slices up to 20.7 ps from the port registers at SS and 29.4 ps at FF) and the spare check (one long-wire buffer 71.6 um from a spare); insertion 346.8 ps, edge balance within 15.8 ps, routed wire 176,212 um
     - +38.7
     - 0
     - +7.4 at FF
     - 0
     - 0
     - 2,056
     - closing
   * - ci-23
     - f3e2463
     - both
     - CI on a clean clone with only HOME and PATH set, beside closing-10's own checks: pass in 39 min 1 s
     -
     -
     -
     -
     -
     -
     - closing
   * - balance-1
     - c7576d6 (before)
     - top
     - the slice clock balance's sessions on closing-10's routed top and its extraction, outside the build: estimates within 0.3 ps of closing-10's flat clock check, 11 buffers to swap, FF port-register distance estimated at 25.4 ps (29.6 before)
     -
     -
     -
     -
     -
     -
     - top_clock_tree
   * - closing-11
     - c7576d6
     - slice
     - make signoff-slice on release 1.2's slice: SIGNOFF PASS (30 passed)
     - +105.5
     - 0
     - +4.8 at FF
     - 0
     - 0
     - 3,886
     - closing
   * - closing-11
     - c7576d6
     - top
     - closing-10's routed top through the slice clock balance, the ECO with its spare cover and GDS, then make signoff-top SIGNOFF_RECORD=--record: SIGNOFF PASS (30 passed, record not applicable); own checks pass but the clock check (slices up to 20.8 ps from the port registers at SS and 25.1 ps at FF); insertion 337.8 ps, edge balance within 13.6 ps, spares 21 groups, 1.85%, worst 42.4 um
     - +38.6
     - 0
     - +6.9 at FF
     - 0
     - 0
     - 2,058
     - closing
   * - ci-25
     - c7576d6
     - both
     - CI on a clean clone with only HOME and PATH set, beside closing-11's ECO and sign-off: pass in 47 min 4 s
     -
     -
     -
     -
     -
     -
     - closing
   * - ci-26
     - 1db8202
     - both
     - CI on a clean clone with only HOME and PATH set, nothing else running: pass in 47 min 5 s
     -
     -
     -
     -
     -
     -
     - closing

The DRC count of the runs up to slice-route-1 is the router's own. From
slice-signoff-1 on it is the kit's deck as sign-off judges it, and the
timing is sign-off's, with extracted parasitics and propagated clocks.
