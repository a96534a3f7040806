Kootenay-DDS integration manual
===============================

``dds_top`` is delivered as a hard macro in ASAP7. It is an L-shaped block
of 373.626 x 357.48 um around a notch for the DAC link PHY, holds the eight
channel slices and the top logic, and runs its core at 888.89 ps (1.125
GHz) at the SS corner. The ports, registers and cycle timing are given in
the Kootenay-DDS interface specification, and the floorplan, clocks and
power grid in the Kootenay-DDS implementation plan.

Coordinates are in um from the lower-left corner of the block's bounding
box, times are in ps unless another unit is named, and figures marked with
a run were read from that run's reports. Run closing-7 is the closing
``make signoff`` of release 1.1 and handoff-9 its hand-off. Closing-6
built the same databases first, with equal sign-off figures, and figures
that name it hold for closing-7 too. Run closing-3
is the closing ``make signoff`` of release 1.0, handoff-5 its hand-off and
handoff-6 the same hand-off with every clock's Liberty clock tree paths
written from the registers. A figure that names closing-3 or handoff-6 is
release 1.0's and was not measured again for release 1.1.

Outline
-------

The die is the bounding box less the notch in its lower-right corner. The
abstract gives the bounding box as its size and leaves the notch free.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 0 0 to 373.626 357.48 (133,563.8 um2)
   * - notch for the link PHY
     - 257.094 0 to 373.626 116.37 (116.532 x 116.37 um)
   * - die polygon
     - (0, 0), (0, 357.48), (373.626, 357.48), (373.626, 116.37), (257.094, 116.37), (257.094, 0)
   * - core
     - the die inset by 1.08 um on every edge
   * - routing layers of the block
     - M2 to M7 for signals, M8 and M9 for power only

The abstract (``dds_top.lef``) is of class BLOCK with SIZE 373.626 BY
357.48. Its obstructions cover every layer from the wells to Pad over the L
up to y 356.423, and none lies in the notch. OpenROAD's write_abstract_lef
also obstructs the notch, because the die polygon carries its own
obstructions there, so the hand-off cuts every obstruction back to the die
polygon. The chip's placer must therefore allow the PHY to overlap the
block's bounding box in the notch.

The slices are 108.54 um square. Slices 0, 1 and 5 are mirrored about the x
axis so that their pins face north, and the others face south.

.. list-table::
   :header-rows: 1

   * - slice
     - lower-left corner
     - orientation
     - supply
   * - 0, 1
     - (20.016, 4.05), (140.544, 4.05)
     - MX
     - ``VDD``
   * - 2, 3
     - (20.016, 124.47), (20.016, 244.89)
     - R0
     - ``VDD``
   * - 4, 6
     - (140.544, 124.47), (140.544, 244.89)
     - R0
     - ``VDD_SW``
   * - 5
     - (261.072, 124.47)
     - MX
     - ``VDD_SW``
   * - 7
     - (261.072, 244.89)
     - R0
     - ``VDD_SW``

Pins
----

Every signal pin is 0.4 um deep from its edge and as wide as its layer's
wire. Within a group the pins are placed in the order listed, alternating
between the two layers named. A chain's ``scan_in`` comes just before its
``scan_out``, and the links start at the notch corner.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge and layers
     - span
   * - core clock
     - ``core_clk``
     - notch's north edge (y 116.37), M7
     - x 257.616
   * - sample link 0
     - ``link0_ready``, ``link0_valid``, ``link0_last``, ``link0_data[0]`` to ``[63]``
     - notch's west edge (x 257.094), M4 and M6
     - y 115.884 down to 90.540, 0.384 pitch
   * - sample link 1
     - ``link1_ready``, ``link1_valid``, ``link1_last``, ``link1_data[0]`` to ``[63]``
     - notch's north edge (y 116.37), M5 and M7
     - x 258.348 to 283.692, 0.384 pitch
   * - reset, move, TAP, scan controls, chains 0 to 3 and 16 to 18
     - ``core_rst_n``, ``move_trigger``, ``move_busy``, ``test_clk``, ``test_trst_n``, ``test_tms``, ``test_tdi``, ``test_tdo``, ``scan_en``, ``scan_mode``, then the chains
     - west edge (x 0), M4 and M6
     - y 51.708 to 64.912, 0.576 pitch, beside slice 0
   * - host port, chains 4, 5 and 8 to 11
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, then the chains
     - west edge, M4 and M6
     - y 142.428 to 215.004, 0.576 pitch, beside slice 2
   * - chains 6, 7 and 12 to 15
     - the chains
     - west edge, M4 and M6
     - y 295.980 to 302.352, 0.576 pitch, beside slice 3
   * - supplies
     - ``VDD``, ``VDD_SW``, ``VSS``
     - M9 straps
     - see Power

