# metal-only ECO on a release
# ECO_LEVEL is slice or top, and ECO_NAME names the change, whose patches
# are eco/ECO_NAME/*.patch. The start database is the release's
# 6_final.odb, built by make from a clean clone of ECO_RELEASE, unless
# ECO_START_DB names one already built (with its 1_2_yosys.v, 6_final.sdc
# and 6_final.def beside it).
ECO_LEVEL ?= slice
ECO_NAME ?= none
ECO_PATCHES ?= eco/$(ECO_NAME)
ECO_RELEASE ?= 57d56b5
ECO_THREADS = 4

ifeq ($(ECO_LEVEL),slice)
ECO_DESIGN = dds_slice
ECO_CONFIG = $(SLICE_CONFIG)
ECO_DONT_USE = $(SLICE_DONT_USE)
ECO_JSON = $(SLICE_JSON)
ECO_SYNTH_RTL = $(SLICE_RTL)
ECO_FOREIGN_RTL = rtl/top/
# twice the spare spacing, so that a cone can also draw on the
# neighbouring groups
ECO_REACH = 60
else ifeq ($(ECO_LEVEL),top)
ECO_DESIGN = dds_top
ECO_CONFIG = $(TOP_CONFIG)
ECO_DONT_USE = $(TOP_DONT_USE)
ECO_JSON = $(TOP_JSON)
ECO_SYNTH_RTL = $(filter-out rtl/slice/%,$(TOP_RTL))
ECO_FOREIGN_RTL = rtl/slice/
ECO_REACH = 100
else
$(error ECO_LEVEL must be slice or top, not $(ECO_LEVEL))
endif

# release build
ECO_RELEASE_DIR = $(BUILD)/release/$(ECO_RELEASE)
ECO_RELEASE_RESULTS = $(ECO_RELEASE_DIR)/build/orfs/$(ECO_DESIGN)/results/asap7/$(ECO_DESIGN)/base
ECO_START_DB ?= $(ECO_RELEASE_RESULTS)/6_final.odb
ECO_START_SYNTH ?= $(dir $(ECO_START_DB))1_2_yosys.v
ECO_START_SDC ?= $(dir $(ECO_START_DB))6_final.sdc
ECO_START_DEF ?= $(dir $(ECO_START_DB))6_final.def
ECO_SLICE_VIEWS ?= $(ECO_RELEASE_DIR)/build/views/dds_slice
ECO_SLICE_GDS ?= $(ECO_RELEASE_DIR)/build/orfs/dds_slice/results/asap7/dds_slice/base/6_final.gds
ECO_SLICE_REPORT ?= $(BUILD)/signoff/dds_slice/report.json

# ECO folders
ECO_WORK = $(BUILD)/eco_metal/$(ECO_LEVEL)/$(ECO_NAME)
ECO_RESULTS = $(ECO_WORK)/results/asap7/$(ECO_DESIGN)/eco
ECO_REPORTS = $(ECO_WORK)/reports/asap7/$(ECO_DESIGN)/eco
ECO_CONES = $(ECO_WORK)/cones
ECO_SYNTH = $(ECO_WORK)/synth/results/asap7/$(ECO_DESIGN)/base/1_2_yosys.v
ECO_SIGNOFF_OUT = $(BUILD)/signoff_eco/$(ECO_LEVEL)_$(ECO_NAME)
ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(ECO_CONFIG)) \
  NUM_CORES=$(ECO_THREADS) \
  SRAM_VIEWS=$(SRAM_VIEWS) \
  SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) \
  SLICE_GDS=$(abspath $(ECO_SLICE_GDS)) \
  DONT_USE_CELLS='$(ECO_DONT_USE)'
ECO_VARIANT = WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=eco

.PHONY: eco-release eco-metal eco-metal-start eco-metal-source eco-metal-synth eco-metal-cones \
  eco-metal-route eco-metal-final eco-metal-signoff eco-metal-test

# the release's database from a clean clone of its commit, in a folder of
# its own. the top's build makes the slice's first.
$(ECO_RELEASE_DIR)/Makefile:
	rm -rf $(ECO_RELEASE_DIR)
	git clone --quiet --no-checkout $(CURDIR) $(ECO_RELEASE_DIR)
	git -C $(ECO_RELEASE_DIR) checkout --quiet --detach $(ECO_RELEASE)

# with the release's own thread counts, since the router's result
# depends on them
$(ECO_RELEASE_RESULTS)/6_final.odb: | $(ECO_RELEASE_DIR)/Makefile
	$(MAKE) --no-print-directory -C $(ECO_RELEASE_DIR) $(ECO_LEVEL)-final

eco-release: $(ECO_RELEASE_RESULTS)/6_final.odb

