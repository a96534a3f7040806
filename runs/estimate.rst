Parasitic estimate against sign-off at the top
==============================================

The top's flow repairs hold at the clock tree (placement estimate, clock
wires on the M5 model) and at global route (global-route estimate), both
with a margin of 10 ps. On the layout of run top-signoff-2 the flow's own
stage reports read hold at FF as met to the margin, while the route
report, on the extraction, reads what sign-off reads::

    summary (grt, func mode, corners slow fast)
      hold WNS fast                            10.0 ps
    summary (route, func mode, corners slow fast)
      hold WNS fast                           -11.9 ps

Sign-off's worst path at FF (``timing/scan_shift/FF/hold.rpt``) ends on a
shift input in the formatter::

    Endpoint: u_formatter.input_data[1][109]$_DFFE_PP_
                                           -0.0119   slack (VIOLATED)

Comparison
----------

``scripts/estimate_compare.tcl`` runs in two sessions. The sign-off
session reads sign-off's layout and its FF extraction with the fast
libraries, one corner, clocks propagated, and writes the 60 worst hold
endpoints with their terms. It stops unless its worst slack equals the one
in sign-off's ``hold.rpt`` of the same mode within 0.1 ps, and it gave
-11.94 ps in both ``scan_shift`` and ``func``. The estimate session loads
both corners as the flow does, reads a flow database and a parasitics
script, estimates, reads the constraints and estimates again. For each
endpoint it prints sign-off's slack, the estimate's slack at the fast
corner and the differences in launch latency, data delay, capture
latency, CRPR and hold time. It fails when any endpoint's slack differs
from sign-off's by more than 5 ps, in either direction, and when an input
is missing, a report cannot be read or an endpoint has no path.

With the platform's values (run estimate-1) every one of the 60
endpoints failed::

    SUMMARY 60 endpoints, estimate less sign-off: mean 30.09 ps, largest 33.03 ps, 60 beyond 5.0 ps
    FAIL 60 of 60 endpoints differ from sign-off by more than 5.0 ps, the largest by 33.03 ps at u_formatter.channel_data[1][118]$_DFF_P_/D

The terms show where the difference lies. Of the 60 endpoints, 48 are
``D`` inputs of ``channel_data`` launched from slices 5 and 7, and 12 are
shift inputs launched from formatter registers.

.. list-table:: Estimate less sign-off, global-route estimate, platform values (ps)
   :header-rows: 1

   * - endpoints
     - launch latency
     - data delay
     - capture latency
     - CRPR
   * - 48 from the slices
     - +31.5
     - +2.6
     - +2.5
     - -0.4
   * - 12 shift inputs
     - +22.1
     - +2.4
     - +3.4
     - -2.8

Candidates
----------

.. list-table::
   :header-rows: 1

   * - candidate
     - finding
   * - layer and via resistance
     - A least-squares fit of the extraction over 3,803 routed data nets
       gives 29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um on M2 to M7, the
       extraction rules' values. The platform has 46.2, 36.3 and 20.3 on
       M2 to M4 and the same above. The cut resistances are the same on
       both sides. With the rules' resistance the difference grew to a
       mean of 35.0 ps.
   * - coupling capacitance
     - Coupling is 43% of the clock nets' extracted capacitance and 60%
       of the data nets'. Fitted per layer over 4,544 nets, the capacitance
       lies within 16% of the platform's, but per clock net it does not
       (below). With the
       fitted capacitance as well the difference grew to 37.4 ps.
   * - clock wire model
     - The tree's M5 model (19.3 ohm/um) serves only the placement
       estimate. At the tree the difference was 19.1 ps on average, at
       global route, which uses the layers, 30.1 ps.
   * - derates
     - The flow's constraints after the tree carry 0.95 and 1.05, as
       sign-off's. CRPR differs only by the estimate's longer common
       path.
   * - corner RC
     - Sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same
       file, since the kit has one rule set. The flow's own
       ``6_final.spef`` equals them but for the date.
   * - slice clock pins
     - The slices' pins arrive 31.5 ps later in the estimate than in the
       extraction, the formatter's capture registers 2.5 ps later. This is
       the clock nets' estimate, below, and not the slices' views.

Cause
-----

The difference is the estimate of the clock nets. When the 221 clock nets
of the estimate were replaced by their extraction, and every data net was
left estimated, the launch and capture latencies agreed exactly and the
mean difference fell to 1.5 ps. The estimate cannot see a clock net's
neighbours, and in this layout they differ from net to net.

.. list-table:: Extracted against estimated capacitance of clock nets
   :header-rows: 1

   * - nets
     - extracted / estimated
   * - root nets under the tree builder's double-spaced rule (``CTS_NDR_0`` to ``3``)
     - 0.62 (92 against 150 fF)
   * - macro tree to the slice pins (``clknet_0_core_clk``, ``clknet_1_*__leaf_core_clk``, ``net2737``, ``net2738``)
     - 0.55 to 0.69
   * - register tree below ``clkbuf_1_*_0_core_clk_regs``
     - 0.70 to 1.11