The link PHY is placed in the notch with its link 0 pins on its west edge
and its link 1 pins on its north edge, opposite the block's. Both links lie
within 30 um of the notch corner, where ``core_clk`` enters next to the
PHY's sample clock. Between the notch and slices 1 and 5 the block keeps
strips of 8.0 and 8.1 um that carry only link wires.

Power
-----

The block has two domains and no power switch. The board switches
``VDD_SW``.

.. list-table::
   :header-rows: 1

   * - domain
     - supplies
     - contents
   * - ``PD_AON``
     - ``VDD``, ``VSS``
     - slices 0 to 3 and every cell of the top
   * - ``PD_SW``
     - ``VDD_SW``, ``VSS``
     - slices 4 to 7

Both domains run at the same voltage and have no level shifters. Every
output of slices 4 to 7 is clamped to 0 at the top by a kit AND gate
(``AND2x2_ASAP7_75t_R``) whose enable is ``clamp_open``, the inverse of
``POWER.CLAMP`` ORed with ``scan_mode``. The four ``sample_valid`` outputs
of the switched slices are not read and have no clamp. The UPF
(``dds_top.upf``) states this intent.

The supply pins of the abstract are the block's M9 straps. The chip's bumps
lie over them on a 50 um pitch in an array of 8 by 7 sites centred on the
block, with 16 um pads. The six sites over the notch are left out. Columns
are at x 11.813 + 50 c and rows at y 28.74 + 50 r.

.. list-table:: bump sites by row, north at the top
   :header-rows: 1
   :stub-columns: 1

   * - y
     - x 11.8
     - 61.8
     - 111.8
     - 161.8
     - 211.8
     - 261.8
     - 311.8
     - 361.8
   * - 328.7
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
   * - 278.7
     - VSS
     - VDD
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 228.7
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
   * - 178.7
     - VSS
     - VDD
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 128.7
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 78.7
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     -
     -
     -
   * - 28.7
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     -
     -
     -

The currents follow from the sign-off power over the workload's peak
window (a move on all channels at full amplitude and maximum chirp), at
the typical corner's 0.7 V, with every bump fed as an ideal source. The
drop must stay within 1.9% in the block's grid, as the implementation
plan's section Power derives it. Inside a slice the drop over the same
window is 0.495% (3.46 mV) on ``VDD`` and 0.460% on ``VSS`` against its
share of 0.5%, at 28.90 mW a slice, measured in run closing-7.

.. list-table:: supplies at the workload's peak, power, currents and drops measured in run closing-7
   :header-rows: 1

   * - net
     - bumps
     - power
     - current
     - mean a bump
     - worst static drop
   * - ``VDD``
     - 15
     - 123.0 mW
     - 176 mA
     - 11.7 mA
     - 7.44 mV (1.06%) at slice 3
   * - ``VDD_SW``
     - 10
     - 115.6 mW
     - 165 mA
     - 16.5 mA
     - 11.64 mV (1.66%) at slice 4
   * - ``VSS``
     - 25
     - 238.6 mW
     - 341 mA
     - 13.6 mA
     - 8.05 mV (1.15%) at slice 1

``VDD`` carries slices 0 to 3 and the top's own cells (7.35 mW), and
``VDD_SW`` slices 4 to 7. With ``VDD_SW`` off, slices 0 to 3 at their
peak and the top's cells, ``VDD`` drops 7.44 mV (1.06%) at slice 3,
measured in run closing-7. The hand-off holds maps of all four cases.

Clocks
------

