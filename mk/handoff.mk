# hand-off views
# every view comes from the sign-off runs' own exports and the flow's GDS,
# named by these variables, and make handoff builds the folder anew
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TEST ?= $(BUILD)/handoff_test
HANDOFF_TOP_RUN ?= $(TOP_SIGNOFF)
HANDOFF_SLICE_RUN ?= $(SLICE_SIGNOFF)
HANDOFF_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
HANDOFF_SLICE_VIEWS ?= $(VIEWS)/dds_slice
HANDOFF_SWOFF ?= $(IR_SWOFF)
HANDOFF_UPF ?= constraints/dds_top.upf
HANDOFF_SRAM_LIBS ?= $(SRAM_LIBS)
HANDOFF_KLAYOUT_PYTHON ?= $(PYTHON_EXE)

HANDOFF_THREADS = 2
# a session still running after the time-out is stopped, and fails
HANDOFF_TIMEOUT = timeout 1800
HANDOFF_OPENROAD = $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = $(HANDOFF_TIMEOUT) sta -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_PY = $(HANDOFF_TIMEOUT) $(PYTHON) scripts/handoff.py
HANDOFF_TOP = $(HANDOFF)/dds_top
HANDOFF_SLICE = $(HANDOFF)/dds_slice
HANDOFF_TOP_ODB = $(HANDOFF_TOP_RUN)/layout/final.odb
HANDOFF_SLICE_ODB = $(HANDOFF_SLICE_RUN)/layout/final.odb
HANDOFF_TOP_NETS = VDD VDD_SW VSS
HANDOFF_SLICE_NETS = VDD VSS
HANDOFF_TOP_MODES = $(shell $(HANDOFF_PY) modes signoff/dds_top.toml --sdc constraints/dds_top.sdc)
HANDOFF_SLICE_MODES = $(shell $(HANDOFF_PY) modes signoff/dds_slice.toml --sdc constraints/dds_slice.sdc)

# corners as view:extraction, with the kit's Liberty that sign-off reads at each
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
handoff_view = $(word 1,$(subst :, ,$(1)))
handoff_rc = $(word 2,$(subst :, ,$(1)))
handoff_kit = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
handoff_top_libs = $(call handoff_kit,$(call handoff_rc,$(1))) \
  $(HANDOFF_SLICE)/dds_slice_$(call handoff_view,$(1)).lib $(HANDOFF_SRAM_LIBS)
handoff_slice_libs = $(call handoff_kit,$(call handoff_rc,$(1))) $(HANDOFF_SRAM_LIBS)

HANDOFF_INPUTS = $(HANDOFF_TOP_GDS) $(HANDOFF_SLICE_GDS) \
  $(foreach run,$(HANDOFF_TOP_RUN) $(HANDOFF_SLICE_RUN),$(addprefix $(run)/,report.json layout/final.odb \
    layout/final.v layout/final.pg.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef)) \
  $(foreach net,$(HANDOFF_TOP_NETS),$(HANDOFF_TOP_RUN)/ir/$(net).voltage.csv) \
  $(foreach net,$(HANDOFF_SLICE_NETS),$(HANDOFF_SLICE_RUN)/ir/$(net).voltage.csv) \
  $(HANDOFF_SWOFF)/VDD.voltage.csv $(HANDOFF_UPF) $(HANDOFF_SRAM_LIBS) \
  $(addprefix $(HANDOFF_SLICE_VIEWS)/,dds_slice.lef dds_slice_slow.lib dds_slice_typical.lib dds_slice_fast.lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_kit,$(call handoff_rc,$(corner)))) \
  constraints/dds_top.sdc constraints/dds_slice.sdc flow/dds_top/bumps.tcl

define handoff_newline


endef
handoff_comma := ,

# a session writes its own log, and one that fails stops the target with
# the log's last lines
handoff_run = @echo "handoff: $(strip $(1))"; $(2) > $(HANDOFF)/logs/$(strip $(1)).log 2>&1 || { \
  tail -n 20 $(HANDOFF)/logs/$(strip $(1)).log; exit 1; }

.PHONY: handoff handoff-views handoff-readback handoff-test

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback

handoff-views:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "FAIL handoff input $$file is missing or empty"; missing=1; }; \
	done; test $$missing = 0
	$(HANDOFF_PY) modes signoff/dds_top.toml --sdc constraints/dds_top.sdc
	$(HANDOFF_PY) modes signoff/dds_slice.toml --sdc constraints/dds_slice.sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF_TOP) $(HANDOFF_SLICE)

