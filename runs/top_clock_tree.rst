Top clock tree
==============

The first full pass balanced a stock tree afterwards. The tree builder
gave the top's registers one tree from the core_clk pin and the slice pins
a macro tree, and the hook then padded the slice pins to the mean of the
top's registers. The clock check of run flat-1 read the result at SS:

.. code-block:: text

   top registers                  2607 pins  min   361.3  mean   412.9  max   516.2 ps
   insertion delay of core_clk (latest clock pin)                                              516.2    355.6 ps
   skew of core_clk (latest less earliest clock pin)                                           154.9     88.9 ps
   mean arrival of u_slice2 registers less that of the top registers on its edge, absolute      94.2     20.0 ps

The stock tree spread the registers over 155 ps along the L, and every
hold path between a slice and the formatter paid for it: 1,450 hold
buffers at the tree and at global route, and -11.9 ps of hold at FF in
sign-off.

Cause and fix
-------------

The tree now follows the floorplan (flow/dds_top/cts.tcl). A trunk runs
from the pin along the middle of the channels, the registers are grouped
by the trunk node nearest to them, each group gets a tap and a tree of
its own, and post_cts.tcl delays every tap and slice pin to the latest
point. Three trunks were tried, each measured on its trial build.

- tree-1, BUFx12 LVT nodes every 60 um, and a tap buffer at each slice
  pin. A trunk buffer costs 38 to 41 ps at SS and 60 um of wire only 8 to
  10 ps, so the seven buffers to slice 3 put its pin at 305 ps on the
  placement estimate and the balanced points at 455 ps. Rejected at the
  tree.
- tree-2 (run top-tree-1), BUFx16f SLVT nodes up to 120 um apart and no
  slice taps, with slice 3 fed from the lower channel by a wire over
  slice 2. Global route took that wire round slice 2 on M4 and M5 rather
  than over it on M7, and slice 3's pin arrived at 279 ps against the
  estimate's 201 ps. Sign-off (timing only) read setup +32.8 ps and hold
  -19.0 ps at FF on two scan inputs of slice 3, and three clock pins at
  60.5 ps of slew at TT behind the buffers that the old far-sink rule put
  halfway along long leaf wires.
- tree-3 (run top-tree-2), the same trunk with every wire in a channel,
  slice 3 on the upper channel, region-only nodes so that no region spans
  more than about 60 um, and no far-sink buffers. This is the tree of the
  flow.

Run top-tree-3 rebuilt the top from the floorplan with the same tree, the
switched slices' output nets kept from repair, and long wires buffered
again at 80 um after the tree. Slew then passed, hold at FF read +7.3 ps
and port-register skew 29.8 ps, but setup at SS missed by 8.4 ps on
``u_control_bus.slice_frame_start`` to ``u_slice7/frame_start``, a strobe
that one register in the lower channel sends to all eight slices over
about 300 um. The flow's repair had read +7.4 ps there on its estimate,
so the top's flow now repairs setup to a 20 ps margin.

Results
-------

Sign-off on run top-tree-2 (timing, clocks and electrical only, with
``-D top_work``) and the clock check on its views with the slice of run
slice-signoff-2:

.. list-table:: before and after (ps)
   :header-rows: 1

   * - figure
     - top-signoff-2, flat-1
     - top-tree-2
   * - setup WNS at SS, func
     - +16.5
     - +63.8
   * - hold WNS at FF, every mode
     - -11.9
     - +4.2
   * - port-register skew (sign-off, limit 44.4)
     - 65.6
     - 24.8
   * - clock-pin slew at TT (limit 60)
     - pass
     - 27.1
   * - hold buffers, tree and global route
     - 1,450
     - 154 (top-tree-3: 138)
   * - top insertion at SS (limit 355.6)
     - 516.2
     - 332.4
   * - top skew at SS (limit 88.9)
     - 154.9
     - 23.4
   * - flat insertion at SS / FF
     - 516.2 / 365.0
     - 352.4 / 248.6
   * - flat skew at SS / FF
     - 154.9 / 140.9
     - 53.8 / 60.3
   * - worst slice mean against the top's port registers, SS / FF (limit 20)
     - 61.0 / 43.2
     - 9.9 / 39.6
   * - worst slice mean against the top registers on its edge, SS / FF
     - 94.2 / 75.3
     - 10.5 / 21.1

