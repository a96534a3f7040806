Kootenay-DDS release notes
==========================

A release is one design commit, built to GDS at both levels by a single
``make signoff`` on a fresh clone with an empty build folder, judged by
``signoff run --release`` on the databases of that build, and handed off
by ``make handoff`` on the release runs' exports. The runs named here are
recorded in ``runs/closing.rst`` and the run table ``runs/runs.rst``.

Release 1.0
-----------

Release 1.0 is the design of commit d46a252. It holds the eight hardened
channel slices (``dds_slice``) and the L-shaped top (``dds_top``) with the
host port, the move sequencer, the two sample links, memory BIST with its
TAP and the clamps of slices 4 to 7 on ``VDD_SW``.

.. list-table:: runs of release 1.0
   :header-rows: 1

   * - run
     - commit
     - what was run
     - result
   * - closing-3
     - d46a252
     - ``make signoff`` on a fresh clone with an empty build folder, then every own check on the final layouts
     - slice SIGNOFF PASS; top SIGNOFF FAIL only on the pending row of the clamp slew, which no longer failed anything; own checks pass but the clock check
   * - release-2
     - 11ac434
     - ``signoff run --release`` at both levels on the databases of closing-3, with the slew row removed
     - SIGNOFF PASS for ``dds_slice`` (29 passed) and ``dds_top`` (30 passed)
   * - handoff-5
     - e71d694
     - ``make handoff`` on the exports of release-2, clean checkout
     - 49 views, each with the verdict PASS in the manifest, and 35 of 35 read-backs pass

The commits between d46a252 and e71d694 change the run records,
``runs/signoff.csv``, the pending list and the UPF's list of isolation
cells, and no part of the flow or the RTL.

.. list-table:: sign-off figures of closing-3 (ps)
   :header-rows: 1

   * - level
     - setup WNS SS
     - setup WNS FF
     - hold WNS SS
     - hold WNS FF
   * - ``dds_slice``, func and mbist
     - +111.0
     - +268.0
     - +26.6
     - +7.2
   * - ``dds_top``, func and mbist
     - +26.2
     - +247.1
     - +20.7
     - +4.2

Setup TNS is 0 at both levels. At the top the worst data slew is 255.2 ps
at SS (limit 320), the static IR drop at the workload's peak is 1.05% on
``VDD``, 1.64% on ``VDD_SW`` and 1.13% on ``VSS`` (limit 1.9%), and the
block draws 235.1 mW over the peak window at TT. Both levels have no DRC
or router violation, are LVS clean and end global route without overflow.
The own checks of closing-3 pass flat timing, the two-cycle sample path,
the SLVT share, scan shift through all 19 chains, four-state reset,
memory BIST on all 48 SRAMs, the whole chip with ``VDD_SW`` off and on,
and IR on ``VDD`` with ``VDD_SW`` off.

The hand-off holds, for each level, the GDS, the abstract, Liberty views
at the slow, typical and fast corners, the netlist with and without
supplies, SPEF at SS, TT and FF, the resolved SDC of every mode at every
corner and the IR maps, and for the top also the UPF and the bump sites.
The integration manual describes each view and its read-back.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

The clock tree targets of the implementation plan are missed, so by the
closing criteria release 1.0 is not signed off, although the sign-off
command passes both levels. In closing-3 the latest clock pin at SS sees
``core_clk`` at 357.6 ps (limit 355.6), and at FF the registers of slice 3
see it 27.2 ps after the top's port registers (limit 20). The miss stands
in ``signoff/pending`` with its cause, and three trunks have been tried.

The top's Liberty views of handoff-5 give ``core_clk`` clock tree paths
over every register of the block. The paths of ``fabric_clk`` and
``test_clk`` are those of OpenSTA's model writer, and no read-back compared
them with the registers. After the release the hand-off writes every
clock's paths from the registers and reads them back at each corner. Run
handoff-6 did so on the exports of release-2 and found the paths of
handoff-5 unchanged, within 0.00002 ps.

The integration manual's section Limits lists what else the hand-off does
not yet give.

Release 1.1
-----------