# start database
eco-metal-start: $(ECO_START_DB)
	@for file in $(ECO_START_DB) $(ECO_START_SYNTH) $(ECO_START_SDC) $(ECO_START_DEF); do \
	  test -s $$file || { echo "eco-metal: $$file is missing"; exit 1; }; \
	done
	rm -rf $(ECO_WORK)/start
	mkdir -p $(ECO_WORK)/start
	cp $(ECO_START_DB) $(ECO_START_SYNTH) $(ECO_START_SDC) $(ECO_START_DEF) $(ECO_WORK)/start/
	cd $(ECO_WORK)/start && sha256sum $(notdir $(ECO_START_DB) $(ECO_START_SYNTH) $(ECO_START_SDC) $(ECO_START_DEF)) > sha256.txt
	printf 'read_db %s\nset out [open %s w]\nforeach net [[ord::get_db_block] getNets] {puts $$out [$$net getName]}\nclose $$out\n' \
	  $(ECO_WORK)/start/6_final.odb $(ECO_WORK)/start/nets.txt | openroad -no_init -threads 1 -exit > $(ECO_WORK)/start/nets.log 2>&1
	@test -s $(ECO_WORK)/start/nets.txt || { cat $(ECO_WORK)/start/nets.log; exit 1; }

# patched sources
# only rtl/ and tb/ are copied, so a patch may touch nothing else, and
# none may touch the other level's RTL, which this level's synthesis
# would leave out
eco-metal-source:
	@test -d $(ECO_PATCHES) || { echo "eco-metal: no folder $(ECO_PATCHES)"; exit 1; }
	rm -rf $(ECO_WORK)/src
	mkdir -p $(ECO_WORK)/src
	cp -r rtl tb $(ECO_WORK)/src/
	@patches="$$(find $(ECO_PATCHES) -maxdepth 1 -name '*.patch' | sort)"; \
	for patch in $$patches; do \
	  if grep -E '^(\+\+\+|---) ' $$patch | grep -vE '^(\+\+\+|---) (/dev/null|[ab]/(rtl|tb)/)' ; then \
	    echo "eco-metal: $$patch touches a file outside rtl/ and tb/"; exit 1; \
	  fi; \
	  if grep -qE '^(\+\+\+|---) [ab]/$(ECO_FOREIGN_RTL)' $$patch; then \
	    echo "eco-metal: $$patch changes $(ECO_FOREIGN_RTL), which is not part of the $(ECO_LEVEL)"; exit 1; \
	  fi; \
	  echo "eco-metal: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_WORK)/src -i "$$(realpath $$patch)"; \
	done; \
	echo "eco-metal: $$(echo $$patches | wc -w) patches applied from $(ECO_PATCHES)"
	jq --arg root $(ECO_WORK)/src/ '.files |= map($$root + .) | .bench.files |= map($$root + .)' \
	  $(ECO_JSON) > $(ECO_WORK)/design.json

# synthesis of the patched RTL with the level's own settings
eco-metal-synth: $(SRAM_LIBS)
	rm -rf $(ECO_WORK)/synth
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_WORK)/synth) \
	  VERILOG_FILES='$(addprefix $(abspath $(ECO_WORK)/src)/,$(ECO_SYNTH_RTL))' \
	  do-yosys-canonicalize do-yosys
	@test -s $(ECO_SYNTH) || { echo "eco-metal: synthesis wrote no $(ECO_SYNTH)"; exit 1; }

# cones
# both netlists are compared register by register. a cone that differs
# in structure counts as changed unless Yosys's SAT solver proves it
# equal. a changed cone is cut wherever a net of the start that the
# database still holds does the same, and the rest is mapped by ABC onto
# the spare kinds, with kit cells of a spare's function kept as they are.
ECO_YOSYS = yosys -q -l
ECO_SPARE_CELLS = INVx*_ASAP7_75t_* BUFx*_ASAP7_75t_* NAND2x*_ASAP7_75t_* NOR2x*_ASAP7_75t_* \
  AOI21x*_ASAP7_75t_* OAI21x*_ASAP7_75t_* AO22x*_ASAP7_75t_*
