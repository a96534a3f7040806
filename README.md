# Kootenay-DDS

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, in ASAP7 at 1.125 GHz. Eight hardened channel slices
(`dds_slice`) each sum 48 tones into 16-bit I and Q at 46.875 MS/s, one
sample every 24 core cycles, and the L-shaped top (`dds_top`) holds the
AHB-Lite host port, the move sequencer, the two sample links to the DAC
link PHY in the notch, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. There are 48 SRAMs.

![routed top level](doc/images/dds_top_final.png)

Release 1.0 is the design of commit d46a252, built by one `make signoff`
on a clean clone with an empty build folder (run closing-3,
`runs/closing.rst`). On its databases `signoff run --release` gave
**SIGNOFF PASS for both `dds_slice` and `dds_top`** (run release-2, commit
11ac434), and `make handoff` on the release runs' exports wrote every
hand-off view, each with the verdict PASS in its manifest, and passed all
35 read-backs (run handoff-5, commit e71d694, whose UPF lists the clamp
cells that repair resized).
In the closing run itself the slice passed and the top failed only on a
pending row of the clamp slew that no longer failed anything; the row was
removed before the release runs.

One target of the implementation plan still misses after three trunks,
so the closing run does not pass every own check, and by the closing
criteria the design is **not signed off**, although the sign-off command
passes both levels:

- the clock tree targets of the plan (own clock check, in
  `signoff/pending` with its cause; three trunks have been tried): at SS
  the latest clock pin sees `core_clk` at 357.6 ps against 355.6, and at
  FF slice 3's registers see it 27.2 ps after the top's port registers,
  against 20. Closing-2 had 352.2 ps and 21.6 ps; moving the clamps
  changed the top's placement and its tree.

![top clock tree](doc/images/dds_top_clock_tree.png)

The top's clock tree is the project's own: a trunk along the channels
from the `core_clk` pin, a tap for each region of top registers and delay
chains balanced to the slices' measured insertion (`runs/top_clock_tree.rst`).

## Status

The current release is 1.0, and its notes, with those of 1.1 in
preparation, are in `doc/releases.rst`.

Every figure is from run closing-3 (commit d46a252) unless the row names
another. Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured |
|---|---|---|
| sample interval (`bench_sample_interval_cycles`) | at most 24 | 24 |
| benches on RTL, synthesized and final netlists | pass | pass at both levels (bench, gatesim) |
| mutants, coverage | as the sign-off command sets them | pass at both levels |
| slice setup WNS, every mode | not negative | +111.0 ps SS, +268.0 ps FF, TNS 0 |
| slice hold WNS, every mode | not negative | +26.6 ps SS, +7.2 ps FF |
| top setup WNS, every mode | not negative | +26.2 ps SS, +247.1 ps FF, TNS 0 |
| top hold WNS, every mode | not negative | +20.7 ps SS, +4.2 ps FF |
| flat setup and hold, every mode and corner | not negative | setup +26.2 ps SS, hold +22.0 ps SS and +3.3 ps FF |
| slice views against flat timing | at most 5 ps better | +3.3 ps at worst |
| slice output register to formatter register | two cycles | two register stages on all 256 bits, every hop positive |
| port registers against the mean clock arrival (top) | 44.4 ps | 16.2 ps (`core_clk`) |
| data slew (top) | 320 ps | 255.2 ps at SS (346.2 at the clamps in closing-2) |
| clock-pin slew at TT | 60 ps | 24.6 ps slice, 41.4 ps top |
| hold buffers at the top, tree and global route | fewer than the stock tree's 1,450 | 201 (189 in closing-2) |
| clock tree targets at SS (`doc/plan.rst`) | see the plan | **flat insertion 357.6 ps (355.6), open**; skew 67.0 ps (88.9), every slice within 13.1 ps of the top's port registers (20) |
| clock tree targets at FF | see the plan | **slice 3 at 27.2 ps from the top's port registers (20), open**; insertion 238.3 ps, skew 48.3 ps, the other slices within 17.3 ps |
| SLVT share | at most 35% | slice 32.65%, top 23.54%, chip 32.16% |
| static IR, slice, at the workload's peak | 0.5% | 0.49% `VDD`, 0.46% `VSS` |
| static IR, top, at the peak, bumps as sources | 1.9% | 1.05% `VDD`, 1.64% `VDD_SW`, 1.13% `VSS` |
| static IR on `VDD` with `VDD_SW` off | 1.9% | 1.05% (7.33 mV) |
| DRC (kit deck, judged rules) and router violations | 0 | 0 and 0 at both levels |
| LVS (metal traced to the cells' pins) | clean | clean at both levels |
| global route overflow | 0 | 0 at both levels |
| outline (`die_area_um2`) | 11,800 and 133,700 um2 | 11,780.9 and 133,563.8 um2 |
| scan shift through all 19 chains of the final netlists | pass | pass |
| four-state reset of the final netlists, `test_clk` stopped | no unknown control output | pass, 84 probes known |
| memory BIST through the TAP on all 48 SRAMs of the final netlists | fail mask exact | 00 fault-free, d7 with six planted faults |
| whole chip with `VDD_SW` off and on, final netlists | channels 0 to 3 exact, no unknown at always-on flops and ports | pass with unknown and with random power-up: channels 0 to 3 bit-exact over 340 sample periods, channels 4 to 7 at the clamped value while off, 177 host transfers answered as specified, no always-on bit unknown once known |
| hand-off views read back | every read-back passes | 35 of 35 (run handoff-5) |
| power at the workload's peak (TT) | | 28.47 mW a slice, 235.1 mW the block |

RTL freeze: the RTL is frozen at commit de7d4e7. One change since, named
in the plan's RTL freeze section, holds the slices' scan outputs low
outside scan.

## Using it

The test command is `make test`: the model's tests, the check of the
generated cases, and `signoff run --only lock,design,bench` at both
levels. `.ci/run` runs it with lint, coverage, mutants, the slice and top
flows through placement, the early sign-off and the floorplan check, in
22 minutes on 15 cores with only HOME and PATH set (run ci-11, commit
e71d694).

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

- The clock tree targets of the plan: at SS the latest clock pin sees
  `core_clk` at 357.6 ps (limit 355.6), and at FF slice 3's registers see
  it 27.2 ps after the top's port registers (limit 20). The trunk is
  balanced at SS, and at FF its delay chains speed up while the long trunk
  wires keep their delay (`runs/top_clock_tree.rst`). Three trunks have
  been tried.
- In release 1.0 the top's Liberty views give `core_clk` clock tree paths
  over every register of the block, the slices' registers through each
  slice view's own insertion, and keep the model writer's paths of
  `fabric_clk` and `test_clk`, which were not compared with the registers.
  The hand-off now writes every clock's paths from the registers and reads
  them back at each corner (run handoff-6, integration manual, section
  Clocks).
- The ECO stage can stop with DRT-1231 where it places new cells beside a
  crowded pin (`runs/eco.rst`). In closing-2 it routed its 68 new buffers
  without a violation; in closing-3 it found nothing to repair.
- Six mutants of the top survive because no port shows them under the
  specification; they are listed in `runs/mutants.rst`.
- The SRAM views are typical only, so SRAM timing and power are estimates.
