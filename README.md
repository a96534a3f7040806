# Kootenay-DDS

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, in ASAP7 at 1.125 GHz. Eight hardened channel slices
(`dds_slice`) each sum 48 tones into 16-bit I and Q at 46.875 MS/s, one
sample every 24 core cycles, and the L-shaped top (`dds_top`) holds the
AHB-Lite host port, the move sequencer, the two sample links to the DAC
link PHY in the notch, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. There are 48 SRAMs.

![routed top level](doc/images/dds_top_final.png)

Release 1.2 is the design of commit 57d56b5: release 1.1 with two faults
of memory BIST mended in the top's RTL. A started slice that is clamped or
reset before it finishes now counts as finished with its fail bit set, so
`done` comes after a `POWER` write during a run, and the TAP keeps its own
copy of the fail mask, so no capture pairs a `done` with another run's
mask (`runs/mbist_tap.rst`). The top was laid out again from synthesis
with release 1.1's flow files, and the slice, whose inputs did not change,
was built again with release 1.1's sign-off figures. One `make signoff`
on a clean clone with an empty build folder built it (run closing-9,
`runs/closing.rst`): **SIGNOFF PASS for `dds_slice`**, and the top passed
29 checks and failed crossings only because the configuration did not
name two flops that synthesis had renamed (bit 1 of the request FIFO's
pointers). With the names added, `signoff run --release` on closing-9's
databases gave **SIGNOFF PASS** at both levels (slice 30, top 31
checks, lock and record among them; run release-6). `make handoff` on
release-6's exports wrote all 49 views, each with the verdict PASS in its
manifest, and passed all 38 read-backs (run handoff-11). Release 1.1
(commit 249c0dc, runs closing-7, release-4 and handoff-9) and release 1.0
(commit d46a252) stay buildable from their commits. The notes of every
release are in `doc/releases.rst`.

One target of the implementation plan still misses, so by the closing
criteria the design is **not signed off**, although the sign-off command
passes both levels: the mean clock arrival at each slice's registers
against the top's port registers (limit 20 ps). In release 1.2 (closing-9)
the flat insertion (355.8 ps against 355.6) and the balance against the
top registers on slice 3's edge (27.2 ps) miss as well, and slices 0, 2,
3 and 7 lie up to 25.9 ps after the port registers at FF (own clock check,
`runs/top_clock_tree.rst`). Every other own check passed.

The head of main builds release 1.2's RTL unchanged, with three changes
of the top's flow: the placer runs without its routability mode, which
had spread the west strip's logic in closing-9 (`runs/top_placement.rst`);
the slice pins are balanced once more on the routed database, by the Vt
of the delay buffers in front of them; and the ECO adds a spare group
wherever a cell placed after the spares stands far from every group. Its
build, run closing-11 (`runs/closing.rst`), gave **SIGNOFF PASS** at both
levels and passed every own check but the clock check, in which the flat
insertion (337.8 ps), the skew (47.7 ps) and the balance against the edge
registers (within 13.6 ps) pass at both corners, and the slices lie at
most 20.8 ps from the port registers at SS (slice 3, before them) and
25.1 ps at FF (slice 3, after them). The miss stands in `signoff/pending`
with its cause. Closing-11 reused closing-10's top up to the route and
release 1.2's slice, so it is not a clean build, and release 1.2 stays the
current release until a clean `make signoff` of the head of main. The
pictures are of closing-11.