The three clocks are asynchronous, and each port drives one tree inside the
block. Insertion delay is the same in every mode. The mean arrival is taken
over the top's registers, midway between early and late, with a
``BUFx4_ASAP7_75t_R`` driving the port. The Liberty views give the clock
tree paths from an ideal edge at the port with no derate and no driving
cell. For each clock they run over every register of the block on that
clock: the top's registers by their own arrival, and each slice's
registers by the arrival at the slice's clock pin plus the min or max
clock tree path of the slice's view, which carries the slice's 5% derate.
``fabric_clk`` and ``test_clk`` reach no slice. The mean arrival includes
the driving cell, so for these two clocks it lies above the latest path in
the view.

.. list-table:: insertion delay (ps) of the rising edge, mean arrival measured in run closing-7, views of run handoff-9
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the top's registers
     - earliest in the view
     - latest in the view
   * - ``core_clk``
     - SS
     - 316.2
     - 259.0
     - 340.6
   * -
     - TT
     - 243.4
     - 206.5
     - 269.3
   * -
     - FF
     - 203.5
     - 174.3
     - 235.0
   * - ``fabric_clk``
     - SS
     - 107.0
     - 79.1
     - 94.5
   * -
     - TT
     - 78.9
     - 60.4
     - 74.2
   * -
     - FF
     - 63.9
     - 50.0
     - 63.3
   * - ``test_clk``
     - SS
     - 111.7
     - 78.9
     - 83.4
   * -
     - TT
     - 83.0
     - 64.6
     - 68.3
   * -
     - FF
     - 67.6
     - 55.8
     - 58.9

The mean arrival is the figure to balance the chip against, and the
views' earliest and latest paths bound the spread over the block's
registers: for ``core_clk`` at SS they lie 57.2 ps below and 24.4 ps above
the mean.

``test_clk`` also reaches the register that drives ``test_tdo`` on its
falling edge, 101.4 to 106.3 ps after the port at SS. The views give this
register as the negative-unate clock tree paths of ``test_clk``.

Port budgets
------------

Each budget is the share of the clock period that lies outside the block,
counted from the mean clock arrival at the block's registers of that clock.
The resolved SDCs name the register nearest that mean as the reference pin
of each delay. The minimum delay of every port is 0, every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF.

.. list-table:: budget outside the block
   :header-rows: 1

   * - ports
     - clock
     - ``func``, ``func_swoff``, ``mbist``
     - ``scan_shift`` (10 ns)
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 45% of 4 ns (1,800)
     - 45% (4,500)
   * - ``move_trigger``, ``move_busy``
     - ``core_clk``
     - 50% of 888.89 (444.4)
     - 50% (5,000)
   * - ``link*``
     - ``core_clk``
     - 35% (311.1)
     - 35% (3,500)
   * - ``test_tms``, ``test_tdi``
     - ``test_clk``
     - 40% of 20 ns (8,000)
     - 40% (4,000)
   * - ``test_tdo``
     - ``test_clk``, launched on the falling edge
     - 25% (5,000)
     - 25% (2,500)
   * - ``scan_en``, ``scan_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``core_clk``
     - 10% (88.9)
     - 40% (4,000)
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``fabric_clk``
     - 10% (400)
     - 40% (4,000)

Outside ``scan_shift`` a chain's ports carry only its last flop, which
nothing reads, so they keep a tenth of the period. ``core_rst_n`` and
``test_trst_n`` are asynchronous and bounded by one period of their clock
(888.89 ps and 20 ns) without a hold check. ``fabric_rst_n`` carries the
AHB input budget, and its path into the core half of the host bridge is
bounded by one fabric period.

Switched supply
---------------

``POWER`` resets to 0x3, so slices 4 to 7 come out of a core reset clamped
and held in reset even with ``VDD_SW`` on. The interface specification's
section Top registers gives the order of the ``POWER`` bits, and the steps
below follow it.

.. list-table:: switching ``VDD_SW`` off
   :header-rows: 1

   * - step
     - action
     - effect
   * - 1
     - write ``POWER`` = 0x3 and wait for its ``OKAY``
     - the outputs of slices 4 to 7 are 0 at the top, and the slices are held in reset
   * - 2
     - switch ``VDD_SW`` off
     - channels 4 to 7 carry 0 on link 1, which keeps its timing, and accesses to slices 4 to 7 answer ``ERROR``

