# floorplan
# the core is sized from the synthesis at 54 percent utilization. with
# LANES 2 it gave 28,805 cells of 3,702 um2, of which 3,208 flops grow by
# 0.073 um2 each as scan twins, so the cells take 3,936 um2 beside
# 2,294 um2 of SRAMs. that is 11,537 um2 of core, a square of 107.46 um
# (1,990 sites by 398 rows), with a margin of 0.54 um to the die edge,
# where the pins are.
export DIE_AREA = 0 0 108.54 108.54
export CORE_AREA = 0.54 0.54 108.0 108.0
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk}

# routing
# the slice routes on M1 to M6 and leaves M7 to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree
# the SRAM clock gates are taken off the clock before the tree is built
# and tapped from it afterwards. timing is repaired in the hook after the
# constraints are read again, because the port budgets follow the tree.
export PRE_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export SETUP_SLACK_MARGIN = 0
# hold is repaired to 10 ps, because the top's flat timing reads hold
# inside a block a few ps worse than the block's own
export HOLD_SLACK_MARGIN = 10

# global route
# clock nets stay on M4 to M6, next to the M5 that the tree was sized on
export MIN_CLK_ROUTING_LAYER = M4
