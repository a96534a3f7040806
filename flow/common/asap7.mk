export PLATFORM = asap7

# synthesis
# the flow's adder map and ABC's first pass give slow arithmetic at this
# size, so both are left out and every Vt is offered. the first Vt named
# gives the flops and clock buffers.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# SRAMs
# synthesis and timing read run-time copies of the SRAM views with the
# internal power removed (make views).
SRAM_VIEWS ?= $(PROJECT_ROOT)/build/views
SRAM_MACROS = fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
# the SRAMs have a typical view only, which stands in at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# scan
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# reports
export SKIP_REPORT_METRICS = 1
