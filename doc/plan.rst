Kootenay-DDS implementation plan
================================

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, built in ASAP7 for a 1.125 GHz core clock at the SS corner
(0.63 V, 100 C). Eight identical channel slices (``dds_slice``) each sum up
to 48 tones into the complex baseband of one AOD axis, 16-bit I and Q at
46.875 MS/s. The top level (``dds_top``) is an L around the DAC link PHY and
holds the AHB-Lite host port, the move sequencer, the output formatter with
two sample links, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. The ports, registers, arithmetic and cycle
timing are given in the Kootenay-DDS interface specification. This document
is the specification of the implementation: levels, clocks, floorplan,
power and the sizes and margins derived from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - placed
   * - ``dds_slice``
     - ``LANES`` tone lanes, combiner, configuration decoder and host queue,
       BIST engine, three SRAMs a lane
     - hardened once, placed eight times
   * - ``dds_top``
     - AHB-Lite slave and host bridge, register file, configuration
       distribution, frame timer and move sequencer, output formatter, TAP
       and MBIST controller, clamps, reset synchronizers
     - the L-shaped top

The slice RTL is instantiated eight times with no parameter override.
Slices 0 to 3 are on ``VDD`` and slices 4 to 7 on ``VDD_SW``. Slices ``2p``
and ``2p+1`` drive AOD pair ``p``, so switching off the group removes two
whole pairs.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``core_clk``
     - 888.89 ps
     - 26.7 ps
     - 8 ps
     - slices, distribution, sequencer, formatter, bridge core half
   * - ``fabric_clk``
     - 4 ns
     - 120 ps
     - 8 ps
     - AHB-Lite slave, bridge fabric half
   * - ``test_clk``
     - 20 ns
     - 600 ps
     - 8 ps
     - TAP

The three clocks are asynchronous. Every crossing passes a two-flop
synchronizer or the host bridge FIFO, and is bounded in the constraints by
a maximum delay of one destination period with the hold check removed.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``fabric_clk``
     - ``test_clk``
     - held
   * - ``func``
     - 888.89 ps
     - 4 ns
     - 20 ns
     - ``scan_mode`` and ``scan_en`` at 0, BIST select at 0
   * - ``func_swoff``
     - 888.89 ps
     - 4 ns
     - 20 ns
     - as ``func``, clamps closed, outputs of slices 4 to 7 unknown
   * - ``mbist``
     - 888.89 ps
     - 4 ns
     - 20 ns
     - BIST select at 1, SRAM ports driven by the BIST engines at speed
   * - ``scan_shift``
     - 10 ns
     - 10 ns
     - unused
     - ``scan_mode`` and ``scan_en`` at 1

The slice has the modes ``func``, ``mbist`` and ``scan_shift``. Timing
carries 5% on-chip variation on cells and nets, early and late, and 10% on
the SRAM macros, whose views are typical only. Every figure that rests on
the SRAM timing is therefore an estimate.

Port budgets
------------

External delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - modes
   * - AHB-Lite (``ahb_*``)
     - 45% of 4 ns (1.8 ns)
     - ``func``, ``func_swoff``, ``mbist``
   * - move trigger (``move_*``)
     - 50% of 888.89 ps (444 ps)
     - ``func``, ``func_swoff``, ``mbist``
   * - sample links (``link*``)
     - 35% of 888.89 ps (311 ps)
     - ``func``, ``func_swoff``, ``mbist``

The slice's ports are registered on both sides. Its inputs come from the
last register of the distribution bus in the channel beside it and its
outputs go to the clamp and the channel register. The slice's constraints
give its inputs 40% of the cycle outside the slice, which leaves 60% inside,
and its outputs half of the cycle on each side.

Frame timing
------------

A frame is 96 core cycles and carries four samples of every channel. Each
lane visits each of its 24 tones for four cycles per frame, makes one tone
sample per cycle, and writes the advanced state back. The cycle numbers
that verification relies on are in the interface specification. The
latencies that follow from them are these.