Both levels carry spare cells for metal-only fixes, which serve no
function until a fix connects them: 37 groups of 13 cells in the slice
(481 spares, 1.72% of its standard cells) and 23 groups of 11 at the top
in release 1.2 (253 spares, 1.94%; 21 groups, 231 spares and 1.85% in
closing-11, one of them from the ECO), named
`spare_<group>_<kind>_<index>`. They stand by region of the data flow and
along the channels, within 30 um of every slice cell and 50 um of every
top cell, and are framed in magenta in
the layout pictures (implementation plan, section Spare cells; integration
manual, sections Spare cells and Metal-only ECOs). The metal-only ECO flow
(`make eco-metal`, with `eco/none`, the only change in `eco/`) builds its
start database from `ECO_RELEASE`, which is release 1.2's commit 57d56b5;
`ECO_RELEASE=32c8915` runs it on release 1.1. It stays outside `make
signoff` and CI, and has not run on release 1.2. On release 1.1 with no
change, the slice's ECO sign-off gave SIGNOFF PASS with the base layers,
placement and clock tree unchanged, and the top's frozen check passed (run
eco-metal-5).

![top clock tree](doc/images/dds_top_clock_tree.png)

The top's clock tree is the project's own: a trunk along the channels
from the `core_clk` pin, a tap for each region of top registers and delay
chains balanced to the slices' measured insertion, whose Vt is chosen
again on the routed database (`runs/top_clock_tree.rst`).

## Status

The current release is 1.2, and the notes of every release are in
`doc/releases.rst`.