Mean arrival of each balance point on the extraction of run top-tree-2
(``scripts/clock_tree_points.tcl``), at SS and FF:

.. list-table:: balance points (ps)
   :header-rows: 1

   * - point
     - registers
     - SS
     - FF
   * - region root, right, lower1 (formatter, lower channel east)
     - 284, 362, 390
     - 344.0, 340.7, 337.8
     - 208.1, 207.6, 210.0
   * - region lower2, lower3, lower4, left
     - 466, 177, 279, 37
     - 340.3, 338.3, 351.9, 338.0
     - 215.4, 220.5, 232.9, 216.0
   * - region west
     - 210
     - 347.1
     - 231.2
   * - region upper0 to upper4
     - 89, 129, 82, 70, 32
     - 333.8 to 342.1
     - 211.8 to 237.1
   * - slices 0, 1, 2, 4 (pin at SS)
     - 
     - 344.3, 342.4, 344.4, 345.7 (185.6 to 188.9)
     - 227.6, 219.7, 227.6, 220.9
   * - slices 5, 6, 7
     - 
     - 339.4, 341.6, 338.9
     - 224.7, 234.6, 224.4
   * - slice 3
     - 
     - 336.6 (pin 179.8)
     - 244.4

The clock tree picture (doc/images/dds_top_clock_tree.png) is drawn from
run top-tree-2: trunk in red, delay chains in orange, region trees in
blue.

Run top-cand-1, the top with the 20 ps setup margin, on which the ECO
stage finds nothing to repair, read in its full sign-off run: setup
+15.0 ps at SS, hold +7.9 ps at FF, port-register skew 29.8 ps, clock-pin
slew 28.3 ps at TT, every check passing but the stale rows of
signoff/pending and the record. The clock check on its views:

.. code-block:: text

   flat slow: insertion delay of core_clk (latest clock pin)     351.9    355.6 ps
   flat slow: skew of core_clk (latest less earliest clock pin)   57.7     88.9 ps
   flat fast: insertion delay of core_clk (latest clock pin)     244.7    355.6 ps
   flat fast: skew of core_clk (latest less earliest clock pin)   56.4     88.9 ps
   flat fast: mean arrival of u_slice3 registers less that of the top's port registers, absolute 34.5 20.0 ps

Every other slice lies within 18.0 ps of the top's port registers and
within 8.7 ps of the top registers on its edge at FF, and within 8.5 ps at
SS.

What still fails
----------------

At FF, slice 3's registers arrive 34.5 ps after the top's port registers
(top-cand-1; 39.6 ps, and slice 6 22.5 ps, in top-tree-2). The balance is made at SS, where the chains
of BUFx4 buffers that delay the formatter's regions match the trunk's
long wires. At FF the buffers speed up to 0.55 to 0.63 of their SS delay
while a wire keeps its delay, so the points behind the most wire, slice 3
behind two 120 um trunk wires and a 61 um stub, arrive last. A trial
script that swapped the chain buffers' Vt on this run's extraction, to
bring every point closest to the mean at both corners at once, narrowed
the FF range only from 207.6 to 244.4 ps to 210.0 to 244.4 ps, because
every cell flavour scales alike between the corners (0.52 to 0.63 from SS
to FF), and it was not kept in the flow. Shortening the trunk's segments would make slice 3's path more
like the chains, but each added buffer also adds about 15 ps of insertion
at SS, where the flat insertion of 352.4 ps already lies within 3.2 ps of
its limit.

In the closing run (closing-2), with the top built on the slice views that
bound flat timing, the same tree gave a flat insertion of 352.2 ps and a
skew of 65.6 ps at SS, with every slice within 11.9 ps of the top's port
registers. At FF slice 3's registers arrive 21.6 ps after the top's port
registers, against 34.5 ps in top-cand-1 and a limit of 20, and every
other slice lies within 14.7 ps. The miss stays in ``signoff/pending``.

