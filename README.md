# Kootenay-DDS

Kootenay-DDS is the AOD tone engine of a neutral-atom rearrangement
controller, in ASAP7 at 1.125 GHz. Eight hardened channel slices
(`dds_slice`) each sum 48 tones into 16-bit I and Q at 46.875 MS/s, one
sample every 24 core cycles, and the L-shaped top (`dds_top`) holds the
AHB-Lite host port, the move sequencer, the two sample links to the DAC
link PHY in the notch, memory BIST with its TAP, and the clamps of the four
slices on the switched supply. There are 48 SRAMs.

![placed top level](doc/images/dds_top_placed.png)

The design is placed at both levels and the slice is routed. It is not
signed off: the top's clock tree and route, GDS and the full sign-off runs
have not been done yet.

## Status

Figures from run `ci-2` (the CI script on a clean clone of commit
c4c7a28, 21 minutes) unless the row names another run. Run `ci-3` repeated
it on commit c441534 in 24 minutes. Run records are in `runs/`.
Figures that rest on the SRAMs' typical-only timing are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sample interval (`bench_sample_interval_cycles`) | at most 24 | 24 | ci-2, `make test` |
| top bench, 12 runs | pass | 12 pass, 20 to 28 s of simulation | ci-2 |
| slice bench, 12 runs | pass | 12 pass | ci-2 |
| mutants, slice | 85% all, 70% control | 30 of 30, 20 of 20 | mutants-2, ci-2 |
| mutants, top | 85% all, 70% control | 26 of 30 (87%), 18 of 20 (90%) | mutants-2, ci-2 |
| line and branch coverage | 90% | slice 100% and 100%, top 99.8% and 99.6% | cov-1 |
| model against double precision, eight octants | 3 LSB | 2.60 LSB worst | ci-2, `make model` |
| slice cells at first synthesis, `LANES` = 2 | nearest 27,000 | 28,540 (1: 15,494, 3: 41,870) | lanes-1 |
| slice placed setup WNS at SS | within 5% of 888.89 ps | +141.3 ps, TNS 0 (ci-2: +132.7 ps) | ci-3 |
| slice placed hold WNS at SS | not negative | +33.8 ps | ci-3 |
| slice utilization | 54% planned | 53.0% of 11,548 um2 | ci-3 |
| slice SLVT share | at most 35% | 33.5% | ci-2 |
| slice after clock tree and global route, setup SS / hold FF | not negative | +103.6 ps / +9.2 ps, 476 hold buffers, 32.7% SLVT | slice-cts-1 |
| slice after detailed route, setup SS / hold FF | not negative | +111.0 ps / +7.2 ps, 0 router violations | slice-route-1 |
| top placed core_clk setup WNS at SS | within 5% of 888.89 ps | +39.4 ps, TNS 0 (ci-2: +106.1 ps; ci-1: -34.9 ps before the scan chain fix) | ci-3 |
| top cells | 14,000 planned | 11,122, 11.8% SLVT | ci-2 |
| top global route overflow | 0 | 0 (8.63% of resources used) | ci-1, `make top-grt` |
| early sign-off (lock, sdc, constrained, exceptions, taps) | pass | pass at both levels | ci-2 |
| floorplan check | pass | slice and top pass, and fail on four bad inputs | ci-2 |
| setup and hold closed in every mode after routing | | not run | |
| static IR on VDD and VDD_SW | 0.5% slice, 1.9% top | not run | |
| slice output to formatter register | two cycles | two cycles in RTL, not yet timed flat | |
| scan shift through all 19 chains, four-state reset | pass | pass on the placed netlists | netsim-1 |
| final-netlist simulation with the switched slices off, MBIST on all 48 SRAMs | | not run | |

## Using it

The test command is `make test`: the model's tests, the check of the
generated cases, and `signoff run --only lock,design,bench` at both
levels. `.ci/run` runs it with lint, coverage, mutants, the slice and top flows
through placement, the early sign-off and the floorplan check, in about
21 minutes on 15 cores.

| target | what it does |
|---|---|
| `make test` | model tests, case check, both benches through `signoff` |
| `make coverage`, `make mutants` | the coverage and mutant checks at both levels |
| `make slice-place`, `make slice-abstract` | the slice through detailed placement, and its LEF and Liberty views |
| `make slice-cts`, `make slice-grt`, `make slice-route` | the slice's clock tree, global and detailed route, each with its timing report |
| `make top-place`, `make top-report`, `make top-grt` | the top through placement, its placed timing, its global route |
| `make early` | `signoff run --early` at both levels |
| `make floorplan-check floorplan-test` | the floorplan check and its bad-input test |
| `make scan-sim`, `make reset-xsim` (and `-test`) | the scan shift and four-state reset simulations of the netlists, and their bad-input tests |
| `make layout-images` | the placed pictures in `doc/images/` |

Needed on the machine: the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, jq, and
Python 3 with pytest. `.ci/run` installs jq and pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/` and the wrappers in `lib/` |
| `tb/` | the two testbenches and the SRAM models |
| `model/` | the reference model and the case generator |
| `tests/` | model tests, generated cases, floorplan test |
| `constraints/` | one SDC per level, by mode |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | the interface specification, the implementation plan, the design review |
| `runs/` | the run table and the records of deciding runs |

## Open items

Nothing is signed off yet, because the top's clock tree and route, GDS and
the full sign-off runs are still to come. Six mutants of the top survive
because no port shows them under the specification; they are listed in
`runs/mutants.rst`.
