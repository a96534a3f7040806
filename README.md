# Kootenay-DDS

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, in ASAP7 at 1.125 GHz. Eight hardened channel slices
(`dds_slice`) each sum 48 tones into 16-bit I and Q at 46.875 MS/s, one
sample every 24 core cycles, and the L-shaped top (`dds_top`) holds the
AHB-Lite host port, the move sequencer, the two sample links to the DAC
link PHY in the notch, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. There are 48 SRAMs.

![routed top level](doc/images/dds_top_final.png)

Both levels are routed and streamed to GDS, and the sign-off command has
run every check on both. The slice is signed off (SIGNOFF PASS, run
slice-signoff-2). The top is not: hold at FF, slew on six pins and the
clock skew at its port registers fail (run top-signoff-2), and the flat
timing of the whole chip fails hold at FF on the sample path. These stand
in `signoff/pending`.

## Status

Figures are from the runs named in each row. Run records are in `runs/`.
Figures that rest on the SRAMs' typical-only timing are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sample interval (`bench_sample_interval_cycles`) | at most 24 | 24 | top-signoff-2 |
| benches on RTL, synthesized and final netlists | pass | slice and top pass (bench, gatesim) | slice-signoff-2, top-signoff-2 |
| mutants | 85% all, 70% control | slice and top pass | slice-signoff-2, top-signoff-2 |
| line and branch coverage | 90% | slice and top pass | slice-signoff-2, top-signoff-2 |
| slice setup WNS, every mode | not negative | +111.0 ps SS, +268.0 ps FF, TNS 0 | slice-signoff-2 |
| slice hold WNS, every mode | not negative | +26.6 ps SS, +7.2 ps FF | slice-signoff-2 |
| top setup WNS, every mode | not negative | +16.5 ps SS, +211.4 ps FF, TNS 0 | top-signoff-2 |
| top hold WNS, every mode | not negative | +18.9 ps SS, -11.9 ps FF on 54 shift endpoints | top-signoff-2, open |
| flat setup and hold, every mode and corner | not negative | setup -8.1 ps SS (`link0_ready` budget), hold -21.2 ps FF (slice to channel register) | flat-1, open |
| slice output register to formatter register | two cycles | two register stages on all 256 bits; hop 1 hold -21.2 ps at FF | flat-1, open |
| SLVT share | at most 35% | slice 32.65%, top 10.39%, chip 31.42% | flat-1 |
| clock tree and utilization targets (`doc/plan.rst`) | see the plan | slice passes; top insertion 516.2 ps and skew 154.9 ps at SS over 355.6 and 88.9 | flat-1, open |
| port registers against the mean clock arrival (top) | 44.4 ps | 65.6 ps, 44 of 173 over | top-signoff-2, open |
| slew (top) | 320 ps | 430 ps on 6 pins at SS | top-signoff-2, open |
| static IR, slice (VDD, VSS) | 0.5% | 0.28% (1.96 mV) | slice-signoff-2 |
| static IR, top (VDD, VDD_SW, VSS), bumps as sources | 1.9% | VDD 0.85%, VDD_SW 1.33%, VSS 0.92% | top-signoff-2 |
| static IR on VDD with VDD_SW off | 1.9% | 0.85% (5.94 mV) | ir-swoff-1 |
| DRC (kit deck, judged rules) and router violations | 0 | 0 and 0 at both levels | slice-signoff-2, top-signoff-2 |
| LVS (metal traced to the cells' pins) | clean | clean at both levels | slice-signoff-2, top-signoff-2 |
| global route overflow | 0 | 0 at both levels | slice-route-1, top-route-5 |
| scan shift through all 19 chains of the final netlists, slices 4 to 7 clamped first | pass | pass | netsim-2 |
| four-state reset of the final netlists, `test_clk` stopped | no unknown control output | pass, 84 probes known | netsim-2 |
| slice cells at first synthesis, `LANES` = 2 | nearest 27,000 | 28,540 (1: 15,494, 3: 41,870) | lanes-1 |
| slice utilization | 54% planned | 53.8% | slice-signoff-2 |
| cells | 54,000 slice, 28,000 top | 25,425 logic cells a slice, 12,877 placed at the top | slice-signoff-2, top-signoff-2 |
| power at the workload (typical) | | 23.1 mW a slice, 191.7 mW the chip | slice-signoff-2, top-signoff-2 |

RTL freeze: the RTL is frozen at commit de7d4e7, the last commit that
changed `rtl/`. The runs of this pass called for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test.

## Using it

The test command is `make test`: the model's tests, the check of the
generated cases, and `signoff run --only lock,design,bench` at both
levels. `.ci/run` runs it with lint, coverage, mutants, the slice and top
flows through placement, the early sign-off and the floorplan check, in
18 minutes on 15 cores (run ci-4, commit cd20876).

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
| `make layout-images`, `make final-images` | the placed and routed pictures in `doc/images/` |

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
| `doc/` | the interface specification, the implementation plan, the design review, pictures |
| `runs/` | the run table and the records of deciding runs |

## Open items

The top is not signed off. Its open sign-off items, the flat timing and
the own checks that fail are listed with their figures in
`signoff/pending` and described in `runs/top_signoff.rst` and
`runs/flat.rst`. The ECO stage on the routed top did not work (the router
lost the untouched wiring) and is not part of the flow yet. `make signoff`
has run in its parts, each on the final layouts, but not yet as one command
from a clean checkout (about three hours). Six mutants of
the top survive because no port shows them under the specification; they
are listed in `runs/mutants.rst`.