In closing-3 the clamps of the switched slices moved beside their slice
pins (``closing.rst``), which changed the top's placement and, with it,
the tree that the same scripts built. At SS the latest clock pin then saw
``core_clk`` at 357.6 ps, 2.0 ps over the limit of 355.6, with a skew of
67.0 ps and every slice within 13.1 ps of the top's port registers. At FF
slice 3's registers arrived 27.2 ps after the top's port registers
(limit 20), the other slices within 17.3 ps, insertion 238.3 ps and skew
48.3 ps. Both misses stand in ``signoff/pending``; no fourth trunk was
built.

Fourth attempt: a shallower slice tree and a balance at both corners
--------------------------------------------------------------------

The latest clock pins of closing-3 were the read clocks of the state
SRAMs inside the slices, at 183.5 to 188.6 ps from the slice pin at SS
against 156.1 to 174.5 ps for the slice's registers. Each pair's read gate
drove one buffer that drove a second buffer at each SRAM pin. A first
change drove both pins from one BUFx16f halfway between them. On the
global-route estimate at SS (preview slice-preview-1) that moved the read
clocks only from 229.2 to 238.0 ps down to 220.1 to 229.2 ps, still 13 ps
after the latest register (215.7 ps), because the weak gate then drives the
larger buffer. Hanging the read gates one tree level higher, on the net
ahead of the tree's root buffer, brought the read clocks to 198.5 ps on
the placement estimate but made every other clock pin about 34 ps later
(latest register 245.1 ps against 211.2), since the port's driver then
drives a long wire, and it was dropped. With the read gates swapped from
ICGx1 to ICGx2 the same estimate gave 198.7 and 191.9 ps against 218.8
and 211.6, the latest register staying at 211.2 ps, so the read gates
are ICGx2. Predicted at SS: the slice's latest clock pin becomes a
register and the flat insertion falls from 357.6 ps to about 344 ps, the
latest register of slice 0 in closing-3 (343.5 ps).

At FF the trunk's wire keeps its delay while the delay chains speed up to
about 0.6 of their SS delay. In closing-3 slice 3's pin saw the clock at
169.6 ps at SS and 132.3 ps at FF, which fits about 93 ps of buffer delay
and 77 ps of wire on its path, and slice 3, the point balanced to, came
out 27.2 ps after the top's port registers at FF. The hook after the tree
now balances every point to the latest point's arrivals at both corners:
each point takes chain buffers while they lower the larger of its two
errors. With a gap of g at FF and chains that scale by k = 0.6, the
smallest larger error is g / (1 + k), so for g = 27 ps every other point
comes out about 17 ps later than slice 3 at SS and slice 3 about 17 ps
later than them at FF. Predicted: every slice within about 17 ps of the
top's port registers at both corners, and a flat insertion at SS of about
slice 3's mean plus 17 ps plus the spread inside a slice, about 347 ps,
below the limit of 355.6 only because the SRAM read clocks move up. The
kit's wide wire on the trunk, which would shrink g itself, was not tried,
because the placement and global-route estimates that the balance and the
repairs read do not see a wire's width, so the balance would be made on
the wrong delays.

The slice's clock buffers also move to SLVT. On the placement estimate at
SS that took the slice's latest register from 211.2 to 183.6 ps and its
mean from about 200 to 173.7 ps, with every SRAM clock pin at 155.3 to
179.9 ps. The top's balance then no longer anchors on slice 3 alone,
since slice 3's pin plus the shorter insertion comes out near the regions
behind the same trunk wire (upper4, west).

