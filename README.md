# Kootenay-DDS

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, in ASAP7 at 1.125 GHz. Eight hardened channel slices
(`dds_slice`) each sum 48 tones into 16-bit I and Q at 46.875 MS/s, one
sample every 24 core cycles, and the L-shaped top (`dds_top`) holds the
AHB-Lite host port, the move sequencer, the two sample links to the DAC
link PHY in the notch, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. There are 48 SRAMs.

![routed top level](doc/images/dds_top_final.png)

Release 1.0 is the design that the closing run built from commit 85465da.
Its release runs used the sign-off configuration of commit e5531a1, which
adds one crossing entry and the closing run's figures. It is **not signed
off**. The closing run, one `make signoff` on a clean clone of
85465da with an empty build folder (run closing-2, `runs/closing.rst`),
gave SIGNOFF PASS for `dds_slice` and SIGNOFF OPEN for `dds_top`, and two
targets still miss:

- data slew at SS on four wires from slice 7's outputs to their clamps,
  346.2 ps against 320 (sign-off's `electrical` check);
- at FF, slice 3's registers see the clock 21.6 ps after the top's port
  registers, against 20 in the plan (own clock check).

Both stand in `signoff/pending` with their causes. On the databases of
closing-2, `signoff run --release` gave PASS for `dds_slice` and FAIL for
`dds_top` on the slew alone (run release-1), and `make handoff` wrote every
hand-off view and passed all 35 read-backs (run handoff-2).

![top clock tree](doc/images/dds_top_clock_tree.png)

The top's clock tree is the project's own: a trunk along the channels
from the `core_clk` pin, a tap for each region of top registers and delay
chains balanced to the slices' measured insertion (`runs/top_clock_tree.rst`).

## Status

Every figure is from run closing-2 (commit 85465da) unless the row names
another. Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured |
|---|---|---|
| sample interval (`bench_sample_interval_cycles`) | at most 24 | 24 |
| benches on RTL, synthesized and final netlists | pass | pass at both levels (bench, gatesim) |
| mutants, coverage | as the sign-off command sets them | pass at both levels |
| slice setup WNS, every mode | not negative | +111.0 ps SS, +268.0 ps FF, TNS 0 |
| slice hold WNS, every mode | not negative | +26.6 ps SS, +7.2 ps FF |
| top setup WNS, every mode | not negative | +27.0 ps SS, +240.6 ps FF, TNS 0 |
| top hold WNS, every mode | not negative | +22.1 ps SS, +3.7 ps FF |
| flat setup and hold, every mode and corner | not negative | setup +27.0 ps SS, hold +22.2 ps SS and +2.9 ps FF |
| slice views against flat timing | at most 5 ps better | +2.5 ps at worst |
| slice output register to formatter register | two cycles | two register stages on all 256 bits, every hop positive |
| port registers against the mean clock arrival (top) | 44.4 ps | 16.2 ps (`core_clk`) |
| data slew (top) | 320 ps | **346.2 ps on 4 pins at SS, open** |
| clock-pin slew at TT | 60 ps | 24.6 ps slice, 42.8 ps top |
| hold buffers at the top, tree and global route | fewer than the stock tree's 1,450 | 189 |
| clock tree targets at SS (`doc/plan.rst`) | see the plan | flat insertion 352.2 ps (355.6), skew 65.6 ps (88.9), every slice within 11.9 ps of the top's port registers (20) |
| clock tree targets at FF | see the plan | **slice 3 at 21.6 ps from the top's port registers (20), open**; the rest pass |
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
| hand-off views read back | every read-back passes | 35 of 35 (run handoff-2) |
| power at the workload's peak (TT) | | 28.47 mW a slice, 235.2 mW the block |

RTL freeze: the RTL is frozen at commit de7d4e7. One change since, named
in the plan's RTL freeze section, holds the slices' scan outputs low
outside scan.

## Using it

The test command is `make test`: the model's tests, the check of the
generated cases, and `signoff run --only lock,design,bench` at both
levels. `.ci/run` runs it with lint, coverage, mutants, the slice and top
flows through placement, the early sign-off and the floorplan check, in
20 minutes on 15 cores with only HOME and PATH set (run ci-9, commit
51b48e5).

| target | what it does |
|---|---|
| `make test` | model tests, case check, both benches through `signoff` |
| `make coverage`, `make mutants` | the coverage and mutant checks at both levels |
| `make slice-place`, `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-final` | the slice through placement, clock tree, global and detailed route (each with its timing report), fill and GDS |
| `make slice-abstract` | the slice's LEF and Liberty views, from the routed slice (`SLICE_ABSTRACT_STAGE=place` takes the placed one) |
| `make top-place`, `make top-report`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the same stages for the top |
| `make top-bumps` | the bump feed points of `signoff/dds_top_bumps.toml`, checked against the grid |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below |
| `make flat-timing`, `make sample-path`, `make slvt-share`, `make clock-check` (and `-test`) | flat timing of the chip, the two-cycle sample path, the SLVT share, the clock tree and utilization targets, and their bad-input tests |
| `make scan-sim`, `make reset-xsim` (and `-test`) | the scan shift and four-state reset simulations of the netlists |
| `make ir-swoff`, `make ir-test`, `make ir-maps` | static IR on VDD with VDD_SW off, its bad-input test, the IR maps in `doc/images/ir/` |
| `make early`, `make floorplan-check floorplan-test` | `signoff run --early` at both levels, the floorplan check and its bad-input test |
| `make layout-images`, `make final-images` | the placed and routed pictures in `doc/images/`, the top's clock tree among them |
| `make top-eco`, `make slice-eco` | the ECO stage on the routed database, which `top-final` and `slice-final` run before GDS |
| `make mbist-sim`, `make swoff-sim` (and `-test`) | memory BIST through the TAP, and the whole chip with VDD_SW off and on, on the final netlists |
| `make clock-points`, `make estimate-compare` | the mean clock arrival at each balance point of the top's tree, and the flow's estimate against sign-off's extraction |
| `make handoff`, `make handoff-test` | the hand-off views of both levels in `build/handoff` with their manifest and read-back checks, and each read-back on a bad input |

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
| `doc/` | the interface specification, the implementation plan, the design review, the integration manual, pictures |
| `runs/` | the run table and the records of deciding runs |

## Open items

- Data slew of 346.2 ps at SS (limit 320) on the wires from four of slice
  7's `cfg_rsp_rdata` outputs to their clamps. An output net of a switched
  slice carries no cell before its clamp, and the placer put these clamps
  60 um away, beside the registers that they feed. Each clamp is to be
  placed beside the slice pin that drives it (`runs/closing.rst`).
- At FF, slice 3's registers see the clock 21.6 ps after the top's port
  registers (limit 20). The trunk is balanced at SS, and at FF its delay
  chains speed up while the long trunk wires keep their delay
  (`runs/top_clock_tree.rst`). Three trunks have been tried.
- The top's Liberty views give `core_clk` clock tree paths of 138.8 to
  170.3 ps at SS, below the 318.8 ps mean arrival at its registers that
  sign-off measures. The integration manual gives the measured figures.
- The ECO stage can stop with DRT-1231 where it places new cells beside a
  crowded pin (`runs/eco.rst`). In the closing run it routed its 68 new
  buffers without a violation.
- Six mutants of the top survive because no port shows them under the
  specification; they are listed in `runs/mutants.rst`.
- The SRAM views are typical only, so SRAM timing and power are estimates.
