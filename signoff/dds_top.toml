include = ["signoff/dds_top.limits.toml", "signoff/dds_top_bumps.toml"]
design = "design.json"

# a trial build in another folder is judged with -D top_work=FOLDER
[vars]
top_work = "build/orfs/dds_top"

[files]
synth = "$top_work/results/asap7/dds_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/dds_top/base/6_final.odb"
gds = "$top_work/results/asap7/dds_top/base/6_final.gds"

# budgets of the ports that the specification leaves to the design, as
# the SDC derives them, and of every port in scan shift
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func", "func_swoff", "mbist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# outside scan_shift a chain's ports carry only its last flop, which
# nothing reads
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_swoff", "mbist"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["test_tms", "test_tdi", "test_tdo"]
modes = ["func", "func_swoff", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
modes = ["scan_shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["move_*"]
modes = ["scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["link*"]
modes = ["scan_shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["test_tms", "test_tdi", "test_tdo"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 25.0]

[[mode]]
name = "func"
sdc = ["constraints/dds_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "func_swoff"
sdc = ["constraints/dds_top.sdc"]
vars = { SDC_MODE = "func_swoff" }

[[mode]]
name = "mbist"
sdc = ["constraints/dds_top.sdc"]
vars = { SDC_MODE = "mbist" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/dds_top.sdc"]
vars = { SDC_MODE = "scan_shift" }

# the slice views come from the slice's own build (make slice-abstract)
[[macro]]
name = "dds_slice"
lef = "build/views/dds_slice/dds_slice.lef"
gds = "build/orfs/dds_slice/results/asap7/dds_slice/base/6_final.gds"
lib = { slow = "build/views/dds_slice/dds_slice_slow.lib", typical = "build/views/dds_slice/dds_slice_typical.lib", fast = "build/views/dds_slice/dds_slice_fast.lib" }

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
reason = "the flow swaps the top's flops for their scan twins and stitches its three chains after global placement, and the slices bring their own chains"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.core_up", "u_host_bridge.fabric_up", "u_host_bridge.u_request_fifo.read_gray", "u_host_bridge.u_request_fifo.read_binary[1]", "u_host_bridge.u_request_fifo.write_gray", "u_host_bridge.u_request_fifo.write_binary[1]", "u_host_bridge.u_response_fifo.read_gray", "u_host_bridge.u_response_fifo.read_binary[1]", "u_host_bridge.u_response_fifo.write_gray", "u_host_bridge.u_response_fifo.write_binary[1]", "u_mbist_ctrl.done", "u_tap.u_request.g_bit[0].g_reset.u_flop"]
reason = "bridge handshake flags and Gray pointers, the BIST done flag and the TAP's BIST request, each into a two-flop synchronizer; bit 1 of each FIFO pointer is its own Gray bit, which synthesis may merge with the binary bit and name after it"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.u_request_fifo.entries", "u_host_bridge.u_response_fifo.entries"]
reason = "bridge FIFO words, read only behind the synchronized write pointer of their FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail"]
reason = "the core sets the fail mask in the cycle that sets done and holds it until done falls; the TAP copies it one test clock after the synchronized done rises and shows it only after three more samples of done confirm that the core held it across the copy"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_rst_n reaches the core through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_host_bridge.u_fabric_reset_sync.stages"]
reason = "fabric_rst_n is synchronous to fabric_clk and reaches the core half of the host bridge through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["test_trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, and test_clk may be stopped at its release; the TAP leaves Test-Logic-Reset only after TMS is low at a test_clk edge"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans*"]
reason = "the AHB-Lite slave ignores HBURST and HPROT, as the interface specification states, and NONSEQ and SEQ differ from IDLE and BUSY in HTRANS[1] alone, so synthesis drops HTRANS[0]"

# faults of the design
# an open bit of a switched slice's clamp shows on link 1 while the group is clamped
[[fault]]
name = "clamp_bit_open"
patch = "tests/faults/clamp_bit_open.patch"
fails = "bench:run/test=clamp"

# the bench passes with a synchronizer cut to one flop, so only crossings
# sees it, on the top synthesized anew and linked without a layout
[[fault]]
name = "bridge_sync_one_stage"
patch = "tests/faults/bridge_sync_one_stage.patch"
build = "make top-netlist REPLACE_ROUTED_TOP=1 TOP_CORES=4"
fails = "crossings:synchroniser/u_host_bridge.core_up"
