# ECO on the routed database
# The ECO repairs hold, slew and capacitance on the extracted parasitics of
# 5_route.odb and writes 5_4_eco.odb, which the finish step takes as its
# fill result. It reports every sign-off mode before and after, a session
# a mode, because each mode reads the constraints again.
ECO_SCRIPT = flow/common/eco.tcl
TOP_ECO_SCRIPT = flow/dds_top/eco.tcl
ECO_CORES = 4
ECO_MODES = func mbist scan_shift
# The top's slew margin is 35 percent, because its global-route estimates
# fall short of the extracted slew on the channel nets by more than the
# flow's 20 (place2243/Y at 337 ps was left at 30). Hold buffers are capped
# at 1 percent of the level's cells. The top also repairs setup (its own
# script), since its routed database in closing-6 missed setup at SS by
# 1.0 ps on one configuration bus register.
SLICE_ECO_SETTINGS = ECO_REPAIRS="design hold" ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0 \
  ECO_HOLD_MARGIN=5 ECO_MAX_BUFFER_PERCENT=1 ECO_DISPLACEMENT="10 3"
TOP_ECO_SETTINGS = ECO_REPAIRS="design setup hold" ECO_SLEW_MARGIN=35 ECO_CAP_MARGIN=20 \
  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_MAX_BUFFER_PERCENT=1 ECO_DISPLACEMENT="10 3" \
  ECO_SPARE_COVER_UM=45 ECO_SPARE_GROUPS=4
# the top's router takes most of an hour at 4 threads
TOP_ECO_CORES = 8

.PHONY: slice-eco top-balance top-eco

ECO_RUN = NUM_CORES=$(ECO_CORES) run
define eco_reports
	for mode in $(ECO_MODES); do \
	  $(1) $(ECO_RUN) RUN_SCRIPT=$(abspath $(5)) ECO_INPUT=$(2) ECO_OUTPUT=$(3) \
	    RUN_LOG_NAME_STEM=$(basename $(3))_$(4)_$$mode ECO_STEP=report ECO_REPORT_STAGE=$(4) ECO_REPORT_MODE=$$mode; \
	done
endef
define eco_round
	$(call eco_reports,$(1),$(2),$(3),before,$(5))
	$(1) NUM_CORES=$(if $(6),$(6),$(ECO_CORES)) run RUN_SCRIPT=$(abspath $(5)) ECO_INPUT=$(2) ECO_OUTPUT=$(3) RUN_LOG_NAME_STEM=$(basename $(3)) \
	  ECO_STEP=repair $(4)
	$(call eco_reports,$(1),$(2),$(3),after,$(5))
endef

$(SLICE_STAMPS)/eco: $(SLICE_STAMPS)/route FORCE
	$(call stamp,$< $(ECO_SCRIPT),$(SLICE_ECO_SETTINGS) $(ECO_MODES))

# slice clock balance ahead of the top's ECO, so that its hold repair sees
# the new clock arrivals
TOP_BALANCE_SCRIPT = flow/dds_top/clock_balance.tcl
TOP_BALANCE_SETTINGS = BALANCE_SLACK_MARGIN=5
TOP_BALANCE_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_BALANCE_SCRIPT)) \
  BALANCE_INPUT=5_route.odb BALANCE_OUTPUT=5_3_clock_balance.odb $(TOP_BALANCE_SETTINGS)

$(TOP_STAMPS)/balance: $(TOP_STAMPS)/route FORCE
	$(call stamp,$< $(TOP_BALANCE_SCRIPT),$(TOP_BALANCE_SETTINGS))

$(TOP_RESULTS)/5_3_clock_balance.odb: $(TOP_STAMPS)/balance | $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/5_3_clock_balance* $(TOP_REPORTS)/5_3_clock_balance*
	for corner in slow fast; do \
	  $(TOP_BALANCE_RUN) BALANCE_STEP=measure BALANCE_CORNER=$$corner RUN_LOG_NAME_STEM=5_3_clock_balance_$$corner; \
	done
	$(TOP_BALANCE_RUN) BALANCE_STEP=apply RUN_LOG_NAME_STEM=5_3_clock_balance
	@cat $(TOP_REPORTS)/5_3_clock_balance.rpt

top-balance: $(TOP_RESULTS)/5_3_clock_balance.odb

$(TOP_STAMPS)/eco: $(TOP_STAMPS)/balance FORCE
	$(call stamp,$< $(TOP_ECO_SCRIPT) $(ECO_SCRIPT),$(TOP_ECO_SETTINGS) $(ECO_MODES))

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_STAMPS)/eco | $(SLICE_RESULTS)/5_route.odb
	rm -f $(SLICE_RESULTS)/5_4_eco* $(SLICE_REPORTS)/5_4_eco*
	$(call eco_round,$(SLICE_ORFS),5_route.odb,5_4_eco.odb,$(SLICE_ECO_SETTINGS),$(ECO_SCRIPT))
	@sed -n '/^before/,/^max slew/p;/^the ECO/,$$p' $(SLICE_REPORTS)/5_4_eco.rpt

# The balance swaps masters only, so the extraction of its input serves
# its output as well.
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco | $(TOP_RESULTS)/5_3_clock_balance.odb
	rm -f $(TOP_RESULTS)/5_4_eco* $(TOP_REPORTS)/5_4_eco*
	cp $(TOP_RESULTS)/5_3_clock_balance_input.spef $(TOP_RESULTS)/5_4_eco_input.spef
	$(call eco_round,$(TOP_ORFS),5_3_clock_balance.odb,5_4_eco.odb,$(TOP_ECO_SETTINGS),$(TOP_ECO_SCRIPT),$(TOP_ECO_CORES))
	@sed -n '/^before/,/^max slew/p;/^the ECO/,$$p' $(TOP_REPORTS)/5_4_eco.rpt

slice-eco: $(SLICE_RESULTS)/5_4_eco.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
