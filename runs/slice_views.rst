Slice views against flat timing
===============================

The top is timed on the slice's Liberty views, one for each corner, which
``flow/dds_slice/abstract.tcl`` writes from the routed slice. Run flat-1
read hold at -21.2 ps at FF on the first hop of the sample path, from the
slice output register to the formatter's channel register, in slices 3, 5,
6 and 7. The top's own sign-off on the views (run top-signoff-2) reads the
path with the worst flat slack at -7.5 ps, 13.7 ps better.

Cause
-----

The path was timed at FF in the func mode twice: on the views, as sign-off
times the top (its final database and ``FF.spef`` with
``dds_slice_fast.lib``), and flat (both final netlists and their
parasitics). From the first top cell after the slice pin to the capture
register the two agree, and so does the required time (400.25 ps, with
8.0 ps of uncertainty, 2.83 ps of reconvergence credit from
``wire2738/Y`` and 6.74 ps of hold). The launch differs:

.. list-table:: ``u_slice5/combiner/sample_data[11]$_SDFFE_PN0P_`` to ``u_formatter.channel_data[1][43]$_DFF_P_/D``, hold at FF (ps)
   :header-rows: 1

   * - launch segment
     - views
     - flat
     - views - flat
   * - ``core_clk`` to ``slice_clock_delay2766/Y``
     - 160.56
     - 159.11
     - +1.45
   * - from there to ``hold3803/A``, the first top cell
     - 171.06
     - 158.78
     - +12.28
   * - slack
     - -7.47
     - -21.16
     - +13.69

The view's clock pin is a lumped 7.12 fF, which the last delay buffer in
front of the slice drives 1.45 ps slower than the routed net that it meets
flat. The other 12.28 ps were taken apart in a session of the slice alone
at FF, without derates, as the view was written. The top then derates the
arc by 0.95.

.. list-table:: terms of the arc, falling output (ps)
   :header-rows: 1

   * - term
     - in the slice
     - at the top
   * - the arc is the latest arrival at the pin (172.39), where hold needs the earliest (161.73)
     - +10.66
     - +10.13
   * - the SDC's 4 fF output load stays in the arc (179.44 against 173.94 at 1.44 fF), and the top adds its own load through the table
     - +5.50
     - +5.22
   * - the view's clock edge is ideal, and the 15.95 ps slew that the top gives the pin delays the slice's tree by 3.35
     - -3.35
     - -3.18
   * - remainder
     -
     - +0.11

Three candidates add nothing on this path. The top derates the whole arc
by 0.95, as flat timing derates each cell and net of the slice's tree and
path. The reconvergence credit is the same, since both clock paths part in
the top's tree. The slice's own port budgets do not enter the arcs, only
its output load does. The mean of the view's min and max clock tree paths
(90.1 ps at FF) set the arrival that the tree of run top-signoff-2 was
balanced to, and both timings share that tree.

The flat check's comparison, described below, found four more terms on
other pins. Each input check was written for an ideal input edge, while
the top drives ``cfg_req_wdata`` to every slice over a net with up to
800 ps of slew, which the views left out, 86.6 ps of setup at FF and
126.6 ps at SS. Every input check also left out the derates, which
write_timing_model drops. An output driven from deep inside the slice
(``bist_fail``) leaves it with more slew than its driver's table gives,
10.4 ps of setup at FF. A data input's lumped capacitance loads the top's
driver more than the slice's wire behind its resistance does, 3.0 ps of
hold on ``core_rst_n`` at SS.

Fix
---

``abstract.tcl`` still writes one view a session, from the SDC without a
driving cell, but rebuilds the model's tables from the slice with the
5% derates (10% on the SRAMs) that the slice's own sign-off sets:

- Each clock-to-output arc takes the latest arrival and slew at the pin,
  with the load of the table lumped at the pin in place of the SDC's
  4 fF, for clock slews of 0 to 80 ps. A second arc, with a ``when``
  condition on ``core_clk`` so that the timer keeps both, takes the
  earliest arrival and slew with no load. The top reads setup on the
  first and hold on the second.
- Each setup and hold check is a table of the clock's slew and the input's
  slew (0 to 640 ps), from the required times at the input.
- Each data input gets a capacitance range from 0, so that the top's
  earliest timing does not slow its driver by the slice's own wire.
- The clock tree paths move by what the derates change. At SS their mean
  goes from 145.9 to 147.2 ps. The top's tree is now balanced to the
  slice's measured insertion instead, which these views do not change.

The top derates the output arcs once more, so their setup and hold carry
about 10%. That, the load lumped at the pin and the unloaded hold arc make
the views read outputs up to 15.3 ps worse than flat.

The flat check (``make flat-timing``) now also times the top on the views
in each mode and corner, and reads the boundary slack of every slice pin in
both runs: an input's at the cells that it drives inside its own copy
(flat) or at the view's pin, an output's at the top cells that it drives.
Paths from and to the top's ports are left out, because their budgets
count from a different register flat (below), and so is the reconvergence
credit, because the timer's slack at a pin can take the credit of another
path through the same endpoint (a ``bist_fail`` pin read 34.5 ps too much
that way). The check fails where the views read a pin more than 5 ps
better than flat, where a pin timed flat is untimed on the views, and where
a class has no pin that both read.