.. list-table:: switching ``VDD_SW`` on
   :header-rows: 1

   * - step
     - action
     - effect
   * - 1
     - switch ``VDD_SW`` on and wait until it is in its ON state
     - slices 4 to 7 are powered, still clamped and in reset
   * - 2
     - write ``POWER`` = 0x1
     - ``GROUP_RESET`` is released and the slices are idle until the next ``frame_start``
   * - 3
     - write ``POWER`` = 0x0
     - the clamps open
   * - 4
     - load the tone states and tables of slices 4 to 7, then set ``LANE_ENABLE``
     - the lanes run from the frame that the interface specification's section Slice window names

Because ``scan_mode`` opens the clamps, scan runs with ``VDD_SW`` on.
Memory BIST starts only the slices that are accessible, so the SRAMs of
slices 4 to 7 are tested only with ``VDD_SW`` on and ``POWER`` at 0.

Resets
------

The minimum low times are those of the interface specification's section
Resets: 40 ns for ``core_rst_n``, 4 fabric cycles for ``fabric_rst_n`` and
20 ns for ``test_trst_n``. ``core_rst_n`` is asserted asynchronously and
released through a two-stage synchronizer on ``core_clk``, which must run
during the reset. ``fabric_rst_n`` must be released synchronously to
``fabric_clk``. ``test_trst_n`` clears the TAP at once and may be released
with ``test_clk`` stopped.

Scan
----

Shift runs with ``scan_mode`` and ``scan_en`` high, at 10 ns on
``core_clk`` and ``fabric_clk``, as the ``scan_shift`` mode constrains it.
Each chain has its own ports, and no chain crosses a clock or power domain.
The TAP is not scanned. Lengths and inversion were measured in run
closing-9, which shifted a pattern through all 19 chains of the final
netlists with ``POWER`` at 0x3.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - shift clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 2s and 2s+1 (0 to 15)
     - slice s
     - ``core_clk``
     - 1,604 each
     - same
   * - 16
     - top, core domain
     - ``core_clk``
     - 1,310
     - same
   * - 17
     - top, core domain
     - ``core_clk``
     - 1,311
     - inverted
   * - 18
     - top, fabric domain
     - ``fabric_clk``
     - 177
     - inverted

Chains 8 to 15 are those of slices 4 to 7 on ``VDD_SW``.

Memory BIST
-----------

Memory BIST runs March C- on all 48 SRAMs at the core clock and is driven
through the TAP, whose instructions and ``MBIST`` register are given in the
interface specification's section Test access port and memory BIST.
``core_clk`` must run throughout.

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - result
   * - 1
     - reset the TAP
     - the instruction register holds ``IDCODE``
   * - 2
     - shift 0x8 into the 4-bit instruction register
     - ``MBIST`` selects the 10-bit register
   * - 3
     - shift the register with ``request`` (bit 0) at 1 and pass Update-DR
     - the BIST select rises, every accessible slice starts, and slice accesses answer ``ERROR``
   * - 4
     - capture and shift the register, with ``request`` still 1, until ``done`` (bit 1) is 1
     - a run takes fewer than 3,000 core cycles (2.7 us), ``done`` reaches the register at most seven test clock cycles after the core sets it, and ``fail[7:0]`` (bits 9 to 2) names each slice that found a fault
   * - 5
     - shift ``request`` at 0 and pass Update-DR
     - the select falls, and the tone states and tables must be loaded again

A ``POWER`` write that clamps slices 4 to 7 or puts them in reset during a
run leaves their SRAMs untested. Each of them then counts as finished with
its ``fail`` bit set, so the run must be repeated with ``POWER`` at 0.

Spare cells
-----------

Spare cells are placed in groups by the flow after global placement, in
``dds_slice`` and in ``dds_top``, so that a later fix can be made in metal
alone. The implementation plan (section Spare cells) gives the regions,
the number of groups and the derivation of the distance limits. They serve no function until such a fix connects them. Every spare
instance is named ``spare_<group>_<kind>_<n>``, where the group name is
made of lower-case letters, digits and underscores (``lane0_state_1``,
``formatter_0``, ``clamps_2``, ``cover_5``) and ``n`` counts each kind of a group from 0.

