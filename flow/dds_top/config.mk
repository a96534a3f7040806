PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/dds_top
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = dds_top
export DESIGN_NICKNAME = dds_top

# synthesis
# The slice comes from its abstract. Its RTL, which design.json lists for
# simulation, is left out, because the slang frontend would turn the
# slice's genvars into parameters of the black box.
TOP_RTL := $(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/slice/%,$(TOP_RTL)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dds_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# slice abstract
# The slow view goes with the slow corner and the fast view with the fast
# one, beside the SRAM views that the common settings add.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/views/dds_slice
SRAM_LIB_FILES := $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/dds_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/dds_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_FILES) $(SLICE_VIEWS)/dds_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_FILES) $(SLICE_VIEWS)/dds_slice_fast.lib

# floorplan
# The die is the bounding box less the link PHY's notch in the lower-right
# corner. grid.tcl derives both from the size of the slice abstract, so
# that the channels stay at 12 um whatever the slice's size. For the first
# abstract of 104.76 um square the die was 362.286 by 346.14 um with a
# notch of 112.752 by 112.59 um, a tenth of the box.
SLICE_GRID = $(shell tclsh $(TOP_FLOW)/grid.tcl $(SLICE_VIEWS)/dds_slice.lef)
export DIE_AREA = $(wordlist 1,12,$(SLICE_GRID))
export CORE_AREA = $(wordlist 13,24,$(SLICE_GRID))
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slices.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW)/taps.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/switched_grid.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# GDS
# the slices come from the slice's own GDS
SLICE_GDS ?= $(PROJECT_ROOT)/build/orfs/dds_slice/results/asap7/dds_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# scan
# The flops become scan twins after the floorplan and are stitched by
# location after global placement, two chains on core_clk and one on
# fabric_clk. The TAP's test clock domain is not scanned, and no chain ends
# on the first stage of a synchronizer.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export SCAN_SKIP_INSTANCES = u_tap.*
export SCAN_CHAINS = {scan_in[16] scan_out[16] core_clk} {scan_in[17] scan_out[17] core_clk} \
  {scan_in[18] scan_out[18] fabric_clk}
export SCAN_CHAIN_END_AVOID = *stage_first* *reset_sync.stages*

# placement
# The routability mode is left out. Its congestion estimate counts the
# slices' own routing, never reaches its target and ends by putting the
# cells back at an earlier snapshot, after which the last iterations can
# spread the west strip's logic along the whole edge.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# cts.tcl builds a buffered trunk along the channels from the core_clk pin
# at the junction, with a tap buffer at each slice clock pin and one for
# each region of top registers. The tree builder makes only the regions'
# trees below their taps, and post_cts.tcl then delays every tap so that
# each region and each slice, behind its own insertion delay, meets the
# latest one. Timing is repaired in the hook, once the constraints are read
# again with the tree's latency.
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
export SLICE_INSERTION = $(SLICE_VIEWS)/dds_slice_insertion_slow.txt
export SLICE_INSERTION_FAST = $(SLICE_VIEWS)/dds_slice_insertion_fast.txt
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 80 -buf_list BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
# Gate cloning and pin swapping connect a gate's inputs anew. On a clamp,
# whose input net is kept from repair (slices.tcl), that stops timing repair
# at global route (ODB-0373), once the clamps stand beside their slice pins,
# away from their loads. Neither move was taken in the top's repair of run
# closing-2, and keeping the clamps themselves from repair stops the
# buffering of the clamp enable (RSZ-3006).
export SKIP_GATE_CLONING = 1
export SKIP_PIN_SWAP = 1

# repair
# the long channel nets are repaired to 80 percent of the slew and
# capacitance limits, because their extracted RC exceeds the estimates
# that repair works from
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global route
# clock nets stay on M4 to M7, next to the M5 that the tree was sized on
export MIN_CLK_ROUTING_LAYER = M4
