SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# SIGNOFF_RECORD=--record, for the clean run after a change that moves the
# sign-off figures, writes them to runs/signoff.csv in place of comparing
# them (the record check is then not applicable); the file is committed
# from that run, and a later run, the release run among them, compares it
SIGNOFF_RECORD ?=

# build folders
BUILD = build
VIEWS = $(BUILD)/views
SRAM_VIEWS = $(abspath $(VIEWS))
SLICE_VIEWS = $(abspath $(VIEWS)/dds_slice)

# sources
SLICE_JSON = designs/dds_slice.json
TOP_JSON = design.json
SLICE_RTL = $(shell jq -r '.files[]' $(SLICE_JSON))
TOP_RTL = $(shell jq -r '.files[]' $(TOP_JSON))
SRAM_MACROS = fakeram_256x64 fakeregfile_64x64
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lib)
SRAM_MODELS = $(wildcard tb/macros/*.v)
KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
LINT_FLAGS = --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps scripts/lint.vlt
LINT_MODELS = $(SRAM_MODELS) $(addprefix -v ,$(KIT_MODELS))

# slice flow
# a LANES other than the RTL's default builds a trial in its own folder
SLICE_CONFIG = flow/dds_slice/config.mk
SLICE_CORES = 8
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
ifdef LANES
SLICE_NAME = dds_slice_lanes$(LANES)
else
SLICE_NAME = dds_slice
endif
SLICE_WORK = $(BUILD)/orfs/$(SLICE_NAME)
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/dds_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/dds_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/dds_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(abspath $(SLICE_WORK)) \
  NUM_CORES=$(SLICE_CORES) \
  SRAM_VIEWS=$(SRAM_VIEWS) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  $(if $(LANES),LANES=$(LANES))

# slice abstract
# the views come from the routed slice, or from the placed one where
# SLICE_ABSTRACT_STAGE is place, as in CI, which does not route the slice
SLICE_ABSTRACT_STAGE ?= final
ifeq ($(SLICE_ABSTRACT_STAGE),place)
SLICE_ABSTRACT_DB = $(SLICE_RESULTS)/3_place.odb
SLICE_ABSTRACT_SPEF =
SLICE_ABSTRACT_STAMP = $(SLICE_STAMPS)/place
else
SLICE_ABSTRACT_DB = $(SLICE_RESULTS)/6_final.odb
SLICE_ABSTRACT_SPEF = $(SLICE_RESULTS)/6_final.spef
SLICE_ABSTRACT_STAMP = $(SLICE_STAMPS)/final
SLICE_ABSTRACT_BUILT = $(SLICE_RESULTS)/6_final.gds
endif

# top flow
TOP_CONFIG = flow/dds_top/config.mk
TOP_CORES ?= 8
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# a TOP_NAME other than dds_top builds a trial in its own folder
TOP_NAME ?= dds_top
TOP_WORK = $(BUILD)/orfs/$(TOP_NAME)
TOP_RESULTS = $(TOP_WORK)/results/asap7/dds_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_REPORTS = $(TOP_WORK)/reports/asap7/dds_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/dds_top/base
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  NUM_CORES=$(TOP_CORES) \
  SRAM_VIEWS=$(SRAM_VIEWS) \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  SLICE_GDS=$(abspath $(SLICE_RESULTS)/6_final.gds) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
SLICE_ABSTRACT = $(SLICE_VIEWS)/dds_slice.lef \
  $(SLICE_VIEWS)/dds_slice_slow.lib \
  $(SLICE_VIEWS)/dds_slice_typical.lib \
  $(SLICE_VIEWS)/dds_slice_fast.lib \
  $(SLICE_VIEWS)/dds_slice_insertion_slow.txt \
  $(SLICE_VIEWS)/dds_slice_insertion_fast.txt

# stage stamps
# a stage is redone when the content of its inputs changes. each stamp
# holds a hash of the input files and settings and is rewritten only when
# that hash changes, so file dates play no part. a stage's stamp includes
# the stamp of the stage before it, whose result is only an order-only
# prerequisite. paths inside the checkout are hashed relative to it, so
# that a clone elsewhere gets the same stamps.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE lint model cases test coverage mutants views \
  slice-synth slice-floorplan slice-place slice-report slice-abstract \
  top-synth top-floorplan top-place top-cts top-grt top-route top-final early clean-slice

# checks
lint:
	$(PYTHON) scripts/check_file_lists.py $(SLICE_JSON) $(TOP_JSON)
	verilator $(LINT_FLAGS) --top-module dds_slice $(SLICE_RTL) $(LINT_MODELS)
	verilator $(LINT_FLAGS) --top-module dds_top $(TOP_RTL) $(LINT_MODELS)
	$(SIGNOFF) validate signoff/dds_slice.toml
	$(SIGNOFF) validate signoff/dds_top.toml
	$(SIGNOFF) validate signoff/dds_slice_eco.toml
	$(SIGNOFF) validate signoff/dds_top_eco.toml

model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/make_cases.py

test: model
	$(PYTHON) model/make_cases.py --check
	$(SIGNOFF) run signoff/dds_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff_test/dds_slice
	$(SIGNOFF) run signoff/dds_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff_test/dds_top

coverage:
	$(SIGNOFF) run signoff/dds_slice.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff_coverage/dds_slice
	$(SIGNOFF) run signoff/dds_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff_coverage/dds_top

mutants:
	$(SIGNOFF) run signoff/dds_slice.toml -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/signoff_mutants/dds_slice
	$(SIGNOFF) run signoff/dds_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/signoff_mutants/dds_top

# SRAM views without internal power
views: $(SRAM_LIBS)

$(VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/strip_internal_power.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/strip_internal_power.py $< $@

# slice stages
SLICE_SYNTH_INPUTS = $(SLICE_JSON) $(SLICE_RTL) $(SRAM_LIBS) constraints/dds_slice.sdc \
  $(SLICE_CONFIG) flow/common/asap7.mk
SLICE_FLOORPLAN_INPUTS = flow/dds_slice/layout.mk flow/dds_slice/floorplan.tcl \
  flow/dds_slice/tapcell.tcl flow/dds_slice/pdn.tcl flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS = flow/dds_slice/global_place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl

$(SLICE_STAMPS)/synth: FORCE | $(SRAM_LIBS)
	$(call stamp,$(SLICE_SYNTH_INPUTS),$(LANES) $(SLICE_DONT_USE))

$(SLICE_STAMPS)/floorplan: $(SLICE_STAMPS)/synth FORCE
	$(call stamp,$< $(SLICE_FLOORPLAN_INPUTS),)

$(SLICE_STAMPS)/place: $(SLICE_STAMPS)/floorplan FORCE
	$(call stamp,$< $(SLICE_PLACE_INPUTS),)

$(SLICE_STAMPS)/report: $(SLICE_STAMPS)/place FORCE
	$(call stamp,$< flow/dds_slice/placed_report.tcl,)

$(SLICE_STAMPS)/abstract: $(SLICE_ABSTRACT_STAMP) FORCE
	$(call stamp,$< flow/dds_slice/abstract.tcl flow/dds_slice/clock_insertion.tcl,$(SLICE_ABSTRACT_STAGE))

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth | $(SRAM_LIBS)
	rm -rf $(SLICE_RESULTS) $(SLICE_REPORTS) $(SLICE_LOGS)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "cells$$|Chip area" $(SLICE_REPORTS)/synth_stat.txt | tail -2

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan | $(SLICE_RESULTS)/1_synth.odb
	rm -f $(SLICE_RESULTS)/2_* $(SLICE_RESULTS)/3_*
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place | $(SLICE_RESULTS)/2_floorplan.odb
	rm -f $(SLICE_RESULTS)/3_* $(SLICE_REPORTS)/placed_timing.rpt
	$(SLICE_ORFS) do-place

$(SLICE_REPORTS)/placed_timing.rpt: $(SLICE_STAMPS)/report | $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/dds_slice/placed_report.tcl) RUN_LOG_NAME_STEM=placed_report
	@sed -n '1,/^$$/p' $@

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb $(SLICE_REPORTS)/placed_timing.rpt
slice-report: $(SLICE_REPORTS)/placed_timing.rpt

# slice abstract, one session for each corner and one for the LEF
SLICE_ABSTRACT_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/dds_slice/abstract.tcl) \
  ABSTRACT_DIR=$(SLICE_VIEWS) ABSTRACT_DB=$(abspath $(SLICE_ABSTRACT_DB)) \
  ABSTRACT_SPEF=$(if $(SLICE_ABSTRACT_SPEF),$(abspath $(SLICE_ABSTRACT_SPEF)))

slice-abstract: $(SLICE_ABSTRACT)

$(SLICE_VIEWS)/dds_slice_%.lib: $(SLICE_STAMPS)/abstract | $(SLICE_RESULTS)/3_place.odb $(SLICE_ABSTRACT_BUILT)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_$* ABSTRACT_VIEW=$*

# the mean clock arrival at the slice's registers, to which the top
# balances its tree
$(SLICE_VIEWS)/dds_slice_insertion_%.txt: $(SLICE_STAMPS)/abstract | $(SLICE_RESULTS)/3_place.odb $(SLICE_ABSTRACT_BUILT)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_RUN) RUN_SCRIPT=$(abspath flow/dds_slice/clock_insertion.tcl) \
	  RUN_LOG_NAME_STEM=insertion_$* ABSTRACT_VIEW=$*

$(SLICE_VIEWS)/dds_slice.lef: $(SLICE_STAMPS)/abstract | $(SLICE_RESULTS)/3_place.odb $(SLICE_ABSTRACT_BUILT)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_lef ABSTRACT_VIEW=lef

clean-slice:
	rm -rf $(SLICE_WORK)

# slice clock tree and routing
# every stage is followed by a report of its timing in the functional
# mode, at both corners and once more at the typical one for clock slew
SLICE_CTS_INPUTS = flow/dds_slice/cts.tcl flow/dds_slice/post_cts.tcl
SLICE_STAGE_REPORT = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl)

.PHONY: slice-cts slice-grt slice-route slice-final

$(SLICE_STAMPS)/cts: $(SLICE_STAMPS)/place FORCE
	$(call stamp,$< $(SLICE_CTS_INPUTS),)

$(SLICE_STAMPS)/grt: $(SLICE_STAMPS)/cts FORCE
	$(call stamp,$<,)

$(SLICE_STAMPS)/route: $(SLICE_STAMPS)/grt FORCE
	$(call stamp,$<,)

$(SLICE_STAMPS)/%_report: $(SLICE_STAMPS)/% FORCE
	$(call stamp,$< flow/common/stage_report.tcl,)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts | $(SLICE_RESULTS)/3_place.odb
	rm -f $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/route.guide
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/grt | $(SLICE_RESULTS)/4_cts.odb
	rm -f $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/route.guide
	$(SLICE_ORFS) do-grt
	@grep -A12 'Final congestion report' $(SLICE_LOGS)/5_1_grt.log

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/route | $(SLICE_RESULTS)/5_1_grt.odb
	rm -f $(SLICE_RESULTS)/5_2_* $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route.*
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

define slice_stage_report
	$(SLICE_STAGE_REPORT) RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1) REPORT_CORNERS='slow fast'
	$(SLICE_STAGE_REPORT) RUN_LOG_NAME_STEM=$(1)_report_typical REPORT_STAGE=$(1) REPORT_CORNERS=typical
	@sed -n '1,/^$$/p' $@
endef

$(SLICE_REPORTS)/cts_slow_fast.rpt: $(SLICE_STAMPS)/cts_report | $(SLICE_RESULTS)/4_cts.odb
	$(call slice_stage_report,cts)

$(SLICE_REPORTS)/grt_slow_fast.rpt: $(SLICE_STAMPS)/grt_report | $(SLICE_RESULTS)/5_1_grt.odb
	$(call slice_stage_report,grt)

$(SLICE_REPORTS)/route_slow_fast.rpt: $(SLICE_STAMPS)/route_report | $(SLICE_RESULTS)/5_route.odb
	$(call slice_stage_report,route)

# fill, final report and GDS
# the ECO's database stands in for the fill step's copy of 5_route.odb
$(SLICE_STAMPS)/final: $(SLICE_STAMPS)/eco FORCE
	$(call stamp,$<,)

$(SLICE_RESULTS)/6_final.gds: $(SLICE_STAMPS)/final | $(SLICE_RESULTS)/5_4_eco.odb
	rm -f $(SLICE_RESULTS)/6_*
	cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/6_1_fill.odb
	$(SLICE_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

slice-cts: $(SLICE_RESULTS)/4_cts.odb $(SLICE_REPORTS)/cts_slow_fast.rpt
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_REPORTS)/grt_slow_fast.rpt
slice-route: $(SLICE_RESULTS)/5_route.odb $(SLICE_REPORTS)/route_slow_fast.rpt
slice-final: $(SLICE_RESULTS)/6_final.gds

# top stages
# the top's configuration and hooks are in flow/dds_top
# design.json reaches synthesis only as the file list, whose names and
# order the stamp holds, so a change to the bench's runs leaves it alone
TOP_SYNTH_INPUTS = $(TOP_RTL) $(SRAM_LIBS) $(SLICE_ABSTRACT) constraints/dds_top.sdc \
  $(TOP_CONFIG) flow/common/asap7.mk
TOP_FLOORPLAN_INPUTS = $(addprefix flow/dds_top/,grid.tcl slices.tcl pins.tcl taps.tcl pdn.tcl \
  switched_grid.tcl bumps.tcl scan_swap.tcl) flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = flow/dds_top/global_place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl
TOP_CTS_INPUTS = flow/dds_top/cts.tcl flow/dds_top/post_cts.tcl
TOP_FINAL_INPUTS = flow/dds_top/final_report.tcl flow/dds_top/layer_rc.tcl

$(TOP_STAMPS)/synth: FORCE | $(SRAM_LIBS) $(SLICE_ABSTRACT)
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE))

$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth FORCE
	$(call stamp,$< $(TOP_FLOORPLAN_INPUTS),)

$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan FORCE
	$(call stamp,$< $(TOP_PLACE_INPUTS),)

$(TOP_STAMPS)/cts: $(TOP_STAMPS)/place FORCE
	$(call stamp,$< $(TOP_CTS_INPUTS),)

$(TOP_STAMPS)/grt: $(TOP_STAMPS)/cts FORCE
	$(call stamp,$<,)

$(TOP_STAMPS)/route: $(TOP_STAMPS)/grt FORCE
	$(call stamp,$<,)

$(TOP_STAMPS)/final: $(TOP_STAMPS)/eco FORCE
	$(call stamp,$< $(TOP_FINAL_INPUTS),)

$(TOP_STAMPS)/%_report: $(TOP_STAMPS)/% FORCE
	$(call stamp,$< flow/common/stage_report.tcl,)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth | $(SRAM_LIBS) $(SLICE_ABSTRACT)
	rm -rf $(TOP_RESULTS)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan | $(TOP_RESULTS)/1_synth.odb
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place | $(TOP_RESULTS)/2_floorplan.odb
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts | $(TOP_RESULTS)/3_place.odb
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt | $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide
	$(TOP_ORFS) do-grt
	@grep -A12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route | $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final | $(TOP_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/6_final.gds
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

TOP_STAGE_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl)
define top_stage_report
	$(TOP_STAGE_REPORT) RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1) REPORT_CORNERS='slow fast'
	@sed -n '1,/^$$/p' $@
endef

$(TOP_REPORTS)/cts_slow_fast.rpt: $(TOP_STAMPS)/cts_report | $(TOP_RESULTS)/4_cts.odb
	$(call top_stage_report,cts)

$(TOP_REPORTS)/grt_slow_fast.rpt: $(TOP_STAMPS)/grt_report | $(TOP_RESULTS)/5_1_grt.odb
	$(call top_stage_report,grt)

$(TOP_REPORTS)/route_slow_fast.rpt: $(TOP_STAMPS)/route_report | $(TOP_RESULTS)/5_route.odb
	$(call top_stage_report,route)

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/cts_slow_fast.rpt
top-grt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_REPORTS)/grt_slow_fast.rpt
top-route: $(TOP_RESULTS)/5_route.odb $(TOP_REPORTS)/route_slow_fast.rpt
top-final: $(TOP_RESULTS)/6_final.gds

# top netlist for the crossing faults
# The top is synthesized in a folder of its own, and its netlist and linked
# database replace files.synth and files.odb, so that crossings judge a
# patched RTL without a layout. This overwrites the routed top, which is
# why it runs only with REPLACE_ROUTED_TOP=1, as the faults in the copies
# of the project give it. Both files are removed before the copy, because
# in a build folder that links to another build they may be links.
TOP_NETLIST_WORK = $(BUILD)/orfs/dds_top_netlist
TOP_NETLIST_RESULTS = $(TOP_NETLIST_WORK)/results/asap7/dds_top/base

.PHONY: top-netlist

top-netlist:
	@test "$(REPLACE_ROUTED_TOP)" = 1 || { echo "top-netlist: it replaces $(TOP_RESULTS)/6_final.odb, so give REPLACE_ROUTED_TOP=1"; exit 1; }
	@for view in $(SRAM_LIBS) $(SLICE_VIEWS)/dds_slice.lef $(SLICE_VIEWS)/dds_slice_slow.lib $(SLICE_VIEWS)/dds_slice_fast.lib; do \
	  test -f $$view || { echo "top-netlist: $$view is missing"; exit 1; }; \
	done
	rm -rf $(TOP_NETLIST_WORK)
	$(TOP_ORFS) WORK_HOME=$(abspath $(TOP_NETLIST_WORK)) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.odb
	cp $(TOP_NETLIST_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_NETLIST_RESULTS)/1_synth.odb $(TOP_RESULTS)/6_final.odb

include mk/eco.mk

include mk/eco_metal.mk

# constraints and taps before routing
# the top is judged on its placed database when it has one, else on its
# synthesized netlist
early: $(SLICE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/dds_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/dds_top.toml -j $(SIGNOFF_CORES) \
	  --early $(if $(wildcard $(TOP_RESULTS)/3_place.odb),$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/1_2_yosys.v)

# top flow
# The floorplan check of both placed levels and its bad-input test, the
# top's placed report, its global route and pictures of both levels.
FLOORPLAN_CHECK = openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
IMAGES = doc/images

.PHONY: floorplan-check floorplan-test top-report layout-images

floorplan-check: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	FLOORPLAN_LEVEL=slice FLOORPLAN_DB=$(SLICE_RESULTS)/3_place.odb FLOORPLAN_CONFIG=$(SLICE_CONFIG) $(FLOORPLAN_CHECK)
	FLOORPLAN_LEVEL=top FLOORPLAN_DB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_CONFIG=$(TOP_CONFIG) $(FLOORPLAN_CHECK)

floorplan-test: $(TOP_RESULTS)/3_place.odb
	FLOORPLAN_DB=$(TOP_RESULTS)/3_place.odb tclsh tests/floorplan/run.tcl

top-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/dds_top/placed_report.tcl) RUN_LOG_NAME_STEM=placed_report
	@sed -n '1,/^$$/p' $(TOP_REPORTS)/placed_timing.rpt

layout-images: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(IMAGES)
	IMAGE_DB=$(SLICE_RESULTS)/3_place.odb IMAGE_PNG=$(IMAGES)/dds_slice_placed.png \
	  openroad -no_init -exit -threads 4 flow/dds_top/layout_image.tcl
	IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(IMAGES)/dds_top_placed.png \
	  openroad -no_init -exit -threads 4 flow/dds_top/layout_image.tcl

# netlist simulations
# both runs read netlists written from the databases named here, the placed
# ones until the final ones exist
NETSIM = $(BUILD)/netsim
NETSIM_SLICE_DB ?= $(SLICE_RESULTS)/3_place.odb
NETSIM_TOP_DB ?= $(TOP_RESULTS)/3_place.odb
NETSIM_SLICE_CHAINS ?= $(SLICE_REPORTS)/scan_chains.txt
NETSIM_TOP_CHAINS ?= $(TOP_WORK)/reports/asap7/dds_top/base/scan_chains.txt
NETSIM_TIMEOUT = 1800
NETSIM_KIT = $(PLATFORM_DIR)/verilog/stdcell
NETSIM_MODELS = $(wildcard $(NETSIM_KIT)/asap7sc7p5t_*.v) $(NETSIM_KIT)/empty.v \
  $(NETSIM)/cells_L.v $(NETSIM)/cells_SL.v $(SRAM_MODELS)
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --bench tests/netlist/scan_shift_tb.sv \
  --top-chains $(NETSIM_TOP_CHAINS) --slice-chains $(NETSIM_SLICE_CHAINS) \
  --models $(NETSIM_MODELS) --timeout $(NETSIM_TIMEOUT)
RESET_XSIM = $(PYTHON) scripts/reset_xsim.py --bench tests/netlist/reset_xsim_tb.sv \
  --models $(NETSIM_MODELS) --timeout $(NETSIM_TIMEOUT)

.PHONY: scan-sim scan-sim-test reset-xsim reset-xsim-test

# the kit models are RVT only, so the LVT and SLVT cells get renamed copies
$(NETSIM)/cells_%.v: $(wildcard $(NETSIM_KIT)/*.v)
	@mkdir -p $(@D)
	awk '/^primitive/,/^endprimitive/ {next} {print}' $(NETSIM_KIT)/asap7sc7p5t_*.v $(NETSIM_KIT)/empty.v \
	  | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

define netsim_netlists
	@test -f $(NETSIM_SLICE_DB) || { echo "netlist simulation: $(NETSIM_SLICE_DB) is missing"; exit 1; }
	@test -f $(NETSIM_TOP_DB) || { echo "netlist simulation: $(NETSIM_TOP_DB) is missing"; exit 1; }
	@mkdir -p $(1)
	rm -f $(1)/dds_slice.v $(1)/dds_top.v
	printf 'read_db %s\nwrite_verilog %s\n' $(NETSIM_SLICE_DB) $(1)/dds_slice.v | openroad -no_init -threads 1 -exit > $(1)/netlists.log 2>&1
	printf 'read_db %s\nwrite_verilog %s\n' $(NETSIM_TOP_DB) $(1)/dds_top.v | openroad -no_init -threads 1 -exit >> $(1)/netlists.log 2>&1
	@test -s $(1)/dds_slice.v && test -s $(1)/dds_top.v || { cat $(1)/netlists.log; exit 1; }
endef

scan-sim: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/scan)
	$(SCAN_SIM) --top-netlist $(NETSIM)/scan/dds_top.v --slice-netlist $(NETSIM)/scan/dds_slice.v --work $(NETSIM)/scan

# chain 17 cut at its middle flop must fail there and nowhere else
scan-sim-test: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/scan_test)
	! $(SCAN_SIM) --top-netlist $(NETSIM)/scan_test/dds_top.v --slice-netlist $(NETSIM)/scan_test/dds_slice.v \
	  --work $(NETSIM)/scan_test --cut 17 | tee $(NETSIM)/scan_test/result.txt
	grep -q '^FAIL: chain 17 ' $(NETSIM)/scan_test/result.txt
	test $$(grep -c ' ok$$' $(NETSIM)/scan_test/result.txt) -eq 18

reset-xsim: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/reset)
	$(RESET_XSIM) --top-netlist $(NETSIM)/reset/dds_top.v --slice-netlist $(NETSIM)/reset/dds_slice.v --work $(NETSIM)/reset

# the AHB slave state flop behind ahb_hresp left unknown must fail there
reset-xsim-test: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/reset_test)
	! $(RESET_XSIM) --top-netlist $(NETSIM)/reset_test/dds_top.v --slice-netlist $(NETSIM)/reset_test/dds_slice.v \
	  --work $(NETSIM)/reset_test --spoil 'u_ahb_slave.state[[]2]*' | tee $(NETSIM)/reset_test/result.txt
	grep -q '^FAIL: ahb_hresp unknown' $(NETSIM)/reset_test/result.txt

include mk/swoff_sim.mk

include mk/mbist_sim.mk

# power grid and IR
# signoff/dds_top_bumps.toml holds the bumps' feed points on the top's
# M9 straps, generated from the floorplan by flow/dds_top/bumps.tcl.
# top-bumps writes them anew and fails when the committed table differs.
BUMPS_TOML = signoff/dds_top_bumps.toml
BUMPS_BUILT = $(BUILD)/pdn/bumps.toml
TOP_SIGNOFF = $(BUILD)/signoff/dds_top
SLICE_SIGNOFF = $(BUILD)/signoff/dds_slice
IR_SWOFF = $(BUILD)/pdn/swoff

.PHONY: top-bumps ir-swoff ir-test ir-maps

top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(dir $(BUMPS_BUILT))
	BUMPS_DB=$< BUMPS_TOML=$(BUMPS_BUILT) openroad -no_init -exit -threads 1 flow/dds_top/bumps.tcl
	@diff -q $(BUMPS_TOML) $(BUMPS_BUILT) >/dev/null || { echo "top-bumps: $(BUMPS_TOML) differs from $(BUMPS_BUILT), which the grid now gives"; exit 1; }

# VDD with VDD_SW off, with slices 0 to 3 at their own sign-off power and
# the top's cells at the power of the top's sign-off run
ir-swoff: $(TOP_RESULTS)/6_final.gds
	IR_DB=$(TOP_RESULTS)/6_final.odb IR_CONFIG=$(BUMPS_TOML) IR_LIMITS=signoff/dds_top.limits.toml \
	  IR_SLICE_REPORT=$(SLICE_SIGNOFF)/report.json IR_TOP_POWER=$(TOP_SIGNOFF)/power/instances.tsv \
	  IR_OUT=$(IR_SWOFF) openroad -no_init -exit -threads 4 scripts/ir_swoff.tcl

ir-test: $(TOP_RESULTS)/3_place.odb
	IR_DB=$< IR_CONFIG=$(BUMPS_TOML) tclsh tests/ir/run.tcl

# maps of the drop on every supply net of both levels
ir-maps:
	@mkdir -p $(IMAGES)/ir
	$(PYTHON) scripts/ir_map.py $(SLICE_SIGNOFF)/ir/VDD.voltage.csv $(SLICE_SIGNOFF)/ir/VSS.voltage.csv --out $(IMAGES)/ir/dds_slice
	$(PYTHON) scripts/ir_map.py $(TOP_SIGNOFF)/ir/VDD.voltage.csv $(TOP_SIGNOFF)/ir/VDD_SW.voltage.csv \
	  $(TOP_SIGNOFF)/ir/VSS.voltage.csv --out $(IMAGES)/ir/dds_top
	$(PYTHON) scripts/ir_map.py $(IR_SWOFF)/VDD.voltage.csv --out $(IMAGES)/ir/dds_top_swoff

# pictures of both routed levels
.PHONY: final-images

final-images: $(SLICE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(IMAGES) $(CHECKS)
	TREE_DB=$(TOP_RESULTS)/6_final.odb TREE_TXT=$(CHECKS)/clock_tree_dump.txt \
	  openroad -no_init -exit -threads 1 scripts/clock_tree_dump.tcl
	$(PYTHON) scripts/clock_tree_image.py $(CHECKS)/clock_tree_dump.txt --out $(IMAGES)/dds_top_clock_tree.png
	IMAGE_DB=$(SLICE_RESULTS)/6_final.odb IMAGE_PNG=$(IMAGES)/dds_slice_final.png \
	  openroad -no_init -exit -threads 4 flow/dds_top/layout_image.tcl
	IMAGE_DB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(IMAGES)/dds_top_final.png \
	  openroad -no_init -exit -threads 4 flow/dds_top/layout_image.tcl

# mean clock arrival at each balance point of the top's tree, on the
# top's final layout with sign-off's parasitics, at SS and at FF
.PHONY: clock-points

clock-points: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)
	@for corner in slow:SS fast:FF; do \
	  view=$${corner%:*}; rc=$${corner#*:}; \
	  libs="$$($(TOP_ORFS) print-$${view^^}_LIB_FILES | sed -n 's/^.*_LIB_FILES[: =]*//p')"; \
	  POINT_LIBS="$$libs" POINT_DB=$(CHECK_TOP_RUN)/layout/final.odb POINT_SPEF=$(CHECK_TOP_RUN)/parasitics/$$rc.spef \
	    FLOW_HOME=$(FLOW_HOME) POINT_INSERTION=$(SLICE_VIEWS)/dds_slice_insertion_$$view.txt \
	    POINT_OUT=$(CHECKS)/clock_points_$$view.txt openroad -no_init -exit -threads 4 scripts/clock_tree_points.tcl \
	    > $(CHECKS)/clock_points_$$view.log 2>&1 || { tail -20 $(CHECKS)/clock_points_$$view.log; exit 1; }; \
	  echo "clock tree points at $$view"; cat $(CHECKS)/clock_points_$$view.txt; \
	done

# sign-off
# both levels are built to GDS and judged by the sign-off command, the
# slice first, since the top's run needs the slice's. the project's own
# checks then run on the final layouts. a part that fails stops none of
# the later ones, so that one run shows every miss, and the target fails
# at the end if any part failed. an own check counts as failed unless it
# stands in signoff/pending under its own name.
# the timing checks and the simulations share no built file, so the two
# groups run side by side, each check with its own log.
OWN_CHECK_GROUPS = "ir-swoff scan-sim reset-xsim mbist-sim swoff-sim" "flat-timing sample-path slvt-share clock-check spare-check"
OWN_CHECKS = $(subst ",,$(OWN_CHECK_GROUPS))
FINAL_NETSIM = NETSIM_SLICE_DB=$(SLICE_RESULTS)/6_final.odb NETSIM_TOP_DB=$(TOP_RESULTS)/6_final.odb

.PHONY: signoff signoff-slice signoff-top own-checks

signoff:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory signoff-slice || echo signoff-slice >> $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory signoff-top || echo signoff-top >> $(BUILD)/signoff_failed
	$(MAKE) -k --no-print-directory own-checks ir-maps final-images clock-points || echo own-checks >> $(BUILD)/signoff_failed
	@if [ -s $(BUILD)/signoff_failed ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(BUILD)/signoff_failed)"; exit 1; fi
	@echo "make signoff: every part passed"

signoff-slice: $(SLICE_RESULTS)/6_final.gds $(SLICE_ABSTRACT)
	$(SIGNOFF) run signoff/dds_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top: $(TOP_RESULTS)/6_final.gds top-bumps
	$(SIGNOFF) run signoff/dds_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

own-checks:
	@mkdir -p $(BUILD)/own_checks
	@rm -f $(BUILD)/own_checks/failed
	@for group in $(OWN_CHECK_GROUPS); do \
	  for check in $$group; do \
	    $(MAKE) --no-print-directory $$check $(FINAL_NETSIM) > $(BUILD)/own_checks/$$check.log 2>&1 \
	      || echo $$check >> $(BUILD)/own_checks/failed; \
	    echo "own check $$check: ended, log $(BUILD)/own_checks/$$check.log"; \
	  done & \
	done; \
	wait
	@for check in $(OWN_CHECKS); do \
	  echo "== $$check"; tail -n 25 $(BUILD)/own_checks/$$check.log; \
	done
	@failed="$$(cat $(BUILD)/own_checks/failed 2>/dev/null | tr '\n' ' ')"; \
	status=0; \
	for check in $$failed; do \
	  if grep -q "^$$check " signoff/pending 2>/dev/null; then \
	    echo "own check $$check: FAIL, pending"; \
	  else \
	    echo "own check $$check: FAIL"; status=1; \
	  fi; \
	done; \
	echo "own checks: $(words $(OWN_CHECKS)) run, failed: $${failed:-none}"; \
	exit $$status

# flat timing, sample path, SLVT share, clock tree and spare cells
# the inputs are the final views of both levels' sign-off runs
CHECKS = $(BUILD)/checks
CHECK_SLICE_RUN ?= $(SLICE_SIGNOFF)
CHECK_TOP_RUN ?= $(TOP_SIGNOFF)
CHECK_INPUTS = FLOW_HOME=$(FLOW_HOME) SRAM_VIEWS=$(VIEWS) SLICE_VIEWS=$(VIEWS)/dds_slice \
  SLICE_RUN=$(CHECK_SLICE_RUN) TOP_RUN=$(CHECK_TOP_RUN)
CHECK_RUN = $(CHECK_INPUTS) tclsh scripts/flat_timing_run.tcl
CHECK_TEST = $(CHECK_INPUTS) CHECK_WORK=$(CHECKS)/test tclsh tests/checks/run.tcl

.PHONY: flat-timing flat-timing-test sample-path sample-path-test slvt-share slvt-share-test \
  clock-check clock-check-test spare-check spare-check-test

flat-timing: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)
	CHECK_WORK=$(CHECKS)/flat $(CHECK_RUN) flat_timing | tee $(CHECKS)/flat_timing.txt

sample-path: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)
	CHECK_WORK=$(CHECKS)/sample_path $(CHECK_RUN) sample_path | tee $(CHECKS)/sample_path.txt