A first run of the balance at both corners (preview top-preview-3, on
closing-3's slice views) showed that the placement estimate sees a far
larger gap at FF than the route had in closing-3: slice 3 at 352.1 ps SS
and 255.2 ps FF, and the root region, once matched at SS, about 40 ps
earlier at FF, against 24 to 27 ps on closing-3's extraction. Balanced
on that estimate every region came out 20 to 26 ps after slice 3 at SS,
which the route would keep, since a chain's buffers are estimated well,
and the SS insertion would then break its limit. The estimate puts more
delay on the trunk's vertical wires than the extraction does (the points
behind the right channel read 10 to 28 ps later on the estimate than on
closing-3's extraction, those along the lower channel 2 to 8 ps). A point
may therefore lie at most 16 ps after the target at SS, where the SS and
FF distances come out equal for closing-3's gap (27 - 0.6 x 16 = 17).
Predicted on the route: every other point up to about 16 ps after the
anchor at SS, the anchor about 10 ps closer to the others at FF than with
a balance at SS alone, every slice within about 17 ps of the top's port
registers at both corners, and a flat insertion at SS of about
343.5 - 28 + 16, near 332 ps. Only the last two buffers of each chain are
trimmed, since trimming every buffer took a minute a point.

Each change is judged on the balance points at both corners after the
tree and at global route, before detailed routing. The closing run
closing-4 carries all of them.

Result of the fourth attempt (closing-6)
----------------------------------------

The slice's tree came out as predicted. Its registers see the clock 135.1
to 148.8 ps after the slice pin at SS (156.1 to 174.5 ps in closing-3),
and every SRAM clock pin 133.6 to 154.5 ps (143.3 to 188.6 ps), so the
latest clock pin of the slice is a read clock 5.7 ps after the latest
register. The flat insertion at SS fell from 357.6 to 342.8 ps and meets
its limit.

The balance at both corners did not help the slices against the top's
port registers, and made it worse at SS. The anchor was the region
upper4 (330.3 ps SS, 240.7 ps FF on the placement estimate), behind the
same trunk wire as slice 3. In the second pass the root region, already
18.2 ps over its SS target and so past the 16 ps allowance, still took a
buffer that lowered its FF distance from 34.5 to 26.2 ps and put it
30.5 ps after the target at SS, because the penalty for a point past the
allowance did not grow with the excess. The top's port registers, most
of them in the root region and the west strip, then lie after the slices
on the upper channel at SS. At FF the trunk wire keeps its delay while
the slices' SLVT tree speeds up less than an LVT tree would (132.9 ps at
SS against 92.7 ps at FF, 156.8 and 100.6 ps in closing-3), and slices 0,
2 and 3 arrive late.

.. list-table:: clock check, flat, closing-3 against closing-6 (ps)
   :header-rows: 1

   * - figure
     - limit
     - closing-3
     - closing-6
   * - insertion at SS (latest clock pin)
     - 355.6
     - 357.6
     - 342.8
   * - skew at SS
     - 88.9
     - 67.0
     - 62.3
   * - slices against the top's port registers at SS, worst
     - 20
     - 13.1 (slice 0)
     - 24.2 (slice 5), also 22.8 (slice 6) and 20.3 (slice 7)
   * - insertion at FF
     - 355.6
     - 238.3
     - 235.8
   * - skew at FF
     - 88.9
     - 48.3
     - 53.5
   * - slices against the top's port registers at FF, worst
     - 20
     - 27.2 (slice 3)
     - 28.2 (slice 3), also 23.8 (slice 0) and 23.3 (slice 2)

The check's own lines::

    flat_func_slow: FAIL flat slow: mean arrival of u_slice5 registers less that of the top's port registers, absolute 24.2 ps is over the limit of 20.0 ps
    flat_func_fast: FAIL flat fast: mean arrival of u_slice3 registers less that of the top's port registers, absolute 28.2 ps is over the limit of 20.0 ps

The balance also cost setup margin at the top: the path from the control
bus's frame-start register into slice 5 has +6.9 ps at SS, against
+26.2 ps for the worst path of closing-3, and the routed database missed
by 1.0 ps before the ECO stage repaired it.

The SRAM change meets the insertion target and is kept. The balance at
both corners and the SLVT slice tree are in release 1.1, whose databases
were built with them, but they do not improve the slices' balance against
the top's port registers, and the next attempt should take them out or
correct them: a penalty that grows with the excess over the SS allowance,
targets set on the global-route estimate rather than the placement
estimate, and the kit's wide wire on the trunk, which would shrink the
FF gap itself. The miss stays in ``signoff/pending``.

Clock power at the workload's peak (TT), from the sign-off power reports
of release-2 and release-3: the clock tree's cells (tree buffers, SRAM
clock gates and buffers, trunk, taps and delay chains, with the switching
of the nets that they drive, and without the flops' own clock pins) draw
3.29 mW in a slice (2.85 mW in release 1.0) and 3.49 mW in the top's own
tree (3.54 mW), 29.8 mW for the block (26.3 mW). The SLVT tree costs
0.44 mW a slice.