.. list-table:: cells of a spare group
   :header-rows: 1

   * - kind
     - master
     - slice group
     - top group
   * - ``inv``
     - INVx2
     - 2
     - 1
   * - ``buf``
     - BUFx2
     - 2
     - 1
   * - ``nand2``
     - NAND2x1
     - 2
     - 1
   * - ``nor2``
     - NOR2x1
     - 2
     - 1
   * - ``aoi21``
     - AOI21x1
     - 1
     - 1
   * - ``oai21``
     - OAI21x1
     - 1
     - 1
   * - ``mux``
     - AO22x1
     - 1
     - 1
   * - ``sdfh``
     - SDFHx1
     - 1
     - 1
   * - ``dffhqn``
     - DFFHQNx1
     - 0
     - 1
   * - ``dffasrhqn``
     - DFFASRHQNx1
     - 0
     - 1
   * - ``tie``
     - TIELOx1
     - 1
     - 1

Each master is taken in RVT or LVT (``_ASAP7_75t_R`` or ``_ASAP7_75t_L``)
and never in SLVT. The kit has no two-input multiplexer, so an AO22 stands
in for one, and a slice group holds only the slice's own flop, SDFHx1.
The gates and tie cells are dont_touch and the flops are not. Every input
of a group, the flops' clock pins included, is tied low by the group's tie
cell ``spare_<group>_tie_<n>`` on the net ``spare_<group>_low_<n>``, and every
output is left open. No spare is therefore on a clock tree or in a scan
chain.

Logic cells are the standard cells that are neither spares nor fill, tap
or decap cells. The slices are blocks at the top and are not logic cells
there, and each slice's spares serve the slice alone.

.. list-table:: spare targets
   :header-rows: 1

   * - target
     - ``dds_slice``
     - ``dds_top``
   * - spares among the standard cells (fill, tap and decap left out)
     - 1.5% to 2.0%
     - 1.5% to 2.0%
   * - distance from every logic cell to the nearest spare of each kind
     - at most 30 um
     - at most 50 um

Distances are Manhattan, between instance centres.

``make spare-check`` reads the final database of each level's sign-off
run and prints every group with its centre (the mean of its cell centres)
and its cells by kind and master, the spares of each kind, the share, and
for each kind the worst distance, the logic cell that has it and a
histogram in 10 um steps. It fails a level on any of these:

- a database that is missing or cannot be read, or that holds no spare
- an instance named ``spare_`` whose name does not parse
- a group whose cells differ from the table above, or a spare of another
  master, in SLVT, or not placed
- a gate or tie cell that is not dont_touch, or a flop that is
- an input that is open, on a clock net, or driven by anything but a tie
  cell of its own group on that cell's net
- an output connected to any other pin or port
- a share outside the limits, or a logic cell beyond the distance limit.

Each level is read in its own OpenROAD session, so a session that stops
fails its level with the tool's message. The check treats every
``spare_`` instance as unused, so a spare that a fix has connected fails
it. Whether the spares stand legally in their rows is left to sign-off's
placement check. The databases of release 1.0 hold no spares, so the check
fails on them.

``make spare-check-test`` places spare groups on copies of both levels'
final databases (``tests/checks/add_spares.py``), at locations chosen
from the logic cells and over the cells already there, with the fewest
groups that reach 1.5%. The unspoiled copies must pass. Each other copy is
spoiled once and must fail, naming the fault: no spare, one group removed,
every group in one place, an open input, an output on a logic net, a gate
that is not dont_touch, a flop that is, an SLVT buffer, an INVx3, an input
on another group's tie, a clock pin on a clock net, a name that does not
parse, a truncated database and a missing one.

Hand-off views
--------------

``make handoff`` builds the views under ``build/handoff`` from the sign-off
runs' own exports of both levels and the flow's GDS, and then reads each
view back. ``build/handoff/manifest.tsv`` lists every view with its size,
SHA-256, sources, the sign-off verdict of its level and the commit. A view
whose source a sign-off run judged must still be the file that the run
judged.