slvt-share:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/slvt_share.py --slice $(CHECK_SLICE_RUN)/layout/final.v \
	  --top $(CHECK_TOP_RUN)/layout/final.v | tee $(CHECKS)/slvt_share.txt

clock-check: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)
	CHECK_WORK=$(CHECKS)/clock $(CHECK_RUN) clock_tree_check | tee $(CHECKS)/clock_tree.txt

spare-check:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/spare_check_run.py --slice $(CHECK_SLICE_RUN)/layout/final.odb \
	  --top $(CHECK_TOP_RUN)/layout/final.odb | tee $(CHECKS)/spare_check.txt

# each check on inputs spoiled from the same runs must fail and name the fault
flat-timing-test: $(SRAM_LIBS)
	$(CHECK_TEST) flat_timing

sample-path-test: $(SRAM_LIBS)
	$(CHECK_TEST) sample_path

slvt-share-test:
	$(CHECK_TEST) slvt_share

clock-check-test: $(SRAM_LIBS)
	$(CHECK_TEST) clock_tree_check

spare-check-test:
	$(CHECK_TEST) spare_check

include mk/handoff.mk

# parasitic estimate against sign-off
# the global-route estimate of the top, with the clock nets from sign-off's
# extraction, against sign-off's 60 worst hold endpoints at FF. The
# platform's estimate must fail it.
ESTIMATE = $(BUILD)/estimate
ESTIMATE_RUN = COMPARE_WORK=$(ESTIMATE) COMPARE_SIGNOFF=$(TOP_SIGNOFF) COMPARE_DB=$(TOP_RESULTS)/5_1_grt.odb \
  SRAM_VIEWS=$(VIEWS) SLICE_VIEWS=$(VIEWS)/dds_slice openroad -no_init -no_splash -exit -threads 2 scripts/estimate_compare.tcl

.PHONY: estimate-compare estimate-compare-test

estimate-compare:
	@mkdir -p $(ESTIMATE)
	COMPARE_SIDE=signoff $(ESTIMATE_RUN) | tee $(ESTIMATE)/signoff_side.log
	CLOCK_SPEF=$(TOP_SIGNOFF)/parasitics/FF.spef $(ESTIMATE_RUN) | tee $(ESTIMATE)/compare.log

estimate-compare-test:
	@mkdir -p $(ESTIMATE)
	COMPARE_SIDE=signoff $(ESTIMATE_RUN) | tee $(ESTIMATE)/signoff_side.log
	! COMPARE_RC=$(PLATFORM_DIR)/setRC.tcl $(ESTIMATE_RUN) | tee $(ESTIMATE)/compare_test.log
	grep -q '^FAIL [0-9]* of [0-9]* endpoints differ from sign-off' $(ESTIMATE)/compare_test.log