# layouts, netlists and parasitics as the runs and the flow wrote them
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP)/dds_top.gds
	cp $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE)/dds_slice.gds
	cp $(HANDOFF_TOP_RUN)/layout/final.v $(HANDOFF_TOP)/dds_top.v
	cp $(HANDOFF_TOP_RUN)/layout/final.pg.v $(HANDOFF_TOP)/dds_top.pg.v
	cp $(HANDOFF_SLICE_RUN)/layout/final.v $(HANDOFF_SLICE)/dds_slice.v
	cp $(HANDOFF_SLICE_RUN)/layout/final.pg.v $(HANDOFF_SLICE)/dds_slice.pg.v
	$(foreach rc,SS TT FF,cp $(HANDOFF_TOP_RUN)/parasitics/$(rc).spef $(HANDOFF_TOP)/dds_top_$(rc).spef$(handoff_newline))
	$(foreach rc,SS TT FF,cp $(HANDOFF_SLICE_RUN)/parasitics/$(rc).spef $(HANDOFF_SLICE)/dds_slice_$(rc).spef$(handoff_newline))
	cp $(HANDOFF_UPF) $(HANDOFF_TOP)/dds_top.upf

# the slice's abstract and Liberty are the views that the top was signed
# off with (make slice-abstract)
	cp $(HANDOFF_SLICE_VIEWS)/dds_slice.lef $(HANDOFF_SLICE)/dds_slice.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SLICE_VIEWS)/dds_slice_$(call handoff_view,$(corner)).lib $(HANDOFF_SLICE)/$(handoff_newline))

# the top's abstract, Liberty views and bump sites from its signed-off database
	$(call handoff_run,dds_top_lef,HANDOFF_VIEW=lef HANDOFF_NAME=dds_top HANDOFF_DB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_OUT=$(HANDOFF_TOP)/dds_top.lef $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,dds_top_liberty_$(call handoff_view,$(corner)),HANDOFF_VIEW=liberty \
	  HANDOFF_NAME=dds_top HANDOFF_LIBRARY=dds_top_$(call handoff_view,$(corner)) HANDOFF_DB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_RUN)/parasitics/$(call handoff_rc,$(corner)).spef HANDOFF_SDC=constraints/dds_top.sdc \
	  HANDOFF_OUT=$(HANDOFF_TOP)/dds_top_$(call handoff_view,$(corner)).lib HANDOFF_LIBS='$(call handoff_top_libs,$(corner))' \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)$(handoff_newline))
	$(call handoff_run,dds_top_bumps,HANDOFF_VIEW=bumps HANDOFF_NAME=dds_top HANDOFF_DB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_BUMPS_SCRIPT=flow/dds_top/bumps.tcl HANDOFF_OUT=$(HANDOFF_TOP)/dds_top_bumps.tsv $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)

# one resolved SDC for each mode and corner, because the port budgets count
# from the register nearest the mean clock arrival, which is not the same
# register at every corner
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_TOP_MODES),$(call handoff_run, \
	  dds_top_sdc_$(mode)_$(call handoff_rc,$(corner)),HANDOFF_VIEW=sdc HANDOFF_MODE=$(mode) HANDOFF_NAME=dds_top \
	  HANDOFF_DB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_RUN)/parasitics/$(call handoff_rc,$(corner)).spef \
	  HANDOFF_SDC=constraints/dds_top.sdc HANDOFF_OUT=$(HANDOFF_TOP)/dds_top_$(mode)_$(call handoff_rc,$(corner)).sdc \
	  HANDOFF_LIBS='$(call handoff_top_libs,$(corner))' $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)$(handoff_newline)))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_SLICE_MODES),$(call handoff_run, \
	  dds_slice_sdc_$(mode)_$(call handoff_rc,$(corner)),HANDOFF_VIEW=sdc HANDOFF_MODE=$(mode) HANDOFF_NAME=dds_slice \
	  HANDOFF_DB=$(HANDOFF_SLICE_ODB) HANDOFF_SPEF=$(HANDOFF_SLICE_RUN)/parasitics/$(call handoff_rc,$(corner)).spef \
	  HANDOFF_SDC=constraints/dds_slice.sdc HANDOFF_OUT=$(HANDOFF_SLICE)/dds_slice_$(mode)_$(call handoff_rc,$(corner)).sdc \
	  HANDOFF_LIBS='$(call handoff_slice_libs,$(corner))' $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)$(handoff_newline)))