.. list-table::
   :header-rows: 1

   * - view
     - files under ``dds_top/``
     - made from
   * - layout
     - ``dds_top.gds``
     - the flow's GDS, with the slices' GDS merged
   * - abstract
     - ``dds_top.lef``
     - the signed-off database, obstructions cut back to the die polygon
   * - timing
     - ``dds_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the signed-off database and the extraction of the corner, one session a corner
   * - netlists
     - ``dds_top.v``, ``dds_top.pg.v`` with supply pins
     - sign-off's export
   * - parasitics
     - ``dds_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction
   * - constraints
     - ``dds_top_MODE_CORNER.sdc`` for each mode and corner
     - the project's SDC with its mode, resolved by OpenSTA's write_sdc
   * - power intent
     - ``dds_top.upf``
     - the project's UPF
   * - bumps
     - ``dds_top_bumps.tsv``
     - the bump sites of the grid
   * - IR maps
     - ``ir/VDD.png``, ``ir/VDD_SW.png``, ``ir/VSS.png``, ``ir_swoff/VDD.png``
     - sign-off's drop at the workload, and the ``VDD_SW``-off analysis

``dds_slice/`` holds the slice's layout, abstract, timing views, netlists,
parasitics, SDCs and maps of ``VDD`` and ``VSS``. Its abstract and Liberty
views are those that the top was signed off with. The Liberty views of the
top are timed in the flow's own mode, which leaves scan and BIST free, so
that they hold the arcs of every mode. They are written from the SDC
without its driving cell, which write_timing_model would add into every
arc, and without its derates, which the chip applies to the block itself.
The SDCs are in ps and fF with no units command, as the kit's Liberty is.
Their port delays refer to register clock pins inside the block, so they
time the block with its netlist, and at the chip the budgets above apply.

.. list-table:: read-back checks, each of which fails the target
   :header-rows: 1

   * - check
     - reads
     - passes when
   * - manifest
     - every view and its sources
     - each judged source has the SHA-256 that its run recorded
   * - abstract
     - the LEF into OpenROAD beside the signed-off database
     - the size equals the die's bounding box, the pins equal the ports in direction and use, and no shape lies outside the die polygon
   * - layout
     - the GDS into KLayout
     - the only top cell is the level's, its outline equals the abstract, and the slice cell is drawn at its abstract's size and placed as often as the netlist has it
   * - timing views
     - each Liberty view into OpenSTA under a wrapper of the netlist's ports
     - every port has its pin, only the supplies are extra, and paths are timed through the view
   * - corners
     - the three Liberty views of a level
     - the supply rises and every clock's latest insertion falls from slow to fast
   * - clock tree paths
     - each Liberty view of the top with the kit's Liberty of its corner, the slice's view of that corner, the netlist, the parasitics and the func SDC without derates and driving cells into OpenSTA
     - every clock tree path of each clock port equals the latency that report_clock_latency gives over the registers on that clock, the slices through their views, within 0.05 ps, and neither has a path that the other lacks
   * - timing
     - Liberty, netlist, parasitics and SDC of each mode and corner into OpenSTA
     - link and annotation are clean but for drivers without a load, and the worst setup and hold slacks equal those of the sign-off run within 0.05 ps, with every clock gate that the SDC holds open by ``SE`` timed with ``SE`` at 0 (below)
   * - power intent
     - the UPF with both netlists and the slice's abstract, by the project's own reader
     - every supply pin lies on its domain's supplies, and every switched output reaches only a clamp cell, whose enable comes from ``clamp_open``

OpenSTA passes no rising clock edge through an integrated clock gate
whose ``SE`` or ``ENA`` input is held at 1, so the registers and SRAM clock
pins behind it keep their clock but are timed by no path. In the slice's
``scan_shift`` SDCs ``scan_en`` holds ``SE`` at 1 on all eight SRAM clock
gates, and OpenSTA then reads the slice's hold at FF as +7.3 ps where the
sign-off command, which times the open gates, reads +4.8 ps (hand-off run
of release 1.1 before the change). The timing read-back and the flat
timing checks therefore set case analysis 0 on the ``SE`` pin of every
gate that the SDC holds open so, which times the gate's clock arc as the
open gate's, and fail on a gate whose ``ENA`` is held at 1. An integrator
who times the ``scan_shift`` SDCs in OpenSTA needs the same step; the SDCs
themselves are left as the design is constrained.

