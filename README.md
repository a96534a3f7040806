# Kootenay-DDS

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, in ASAP7 at 1.125 GHz. Eight hardened channel slices
(`dds_slice`) each sum 48 tones into 16-bit I and Q at 46.875 MS/s, one
sample every 24 core cycles, and the L-shaped top (`dds_top`) holds the
AHB-Lite host port, the move sequencer, the two sample links to the DAC
link PHY in the notch, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. There are 48 SRAMs.

![routed top level](doc/images/dds_top_final.png)

Release 1.1 is the design of commit 249c0dc: release 1.0 with spare
cells at both levels, its design faults listed in sign-off, every clock's
Liberty clock tree paths taken from the registers, and a fourth attempt
at the clock tree targets. One `make signoff` on a clean clone with an
empty build folder built and judged it (run closing-7, `runs/closing.rst`):
**SIGNOFF PASS for both `dds_slice` and `dds_top`**, and every own check
passed but the clock check, which stands in the pending list. `signoff
run --release` on its databases gave **SIGNOFF PASS** at both levels (run
release-4), and `make handoff` on the release runs' exports wrote all 49
views, each with the verdict PASS in its manifest, and passed all 38
read-backs (run handoff-9). Closing-6, the first build of the same
databases, had been started again at the top's ECO stage. Release 1.0
(commit d46a252, runs closing-3, release-2 and handoff-5) stays buildable
from its commit. The notes of both releases are in `doc/releases.rst`.

One target of the implementation plan still misses after four attempts,
so by the closing criteria the design is **not signed off**, although the
sign-off command passes both levels. The fourth attempt brought the flat
insertion at SS within its limit (342.8 ps against 355.6, 357.6 in
release 1.0), but left slices further from the top's port registers: at
SS slices 5, 6 and 7 lie 20.3 to 24.2 ps before them, and at FF slices 0,
2 and 3 lie 23.3 to 28.2 ps after them, against 20 (own clock check, in
`signoff/pending` with its cause, `runs/top_clock_tree.rst`).

Both levels carry spare cells for metal-only fixes, which serve no
function until a fix connects them: 37 groups of 13 cells in the slice
(481 spares, 1.72% of its standard cells) and 21 groups of 11 at the top
(231 spares, 1.80%), named `spare_<group>_<kind>_<index>`. They
stand by region of the data flow and along the channels, within 30 um of
every slice cell and 50 um of every top cell, and are framed in magenta in
the layout pictures (implementation plan, section Spare cells; integration
manual, sections Spare cells and Metal-only ECOs). The metal-only ECO flow
(`make eco-metal`) ran on release 1.1 with no change: at the slice its own
sign-off gave SIGNOFF PASS with the base layers, placement and clock tree
unchanged, and at the top its frozen check passed (run eco-metal-5).

![top clock tree](doc/images/dds_top_clock_tree.png)

The top's clock tree is the project's own: a trunk along the channels
from the `core_clk` pin, a tap for each region of top registers and delay
chains balanced to the slices' measured insertion (`runs/top_clock_tree.rst`).

## Status

The current release is 1.1, and the notes of every release are in
`doc/releases.rst`.