Release 1.1 is the design of commit 249c0dc. It holds release 1.0's RTL
and adds, in the layout and the flow:

- spare cells at both levels for metal-only fixes, placed in groups after
  global placement, 37 groups (481 cells) in ``dds_slice`` and 21 groups
  (231 cells) in ``dds_top`` (implementation plan, section Spare cells);
- a metal-only ECO flow that copies a change's cones onto the spares,
  with its own sign-off configuration at each level (integration manual,
  section Metal-only ECOs);
- a fourth attempt at the clock tree targets: the state SRAMs' read
  clocks through one ICGx2 and one buffer, the slice's clock buffers in
  SLVT but at the SRAM pins, and the top's points balanced at SS and FF at
  once (``runs/top_clock_tree.rst``);
- setup repair at the top's ECO stage;
- the design's own faults listed in both sign-off configurations;
- the top's Liberty clock tree paths of every clock taken from its
  registers and read back at every corner.

Its databases were built twice from the same flow files, by closing-6 and
again by closing-7, the clean ``make signoff`` of the release, with equal
sign-off figures. Release-4 and handoff-9 sign off and hand off
closing-7's databases.

.. list-table:: runs of release 1.1
   :header-rows: 1

   * - run
     - commit
     - what was run
     - result
   * - closing-6
     - 3c41185, with 3327f98 and 249c0dc pulled before the top's placement and ECO stage
     - ``make signoff`` on a fresh clone with an empty build folder, started again in the same clone at the top's ECO stage
     - slice SIGNOFF PASS; top 30 checks passed, record failed (figures moved from release 1.0); own checks pass but the clock check (pending), with the scan shift and switched-off simulations passing on a rerun once their scripts knew the spare flops and the ICGx2 read gates
   * - release-3
     - e201333
     - the figures recorded with ``--record`` on closing-6's databases, then ``signoff run --release`` at both levels
     - SIGNOFF PASS for ``dds_slice`` (30 passed) and ``dds_top`` (31 passed)
   * - handoff-7
     - a4d1e63
     - ``make handoff`` on the exports of release-3, clean checkout
     - all 49 views with the verdict PASS in the manifest and 37 of 38 read-backs pass; the slice's scan_shift hold at FF reads 7.3 ps against sign-off's 4.8 ps, most likely because OpenSTA passes no clock edge through the SRAM write clock gates whose scan enable scan_shift holds at 1, which leaves sign-off's worst path, into an SRAM data input, untimed (not confirmed by a run then; confirmed in handoff-8)
   * - closing-7
     - 32c8915, with db4e676 (own checks' scripts and records) pulled during the top's tree stage
     - ``make signoff`` on a fresh clone with an empty build folder, in one go
     - SIGNOFF PASS for both levels (slice 30, top 31 checks); every own check passes but the clock check (pending); every sign-off figure equals closing-6's
   * - release-4
     - db4e676
     - ``signoff run --release`` at both levels on closing-7's databases
     - SIGNOFF PASS for ``dds_slice`` (30 passed) and ``dds_top`` (31 passed)
   * - handoff-9
     - db4e676
     - ``make handoff`` on the exports of release-4, clean checkout
     - all 49 views with the verdict PASS in the manifest and 38 of 38 read-backs pass
   * - handoff-8
     - 940de42
     - ``make handoff`` on the exports of release-3, clean checkout, with the read-back timing the clock gates that scan_shift holds open by SE
     - all 49 views with the verdict PASS in the manifest and 38 of 38 read-backs pass; the slice's scan_shift hold at FF reads 4.8 ps, as sign-off does
   * - eco-metal-5
     - ad71a66
     - the metal-only ECO flow with no change on closing-6's databases
     - slice: ECO sign-off SIGNOFF PASS, frozen 7 of 7 with no cell added, removed, resized or moved and no net rerouted; top: frozen check 7 of 7

.. list-table:: sign-off figures of closing-6 and closing-7 (ps)
   :header-rows: 1

   * - level
     - setup WNS SS
     - setup WNS FF
     - hold WNS SS
     - hold WNS FF
   * - ``dds_slice``, func and mbist
     - +105.5
     - +253.2
     - +26.4
     - +4.8
   * - ``dds_top``, func, func_swoff and mbist
     - +6.9
     - +244.2
     - +24.2
     - +5.1

Setup TNS is 0 at both levels. The static IR drop at the workload's peak
is 0.495% on ``VDD`` and 0.460% on ``VSS`` in the slice (limit 0.5%), and
1.06% on ``VDD``, 1.66% on ``VDD_SW`` and 1.15% on ``VSS`` at the top
(limit 1.9%). The block draws 238.6 mW over the peak window at TT, and a
slice 28.90 mW. Both levels have no DRC or router violation, are LVS
clean and end global route without overflow.

Changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The top's setup slack at SS fell from +26.2 to +6.9 ps, on the path from
the frame-start register of the control bus to slice 5, because the
balance at both corners leaves the top's registers later than the slices
at SS. The slice's setup slack fell from +111.0 to +105.5 ps and its hold
slack at FF from +7.2 to +4.8 ps. Power rose by 0.4 mW a slice and 3.4 mW
for the block, from the SLVT clock buffers.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

The clock tree targets of the implementation plan are still missed after
four attempts, so by the closing criteria release 1.1 is not signed off,
although the sign-off command passes both levels. In closing-6 the flat
insertion at SS is 342.8 ps and meets its limit of 355.6 ps, but slices 5
to 7 lie up to 24.2 ps before the top's port registers at SS and slices 0,
2 and 3 up to 28.2 ps after them at FF (limit 20). The causes are in
``runs/top_clock_tree.rst`` and the miss stands in ``signoff/pending``.

The balance at both corners cost the top 19.3 ps of setup margin at SS.
A build without it and without the SLVT slice tree (run closing-8 at
commit 25a9204, with release-5 and handoff-10 on its databases) met every
SS target of the clock check and gave the top +45.6 ps of setup at SS,
but put slice 3 45.5 ps after the top's port registers at FF and failed
the spare check at the top (24 groups, 2.07% of its cells, and three
cells up to 69.2 um from a spare), so it was not released
(``runs/closing.rst``, ``runs/top_clock_tree.rst``).
The hand-off's timing read-back of the slice's scan_shift mode at FF, which
failed in handoff-7 (+7.3 ps against sign-off's +4.8 ps), passes in
handoff-8: OpenSTA passes no clock edge through a clock gate whose SE is
held at 1, as scan_shift holds the SRAM clock gates, and with SE set to 0
on those eight gates in the read-back session its hold reads +4.8 ps on
the path into a state SRAM's data input. The flat timing checks take the
same step.
The metal-only ECO flow has run only with no change, so the cone copy
onto spares and the reroute of changed nets have not been exercised on a
database with spares. The spare check treats every spare cell as unused,
so a fix that connects spares must rename them or teach the check.

Release 1.2
-----------

Release 1.2 is the design of commit 57d56b5. It holds release 1.1's slice
and flow files, and the top's RTL with two faults of memory BIST mended
(``runs/mbist_tap.rst``):

- A started slice that is clamped or put in group reset before it
  finishes counts as finished, and its fail bit is set. Before, ``done``
  never came after such a ``POWER`` write.
- The TAP keeps its own copy of the fail mask and captures ``done`` only
  once it has crossed and been confirmed, and not from the Update-DR that
  raises ``request`` until the old ``done`` has fallen. Before, a capture
  soon after a new request or a core reset could read ``done`` with a
  cleared mask. ``done`` now reaches the capture at most seven test clocks
  after the core sets it.

The top was laid out again from synthesis. The slice was built again from
unchanged inputs and gave release 1.1's sign-off figures.

.. list-table:: runs of release 1.2
   :header-rows: 1

   * - run
     - commit
     - what was run
     - result
   * - mbist-tap-1 to -3
     - 57d56b5
     - the top's bench with the new memory BIST cases, on the previous controller and TAP and on the mended ones; coverage and mutants
     - fails on the previous RTL, passes on the mended one; coverage and mutants pass
   * - closing-9
     - 76571a5, with 45e2a6e to 57d56b5 (the mend) pulled before the top's synthesis
     - ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone with an empty build folder, beside the locked limits
     - slice SIGNOFF PASS (29 passed); top 29 passed, crossings failed on two flops that synthesis had renamed and the configuration did not name; every own check passes but the clock check (pending), memory BIST on the final netlists among them (fail mask 00 fault-free, d7 with six planted faults)
   * - release-6
     - e1d1bed
     - ``signoff run --release`` at both levels on closing-9's databases, with the two names listed (27fb39d)
     - SIGNOFF PASS for ``dds_slice`` (30 passed) and ``dds_top`` (31 passed)
   * - handoff-11
     - e1d1bed
     - ``make handoff`` on the exports of release-6, clean checkout
     - all 49 views with the verdict PASS in the manifest and 38 of 38 read-backs pass

.. list-table:: sign-off figures of closing-9 (ps)
   :header-rows: 1

   * - level
     - setup WNS SS
     - setup WNS FF
     - hold WNS SS
     - hold WNS FF
   * - ``dds_slice``, func and mbist
     - +105.5
     - +253.2
     - +26.4
     - +4.8
   * - ``dds_top``, func, func_swoff and mbist
     - +30.5
     - +233.5
     - +3.6
     - +5.8

Setup TNS is 0 at both levels. The top's worst hold is +2.9 ps at TT, on
the path from ``link0_ready`` into the link's valid register. The static
IR drop at the workload's peak is 0.495% on ``VDD`` and 0.460% on ``VSS``
in the slice, and 1.06% on ``VDD``, 1.66% on ``VDD_SW`` and 1.15% on
``VSS`` at the top. The block draws 238.7 mW over the peak window at TT.
Both levels have no DRC or router violation, are LVS clean and end
global route without overflow.

Changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The top's setup slack at SS rose from +6.9 to +30.5 ps, and its hold
slack at SS fell from +24.2 to +3.6 ps, both on the sample links' ready
inputs. The top's routed wire grew from 177,226 to 221,123 um and its
clock-pin slew at TT from 32.7 to 55.6 ps. Both came from the top's
placement, which the placer's routability mode spread along the west
strip (``runs/top_placement.rst``).
The tree and global route took 156 and 49 hold buffers (161 and 20 in
release 1.1), and the ECO stage found nothing to repair. Synthesis
merged bit 1 of each request FIFO pointer's Gray code with its binary
bit, so the crossing configuration names both flops.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

The clock tree targets of the implementation plan are still missed, so
by the closing criteria release 1.2 is not signed off, although the
sign-off command passes both levels in release-6. In closing-9 every
slice lies within 11.1 ps of the top's port registers at SS, but the flat
insertion at SS is 355.8 ps (limit 355.6), slice 3 lies 27.2 ps from the
top registers on its edge at SS, and at FF slices 0, 2, 3 and 7 lie 22.0
to 25.9 ps after the port registers (limit 20). The same flow files gave
342.8 ps of insertion and other slices out of range in release 1.1, so the
tree's outcome moves with the top's placement. The miss stands in
``signoff/pending``.

Closing-9's own ``make signoff`` failed at the top's crossings check alone
(two unnamed flops), so release 1.2's sign-off verdict is release-6's, on
the same databases with the configuration of 27fb39d. The metal-only ECO
flow has not run on release 1.2. The top's record rows for its ECO
sign-off (``dds_top_eco``) are still release 1.0's.

The head of main places the top without the routability mode, balances
the slice pins once more on the routed database by the Vt of their delay
buffers, and adds a spare group in the ECO wherever a cell placed after
the spares stands far from every group. Its build of release 1.2's RTL
(run closing-11, which took closing-10's top up to the route and release
1.2's slice) passes the sign-off command at both levels and every own
check but the clock check, whose insertion (337.8 ps at SS), skew and
balance against the edge registers (within 13.6 ps) pass, while the
slices lie up to 20.8 ps from the top's port registers at SS and 25.1 ps
at FF. It is not a clean build, so it is not a release.