OpenROAD's read_upf (26Q2) stops at ``upf_version`` as an unknown command
and implements neither supply nets, supply sets nor power states, so the
UPF is read by the project's own reader. ``make handoff-test`` runs each
check once on a spoiled input (a truncated abstract, a GDS with one slice
removed, Liberty with a renamed cell, a fast view that is the slow one, a
changed clock period, parasitics without one net, a missing input, a UPF
with slice 3 in the switched domain or an unknown command, a judged
source with another checksum, the top's view written from a slice
view without its latest clock tree path or from a model without the
inverted latest path of ``test_clk``, and the top's view without the
latest path of ``fabric_clk`` or with an inverted ``test_clk`` path 10 ps
late, and the slice's ``scan_shift`` SDC with one SRAM clock gate's
``ENA`` held at 1) and requires each to fail for that reason.

Metal-only ECOs
---------------

A functional change to a released layout is made in metal alone. Spare
cells, placed in groups after global placement at both levels and named
``spare_<group>_<kind>_<n>``, stand unused with their inputs on the
group's tie net. An ECO rewires the nearest free spares into the changed
logic, so that no cell is added or moved and the base layers of the
release stay as they are. The RTL and the flow of the release are left
untouched, so that make can rebuild the start database from the release's
commit. The change itself is a set of patches in ``eco/NAME/`` which make
applies to a copy of ``rtl/`` and ``tb/``, and a patch that touches any
other file, or the RTL of the other level, is refused. ``eco/none`` holds
no patch.

The flow runs these steps, each as a target of its own:

#. ``eco-metal-start`` copies the release's ``6_final.odb`` with its
   ``1_2_yosys.v``, ``6_final.sdc`` and ``6_final.def``, and lists the
   database's nets. The release is built by ``make eco-release`` from a
   clean clone of ``ECO_RELEASE`` in ``build/release/COMMIT`` unless
   ``ECO_START_DB`` names a database already built.
#. ``eco-metal-source`` applies the patches, and ``eco-metal-synth``
   synthesizes the patched RTL with the level's own ORFS settings.
#. ``eco-metal-cones`` compares the new netlist with the release's,
   register by register. Register, macro and port names match between the
   two, while gate and net names do not. A register input whose fan-in
   cone differs in structure counts as changed if random simulation shows
   a difference or Yosys's SAT solver fails to prove the two cones equal.
   The new cone of each changed input is cut wherever a net of the
   release netlist computes the same function (same structure, or proved
   equal) and the database still holds that net under its name. The
   remaining gates are mapped by ABC onto inverters, NAND2, NOR2, AOI21
   and OAI21, and kit cells of a spare's function, AO22 among them, are
   kept as they are.
#. ``eco-metal-route`` gives each gate the nearest free spare of its kind
   to the register that it feeds, connects them, moves the register's
   input to the new cone and cuts every gate that then drives nothing.
   A cut gate keeps its place, and its inputs go to the nearest tie net as
   a spare's do. Only the nets whose pins changed lose their wires, and
   they are routed again by the incremental global route and
   ``detailed_route``. With no changed net the router is not run.
#. ``eco-metal-final`` writes the final report and the GDS of the
   ``eco`` flow variant, as the level's own finish step does.
#. ``eco-metal-signoff`` runs ``signoff/dds_slice_eco.toml`` or
   ``signoff/dds_top_eco.toml`` into ``build/signoff_eco/LEVEL_NAME``.

``make eco-metal`` runs the first five steps in order. Every step starts
afresh, so a rerun repeats it.

