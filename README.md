# Kootenay-DDS

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, in ASAP7 at 1.125 GHz. Eight hardened channel slices
(`dds_slice`) each sum 48 tones into 16-bit I and Q at 46.875 MS/s, one
sample every 24 core cycles, and the L-shaped top (`dds_top`) holds the
AHB-Lite host port, the move sequencer, the two sample links to the DAC
link PHY in the notch, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. There are 48 SRAMs.

![routed top level](doc/images/dds_top_final.png)

The design is not signed off. Both levels go from RTL to GDS in `make`,
and the sign-off command has run every check on both, but not yet from
one `make signoff` on a clean checkout of this commit. The slice passed
(run slice-signoff-2) before its timing views and its power window
changed. The top's latest full run (top-cand-1, on the previous slice
views and on the RTL before the scan-output change) passes every check
but the record of figures and the pending rows that it showed to be
stale, which this commit removes. The own checks that still fail, or have
not run on the current design, stand in `signoff/pending`.

![top clock tree](doc/images/dds_top_clock_tree.png)

The top's clock tree is the project's own: a trunk along the channels
from the `core_clk` pin, a tap for each region of top registers and delay
chains balanced to the slices' measured insertion (`runs/top_clock_tree.rst`).

## Status

Figures are from the runs named in each row. Run records are in `runs/`.
Figures that rest on the SRAMs' typical-only timing are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sample interval (`bench_sample_interval_cycles`) | at most 24 | 24 | top-cand-1 |
| benches on RTL, synthesized and final netlists | pass | slice and top pass (bench, gatesim) | slice-signoff-2, top-cand-1 |
| mutants | 26 of 30 and 14 of 20 | slice and top pass, also on the scan-output change | slice-signoff-2, top-cand-1 |
| line and branch coverage | 90% | slice and top pass | slice-signoff-2, top-cand-1 |
| slice setup WNS, every mode | not negative | +111.0 ps SS, +268.0 ps FF, TNS 0 | slice-signoff-2 |
| slice hold WNS, every mode | not negative | +26.6 ps SS, +7.2 ps FF | slice-signoff-2 |
| top setup WNS, every mode | not negative | +15.0 ps SS, +246.6 ps FF, TNS 0 | top-cand-1 |
| top hold WNS, every mode | not negative | +25.9 ps SS, +7.9 ps FF | top-cand-1 |
| hold buffers at the top, tree and global route | fewer than the stock tree's 1,450 | 138 | top-cand-1 |
| port registers against the mean clock arrival (top) | 44.4 ps | 29.8 ps | top-cand-1 |
| slew and capacitance (top) | Liberty and SDC | pass | top-cand-1 |
| flat setup and hold, every mode and corner | not negative | setup -8.1 ps SS (`link0_ready` budget), hold -21.2 ps FF (slice to channel register) on the layouts of flat-1; not yet run on a top built on the new slice views | flat-1, open |
| slice views against flat timing | at most 5 ps better | +3.0 ps worst, every mode and corner | slice-views-1 |
| slice output register to formatter register | two cycles | two register stages on all 256 bits; hop 1 hold -21.2 ps at FF on flat-1's layouts | flat-1, open |
| clock tree targets (`doc/plan.rst`), SS | see the plan | flat insertion 351.9 ps (355.6), skew 57.7 ps (88.9), slices within 8.5 ps of the top | top-cand-1 |
| clock tree targets, FF | see the plan | slice 3's registers 34.5 ps after the top's port registers (20); the rest pass | top-cand-1, open |
| SLVT share | at most 35% | slice 32.65%, top 10.39%, chip 31.42% | flat-1 |
| static IR, slice (VDD, VSS), at the workload's peak | 0.5% | 0.49% (3.45 mV); 0.28% over the whole run | slice-peak-1, slice-signoff-2 |
| static IR, top (VDD, VDD_SW, VSS), bumps as sources | 1.9% | 1.33% worst, with the slices at their whole-run power | top-cand-1 |
| static IR on VDD with VDD_SW off | 1.9% | 0.85% (5.94 mV) | ir-swoff-1 |
| DRC (kit deck, judged rules) and router violations | 0 | 0 and 0 at both levels | slice-signoff-2, top-cand-1 |
| LVS (metal traced to the cells' pins) | clean | clean at both levels | slice-signoff-2, top-cand-1 |
| global route overflow | 0 | 0 at both levels | slice-route-1, top-cand-1 |
| outline (`die_area_um2`) | 11,800 and 133,700 um2 | 11,780.9 and 133,560 um2 | slice-signoff-2, top-cand-1 |
| scan shift through all 19 chains of the final netlists, slices 4 to 7 clamped first | pass | pass | netsim-2 |
| four-state reset of the final netlists, `test_clk` stopped | no unknown control output | pass, 84 probes known | netsim-2 |
| memory BIST through the TAP on all 48 SRAMs of the final netlists | fail mask exact | 00 fault-free, d7 with six planted faults | netsim-mbist |
| whole chip with VDD_SW off and on, final netlists | no unknown at always-on flops and ports | channels 0 to 3 bit-exact, always-on state clean; `scan_out[15:8]` unknown after power-up, since fixed in the RTL and not yet simulated | netsim-swoff, open |
| hand-off views read back | every read-back passes | 33 of 35 on the databases of the first pass; both misses are fixed in the flow | handoff-1 |
| power at the workload's peak | | 28.47 mW a slice; the top's figure waits for a slice run with the window | slice-peak-1 |

RTL freeze: the RTL is frozen at commit de7d4e7. One change since, named
in the plan's RTL freeze section, holds the slices' scan outputs low
outside scan (run netsim-swoff).

## Using it

The test command is `make test`: the model's tests, the check of the
generated cases, and `signoff run --only lock,design,bench` at both
levels. `.ci/run` runs it with lint, coverage, mutants, the slice and top
flows through placement, the early sign-off and the floorplan check, in
19 minutes on 15 cores with only HOME and PATH set (run ci-6, commit
6378b2e).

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

The design is not signed off. The closing run, one `make signoff` on a
clean checkout of this commit, has not run. Still open:

- At FF, slice 3's registers see the clock 34.5 ps after the top's port
  registers (limit 20), because the balance is made at SS and the long
  trunk wires to the upper channel keep their delay at FF while the delay
  chains speed up (`runs/top_clock_tree.rst`).
- Flat timing and the sample path have not run on a top built on the
  slice views that now bound flat timing (`runs/slice_views.rst`).
- The switched-off simulation has not run on netlists of the scan-output
  change.
- The ECO stage can stop with DRT-1231 where it places new cells beside
  a crowded pin (`runs/eco.rst`); on top-cand-1 it had nothing to repair.
- The top's power and IR at the workload's peak wait for a slice run with
  the window, since the top takes each slice's power from the slice's own
  run.
- `runs/signoff.csv` holds the top's figures of top-cand-1 and the
  slice's of slice-signoff-2; the closing run will move both.
- Six mutants of the top survive because no port shows them under the
  specification; they are listed in `runs/mutants.rst`.