The estimate ignores the double spacing of the root nets, and the macro
tree runs along the slice edges with few neighbours, so both are
estimated too slow, and the slices' pins with them. The register tree's
long nets in the formatter run beside the slice data buses. Their
capacitance is estimated about right, but the extraction puts a segment's
coupling on one node, here the far one. ``net2747`` has about 16 fF of
coupling, of its 27.9 fF, on one node beside
``g_switched[5].u_clamp.data_in[38]`` and ``[58]``, and its wire delay to
the leaves is 6 to 7 ps longer than estimated. On ``clknet_1_1_0_core_clk_regs``
the difference is 10 ps. A capture register behind such a net is therefore later in
sign-off than in the estimate, and a launch from a slice earlier.

No value per layer or per corner separates these nets, and every layer
change tried made the comparison worse. The fix takes the clock nets from
an extraction of the same tree.

Fix
---

``flow/common/parasitics.tcl`` sets the platform's layer, via and wire
values for every corner, and the M5 model for clock wires. Where
``CLOCK_SPEF`` names an extraction and the design holds the tree
builder's buffers, it checks that every clock net of the design is in the
extraction with the same pins, and stops (FLW-0982, FLW-0983) when the
extraction holds another tree. Each later estimate is then written out,
its clock nets are replaced by the extraction's and the whole is read back
at each corner. In a trial session on ``5_1_grt.odb`` in the flow's mode
the estimate read hold at FF as -10.6 ps, and ``repair_timing -hold`` with
the 10 ps margin inserted 264 buffers and ended at +10.0 ps. The clock
nets kept the extraction and the new buffers' nets were estimated.

The clock nets must come from a routed build of the same tree, so the
first build of a new tree still runs on the estimate alone, and its
extraction then serves a second pass of the tree and the global route.
Given the slice's extraction in place of the top's (run estimate-7), the
script stopped::

    [ERROR FLW-0982] clock parasitics: core_clk has other pins in build/signoff/dds_slice/parasitics/FF.spef than in the design

.. list-table:: Before and after, 60 worst sign-off hold endpoints at FF (estimate less sign-off)
   :header-rows: 1

   * - run
     - database, estimate
     - parasitics
     - mean
     - range
     - beyond 5 ps
   * - estimate-1
     - ``5_1_grt.odb``, global route
     - platform
     - +30.09 ps
     - +17.18 to +33.03 ps
     - 60
   * - estimate-2
     - ``5_1_grt.odb``, placement, M5 clock model
     - platform
     - +19.07 ps
     - +15.52 to +24.31 ps
     - 60
   * - estimate-3
     - ``5_1_grt.odb``, global route
     - ``parasitics.tcl``, no ``CLOCK_SPEF``
     - +30.09 ps
     - +17.18 to +33.03 ps
     - 60
   * - estimate-4
     - ``5_1_grt.odb``, global route
     - ``parasitics.tcl`` with sign-off's ``FF.spef``
     - +1.50 ps
     - -0.12 to +6.53 ps
     - 1
   * - estimate-5
     - ``5_1_grt.odb``, placement
     - ``parasitics.tcl`` with sign-off's ``FF.spef``
     - +0.46 ps
     - -1.25 to +4.14 ps
     - 0
   * - estimate-6
     - ``6_final.odb``, global route
     - ``parasitics.tcl`` with sign-off's ``FF.spef``
     - +1.50 ps
     - -0.12 to +6.53 ps
     - 1

The ``func`` mode gave the same figures as ``scan_shift`` with the
parasitics of runs estimate-1 and estimate-4.

Setup at SS, in ``func`` on ``5_1_grt.odb``, was read in separate
sessions against sign-off's +16.5 ps.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS at SS
   * - platform
     - +13.5 ps
   * - ``parasitics.tcl`` with ``FF.spef``
     - +12.3 ps
   * - rules' resistance, platform capacitance, ``FF.spef``
     - +44.2 ps
   * - rules' resistance, fitted capacitance, ``FF.spef``
     - +60.4 ps

The long data nets extract slower than they are estimated, as the clock
nets beside the buses do, and the platform's higher resistance on M2 to
M4 covers that. The layers therefore keep the platform's values.

Open and unchecked
------------------

- Run estimate-4 fails the 5 ps tolerance at one endpoint,
  ``u_formatter.u_link1.link_data[54]$_SDFFE_PN0P_/SI``, where the
  estimate reads hold 6.53 ps better than sign-off (sign-off -0.02 ps).
  Its data delay, a flop output straight into the shift input, is
  estimated 5.3 ps slower. The 10 ps repair margin covers it, but the
  check stays failed on it.
- The flow hooks do not yet source ``parasitics.tcl``. No stage was
  rebuilt with it, so its effect on the routed layout, on the hold buffer
  count and on sign-off is not known. The next routing moves the clock
  nets' neighbours, and how far the next extraction then differs from the
  one used was not measured.
- The comparison covers sign-off's 60 worst hold endpoints. Endpoints
  that the estimate reads worse than sign-off elsewhere were not
  compared.
- The capacitance fit and the per-net ratios come from this one layout,
  and the clock tree is being rebuilt with a trunk of its own, whose nets
  will differ.