.. list-table:: most that the views read above flat, over the slice pins (ps)
   :header-rows: 1

   * - class, func mode
     - old views, SS
     - old views, FF
     - new views, SS
     - new views, FF
   * - inputs, setup
     - +138.7 (``cfg_req_wdata[5]``)
     - +93.6
     - +2.6
     - +1.8
   * - inputs, hold
     - +16.5 (``cfg_req_wdata[0]``)
     - +7.7
     - -2.1
     - -2.0
   * - outputs, setup
     - +5.3 (``bist_fail``)
     - +11.8
     - -15.3
     - -9.5
   * - outputs, hold
     - +23.4 (``sample_data[12]``)
     - +13.7 (``sample_data[11]``)
     - -11.5
     - -6.7

Run slice-views-1, the flat check on the new views and on the layouts of
runs slice-signoff-2 and top-signoff-2, passed all eight comparisons. The
largest gap in any mode is +3.0 ps, on input setup at SS in ``mbist`` and
``scan_shift`` (``bist_start``). What is left there is the clock pin's
lumped capacitance, which delays the view's capture clock by about 1.5 ps.
The old views were compared with the same flat tables in a run of the top
sessions alone.

.. list-table:: worst boundary slack, func mode, new views against flat (ps)
   :header-rows: 1

   * - class
     - flat, SS
     - views, SS
     - flat, FF
     - views, FF
   * - inputs, setup
     - +16.2
     - +17.9
     - +261.8
     - +263.3
   * - inputs, hold
     - +70.3
     - +63.7
     - -7.7
     - -10.3
   * - outputs, setup
     - +272.9
     - +223.8
     - +529.5
     - +501.7
   * - outputs, hold
     - +42.7
     - +14.6
     - -24.0
     - -31.7

These slacks leave out the reconvergence credit, so they read a few ps
below the flat check's own table. The flat misses of run flat-1 are
unchanged (setup -8.1 ps at SS, hold -21.2 ps at FF). On the new views the
top's own timing reads the hop above at -28.88 ps (flat -21.16, old views
-7.47), so the top's sign-off now sees the sample path's hold miss. The
check took 28 minutes with one flat session at a time.

Port budgets
------------

Flat, ``at_mean_arrival`` counts from the mean clock arrival over every
register of the chip, the eight slices' included, because sta has no
database from which to tell a hardened block. At the top, as sign-off runs
it and as ``constraints/dds_top.sdc`` states ("the mean clock arrival at
each clock's registers"), the slices are blocks and only the top's own
registers count (2,607 on ``core_clk``).

.. list-table:: ``core_clk`` budget reference
   :header-rows: 1

   * - timing
     - reference register
     - mean, SS
     - mean, FF
   * - flat
     - ``u_slice1/lanes[1].lane/amplitude[5]$_DFF_P_`` (SS)
     - 436.5 ps
     - 283.9 ps
   * - top, on the views
     - ``u_formatter.channel_data[1][18]$_DFF_P_``
     - 412.9 ps
     - 274.6 ps

At SS the flat reference is clocked 24.65 ps later (466.76 against
442.11 ps), and every ``core_clk`` input budget starts that much later.
``link0_ready`` to ``u_formatter.u_link0.link_data[36]$_SDFFE_PN0P_/D``
reads setup at -8.1 ps flat and +16.5 ps at the top's sign-off (func, SS),
24.6 ps apart.

Bad inputs
----------

``make flat-timing-test`` (run slice-views-test, 18 minutes) passed 12 of
12. Besides the earlier cases it times the top at SS on the new views and
on two spoiled copies, and sets each against the flat run of the good
input::

    ok   late_output_against_flat
         FAIL func slow outputs hold: the views read 24.4 ps more slack than flat at u_slice5/sample_data[11], over the limit of 5.0 ps
    ok   short_hold_against_flat
         FAIL func slow inputs hold: the views read 29.8 ps more slack than flat at u_slice4/cfg_req_valid, over the limit of 5.0 ps
    ok   missing_views_table
         FAIL boundary slack .../missing.tsv is missing

The first copy has the arcs of ``sample_data[11]`` 40 ps late, the second
the hold checks of ``cfg_req_valid`` 40 ps short. The unspoiled views pass
the same comparison.

Not checked
-----------

The views were written into a build folder of their own, not into
``build/views``, so the top has not been built or signed off on them, and
neither sign-off's own checks (macros, corners, timing) nor the hand-off
read-backs have read them. Yosys reads them. The typical view is not
compared, since the flat check runs SS and FF only.

On the layouts of the closing run (closing-2) the top was built and signed
off on these views, and the flat check's comparison passed in every mode
and corner: the views read boundary slack at most 2.5 ps above flat timing
(``u_slice1/cfg_req_all_lanes``, setup at SS) and at most 13.3 ps below
it. The hand-off read-backs of run handoff-2 read them too.