eco-metal-cones: $(SRAM_LIBS)
	rm -rf $(ECO_CONES)
	mkdir -p $(ECO_CONES)
	libs="$$($(ECO_ORFS) WORK_HOME=$(abspath $(ECO_WORK)/synth) print-SLOW_LIB_FILES | sed -n 's/^.*_LIB_FILES[: =]*//p')"; \
	test -n "$$libs" || { echo "eco-metal: no libraries"; exit 1; }; \
	views=""; cells=""; cell_libs=""; \
	for lib in $$libs; do \
	  views="$$views read_liberty -lib $$lib;"; \
	  case $$lib in */asap7sc7p5t_*) cells="$$cells read_liberty -ignore_miss_func $$lib;"; cell_libs="$$cell_libs $$lib";; esac; \
	done; \
	$(ECO_YOSYS) $(ECO_CONES)/start.log -p "$$views read_verilog $(ECO_WORK)/start/1_2_yosys.v; hierarchy -top $(ECO_DESIGN); write_json $(ECO_CONES)/start.json"; \
	$(ECO_YOSYS) $(ECO_CONES)/new.log -p "$$views read_verilog $(ECO_SYNTH); hierarchy -top $(ECO_DESIGN); write_json $(ECO_CONES)/new.json"; \
	$(ECO_YOSYS) $(ECO_CONES)/cells.log -p "$$cells write_json $(ECO_CONES)/cells.json"; \
	$(PYTHON) scripts/eco_cones.py compare --old $(ECO_CONES)/start.json --new $(ECO_CONES)/new.json --top $(ECO_DESIGN) \
	  --report $(ECO_CONES)/compare.txt --verilog $(ECO_CONES)/cones.v --list $(ECO_CONES)/cones.json \
	  --nets $(ECO_WORK)/start/nets.txt --miter $(ECO_CONES)/miter --liberty $$cell_libs --cells $(ECO_CONES)/cells.json; \
	if [ "$$(jq '.endpoints | length' $(ECO_CONES)/cones.json)" -gt 0 ]; then \
	  $(ECO_YOSYS) $(ECO_CONES)/map.log -p "$$cells read_verilog $(ECO_CONES)/cones.v; hierarchy -top eco_cone; \
	    blackbox $(ECO_SPARE_CELLS); flatten; opt; techmap; opt; abc -g cmos3; opt_clean -purge; \
	    write_json $(ECO_CONES)/mapped.json"; \
	fi
	$(PYTHON) scripts/eco_cones.py place --list $(ECO_CONES)/cones.json --mapped $(ECO_CONES)/mapped.json \
	  --tcl $(ECO_CONES)/patch.tcl
	@head -5 $(ECO_CONES)/compare.txt

# spares rewired and the changed nets routed again, written as the fill
# step's result of the eco variant, as the level's own flow does
eco-metal-route:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_WORK)/start/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) $(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/common/eco_metal.tcl) RUN_LOG_NAME_STEM=eco_metal \
	  ECO_START=$(abspath $(ECO_WORK)/start/6_final.odb) ECO_PATCH=$(abspath $(ECO_CONES)/patch.tcl) \
	  ECO_OUTPUT=$(abspath $(ECO_RESULTS)/6_1_fill.odb) ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_metal.rpt) \
	  ECO_REACH=$(ECO_REACH) ECO_NET_PREFIX=eco_$(subst -,_,$(ECO_NAME))
	@test -s $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-metal: no $(ECO_RESULTS)/6_1_fill.odb"; exit 1; }
	@cat $(ECO_REPORTS)/eco_metal.rpt

# final report and GDS
eco-metal-final:
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) $(ECO_VARIANT) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@test -s $(ECO_RESULTS)/6_final.gds || { echo "eco-metal: no $(ECO_RESULTS)/6_final.gds"; exit 1; }

eco-metal:
	$(MAKE) --no-print-directory eco-metal-start
	$(MAKE) --no-print-directory eco-metal-source
	$(MAKE) --no-print-directory eco-metal-synth
	$(MAKE) --no-print-directory eco-metal-cones
	$(MAKE) --no-print-directory eco-metal-route
	$(MAKE) --no-print-directory eco-metal-final

# sign-off of the ECO's database against the start, in a folder of its own.
# ECO_SIGNOFF_ONLY names some checks, and ECO_SIGNOFF_RECORD=1 writes the
# run's figures into runs/signoff.csv.
ECO_SIGNOFF_ONLY ?=
ECO_SIGNOFF_RECORD ?=
eco-metal-signoff:
	$(SIGNOFF) run signoff/$(ECO_DESIGN)_eco.toml -j $(ECO_THREADS) -D eco=$(ECO_WORK) \
	  $(if $(filter top,$(ECO_LEVEL)),-D slice_views=$(ECO_SLICE_VIEWS) -D slice_gds=$(ECO_SLICE_GDS) -D slice_report=$(ECO_SLICE_REPORT)) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) $(if $(ECO_SIGNOFF_RECORD),--record) --out $(ECO_SIGNOFF_OUT)

# a change of bist_fail on a database without spares must stop at the
# spare search, before the database is written
eco-metal-test:
	@mkdir -p $(BUILD)/eco_metal
	! $(MAKE) --no-print-directory eco-metal ECO_LEVEL=slice ECO_NAME=test_no_spare ECO_PATCHES=tests/eco/bist_stop \
	  2>&1 | tee $(BUILD)/eco_metal/test_no_spare.log
	grep -q 'FLW-0803.*gates found no free spare' $(BUILD)/eco_metal/test_no_spare.log
	grep -q 'no free spare .* of bist/bist_fail' $(BUILD)/eco_metal/test_no_spare.log
	test ! -e $(BUILD)/eco_metal/slice/test_no_spare/results/asap7/dds_slice/eco/6_1_fill.odb
