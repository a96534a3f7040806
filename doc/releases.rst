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

Release 1.1, in preparation
---------------------------

Release 1.1 is not yet built, and no figure is given for it. It is
planned to contain:

- spare cells at both levels, placed in groups after global placement
  within 30 um of every logic cell in ``dds_slice`` and 50 um in
  ``dds_top``, and a metal-only ECO flow that connects them;
- a further attempt at the clock tree targets of the implementation plan;
- the design's own faults listed in the sign-off configurations, so that
  the sign-off faults check judges them (not applicable in release 1.0);
- the top's Liberty clock tree paths of ``fabric_clk`` and ``test_clk``
  written from every register on them, and checked against the registers
  at every corner.