# maps of the static drop at the workload's peak, and of VDD with VDD_SW off
	$(call handoff_run,dds_top_ir,$(HANDOFF_TIMEOUT) $(PYTHON) scripts/ir_map.py \
	  $(foreach net,$(HANDOFF_TOP_NETS),$(HANDOFF_TOP_RUN)/ir/$(net).voltage.csv) --out $(HANDOFF_TOP)/ir)
	$(call handoff_run,dds_top_ir_swoff,$(HANDOFF_TIMEOUT) $(PYTHON) scripts/ir_map.py $(HANDOFF_SWOFF)/VDD.voltage.csv --out $(HANDOFF_TOP)/ir_swoff)
	$(call handoff_run,dds_slice_ir,$(HANDOFF_TIMEOUT) $(PYTHON) scripts/ir_map.py \
	  $(foreach net,$(HANDOFF_SLICE_NETS),$(HANDOFF_SLICE_RUN)/ir/$(net).voltage.csv) --out $(HANDOFF_SLICE)/ir)
	@echo "handoff views: written to $(HANDOFF)"

# manifest
# each view with its file, its sources, the sign-off verdict of its level
# and the commit. a source that a run judged must still be the file it judged.
HANDOFF_VIEWS = \
  --view dds_top gds $(HANDOFF_TOP)/dds_top.gds $(HANDOFF_TOP_GDS) \
  --view dds_top lef $(HANDOFF_TOP)/dds_top.lef $(HANDOFF_TOP_ODB) \
  $(foreach corner,$(HANDOFF_CORNERS),--view dds_top liberty_$(call handoff_view,$(corner)) \
    $(HANDOFF_TOP)/dds_top_$(call handoff_view,$(corner)).lib \
    $(HANDOFF_TOP_ODB)$(handoff_comma)$(HANDOFF_TOP_RUN)/parasitics/$(call handoff_rc,$(corner)).spef$(handoff_comma)$(strip \
    )constraints/dds_top.sdc$(handoff_comma)$(HANDOFF_SLICE_VIEWS)/dds_slice_$(call handoff_view,$(corner)).lib) \
  --view dds_top netlist $(HANDOFF_TOP)/dds_top.v $(HANDOFF_TOP_RUN)/layout/final.v \
  --view dds_top netlist_supplies $(HANDOFF_TOP)/dds_top.pg.v $(HANDOFF_TOP_RUN)/layout/final.pg.v \
  $(foreach rc,SS TT FF,--view dds_top spef_$(rc) $(HANDOFF_TOP)/dds_top_$(rc).spef $(HANDOFF_TOP_RUN)/parasitics/$(rc).spef) \
  $(foreach rc,SS TT FF,$(foreach mode,$(HANDOFF_TOP_MODES),--view dds_top sdc_$(mode)_$(rc) \
    $(HANDOFF_TOP)/dds_top_$(mode)_$(rc).sdc \
    $(HANDOFF_TOP_ODB)$(handoff_comma)$(HANDOFF_TOP_RUN)/parasitics/$(rc).spef$(handoff_comma)constraints/dds_top.sdc)) \
  --view dds_top upf $(HANDOFF_TOP)/dds_top.upf $(HANDOFF_UPF) \
  --view dds_top bumps $(HANDOFF_TOP)/dds_top_bumps.tsv $(HANDOFF_TOP_ODB) \
  $(foreach net,$(HANDOFF_TOP_NETS),--view dds_top ir_$(net) $(HANDOFF_TOP)/ir/$(net).png \
    $(HANDOFF_TOP_RUN)/ir/$(net).voltage.csv) \
  --view dds_top ir_VDD_swoff $(HANDOFF_TOP)/ir_swoff/VDD.png $(HANDOFF_SWOFF)/VDD.voltage.csv \
  --view dds_slice gds $(HANDOFF_SLICE)/dds_slice.gds $(HANDOFF_SLICE_GDS) \
  --view dds_slice lef $(HANDOFF_SLICE)/dds_slice.lef $(HANDOFF_SLICE_VIEWS)/dds_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--view dds_slice liberty_$(call handoff_view,$(corner)) \
    $(HANDOFF_SLICE)/dds_slice_$(call handoff_view,$(corner)).lib \
    $(HANDOFF_SLICE_VIEWS)/dds_slice_$(call handoff_view,$(corner)).lib) \
  --view dds_slice netlist $(HANDOFF_SLICE)/dds_slice.v $(HANDOFF_SLICE_RUN)/layout/final.v \
  --view dds_slice netlist_supplies $(HANDOFF_SLICE)/dds_slice.pg.v $(HANDOFF_SLICE_RUN)/layout/final.pg.v \
  $(foreach rc,SS TT FF,--view dds_slice spef_$(rc) $(HANDOFF_SLICE)/dds_slice_$(rc).spef \
    $(HANDOFF_SLICE_RUN)/parasitics/$(rc).spef) \
  $(foreach rc,SS TT FF,$(foreach mode,$(HANDOFF_SLICE_MODES),--view dds_slice sdc_$(mode)_$(rc) \
    $(HANDOFF_SLICE)/dds_slice_$(mode)_$(rc).sdc \
    $(HANDOFF_SLICE_ODB)$(handoff_comma)$(HANDOFF_SLICE_RUN)/parasitics/$(rc).spef$(handoff_comma)constraints/dds_slice.sdc)) \
  $(foreach net,$(HANDOFF_SLICE_NETS),--view dds_slice ir_$(net) $(HANDOFF_SLICE)/ir/$(net).png \
    $(HANDOFF_SLICE_RUN)/ir/$(net).voltage.csv)