.. list-table::
   :header-rows: 1

   * - path
     - latency
   * - top frame cycle 0 to slice frame cycle 0
     - 4 cycles (timer, two distribution stages, slice input register)
   * - trigger accepted to ``move_cmd`` at the slices
     - at slice frame cycle 80 of the frame before the move frame
   * - cutoff
     - 24 cycles before the frame boundary (top frame cycle 72)
   * - slice output register to formatter input register
     - 2 cycles, clamp included
   * - sample ``k`` of frame F on the link
     - top frame cycle ``24k + 28`` of frame F+1

Two loops limit the lane: the phase step, one 32-bit adder behind the load
select, and the partial-sum accumulate, one adder and one select. Both
start from registers, the phase step from the registered SRAM output.
Every other stage holds at most about 600 ps of logic at SS.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - per lane
     - per slice
     - total
     - use
   * - ``fakeregfile_64x64`` (1R1W, bit mask)
     - 8.36 x 28.0
     - 2
     - 4
     - 32
     - live and staged tone state
   * - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.0
     - 1
     - 2
     - 16
     - octant table

Both have typical timing only (218 ps clock to output, 50 ps setup and
hold). Their signal pins are on the left edge, on M4. Every macro sits
behind a wrapper that holds the BIST multiplexer and gates the macro's
clocks to the slots in use. The project's own simulation models follow the
LEF pin names, because the kit's models have other ports or OR the write
data into the array.

Sizes and margins
-----------------

The slice was planned at 27,000 cells (about 3,000 um2) and 2,341 um2 of
macros, which at 54% utilization gives a core of 9,890 um2, about
100 x 100 um. Its first synthesis with two lanes gave 28,540 cells and
3,625 um2 of standard cells after the multipliers were split into Booth
reduction and add stages, with 15,494 cells for one lane and 41,870 for
three. Two lanes come nearest the planned size, so ``LANES`` stays at 2.
The core is sized at 54% from a synthesis of 3,702 um2 of cells, with the
growth of its 3,208 flops into scan twins (0.073 um2 each) and the SRAMs
added. That is 11,537 um2, a core of 107.46 um square on the placement grid
with a margin of 0.54 um for the pins, so the slice is 108.54 x 108.54 um.
After placement 53.1% of it is used.

The top follows from the slice. With a 20 um west strip, channels of
12 um (11.99 um vertical and 11.88 um horizontal on the grid) and 4 um
margins, the slices lie at x 20.0, 140.5 and 261.1 um and y 4.1, 124.5 and
244.9 um, in a bounding box of 373.6 x 357.5 um (133,560 um2). The notch
for the link PHY is 116.5 x 116.4 um in the lower-right corner (x from
257.1 um, y up to 116.4 um), 10% of the box. It reaches 4 um into the
channels beside slices 1 and 5 and leaves strips of 8.0 and 8.1 um along
them, which carry only link wires. The flow derives the die, the notch and
the slice origins from the slice's LEF, so they follow its size.

The sample path is the longest core wire. Slice 3's output pins are on its
south edge at y 245, about 300 um of Manhattan wire from the formatter at
the junction of the lower and the right channel, and about 340 um from its
far corner. A register halfway in the channel splits that into two cycles of
about 165 um each, well within a cycle on repeated M4 to M6 wire.

Floorplan
---------

.. code-block:: text

    north   +-------------+-------------+-------------+
            |  slice 3    |  slice 6    |  slice 7    |
     west   |  (VDD)      |  (VDD_SW)   |  (VDD_SW)   |
     strip  +-------------+-------------+-------------+
     pins   |  slice 2    |  slice 4    |  slice 5    |
     AHB    |  (VDD)      |  (VDD_SW)   |  (VDD_SW)   |
     move   +-------------+-------------+---- link1 --+
     TAP    |  slice 0    |  slice 1    |l            |
     scan   |  (VDD)      |  (VDD)      |i  link PHY  |
            |             |             |n  (notch)   |
            +-------------+-------------+k0-----------+