Every figure is from run closing-9 (flow and RTL of commit 57d56b5),
unless the row names another.
Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured |
|---|---|---|
| sample interval (`bench_sample_interval_cycles`) | at most 24 | 24 |
| benches on RTL, synthesized and final netlists | pass | pass at both levels (bench, gatesim) |
| mutants, coverage, the design's own faults | as the sign-off command sets them | pass at both levels, 4 of 4 faults caught |
| slice setup WNS, every mode | not negative | +105.5 ps SS, +253.2 ps FF, TNS 0 |
| slice hold WNS, every mode | not negative | +26.4 ps SS, +4.8 ps FF |
| top setup WNS, every mode | not negative | +30.5 ps SS, +233.5 ps FF, TNS 0 (+6.9 ps SS in release 1.1) |
| top hold WNS, every mode | not negative | +3.6 ps SS, +2.9 ps TT, +5.8 ps FF |
| flat setup and hold, every mode and corner | not negative | setup +21.9 ps SS, hold +8.8 ps SS and +4.8 ps FF (365 spare flop clock pins unclocked by design) |
| slice views against flat timing | at most 5 ps better | +2.1 ps at worst |
| slice output register to formatter register | two cycles | two register stages on all 256 bits, every hop positive, hop 2 hold +9.9 ps at FF |
| port registers against the mean clock arrival (top) | 44.4 ps | 21.5 ps at SS (`core_clk`), 19.2 ps at FF |
| data slew | 320 ps | 297.1 ps top, 316.4 ps slice, at SS |
| clock-pin slew at TT | 60 ps | 23.1 ps slice, 55.6 ps top |
| hold buffers at the top, tree, global route and ECO | fewer than the stock tree's 1,450 | 156 + 49 + 0 = 205 |
| clock tree targets at SS (`doc/plan.rst`) | see the plan | **flat insertion 355.8 ps (355.6), open**; skew 88.5 ps (88.9); slices within 11.1 ps of the top's port registers (20); **slice 3 27.2 ps from the top registers on its edge (20), open** |
| clock tree targets at FF | see the plan | **slices 3, 2, 0 and 7 at 25.9, 24.0, 22.4 and 22.0 ps from the top's port registers (20), open**; insertion 237.9 ps, skew 51.4 ps |
| spare cells, share of each level's standard cells | 1.5% to 2% | slice 481 (1.72%), top 253 (1.94%) |
| nearest spare of each kind from any logic cell | 30 um slice, 50 um top | 22.7 um slice, 46.1 um top (`make spare-check`) |
| SLVT share | at most 35% | slice 32.76%, top 14.83%, chip 31.77% |
| static IR, slice, at the workload's peak | 0.5% | 0.495% `VDD`, 0.460% `VSS` |
| static IR, top, at the peak, bumps as sources | 1.9% | 1.06% `VDD`, 1.66% `VDD_SW`, 1.15% `VSS` |
| static IR on `VDD` with `VDD_SW` off | 1.9% | 1.06% (7.45 mV) |
| DRC (kit deck, judged rules) and router violations | 0 | 0 and 0 at both levels |
| LVS (metal traced to the cells' pins) | clean | clean at both levels |
| global route overflow | 0 | 0 at both levels |
| outline (`die_area_um2`) | 11,800 and 133,700 um2 | 11,780.9 and 133,563.8 um2 |
| scan shift through all 19 chains of the final netlists | pass | pass, 19 chains |
| four-state reset of the final netlists, `test_clk` stopped | no unknown control output | pass, 84 probes known |
| memory BIST through the TAP on all 48 SRAMs of the final netlists | fail mask exact | 00 fault-free, d7 with six planted faults |
| whole chip with `VDD_SW` off and on, final netlists | channels 0 to 3 exact, no unknown at always-on flops and ports | pass with unknown and with random power-up: channels 0 to 3 bit-exact over 340 sample periods, channels 4 to 7 at the clamped value while off, 177 host transfers answered as specified, no always-on bit unknown once known |
| hand-off views read back | every read-back passes | 38 of 38, 49 views with the verdict PASS (run handoff-11) |
| power at the workload's peak (TT) | | 28.90 mW a slice, 238.7 mW the block |

The head of main builds the top that run closing-11 laid out (RTL of
release 1.2, flow of c7576d6). Its slice is release 1.2's. Where its
figures differ from the table above:

| target | limit | closing-11 |
|---|---|---|
| top setup WNS, every mode | not negative | +38.6 ps SS, +218.8 ps FF, TNS 0 |
| top hold WNS, every mode | not negative | +18.1 ps SS, +12.8 ps TT, +6.9 ps FF |
| flat setup and hold, every mode and corner | not negative | setup +36.6 ps SS, hold +11.7 ps SS and +4.7 ps FF; slice views at most 2.1 ps above flat |
| slice output register to formatter register | two cycles | two register stages on all 256 bits, every hop positive, hop 2 hold +12.6 ps at FF |
| port registers against the mean clock arrival (top) | 44.4 ps | 22.3 ps at SS (`core_clk`), 15.7 ps at FF |
| data slew | 320 ps | 276.1 ps top at SS |
| clock-pin slew at TT | 60 ps | 24.9 ps top (registers) |
| hold buffers at the top, tree, global route and ECO | fewer than the stock tree's 1,450 | 171 + 31 + 4 = 206 |
| clock tree targets at SS | see the plan | insertion 337.8 ps (355.6); skew 47.7 ps (88.9); every slice within 11.7 ps of the top registers on its edge (20); **slice 3 20.8 ps before the top's port registers (20), open** |
| clock tree targets at FF | see the plan | insertion 231.6 ps, skew 49.6 ps; every slice within 13.6 ps of the top registers on its edge; **slices 3, 2 and 0 25.1, 23.9 and 23.7 ps after the top's port registers (20), open** |
| spare cells, share of the top's standard cells | 1.5% to 2% | 231 (1.85%), 21 groups |
| nearest spare of each kind from any top logic cell | 50 um | 42.4 um |
| SLVT share | at most 35% | top 14.98%, chip 31.82% |
| static IR, top, at the peak, bumps as sources | 1.9% | 1.06% `VDD`, 1.66% `VDD_SW`, 1.15% `VSS`; 1.06% on `VDD` with `VDD_SW` off |
| routed wire of the top | | 176,219 um (221,123 in release 1.2) |
| power at the workload's peak (TT) | | 238.66 mW the block |

Scan shift through all 19 chains, the four-state reset (84 probes), memory
BIST (00 and d7) and the whole chip with `VDD_SW` off and on (with unknown
and with random power-up) passed on closing-11's final netlists.

RTL freeze: the RTL is frozen at commit de7d4e7. Two changes since, named
in the plan's RTL freeze section, hold the slices' scan outputs low
outside scan and mend memory BIST's controller and TAP.

## Using it

The test command is `make test`: the model's tests, the check of the
generated cases, and `signoff run --only lock,design,bench` at both
levels. `.ci/run` runs it with lint, coverage, mutants, the slice and top
flows through placement, the early sign-off and the floorplan check, in
47 minutes on 15 cores with only HOME and PATH set and nothing else
running (run ci-26, commit 1db8202).

| target | what it does |
|---|---|
| `make test` | model tests, case check, both benches through `signoff` |
| `make coverage`, `make mutants` | the coverage and mutant checks at both levels |
| `make slice-place`, `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-final` | the slice through placement, clock tree, global and detailed route (each with its timing report), fill and GDS |
| `make slice-abstract` | the slice's LEF and Liberty views, from the routed slice (`SLICE_ABSTRACT_STAGE=place` takes the placed one) |
| `make top-place`, `make top-report`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the same stages for the top |
| `make top-bumps` | the bump feed points of `signoff/dds_top_bumps.toml`, checked against the grid |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below |
| `make flat-timing`, `make sample-path`, `make slvt-share`, `make clock-check`, `make spare-check` (and `-test`) | flat timing of the chip, the two-cycle sample path, the SLVT share, the clock tree and utilization targets, the spare cells, and their bad-input tests |
| `make scan-sim`, `make reset-xsim` (and `-test`) | the scan shift and four-state reset simulations of the netlists |
| `make ir-swoff`, `make ir-test`, `make ir-maps` | static IR on VDD with VDD_SW off, its bad-input test, the IR maps in `doc/images/ir/` |
| `make early`, `make floorplan-check floorplan-test` | `signoff run --early` at both levels, the floorplan check and its bad-input test |
| `make layout-images`, `make final-images` | the placed and routed pictures in `doc/images/`, the top's clock tree among them |
| `make top-balance` | the top's slice clock balance on the routed database, which the top's ECO stage takes as its input |
| `make top-eco`, `make slice-eco` | the ECO stage on the routed database, which `top-final` and `slice-final` run before GDS |
| `make eco-metal`, `make eco-metal-signoff` (`ECO_LEVEL`, `ECO_NAME`) | a metal-only ECO of a release on its spare cells, to GDS, and its own sign-off run (integration manual, section Metal-only ECOs) |
| `make eco-metal-test` | the metal-only ECO of a change on a database without spares, which must stop at the spare search |
| `make mbist-sim`, `make swoff-sim` (and `-test`) | memory BIST through the TAP, and the whole chip with VDD_SW off and on, on the final netlists |
| `make clock-points`, `make estimate-compare` | the mean clock arrival at each balance point of the top's tree, and the flow's estimate against sign-off's extraction |
| `make handoff`, `make handoff-test` | the hand-off views of both levels in `build/handoff` with their manifest and read-back checks, and each read-back on a bad input |
| `make top-netlist REPLACE_ROUTED_TOP=1` | the top synthesized alone, its netlist and database put in place of the routed top's, for the crossing fault |

The sign-off configurations list the design's own faults as `[[fault]]`
entries, each a patch in `tests/faults/`. The faults check of every full
`signoff run` plants each one in a copy of the project and requires the
named item to fail where it passes without the patch. No fault needs a
layout to be rebuilt.

| level | fault | caught by |
|---|---|---|
| slice | `phase_step_at_load`: the phase accumulator adds the step at its load, so every tone runs one step ahead | bench, run `test=workload` |
| slice | `move_mid_frame`: a lane takes the move when the slice decides it, so tone 23 moves a frame early | bench, run `test=move48` |
| top | `clamp_bit_open`: bit 16 of slice 5's sample passes its clamp | bench, run `test=clamp` |
| top | `bridge_sync_one_stage`: `fabric_up` enters the core through one flop | crossings, item `synchroniser/u_host_bridge.core_up`, on the netlist of `make top-netlist` |

The bench passes with the one-flop synchronizer (run faults-1), so
crossings alone sees it. `signoff run CONFIG --only faults` runs the faults with a clean run of
each named check, in 74 s for the slice and 141 s for the top on 4 cores
(run faults-2, commit 5fdeac2).

Needed on the machine: the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, jq,
and Python 3 with pytest and NumPy. `.ci/run` installs jq and pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/` and the wrappers in `lib/` |
| `tb/` | the two testbenches and the SRAM models |
| `model/` | the reference model and the case generator |
| `tests/` | model tests, generated cases, the bad-input tests of the own checks |
| `constraints/` | one SDC per level, by mode, and the top's UPF |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `scripts/` | the own checks and netlist simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/` | the patches of each metal-only ECO, a folder an ECO |
| `doc/` | the interface specification, the implementation plan, the design review, the integration manual, pictures |
| `runs/` | the run table and the records of deciding runs |

## Open items

- The clock tree targets of the plan. In closing-11 every target is met
  but the balance of the slices against the top's port registers: slice
  3 lies 20.8 ps before them at SS, and slices 3, 2 and 0 lie 25.1, 23.9
  and 23.7 ps after them at FF (limit 20). Slice 3's pin hangs on the
  trunk with no delay buffer of its own, behind the most trunk wire,
  whose delay stays at FF while the buffers in front of the port
  registers' regions fall to about 0.6 of their SS delay, so it is early
  at SS and late at FF at once. The balance on the routed database moves
  the other slices by the Vt of their delay buffers, which gains about
  three times as much at SS as at FF (`runs/top_clock_tree.rst`). Less
  wire delay on slice 3's path, such as a repeater on the upper3 trunk
  net, is what remains.
- Slice 3's clock pin sees 64.5 ps of slew at TT at the end of the upper3
  trunk net. Sign-off's clock-pin slew covers registers only (24.9 ps,
  limit 60), and the flat checks time the slice's tree with that slew.