HANDOFF_MANIFEST = $(HANDOFF_PY) manifest --out $(1) \
  --run dds_top $(HANDOFF_TOP_RUN)/report.json --run dds_slice $(HANDOFF_SLICE_RUN)/report.json $(2)

# read-back checks
# every check runs, and each one that fails is listed in $(HANDOFF)/failed
handoff_check = @$(2) > $(HANDOFF)/logs/check_$(strip $(1)).log 2>&1 && echo "ok   $(strip $(1))" || { \
  echo "FAIL $(strip $(1)), log $(HANDOFF)/logs/check_$(strip $(1)).log"; \
  grep '^FAIL' $(HANDOFF)/logs/check_$(strip $(1)).log | head -n 5 || true; echo $(strip $(1)) >> $(HANDOFF)/failed; }

HANDOFF_LEF_CHECK = HANDOFF_CHECK=lef HANDOFF_NAME=$(strip $(1)) HANDOFF_DB=$(strip $(2)) HANDOFF_LEF=$(strip $(3)) \
  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl
HANDOFF_GDS_CHECK = $(HANDOFF_TIMEOUT) $(HANDOFF_KLAYOUT_PYTHON) scripts/handoff_gds.py $(2) --top $(1) --lef $(3) --netlist $(4) $(5)
HANDOFF_MODEL_CHECK = HANDOFF_CHECK=model HANDOFF_NAME=$(strip $(1)) HANDOFF_LIB=$(strip $(2)) \
  HANDOFF_NETLIST=$(strip $(3)) HANDOFF_PG_NETLIST=$(strip $(4)) HANDOFF_SDC=$(strip $(5)) HANDOFF_WORK=$(strip $(6)) \
  $(HANDOFF_STA) scripts/handoff_check.tcl
HANDOFF_TIMING_CHECK = HANDOFF_CHECK=timing HANDOFF_NAME=$(strip $(1)) HANDOFF_MODE=$(strip $(2)) \
  HANDOFF_CORNER=$(strip $(3)) HANDOFF_LIBS='$(strip $(4))' HANDOFF_NETLIST=$(strip $(5)) HANDOFF_SPEF=$(strip $(6)) \
  HANDOFF_SDC=$(strip $(7)) HANDOFF_REPORT=$(strip $(8)) HANDOFF_TOLERANCE_PS=0.05 \
  $(HANDOFF_STA) scripts/handoff_check.tcl
HANDOFF_TREE_CHECK = HANDOFF_CHECK=tree HANDOFF_NAME=$(strip $(1)) HANDOFF_LIBS='$(strip $(2))' \
  HANDOFF_NETLIST=$(strip $(3)) HANDOFF_SPEF=$(strip $(4)) HANDOFF_SDC=$(strip $(5)) HANDOFF_LIB=$(strip $(6)) \
  HANDOFF_WORK=$(strip $(7)) HANDOFF_TOLERANCE_PS=0.05 $(HANDOFF_STA) scripts/handoff_check.tcl
HANDOFF_CORNERS_CHECK = $(HANDOFF_PY) corners --slow $(1) --typical $(2) --fast $(3)
HANDOFF_UPF_CHECK = $(HANDOFF_TIMEOUT) $(PYTHON) scripts/handoff_upf.py $(1) --netlist $(HANDOFF_TOP)/dds_top.pg.v \
  --signal-netlist $(HANDOFF_TOP)/dds_top.v --abstract dds_slice:$(HANDOFF_SLICE)/dds_slice.lef