The slice's pins are on its south edge, on M5. Slices 0, 1 and 5 are
mirrored to face north and slices 2, 3, 4, 6 and 7 face south, so the lower
channel serves slices 0, 1, 2 and 4 and the upper channel slices 3, 5, 6
and 7. No slice wire runs in the strips beside the notch. The formatter
sits in the lower channel just west of the junction. Link 0's pins are on
the notch's west edge (M4 and M6) and link 1's on its north edge (M5 and
M7), within 30 um of the notch corner, where ``core_clk`` also enters. The
west strip holds the AHB slave, the bridge, the registers, the sequencer,
the TAP and the MBIST controller, and the first register of every west
input.

Over the slices the top routes only on M7, which runs vertically.
Horizontal top wiring runs in the channels on M2, M4 and M6. The stock tap
insertion skips rows under 14 um, so the rows in the channels get their
taps from the project's own script.

Inside the slice the six SRAMs stand along the west and east core edges
with their pin edges facing the lane logic in the middle, the two tables
and four register files placed by lane so that each lane's logic lies
between its own macros.

Clock trees
-----------

The slice's tree is built by the flow's tree builder on the M5 wire
model, with BUFx12 leaves in clusters of up to 20 sinks within 25 um, and
is routed on M4 to M6. The eight SRAM clock gates are taken off
``core_clk`` before the tree is built, so that they do not get a macro tree
of their own, and are then tapped from the register tree two levels above
its leaves. A gate with one SRAM clock pin drives it through a BUFx12 beside
the pin. The read gate of a state SRAM pair is an ICGx2 and drives
both read clocks through one BUFx16f halfway between them, so that the
read clocks arrive within the registers' range and not after it. The
tree's buffers and the SRAM clock taps are SLVT, and the buffers at the
SRAM clock pins LVT, because in SLVT the one beside a table SRAM raised
the slice's drop beyond its share. After routing (run closing-6) the
slice's registers see the clock 142.3 ps after its pin at SS on the mean
(93.7 ps at FF), and its latest clock pin, a state SRAM's read clock,
154.5 ps, with 20.9 ps of skew.

At the top, ``core_clk`` enters at the junction of the lower and the right
channel, beside the notch. The tree is the project's own. A trunk of
BUFx16f SLVT buffers runs from the pin along the middle of the channels:
west along the lower channel to the west strip, and north along the right
channel, then both ways along the upper channel. A trunk buffer costs
about 35 ps at SS against about 10 ps for 60 um of wire, so its nodes stand
up to 120 um apart, at the slices' pin columns and the channel crossings,
and slice 3, the farthest at about 310 um, is three buffers from the pin.
Every trunk wire stays in a channel, since a trunk wire that crossed a
slice on M7 was routed round it. The wires are of minimum width, because
the kit's width tables allow no width between the minimum and five times
it on M4 to M7.

Each slice clock pin hangs on the trunk wire that passes it. Each top
register joins the trunk node nearest to it, which gives thirteen regions
of 32 to 470 registers, each at most about 60 um across, and each region
gets a tap buffer at its centre, below which the tree builder makes the
region's own tree of BUFx12 leaves. The hook after the tree then reads the
mean arrival of each region's registers and of each slice's registers (the
slice pin plus the slice's own mean insertion, which the slice's build
measures with the late derate at SS and at FF), at both corners. The point
that arrives latest at SS, slice 3 behind the most trunk wire, sets the
targets at both corners. Every other region tap and slice pin takes BUFx4
buffers while they lower the larger of its two distances from the targets,
and the chain buffers are then swapped among BUFx2 and BUFx4 in LVT, RVT
and SLVT to lower it further. A wire keeps its delay at FF while a buffer
falls to about 0.6 of its SS delay, so a point balanced at SS alone would
arrive earlier than slice 3 at FF. The balance at both corners leaves the
other points somewhat later than slice 3 at SS and somewhat earlier at FF,
which costs insertion at SS that the slice's shallow SRAM clocks leave
room for. The route moves the points by up to about 20 ps.