Every figure is from run closing-7 (flow and RTL of commit 249c0dc), whose
sign-off figures equal those of closing-6, unless the row names another.
Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured |
|---|---|---|
| sample interval (`bench_sample_interval_cycles`) | at most 24 | 24 |
| benches on RTL, synthesized and final netlists | pass | pass at both levels (bench, gatesim) |
| mutants, coverage, the design's own faults | as the sign-off command sets them | pass at both levels, 4 of 4 faults caught |
| slice setup WNS, every mode | not negative | +105.5 ps SS, +253.2 ps FF, TNS 0 |
| slice hold WNS, every mode | not negative | +26.4 ps SS, +4.8 ps FF |
| top setup WNS, every mode | not negative | +6.9 ps SS, +244.2 ps FF, TNS 0 (+26.2 ps SS in release 1.0) |
| top hold WNS, every mode | not negative | +24.2 ps SS, +5.1 ps FF |
| flat setup and hold, every mode and corner | not negative | setup +5.2 ps SS, hold +24.2 ps SS and +4.1 ps FF (359 spare flop clock pins unclocked by design) |
| slice views against flat timing | at most 5 ps better | +2.1 ps at worst |
| slice output register to formatter register | two cycles | two register stages on all 256 bits, every hop positive, hop 2 hold +9.0 ps at FF |
| port registers against the mean clock arrival (top) | 44.4 ps | 26.6 ps at SS (`core_clk`), 12.1 ps at FF |
| data slew | 320 ps | 313.5 ps top, 316.4 ps slice, at SS |
| clock-pin slew at TT | 60 ps | 23.1 ps slice, 32.7 ps top |
| hold buffers at the top, tree, global route and ECO | fewer than the stock tree's 1,450 | 161 + 20 + 5 = 186 |
| clock tree targets at SS (`doc/plan.rst`) | see the plan | flat insertion 342.8 ps (355.6), skew 62.3 ps (88.9); **slices 5, 6 and 7 at 24.2, 22.8 and 20.3 ps from the top's port registers (20), open** |
| clock tree targets at FF | see the plan | **slices 3, 0 and 2 at 28.2, 23.8 and 23.3 ps from the top's port registers (20), open**; insertion 235.8 ps, skew 53.5 ps |
| spare cells, share of each level's standard cells | 1.5% to 2% | slice 481 (1.72%), top 231 (1.80%) |
| nearest spare of each kind from any logic cell | 30 um slice, 50 um top | 22.7 um slice, 48.9 um top (`make spare-check`) |
| SLVT share | at most 35% | slice 32.76%, top 23.67%, chip 32.27% |
| static IR, slice, at the workload's peak | 0.5% | 0.495% `VDD`, 0.460% `VSS` |
| static IR, top, at the peak, bumps as sources | 1.9% | 1.06% `VDD`, 1.66% `VDD_SW`, 1.15% `VSS` |
| static IR on `VDD` with `VDD_SW` off | 1.9% | 1.06% (7.44 mV) |
| DRC (kit deck, judged rules) and router violations | 0 | 0 and 0 at both levels |
| LVS (metal traced to the cells' pins) | clean | clean at both levels |
| global route overflow | 0 | 0 at both levels |
| outline (`die_area_um2`) | 11,800 and 133,700 um2 | 11,780.9 and 133,563.8 um2 |
| scan shift through all 19 chains of the final netlists | pass | pass, 19 chains |
| four-state reset of the final netlists, `test_clk` stopped | no unknown control output | pass, 84 probes known |
| memory BIST through the TAP on all 48 SRAMs of the final netlists | fail mask exact | 00 fault-free, d7 with six planted faults |
| whole chip with `VDD_SW` off and on, final netlists | channels 0 to 3 exact, no unknown at always-on flops and ports | pass with unknown and with random power-up: channels 0 to 3 bit-exact over 340 sample periods, channels 4 to 7 at the clamped value while off, 177 host transfers answered as specified, no always-on bit unknown once known |
| hand-off views read back | every read-back passes | 38 of 38, 49 views with the verdict PASS (run handoff-9) |
| power at the workload's peak (TT) | | 28.90 mW a slice, 238.6 mW the block |

RTL freeze: the RTL is frozen at commit de7d4e7. One change since, named
in the plan's RTL freeze section, holds the slices' scan outputs low
outside scan.

## Using it

The test command is `make test`: the model's tests, the check of the
generated cases, and `signoff run --only lock,design,bench` at both
levels. `.ci/run` runs it with lint, coverage, mutants, the slice and top
flows through placement, the early sign-off and the floorplan check, in
40 minutes on 15 cores with only HOME and PATH set (run ci-19, commit
7b8cb14, beside other runs; 23 minutes in ci-16).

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

- The clock tree targets of the plan (four attempts): in closing-7 the
  flat insertion at SS meets its limit, but slices 5 to 7 lie up to
  24.2 ps before the top's port registers at SS and slices 0, 2 and 3 up
  to 28.2 ps after them at FF (limit 20). On the extraction slice 3 is
  19.0 ps early at SS and 28.2 ps late at FF, a difference that no delay
  chain can bring within 20 ps at both corners, since a chain adds about
  0.6 ps at FF for each ps at SS: slice 3's path keeps 0.75 of its SS
  latency at FF and the port registers' 0.62, because slice 3's holds the
  most trunk wire. The placement and global-route estimates, on which the
  balance is made, put the trunk's upper arm 8 to 45 ps later than the
  extraction, and the balance's SS allowance let the root region lie
  30 ps after its target (`runs/top_clock_tree.rst`). Less wire in the
  far slices' paths (the kit's wide wire on the trunk, not tried) and a
  balance on the extraction of the routed database are what remain. A
  fifth build without the balance at both corners and the SLVT slice tree
  (run closing-8, commit 25a9204) met every SS target and gave the top
  +45.6 ps of setup at SS, but put slice 3 45.5 ps after the top's port
  registers at FF, and failed the spare check (below), so it was not
  taken as the release.
- The balance at both corners cost the top setup margin: +6.9 ps at SS in
  release 1.1 against +26.2 ps in release 1.0, on a path from the control
  bus into slice 5. Neither it nor the SLVT slice tree improved the clock
  check at both corners; they are in release 1.1 because its databases
  were built with them.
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
- The spare groups follow the placement: with closing-8's tree the flow
  placed 24 groups at the top in place of 21 (2.07% of its standard
  cells, against at most 2%), and three cells that repair added after the
  spares stood up to 69.2 um from the nearest spare (limit 50). Neither
  the group count nor the cells placed after the spares is bounded in the
  flow; release 1.1's own build passes the check.
- The ECO sign-off's recorded rows of the top (`dds_top_eco` in
  `runs/signoff.csv`) are release 1.0's; release 1.1's top differs from
  them by more than the record allows, so the first ECO on release 1.1
  must record them from its start database (`runs/eco_metal.rst`).
- The ECO stage can stop with DRT-1231 where it places new cells beside a
  crowded pin (`runs/eco.rst`). In closing-2 it routed its 68 new buffers
  without a violation; in closing-3 it found nothing to repair.
- Six mutants of the top survive because no port shows them under the
  specification; they are listed in `runs/mutants.rst`.
- The SRAM views are typical only, so SRAM timing and power are estimates.