Reading the fourth attempt: estimates against the extraction
-------------------------------------------------------------

The balance points of closing-6 were read three times at each corner: on
the placement estimate at the end of the balance (the tree stage's log,
FLW-0774), on the global-route estimate of the globally routed database
(``scripts/clock_tree_points.tcl`` on ``5_1_grt.odb`` with no parasitics,
which estimates from the global route), and on sign-off's extraction of
the final database (``make clock-points``). Mean arrival in ps, SS / FF:

.. list-table:: balance points of closing-6 on three parasitic models (ps)
   :header-rows: 1

   * - point
     - placement estimate
     - global-route estimate
     - extraction
     - extraction less placement estimate
   * - root
     - 358.0 / 212.2
     - 373.0 / 221.6
     - 349.7 / 206.6
     - -8.3 / -5.6
   * - right
     - 345.5 / 215.0
     - 356.5 / 222.7
     - 336.3 / 207.3
     - -9.2 / -7.7
   * - upper0 to upper3
     - 332.4 to 341.8 / 212.2 to 228.2
     - 346.6 to 357.0 / 222.3 to 236.6
     - 311.7 to 324.4 / 196.8 to 215.5
     - -17.4 to -20.8 / -11.7 to -16.4
   * - upper4
     - 327.5 / 238.4
     - 350.0 / 258.7
     - 305.0 / 223.6
     - -22.5 / -14.8
   * - slices 3, 5, 6, 7
     - 324.7 to 337.3 / 230.7 to 244.5
     - 337.8 to 347.0 / 235.2 to 259.4
     - 311.0 to 318.7 / 216.3 to 235.0
     - -13.7 to -20.5 / -9.5 to -16.3
   * - lower1 to lower4, left
     - 328.2 to 345.1 / 212.1 to 221.6
     - 339.6 to 360.3 / 221.3 to 232.0
     - 333.0 to 352.3 / 218.6 to 228.3
     - +4.8 to +7.2 / +6.5 to +8.8
   * - west
     - 328.7 / 224.7
     - 338.5 / 232.6
     - 336.8 / 236.1
     - +8.1 / +11.4
   * - slices 0, 1, 2, 4
     - 335.7 to 341.7 / 223.7 to 229.9
     - 342.9 to 350.3 / 230.0 to 236.0
     - 341.3 to 348.1 / 230.7 to 237.5
     - +5.6 to +6.4 / +6.9 to +7.6

The balance left every point between 324.7 and 358.0 ps at SS on the
placement estimate (the root region the highest, the fault above), and
the extraction moved the points that hang on the root
buffer's vertical arm (the root and right regions, the upper channel and
slices 3, 5, 6 and 7) 8 to 23 ps earlier at SS, and those along the lower
channel and the west strip 5 to 8 ps later. The global-route estimate is
no better: it puts the upper arm 23 to 45 ps after the extraction. Stage
by stage on the trunk to upper4 (SS, arrival at each trunk buffer's
input), the root buffer's net to the upper0 buffer takes 39.7 ps on the
global-route estimate and 28.4 ps extracted (slew 123.6 against 94.2 ps),
and the upper3 buffer's net to the upper4 buffer 36.6 against 27.5 ps,
while the 121 um net along the lower channel to the lower2 buffer takes
39.5 against 42.6 ps. The estimates' error is therefore of the size of
the 20 ps target and differs from branch to branch, so no balance made
on either estimate can be trusted to the target.

Even on the extraction, delay chains alone cannot meet the target at both
corners. Against the top's port registers (flat, closing-6), slice 3's
registers arrive 19.0 ps earlier at SS and 28.2 ps later at FF. A chain
buffer adds about 0.6 ps at FF for each ps at SS, the same at every point,
so a chain of t ps (SS) in front of the port registers gives slice 3
differences of -19.0 - t and 28.2 - 0.6 t, which cannot both lie within
20 ps (the second needs t of at least 13.7 ps, which puts the first at
-32.7 ps); a chain in front of slice 3 makes its FF difference larger.
Slice 3's path keeps 0.75 of its SS latency at FF (227.6 / 303.4 ps),
the port registers' 0.62 (199.4 / 322.4 ps), because slice 3's path holds
the most trunk wire. What would meet the target is a path to the port
registers with the same share of wire as slice 3's, or less wire in
slice 3's path (the kit's wide wire on the trunk, or shorter buffered
segments), balanced on the extraction of the routed database, as an ECO
stage, rather than on an estimate. Neither is in release 1.1.