The slice pins are balanced once more on the routed database, ahead of
its ECO. The placement estimate puts more delay on the long trunk wires
than the extraction, so the slices on the lower channel come out later
than planned. On the extracted parasitics, one corner a session, every
Vt choice of the last three delay buffers in front of each slice pin is
timed, and the choice that brings the slice's register mean closest to
the port registers' mean and to that of the top registers on its edge, at
SS and FF, is kept. The slice's register mean is its pin's arrival plus
the slice's own mean insertion without the derate, which grows by 0.18 ps
(SS) and 0.12 ps (FF) for each ps of pin slew over the slice view's
22.5 ps. No choice may bring a hold or setup slack of the slice's own
paths below 5 ps, or move the pin more than 1 ps later at SS. An SLVT
buffer gains about three times as much at SS as at FF, so the swap closes
the gap at SS much faster than at FF. A slice that hangs on the trunk with
no chain of its own (slice 3) keeps its arrival. The swaps keep every
footprint, so no wire changes.

.. list-table:: Clock tree and utilization targets, held by the project's own check
   :header-rows: 1

   * - figure
     - limit
     - reason
   * - insertion delay at every register and macro clock pin, SS and FF
     - 40% of the period (355.6 ps)
     - the 5% clock derates then cost at most 36 ps on a path with no
       common clock path
   * - spread of those arrivals, at each level and flat
     - 10% of the period (88.9 ps)
     - a stage of 600 ps of logic leaves about 167 ps for the clock after
       uncertainty, clock to output and setup at SS
   * - mean arrival at each slice's registers against the top's port
       registers and the top registers on that slice's edge
     - 20 ps
     - less than the fastest LVT clock to output at FF (25 ps derated), so
       the slice's zero minimum input delay holds
   * - slice utilization (cells, taps and macros over the core)
     - 64%, the planned 54% and 10 points of growth
     -
   * - the top's own cells and taps over its rows between the slices
     - 40%
     -

Spare cells
-----------

Both levels carry spare cells for metal-only fixes after the base layers
are final. They serve no function until a fix uses them. The flow places
them in groups after global placement, first by region of the data flow
and then wherever a logic cell is still far from every group, and the
detailed placer legalizes them with the rest. Cells that the tree's
repair and the ECO add later can stand far from every group, so the top's
ECO places a copy of a group at each such cell before it legalizes.

.. list-table:: Spare groups
   :header-rows: 1

   * - level
     - regions
     - cells of a group
   * - ``dds_slice``
     - each lane's phase-to-amplitude stage beside its table SRAM (7 groups
       a lane), each lane's tone pipeline beside its state SRAMs (7 a
       lane), the partial-sum banks with the combiner (4), the host port
       (2), the BIST engine (1), then up to 4 more where a cell is over
       25 um from every group
     - two each of INVx2, BUFx2, NAND2x1 and NOR2x1, one each of AOI21x1,
       OAI21x1 and AO22x1, one SDFHx1, one TIELOx1
   * - ``dds_top``
     - the formatter (1), the clamps of the switched slices (3), the host
       bridge (1), the frame timer, move sequencer, memory BIST and TAP
       at the west end of the lower channel (1), then up to 30 more along
       the channels and the west strip where a cell is over 45 um from
       every group, and in the ECO up to 4 more where a cell placed since
       is over 45 um from every group
     - one each of INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and
       AO22x1, one each of SDFHx1, DFFHQNx1 and DFFASRHQNx1, one TIELOx1

The kit has no 2-input multiplexer, so AO22x1 stands in for one. Every
input of a group is tied low by its tie cell, outputs are left open, and
flop clock pins are tied low too, so no spare is in a scan chain or on a
clock tree. The gates and tie cells are dont_touch. The flops are not,
because a dont_touch flop stops the tree builder. Spares are LVT or RVT
and take the supply of the rows they stand on, which is ``VDD`` at the top
everywhere. A spare is named ``spare_<group>_<kind>_<index>``, for example
``spare_lane0_table_3_nand2_1``, ``spare_cover_4_sdfh_0`` or, from the
ECO, ``spare_eco_0_inv_0``. A group counts 13 cells in the slice and 11 at
the top, and the spares come to about 1.5 to 2% of each level's cells.

A fix wires a spare into a path over a detour of twice the distance to
the spare. A spare gate of drive x1 to x2 at SS adds about 0.75 ps for
each micron of M2 to M4 wire that it drives (3 to 6 ps/fF at 0.17 fF/um).
A slice path carries a full stage of about 600 ps of logic, so its detour
may cost 5% of the period (44 ps), which allows 30 um to the spare. A top
path runs between registers over buffered channel wire with few gates, so
its detour may cost 10% of the period (89 ps), which allows about 59 um,
and the limit is set at 50 um to leave room for legalization.