# the top is timed with the slice's hand-off Liberty, so that a fault in
# that view shows there
handoff-readback:
	@test -d $(HANDOFF)/logs || { echo "FAIL $(HANDOFF) holds no views: run make handoff-views first"; exit 1; }
	@rm -f $(HANDOFF)/failed $(HANDOFF)/manifest.tsv
	$(call handoff_check,manifest,$(call HANDOFF_MANIFEST,$(HANDOFF)/manifest.tsv,$(HANDOFF_VIEWS)))
	$(call handoff_check,lef_dds_top,$(call HANDOFF_LEF_CHECK,dds_top,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP)/dds_top.lef))
	$(call handoff_check,lef_dds_slice,$(call HANDOFF_LEF_CHECK,dds_slice,$(HANDOFF_SLICE_ODB),$(HANDOFF_SLICE)/dds_slice.lef))
	$(call handoff_check,gds_dds_top,$(call HANDOFF_GDS_CHECK,dds_top,$(HANDOFF_TOP)/dds_top.gds,$(HANDOFF_TOP)/dds_top.lef, \
	  $(HANDOFF_TOP)/dds_top.v,--block dds_slice:$(HANDOFF_SLICE)/dds_slice.lef))
	$(call handoff_check,gds_dds_slice,$(call HANDOFF_GDS_CHECK,dds_slice,$(HANDOFF_SLICE)/dds_slice.gds, \
	  $(HANDOFF_SLICE)/dds_slice.lef,$(HANDOFF_SLICE)/dds_slice.v,))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,model_dds_top_$(call handoff_view,$(corner)), \
	  $(call HANDOFF_MODEL_CHECK,dds_top,$(HANDOFF_TOP)/dds_top_$(call handoff_view,$(corner)).lib,$(HANDOFF_TOP)/dds_top.v, \
	  $(HANDOFF_TOP)/dds_top.pg.v,$(HANDOFF_TOP)/dds_top_func_SS.sdc,$(HANDOFF)/logs))$(handoff_newline))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,model_dds_slice_$(call handoff_view,$(corner)), \
	  $(call HANDOFF_MODEL_CHECK,dds_slice,$(HANDOFF_SLICE)/dds_slice_$(call handoff_view,$(corner)).lib,$(HANDOFF_SLICE)/dds_slice.v, \
	  $(HANDOFF_SLICE)/dds_slice.pg.v,$(HANDOFF_SLICE)/dds_slice_func_SS.sdc,$(HANDOFF)/logs))$(handoff_newline))
	$(call handoff_check,corners_dds_top,$(call HANDOFF_CORNERS_CHECK,$(HANDOFF_TOP)/dds_top_slow.lib, \
	  $(HANDOFF_TOP)/dds_top_typical.lib,$(HANDOFF_TOP)/dds_top_fast.lib))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,tree_dds_top_$(call handoff_view,$(corner)), \
	  $(call HANDOFF_TREE_CHECK,dds_top,$(call handoff_top_libs,$(corner)),$(HANDOFF_TOP)/dds_top.v, \
	  $(HANDOFF_TOP)/dds_top_$(call handoff_rc,$(corner)).spef,$(HANDOFF_TOP)/dds_top_func_$(call handoff_rc,$(corner)).sdc, \
	  $(HANDOFF_TOP)/dds_top_$(call handoff_view,$(corner)).lib,$(HANDOFF)/logs))$(handoff_newline))
	$(call handoff_check,corners_dds_slice,$(call HANDOFF_CORNERS_CHECK,$(HANDOFF_SLICE)/dds_slice_slow.lib, \
	  $(HANDOFF_SLICE)/dds_slice_typical.lib,$(HANDOFF_SLICE)/dds_slice_fast.lib))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_TOP_MODES),$(call handoff_check, \
	  timing_dds_top_$(mode)_$(call handoff_rc,$(corner)),$(call HANDOFF_TIMING_CHECK,dds_top,$(mode), \
	  $(call handoff_rc,$(corner)),$(call handoff_top_libs,$(corner)),$(HANDOFF_TOP)/dds_top.v, \
	  $(HANDOFF_TOP)/dds_top_$(call handoff_rc,$(corner)).spef,$(HANDOFF_TOP)/dds_top_$(mode)_$(call handoff_rc,$(corner)).sdc, \
	  $(HANDOFF_TOP_RUN)/report.json))$(handoff_newline)))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_SLICE_MODES),$(call handoff_check, \
	  timing_dds_slice_$(mode)_$(call handoff_rc,$(corner)),$(call HANDOFF_TIMING_CHECK,dds_slice,$(mode), \
	  $(call handoff_rc,$(corner)),$(call handoff_slice_libs,$(corner)),$(HANDOFF_SLICE)/dds_slice.v, \
	  $(HANDOFF_SLICE)/dds_slice_$(call handoff_rc,$(corner)).spef,$(HANDOFF_SLICE)/dds_slice_$(mode)_$(call handoff_rc,$(corner)).sdc, \
	  $(HANDOFF_SLICE_RUN)/report.json))$(handoff_newline)))
	$(call handoff_check,upf,$(call HANDOFF_UPF_CHECK,$(HANDOFF_TOP)/dds_top.upf))
	@if test -s $(HANDOFF)/failed; then \
	  echo "handoff read-back: FAIL, $$(wc -l < $(HANDOFF)/failed) failed: $$(tr '\n' ' ' < $(HANDOFF)/failed)"; exit 1; \
	fi
	@echo "handoff read-back: PASS"