A build without the balance at both corners and the SLVT slice tree (closing-8)
-------------------------------------------------------------------------------

Of the fourth attempt's three changes only the SRAM read gates improved
the clock check at both corners; the balance at both corners and the
SLVT slice tree made the slices' balance against the top's port
registers worse at SS (24.2 against 13.1 ps) and at FF (28.2 against
27.2 ps), cost 19.3 ps of the top's setup margin and 0.44 mW of clock
power a slice. Both are taken out: the slice's clock buffers stay LVT as
in release 1.0, and the top's points are balanced at SS alone, to the
latest point, by the hook of release 1.0. The ICGx2 read gates with one
buffer at the SRAM clock pins stay.

Predicted, before the run, from closing-3 (the same tree and balance)
and from the placement estimate of the read gate change (the slice's
latest register stays the latest clock pin, its read clocks 198.7 and
191.9 ps against 211.2 ps): the flat insertion at SS falls from
closing-3's 357.6 ps to about its latest register, 343.5 ps, within the
limit of 355.6; the slices lie within about 13 ps of the top's port
registers at SS, which meets the target again; at FF slice 3 arrives
about 27 ps after them, as in closing-3, which stays a miss; the top's
setup at SS returns to about +26 ps; clock power falls back to about
2.85 mW a slice. The clock check's pending row then holds one miss, at
FF, in place of two. Run closing-8 carries the change, judged on the
balance points of the top's tree stage and at global route before the
run goes on.

Result of closing-8
~~~~~~~~~~~~~~~~~~~

Closing-8, one ``make signoff`` on a clean clone of 25a9204, passed
sign-off at both levels. The clock check on its extraction (own clock
check, flat, ``core_clk`` in ``func``) against closing-7, which carried
the balance at both corners and the SLVT slice tree:

.. list-table:: clock check, flat, closing-7 against closing-8 (ps)
   :header-rows: 1

   * - figure
     - limit
     - closing-7
     - closing-8
   * - insertion at SS (latest clock pin)
     - 355.6
     - 342.8
     - 342.4
   * - skew at SS
     - 88.9
     - 62.3
     - 48.0
   * - slices against the top's port registers at SS, worst
     - 20
     - 24.2 (slice 5)
     - 16.7 (slice 3), the rest within 5.5
   * - insertion at FF
     - 355.6
     - 235.8
     - 248.1
   * - skew at FF
     - 88.9
     - 53.5
     - 68.1
   * - slices against the top's port registers at FF, worst
     - 20
     - 28.2 (slice 3)
     - 45.5 (slice 3), also 22.4 (slice 6)

The prediction held at SS and failed at FF. At SS every slice now lies
within 16.7 ps of the top's port registers and the insertion meets its
limit, so the SS half of the check passes. At FF slice 3 arrives 45.5 ps
after the port registers, not about 27 ps as in closing-3, and slice 6
22.4 ps. The check's own line::

    flat_func_fast: FAIL flat fast: mean arrival of u_slice3 registers less that of the top's port registers, absolute 45.5 ps is over the limit of 20.0 ps

The slice's registers see the clock 156.0 to 172.0 ps after its pin at SS
(mean 163.9, against 142.3 with the SLVT tree) and 93.8 to 106.6 ps at FF
(mean 100.3, against 93.7), its SRAM clock pins 142.8 to 162.3 ps at SS.
The LVT tree keeps 0.61 of its SS insertion at FF, the SLVT tree 0.66.
Balanced at SS alone, every point but slice 3, the latest before the
balance, takes chain buffers for the whole of its distance from slice 3
at SS (the root region, which holds most of the port registers, seven),
and at FF those buffers fall to about 0.6 of their delay while slice 3's
trunk wire keeps its delay. The balance points on the extraction
(``make clock-points`` on closing-8) lie between 325.3 and 345.7 ps at SS
and between 201.8 and 248.3 ps at FF, slice 3 the latest at FF; its pin
sees the clock at 185.2 ps at SS and 148.8 ps at FF (0.80), the root
region's registers at 343.1 and 207.9 ps (0.61). Why closing-3, with the
same balance and an LVT tree, left slice 3 only 27.2 ps late at FF was
not analysed.

