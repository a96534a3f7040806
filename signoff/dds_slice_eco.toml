include = "signoff/dds_slice.limits.toml"
design = "$eco/design.json"

# the ECO's folder, as make eco-metal-signoff gives it
[vars]
eco = "build/eco_metal/slice/none"

[files]
synth = "$eco/synth/results/asap7/dds_slice/base/1_2_yosys.v"
odb = "$eco/results/asap7/dds_slice/eco/6_final.odb"
gds = "$eco/results/asap7/dds_slice/eco/6_final.gds"

# a metal-only change rewires spares that the start already holds, so no
# cell is added, removed, resized or moved. the start is the release
# database's DEF, because sign-off refuses a start that is the final
# layout itself, and an ECO with no change writes the start's own bytes.
[frozen]
start = "$eco/start/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the slice's own port budgets, which its SDC derives from the top's
# distribution bus and two-cycle sample path
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dds_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/dds_slice.sdc"]
vars = { SDC_MODE = "mbist" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/dds_slice.sdc"]
vars = { SDC_MODE = "scan_shift" }

# power and IR at the peak of the workload run, all tones at full
# amplitude, which the bench brackets in its FIGURE lines, rather than over
# the run with the host's loading of tone states
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# the SRAM views have their internal power removed at run time
# (make views), because sign-off adds the specification's power for each
# macro on top of the Liberty's.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the two chains after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no asynchronous reset or clock mux that test mode must bypass, so its scan_mode port, which the interface specification gives every slice, drives nothing"