# bad-input tests
# each read-back runs once on an input spoiled from the hand-off views,
# and must fail with the line named here
HANDOFF_SPOIL = $(PYTHON) tests/handoff/spoil.py
handoff_expect = @$(2) > $(HANDOFF_TEST)/$(1).log 2>&1 && { echo "FAIL $(1): passed on a bad input"; echo $(1) >> $(HANDOFF_TEST)/missed; } \
  || { grep -q -e '$(strip $(3))' $(HANDOFF_TEST)/$(1).log && echo "ok   $(1)" || { \
  echo "FAIL $(1): no line like '$(strip $(3))', log $(HANDOFF_TEST)/$(1).log"; echo $(1) >> $(HANDOFF_TEST)/missed; }; }

handoff-test:
	@test -s $(HANDOFF)/manifest.tsv || { echo "FAIL $(HANDOFF) holds no read-back views: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_TEST)/cases
	mkdir -p $(HANDOFF_TEST)/cases
	@rm -f $(HANDOFF_TEST)/missed

# a missing input stops the views before any is written
	$(call handoff_expect,missing_input,$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_TEST)/cases/views \
	  HANDOFF_SWOFF=$(HANDOFF_TEST)/cases/no_swoff,FAIL handoff input .*no_swoff/VDD.voltage.csv is missing)

# the abstract cut in half
	$(HANDOFF_SPOIL) truncate $(HANDOFF_TOP)/dds_top.lef $(HANDOFF_TEST)/cases/truncated.lef
	$(call handoff_expect,lef_truncated,$(call HANDOFF_LEF_CHECK,dds_top,$(HANDOFF_TOP_ODB),$(HANDOFF_TEST)/cases/truncated.lef), \
	  ^FAIL .*read_lef)

# one slice placement taken out of the top's GDS
	$(HANDOFF_KLAYOUT_PYTHON) tests/handoff/spoil_gds.py $(HANDOFF_TOP)/dds_top.gds $(HANDOFF_TEST)/cases/seven_slices.gds \
	  --drop-one dds_slice
	$(call handoff_expect,gds_slice_missing,$(call HANDOFF_GDS_CHECK,dds_top,$(HANDOFF_TEST)/cases/seven_slices.gds, \
	  $(HANDOFF_TOP)/dds_top.lef,$(HANDOFF_TOP)/dds_top.v,--block dds_slice:$(HANDOFF_SLICE)/dds_slice.lef), \
	  ^FAIL dds_top places dds_slice 7 times$(handoff_comma) the netlist 8)

# the top's Liberty with its cell renamed
	$(HANDOFF_SPOIL) rename-cell $(HANDOFF_TOP)/dds_top_slow.lib $(HANDOFF_TEST)/cases/dds_top_renamed.lib --cell dds_top
	$(call handoff_expect,model_renamed,$(call HANDOFF_MODEL_CHECK,dds_top,$(HANDOFF_TEST)/cases/dds_top_renamed.lib, \
	  $(HANDOFF_TOP)/dds_top.v,$(HANDOFF_TOP)/dds_top.pg.v,$(HANDOFF_TOP)/dds_top_func_SS.sdc,$(HANDOFF_TEST)/cases), \
	  ^FAIL link_design dds_top_wrapper)

# the fast view a copy of the slow one
	cp $(HANDOFF_TOP)/dds_top_slow.lib $(HANDOFF_TEST)/cases/dds_top_fast.lib
	$(call handoff_expect,corners_slow_as_fast,$(call HANDOFF_CORNERS_CHECK,$(HANDOFF_TOP)/dds_top_slow.lib, \
	  $(HANDOFF_TOP)/dds_top_typical.lib,$(HANDOFF_TEST)/cases/dds_top_fast.lib),^FAIL supplies of the views)