- The ECO stage's router took 46 minutes on 8 threads in closing-11 for
  four hold buffers and one spare group, because its first pass goes over
  the whole top.
- Closing-11 reused closing-10's top up to the route and release 1.2's
  slice. A clean `make signoff` of the head of main, the next release's
  build, has not run.
- The spare placement of `flow/common/spares.tcl` and the ECO's spare
  cover (`flow/dds_top/eco.tcl`) place a group's cells by two pieces of
  code; they can share one at the next change of the placement stage,
  which rebuilds both levels.
- Closing-9's own `make signoff` failed the top's crossings check on two
  flops that synthesis had renamed; the configuration now names them, and
  release 1.2's verdict is that of release-6 on the same databases.
- OpenSTA passes no clock edge through a clock gate whose `SE` is held
  at 1, as the slice's `scan_shift` SDCs hold the eight SRAM clock gates:
  the hand-off read-back and the flat checks set `SE` to 0 on those gates
  in their sessions (integration manual, section Hand-off views), and an
  integrator timing those SDCs in OpenSTA needs the same step.
- The spare check treats every `spare_` cell as unused, so a metal fix
  that connects spares must rename them or the check must learn them. The
  metal-only ECO flow has run only on no change: copying cones onto
  spares and routing the changed nets have not been exercised on a
  database with spares (`runs/eco_metal.rst`).
- The ECO sign-off's recorded rows of the top (`dds_top_eco` in
  `runs/signoff.csv`) are release 1.0's; later releases' tops differ from
  them by more than the record allows, so the first ECO on release 1.2
  must record them from its start database (`runs/eco_metal.rst`).
- The ECO stage can stop with DRT-1231 where it places new cells beside a
  crowded pin (`runs/eco.rst`). In closing-2 it routed its 68 new buffers
  without a violation; in closing-3 it found nothing to repair.
- Six mutants of the top survive because no port shows them under the
  specification; they are listed in `runs/mutants.rst`.
- The SRAM views are typical only, so SRAM timing and power are estimates.