.. list-table:: Spare distance limits, held by the project's own check
   :header-rows: 1

   * - level
     - nearest spare of each kind from any logic cell
   * - ``dds_slice``
     - 30 um
   * - ``dds_top``
     - 50 um

Power
-----

The slice has M1 and M2 rails, M5 and M6 straps, and macro grids that join
the SRAMs' M4 rails to M5. Its M6 straps are its supply pins. The top has
M1 and M2 rails and M5 and M6 straps in the channels, M7 straps that drop
onto the slices' M6 pins, and M8 and M9 straps for power only. Top rows are
on ``VDD`` everywhere, the channels inside the rectangle of slices 4 to 7
included.

The grid is drawn on two nets, ``VDD`` and ``VSS``, with every slice on
``VDD``, and a script then moves slices 4 to 7 and the straps over them to
``VDD_SW``. On M7 a strap changes net over a switched slice. On M8 and M9
it changes net from 3 um inside a switched slice's edge, and every other
strap carries ``VDD_SW`` across the channels between the switched slices,
so that the ``VDD_SW`` mesh is one piece. The other straps over those
channels stay on ``VDD`` and feed the top rows there. Since no ``VDD`` bump
lies over the rectangle, every other strap that runs between two rows (M8)
or columns (M9) of bump pads stays on ``VDD`` right across it. Vias that
would join the two nets are removed.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - pitch
   * - M7
     - pairs of 0.288 um, 0.384 um apart, one pair on each slice's centre line
     - a tenth of the slice column pitch (12.05 um)
   * - M8, M9
     - pairs of 2.0 um, 1.0 um apart
     - 6.0 um
   * - V6, V7
     - arrays at a cut pitch of 0.078 um
     -
   * - V8
     - arrays at a cut pitch of 0.114 um
     -

The cut pitches keep V6 cuts 46 nm apart (the deck asks 45 nm) and V8
arrays within the deck's wire rules. Sign-off draws a hardened block's
current at the middle of each of its supply pins, so the pair on the centre
line carries nearly all of a slice's current, and the other pairs feed the
slice's M6 pins every 12 um. M7 is the top's only long-haul layer. A pair
with its spacing takes 13 or 14 of the 188 M7 tracks in its pitch, and the
V6 and V7 arrays lie within the straps, so the grid takes 120 of the 1,696
M7 tracks over a slice (7.1%).

Bumps lie on a 50 um pitch in an array of 8 by 7 sites centred on the die.
The 6 sites whose 16 um pad would lie over the link PHY's notch are left
out. Power and ``VSS`` sites alternate as on a checkerboard, so that the
neighbours of a power bump 50 um away are ``VSS`` bumps. A power site is
``VDD_SW`` where its whole pad lies over the rectangle of the switched
slices, whose sides within a pad width of the die edge are taken to the
edge, and ``VDD`` elsewhere. Each bump is given to sign-off as points on
its net's M9 straps under its pad, at the crossings with the net's M8
straps. The currents follow from 25 mW a slice and 15 mW for the top.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - current
     - current a bump
   * - ``VDD``
     - 15
     - 164 mA
     - 11 mA
   * - ``VDD_SW``
     - 10
     - 143 mA
     - 14 mA, 18 mA over slices 4 and 6
   * - ``VSS``
     - 25
     - 307 mA
     - 12 mA

Static IR must stay within 3% at 1.25 times the peak power, which is 2.4%
at peak because the drop is linear in current. It is shared as 1.9% for
the top grid and 0.5% inside a slice, and applies to ``VDD`` with
``VDD_SW`` off as well.

The SRAM power for IR is 3 mW per 256x64 and 1 mW per 64x64, 10 mW a slice.
The kit's views charge a placeholder 1.345 pJ per clock edge, which would
count each macro about 3 mW per clock pin again, so sign-off reads copies
of the views with the internal power removed and the timing and leakage
kept. With about 15 mW of logic and clock, a slice draws about 25 mW and
the chip about 215 mW with the top. The slice's own sign-off run gives
23.1 mW.