So the balance at both corners and the SLVT slice tree traded the two
corners: against closing-8 they took slice 3 at FF from 45.5 to 28.2 ps
and put slices 5 to 7 from within 16.7 to 24.2 ps at SS. Neither version
improves the clock check at both corners. Elsewhere closing-8 was the
better one in timing and power: the top's setup at SS is +45.6 ps
(closing-7 +6.9), the block's clock power 26.2 mW at the workload's peak
(29.8), and the block draws 235.0 mW (238.6). The top took more hold
buffers, 212 at the tree and 39 at global route (closing-7 161 and 20,
and 5 at its ECO stage).

Closing-8 failed the spare check at the top, so it is not release 1.1,
which stays the first build of these scripts (closing-7, with the balance
at both corners and the SLVT slice tree). With the other tree the top's
placement left more of the core over 42 um from the planned groups, and
the flow added 24 spare groups in place of 21: 264 spares, 2.07% of the
top's 12,756 standard cells against at most 2%. Three logic cells that
repair put in after the spares, long-wire buffers among them
(``wire1986`` the worst), stand up to 69.2 um from the nearest spare of a
kind, against 50 um::

    FAIL dds_top: spare share 2.07% (264 of 12756 standard cells) is over 2.0%
    FAIL dds_top: 3 logic cells are over 50 um from the nearest inv spare, worst 67.55 um at wire1986 (nearest spare_cover_8_inv_0)

The spare placement thus depends on the tree through the placement and
the later repair, and neither the group count nor the cells placed after
it are bounded in the flow. The FF miss stays in ``signoff/pending``. What
remains for the tree is what the reading of the fourth attempt names:
less wire in slice 3's path or as much in the port registers' path,
balanced on the extraction of the routed database.

Closing-9 (release 1.2) built the top again with release 1.1's tree
scripts after the memory BIST mend changed the top's RTL. The tree stage
balanced every point to 333.3 ps at SS and 240.0 ps at FF with 77 delay
buffers. On sign-off's extraction every slice lies within 11.1 ps of the
port registers at SS, which closing-7 missed, but the flat insertion at SS
is 355.8 ps (limit 355.6), slice 3 lies 27.2 ps from the top registers on
its edge at SS, and slices 0, 2, 3 and 7 lie 22.4, 24.0, 25.9 and 22.0 ps
after the port registers at FF. The same scripts thus give different
misses with a small change of the top's placement.

Closing-9's misses came from its placement, not from the tree
(``top_placement.rst``): the spread west strip put 143 registers over
94 by 80 um into region upper4, which became the latest point and the
target of the balance. With the placement mended (closing-10) upper4
holds 39 registers, slice 3 is again the latest point before balancing
(328.3 ps SS, 247.3 ps FF on the placement estimate), and the tree stage
put 61 delay buffers and 171 hold buffers in.

The second pass showed the fault named above once more. The root region,
18.5 ps past slice 3's SS target before the pass, took a buffer that put
it 35.2 ps past, since it lowered its FF distance::

    [INFO FLW-0774] clock tree: pass 2, region root from 343.9 / 202.8 to 360.6 / 213.2 ps at SS / FF with 1 buffers

Run tree-penalty-1 built the same placement with an error that grows
with the excess past the allowance, so the root region kept its place.
On the flow's extraction of each routed top, before the ECO stage, the
own clock check read:

.. list-table:: own clock check on the routed tops, flow's extraction (ps)
   :header-rows: 1

   * - figure
     - limit
     - closing-10 (clock-route-2)
     - tree-penalty-1
   * - insertion at SS
     - 355.6
     - 346.8
     - 349.0
   * - top's port registers, mean at SS / FF
     -
     - 319.5 / 198.0
     - 315.8 / 196.1
   * - slices against the port registers at SS, worst
     - 20
     - 20.6 (slice 3)
     - 21.0 (slice 2)
   * - slices against the port registers at FF, worst
     - 20
     - 29.4 (slice 2), also 26.7 (slice 0) and 25.3 (slice 3)
     - 33.2 (slice 2), also 31.4 (slice 3) and 30.3 (slice 0)
   * - slices against the registers on their edge, worst
     - 20
     - 14.2 SS, 15.9 FF
     - within 20 at both