.. list-table:: settings
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``ECO_LEVEL``
     - ``slice``
     - ``slice`` or ``top``
   * - ``ECO_NAME``
     - ``none``
     - the change, whose patches are ``eco/NAME/*.patch``, and the folder ``build/eco_metal/LEVEL/NAME``
   * - ``ECO_RELEASE``
     - ``57d56b5``
     - the release commit from which the start database is built, with the release's own thread counts (release 1.2, which run closing-9 built)
   * - ``ECO_START_DB``
     - the release build's ``6_final.odb``
     - a start database already built
   * - ``ECO_SLICE_VIEWS``, ``ECO_SLICE_GDS``, ``ECO_SLICE_REPORT``
     - the release build's, and ``build/signoff/dds_slice/report.json``
     - the slice that the top's ECO is synthesized, finished and judged with
   * - ``ECO_SIGNOFF_ONLY``, ``ECO_SIGNOFF_RECORD``
     - empty
     - checks for ``signoff run --only``, and ``1`` to record the run's figures in ``runs/signoff.csv``

A spare is in reach within 60 um of the register at the slice and 100 um
at the top (Manhattan, between instance centres). That is twice the
distance within which every logic cell has a spare of each kind, so that
a cone can draw on the neighbouring groups. Every gate is given its spare before the
database is edited. If a kind has no free spare in reach, the step names
the kind and the register and stops without writing the database.

The ECO's sign-off configuration includes the level's limits and judges
the ECO's own netlist, database and GDS, with the patched RTL as the
design. Its ``[frozen]`` table keeps the ports, clock tree, placement,
base layers, pins, pin order and outline of the start, and its goals allow
no added, removed, resized or moved cell. The start is given as the
release's DEF, because sign-off refuses a start that is the final layout
itself, and an ECO with no change writes the start database unchanged.

A metal-only ECO cannot add or remove a register, change a port or change
a clock pin's cone, and the cone step stops on each. The spare flops
(``sdfh``, ``dffhqn``, ``dffasrhqn``) are therefore not used. The router
can move wires of nets beside the changed ones, the clock nets among
them, because it holds no other net. Sign-off's timing checks judge the
result.

The router can stop on a pin that it finds without access (DRT-1231),
also beside nets that the ECO did not touch. The step then fails. The
pin's net must lose its wires too, and the route must run again in a new
session, which the flow does not do by itself.

``make eco-metal-test`` applies a change of ``bist_fail`` to the slice of
release 1.0, which has no spares, and requires the spare search to stop
there.

Limits
------

Run handoff-9, ``make handoff`` on the exports of the release runs
release-4, which gave SIGNOFF PASS at both levels on the databases of
run closing-7, wrote every view and passed all 38 read-backs. Its manifest
gives each of the 49 views the verdict PASS and names commit db4e676,
whose flow and RTL are those of the closing run (249c0dc); the commits
between change own checks' scripts, the hand-off's read-back and records,
and no part of the flow. Run handoff-8 gave the same on closing-6's
release runs, and its top Liberty views equal handoff-9's byte for
byte. Run handoff-7, on closing-6's exports at commit
a4d1e63, had passed 37 of 38: the slice's ``scan_shift`` hold at FF read
+7.3 ps against sign-off's +4.8 ps, until the read-back timed the clock
gates that ``scan_en`` holds open (section Hand-off views). Release 1.0's
hand-off was run handoff-6 on the release runs release-2 of closing-3
(commit ebb80e2, 49 views, 38 read-backs passed).

.. list-table:: what the hand-off does not yet give
   :header-rows: 1

   * - item
     - state
   * - clock tree
     - in release 1.2 the latest clock pin sees ``core_clk`` at 355.8 ps at SS (355.6 in the implementation plan), slice 3 sees it 27.2 ps from the top registers on its edge at SS, and slices 0, 2, 3 and 7 up to 25.9 ps after the top's port registers at FF (20 at both corners; run closing-9); in the pending list
   * - Liberty views
     - timing only, with no power, and the supplies appear as plain inputs without arcs instead of power pins
   * - SRAMs
     - the kit's SRAM views are typical only, so SRAM timing (10% derate) and SRAM power are estimates, and its SRAM cells have no layout, so the GDS holds them empty
   * - parasitics
     - the three extraction corners are the same file, since sign-off extracts ASAP7 with one set of rules
   * - scan capture
     - only shift is a timed mode
   * - mutants
     - six mutants of the top survive because no port shows them under the specification