# the top timed with a slice Liberty whose cell is renamed
	$(HANDOFF_SPOIL) rename-cell $(HANDOFF_SLICE)/dds_slice_slow.lib $(HANDOFF_TEST)/cases/dds_slice_slow.lib --cell dds_slice
	$(call handoff_expect,timing_slice_renamed,$(call HANDOFF_TIMING_CHECK,dds_top,func,SS, \
	  $(call handoff_kit,SS) $(HANDOFF_TEST)/cases/dds_slice_slow.lib $(HANDOFF_SRAM_LIBS),$(HANDOFF_TOP)/dds_top.v, \
	  $(HANDOFF_TOP)/dds_top_SS.spef,$(HANDOFF_TOP)/dds_top_func_SS.sdc,$(HANDOFF_TOP_RUN)/report.json),^FAIL link_design dds_top)

# the top's view written with a slice view that has lost its latest clock
# tree path
	mkdir -p $(HANDOFF_TEST)/cases/tree
	$(HANDOFF_SPOIL) drop-clock-tree-path $(HANDOFF_SLICE)/dds_slice_slow.lib $(HANDOFF_TEST)/cases/tree/dds_slice_slow.lib \
	  --pin core_clk --sense positive_unate --side max
	$(call handoff_expect,liberty_slice_tree,HANDOFF_VIEW=liberty HANDOFF_NAME=dds_top HANDOFF_LIBRARY=dds_top_slow \
	  HANDOFF_DB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_RUN)/parasitics/SS.spef HANDOFF_SDC=constraints/dds_top.sdc \
	  HANDOFF_OUT=$(HANDOFF_TEST)/cases/tree/dds_top_slow.lib \
	  HANDOFF_LIBS='$(call handoff_kit,SS) $(HANDOFF_TEST)/cases/tree/dds_slice_slow.lib $(HANDOFF_SRAM_LIBS)' \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl,^FAIL .*dds_slice/core_clk has not both clock tree paths)

# the top's view written from a model that has lost the inverted latest
# tree path of test_clk
	$(call handoff_expect,liberty_model_tree,HANDOFF_VIEW=liberty HANDOFF_NAME=dds_top HANDOFF_LIBRARY=dds_top_slow \
	  HANDOFF_DB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_RUN)/parasitics/SS.spef HANDOFF_SDC=constraints/dds_top.sdc \
	  HANDOFF_OUT=$(HANDOFF_TEST)/cases/tree/dds_top_model.lib HANDOFF_LIBS='$(call handoff_top_libs,slow:SS)' \
	  HANDOFF_MODEL_SPOIL='$(HANDOFF_SPOIL) drop-clock-tree-path --pin test_clk --sense negative_unate --side max' \
	  $(HANDOFF_OPENROAD) tests/handoff/spoil_model.tcl, \
	  ^FAIL registers see test_clk as negative_unate max_rise$(handoff_comma) and the model has no such clock tree path)

# the top's view without the latest tree path of fabric_clk, and with the
# earliest inverted path of test_clk 10 ps late
	$(HANDOFF_SPOIL) drop-clock-tree-path $(HANDOFF_TOP)/dds_top_slow.lib $(HANDOFF_TEST)/cases/tree/dds_top_no_fabric.lib \
	  --pin fabric_clk --sense positive_unate --side max
	$(call handoff_expect,tree_fabric_missing,$(call HANDOFF_TREE_CHECK,dds_top,$(call handoff_top_libs,slow:SS), \
	  $(HANDOFF_TOP)/dds_top.v,$(HANDOFF_TOP)/dds_top_SS.spef,$(HANDOFF_TOP)/dds_top_func_SS.sdc, \
	  $(HANDOFF_TEST)/cases/tree/dds_top_no_fabric.lib,$(HANDOFF_TEST)/cases), \
	  ^FAIL the view has no positive_unate max_rise clock tree path on fabric_clk)
	$(HANDOFF_SPOIL) shift-clock-tree-path $(HANDOFF_TOP)/dds_top_slow.lib $(HANDOFF_TEST)/cases/tree/dds_top_late_test.lib \
	  --pin test_clk --sense negative_unate --side min --ps 10
	$(call handoff_expect,tree_test_wrong,$(call HANDOFF_TREE_CHECK,dds_top,$(call handoff_top_libs,slow:SS), \
	  $(HANDOFF_TOP)/dds_top.v,$(HANDOFF_TOP)/dds_top_SS.spef,$(HANDOFF_TOP)/dds_top_func_SS.sdc, \
	  $(HANDOFF_TEST)/cases/tree/dds_top_late_test.lib,$(HANDOFF_TEST)/cases), \
	  ^FAIL test_clk negative_unate min_rise is .* ps in the view and .* ps at the registers)