The extra buffer in front of the root region thus moved the port
registers' mean by 3.7 ps at SS and 1.9 ps at FF, and the routes of the
two runs moved the slices by as much again. The growing penalty made the
FF balance worse, so the release keeps the constant one. On the
extraction the slices along the lower channel (0, 1, 2 and 4) arrive 6
to 36 ps after those on the upper channel at SS (slice 2 334.6 ps, slice
3 298.9 ps), and at FF every slice arrives 11 to 29 ps after the port
registers. This is the error of the placement estimate found in the
fourth attempt. On closing-10's sign-off extraction (``make
clock-points``) the points on the trunk's upper arm (upper0 to upper4 and
slices 3, 5, 6 and 7) read 11 to 19 ps earlier at SS than at the end of
the balance, and slices 0, 1, 2 and 4 on the lower channel 4 to 9 ps
later, while the balance had put slice 3 at 325.4 ps and every other slice
between 334.0 and 343.9 ps.

Balance on the routed database
------------------------------

The error of the placement estimate is settled on the routed database,
where the extraction is known. The step ``flow/dds_top/clock_balance.tcl``
runs between the route and the ECO (``make top-balance``). One session a
corner reads the routed top with the ECO's extraction and the functional
constraints, and times every Vt choice (RVT, LVT, SLVT) of the last three
delay buffers in front of each slice pin with ``replace_cell``, reading
the arrival and slew at the pin and the worst hold and setup slack of the
paths that leave and enter the slice. A last session keeps, for each
slice, the choice with the smallest larger distance of the slice's
register mean from the port registers' mean and from its edge registers'
mean at SS and FF, with every slack of the slice's paths at 5 ps or more
and the pin at most 1 ps later at SS. It swaps the masters by odb and
writes the ECO's input, so the ECO reroutes no clock net for them.

The slice's register mean is estimated as the pin's arrival (the mean of
its early and late arrival) plus the view's mean insertion without its
late derate, plus 0.18 ps at SS and 0.12 ps at FF for each ps of pin slew
over 22.5 ps. On closing-10's extraction this gave every slice within
0.3 ps of the flat clock check's figures, slice 3 (66.8 ps of pin slew at
SS) among them.

On closing-10's routed top, the step's report (run closing-11)::

    slice     chain                                                            port          edge              port          edge
                                                                                 SS     FF     SS     FF         SS     FF     SS     FF
    u_slice0  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L                               6.1   26.8    5.3   13.1  ->   -3.7   23.8   -4.5   10.1  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
    u_slice1  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L             1.3   15.1    1.3    5.2  ->  -11.8   11.5  -11.8    1.6  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
    u_slice2  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R                              14.9   29.6   14.0   16.0  ->   -3.0   24.0   -3.9   10.4  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
    u_slice3  no chain                                                        -20.9   25.4   -7.8   13.5  ->  -20.9   25.4   -7.8   13.5  kept
    u_slice4  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L             8.4   17.3    5.2    7.1  ->   -8.3   12.4  -11.5    2.2  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
    u_slice5  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L                             -12.2   11.5   -1.6    7.5  ->  -12.2   11.5   -1.6    7.5  kept
    u_slice6  BUFx4_ASAP7_75t_R                                               -10.6   15.3   -3.1    6.2  ->  -10.6   15.3   -3.1    6.2  kept
    u_slice7  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R                              -4.8   13.9    6.9   10.2  ->  -12.1   11.6   -0.4    7.9  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L
      11 buffers swapped

An SLVT BUFx4 in place of an LVT or RVT one gains about three times as
much at SS as at FF (slice 2: 17.9 ps at SS, 5.6 ps at FF), so a swap that
lowers the FF distance by a few ps takes the SS distance through zero,
and the choice stops where the two meet or where the chain has no faster
buffer left. Slice 3 has no chain, since its pin hangs on the trunk, and
stays 20.9 ps before the port registers at SS and 25.4 ps after them at
FF, the largest distance left.