M8 and M9 are sized for 25 mA a bump. The top's share of 1.9% of the
typical corner's 0.7 V is 13.3 mV. Sign-off reads M8 and M9 at 0.401 ohm a
square, and a net's 2 um straps every 6 um cover a third of each layer,
which makes the mesh a sheet of 1.2 ohm a square for each net. On the
checkerboard a bump's nearest bumps of its own net are 71 um away, so it
feeds 5,000 um2, a disc of about 40 um radius, from a pad of about 8 um
radius. The drop across that disc is
``(1.2 / (2 pi)) 25 mA (ln(40 / 8) - 0.5) = 5.3 mV``. The farthest load of
a bump is a slice's centre line, which lies within that radius. That leaves
8 mV for M7, the vias and the slices' pins, and for the top rows in the
channels inside the switched rectangle, whose ``VDD`` comes from beyond it.

The grid was judged with OpenROAD's analyze_power_grid on the placed top,
with sign-off's resistances, the bump points as sources, 25 mW for each
slice and the top's 15 mW spread over its cells by area. These figures are
estimates until sign-off has the workload's power.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - where
   * - ``VDD``
     - 8.3 mV (1.18%)
     - top rows in the channel between slices 4 and 5
   * - ``VDD_SW``
     - 10.1 mV (1.45%)
     - slices 4 and 6, which have two ``VDD_SW`` bumps each
   * - ``VSS``
     - 7.1 mV (1.02%)
     - slice 1

Sign-off takes every net as on. The drop on ``VDD`` with ``VDD_SW`` off,
slices 4 to 7 drawing nothing and their clamps closed, is checked by the
project's own script (make ir-swoff) against the same 1.9%.

Resets
------

``core_rst_n`` passes a two-stage reset synchronizer in the west strip and
reaches the core logic and the slices as a synchronous reset, because the
kit's scan flops have no asynchronous reset. ``fabric_rst_n`` is the
AHB-Lite system reset and resets the slave directly. ``test_trst_n`` resets
the TAP controller and instruction register asynchronously with the kit's
``DFFASRHQNx1``. The host bridge is one reset unit. The minimum reset
lengths are given in the interface specification.

Test
----

Each slice has two scan chains, and the top has two core-domain chains and
one fabric-domain chain, each on its own ports, so that no chain crosses a
clock or power domain. The TAP domain is not scanned. The clamp enable is
the clamp register ORed with ``scan_mode``, so the clamps are open during
scan, and scan runs with ``VDD_SW`` on. Scan flops and the SRAM clock gates
are in the netlist from the first placement. Memory BIST runs March C- on
all 48 SRAMs at speed, started and read through the TAP.

RTL freeze
----------

The RTL is frozen at commit de7d4e7. The first full pass through both
levels to GDS and sign-off called for no RTL change. After the freeze an
RTL change needs a reason from a report, a review or a failing test.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
   * - ``scan_out[15:0]`` gated with ``scan_mode`` in ``dds_top``
     - the final-netlist simulation with ``VDD_SW`` off (run netsim-swoff)
       saw ``scan_out[15:8]`` unknown once the clamps opened after
       power-up, and ``scan_out[4]`` unknown throughout, because the last
       flop of a slice chain has no reset
   * - memory BIST controller and TAP in ``dds_top``: per-slice finished
       and failed flags, the TAP's own copy of the fail mask, and the
       masking of ``done`` after a new request
     - bench cases (run mbist-tap-1) in which ``done`` never came after a
       ``POWER`` write during a run, and a capture soon after a new request
       or a core reset read ``done`` with a cleared fail mask

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - cells
     - 27,000 a slice and 14,000 at the top planned, with the specification's
       ceilings at twice these
   * - SLVT
     - at most 35% of cells
   * - placed timing at SS before routing
     - within 5% of 888.89 ps, with scan flops, clock gates, OCV and
       uncertainty
   * - slice output register to formatter register
     - two cycles, clamp included
   * - throughput
     - one sample per channel every 24 cycles