# a core clock of 800 ps in the func SDC
	$(HANDOFF_SPOIL) period $(HANDOFF_TOP)/dds_top_func_SS.sdc $(HANDOFF_TEST)/cases/dds_top_func_SS.sdc \
	  --clock core_clk --period 800.000000
	$(call handoff_expect,timing_sdc_period,$(call HANDOFF_TIMING_CHECK,dds_top,func,SS,$(call handoff_top_libs,slow:SS), \
	  $(HANDOFF_TOP)/dds_top.v,$(HANDOFF_TOP)/dds_top_SS.spef,$(HANDOFF_TEST)/cases/dds_top_func_SS.sdc, \
	  $(HANDOFF_TOP_RUN)/report.json),^FAIL setup WNS in func at SS)

# the parasitics of the clamp enable left out
	$(HANDOFF_SPOIL) drop-net $(HANDOFF_TOP)/dds_top_SS.spef $(HANDOFF_TEST)/cases/dds_top_SS.spef --net clamp_open
	$(call handoff_expect,timing_spef_net,$(call HANDOFF_TIMING_CHECK,dds_top,func,SS,$(call handoff_top_libs,slow:SS), \
	  $(HANDOFF_TOP)/dds_top.v,$(HANDOFF_TEST)/cases/dds_top_SS.spef,$(HANDOFF_TOP)/dds_top_func_SS.sdc, \
	  $(HANDOFF_TOP_RUN)/report.json),^FAIL .* has no parasitics and drives)

# an SRAM clock gate of the slice held shut in scan_shift by its ENA at 1,
# which the read-back cannot open as it opens the gates that SE holds
	$(HANDOFF_SPOIL) append $(HANDOFF_SLICE)/dds_slice_scan_shift_FF.sdc $(HANDOFF_TEST)/cases/dds_slice_scan_shift_FF.sdc \
	  --line 'set_case_analysis 1 [get_pins {lanes[0].table_mem/gate/gate/ENA}]'
	$(call handoff_expect,timing_gate_ena_held,$(call HANDOFF_TIMING_CHECK,dds_slice,scan_shift,FF,$(call handoff_slice_libs,fast:FF), \
	  $(HANDOFF_SLICE)/dds_slice.v,$(HANDOFF_SLICE)/dds_slice_FF.spef,$(HANDOFF_TEST)/cases/dds_slice_scan_shift_FF.sdc, \
	  $(HANDOFF_SLICE_RUN)/report.json),^FAIL clock gate .*ENA is held at 1)

# slice 3 put into the switched domain, and a command that no reader here knows
	$(HANDOFF_SPOIL) add-element $(HANDOFF_TOP)/dds_top.upf $(HANDOFF_TEST)/cases/slice3_switched.upf \
	  --domain PD_SW --element u_slice3
	$(call handoff_expect,upf_slice3_switched,$(call HANDOFF_UPF_CHECK,$(HANDOFF_TEST)/cases/slice3_switched.upf), \
	  ^FAIL u_slice3/VDD is on VDD$(handoff_comma) and domain PD_SW has VDD_SW)
	$(HANDOFF_SPOIL) append $(HANDOFF_TOP)/dds_top.upf $(HANDOFF_TEST)/cases/unknown_command.upf \
	  --line 'create_power_switch SW_SLICES -domain PD_SW'
	$(call handoff_expect,upf_unknown_command,$(call HANDOFF_UPF_CHECK,$(HANDOFF_TEST)/cases/unknown_command.upf), \
	  ^FAIL .*create_power_switch is not a command that this reader knows)

# a view whose source is no longer the file that the run judged
	$(HANDOFF_SPOIL) judged-input $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_TEST)/cases/report.json \
	  --input $(HANDOFF_SLICE_VIEWS)/dds_slice.lef
	$(call handoff_expect,manifest_judged,$(HANDOFF_PY) manifest --out $(HANDOFF_TEST)/cases/manifest.tsv \
	  --run dds_top $(HANDOFF_TEST)/cases/report.json \
	  --view dds_top slice_lef $(HANDOFF_SLICE)/dds_slice.lef $(HANDOFF_SLICE_VIEWS)/dds_slice.lef, \
	  ^FAIL .*dds_slice.lef$(handoff_comma) the source of slice_lef of dds_top$(handoff_comma) is not the file that dds_top judged)

	@if test -s $(HANDOFF_TEST)/missed; then \
	  echo "handoff-test: FAIL, missed: $$(tr '\n' ' ' < $(HANDOFF_TEST)/missed)"; exit 1; \
	fi
	@echo "handoff-test: every read-back failed on its bad input"
