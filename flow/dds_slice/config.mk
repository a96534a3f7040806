PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW := $(PROJECT_ROOT)/flow/dds_slice
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = dds_slice
export DESIGN_NICKNAME = dds_slice

# synthesis
# hierarchy is kept so that equal registers of the two lanes are not merged
# across the die and every cell keeps its module's name.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/dds_slice.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dds_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.89
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
ifdef LANES
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

include $(SLICE_FLOW)/layout.mk
