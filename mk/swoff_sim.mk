# final netlists of the whole chip with VDD_SW switched off and on again,
# once with the switched state unknown at power-up and once random
SWOFF_SIM = $(PYTHON) scripts/swoff_sim.py --bench tests/netlist/swoff_sim_tb.sv \
  --models $(NETSIM_MODELS) --timeout $(NETSIM_TIMEOUT)

.PHONY: swoff-sim swoff-sim-test

swoff-sim: NETSIM_SLICE_DB = $(SLICE_RESULTS)/6_final.odb
swoff-sim: NETSIM_TOP_DB = $(TOP_RESULTS)/6_final.odb
swoff-sim: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/swoff)
	$(SWOFF_SIM) --top-netlist $(NETSIM)/swoff/dds_top.v --slice-netlist $(NETSIM)/swoff/dds_slice.v \
	  --work $(NETSIM)/swoff | tee $(NETSIM)/swoff/result.txt

# sample_data[31] of slice 5 left unclamped must fail on channel 5 and on
# the formatter's channel register, which takes the unknown while VDD_SW is off
swoff-sim-test: NETSIM_SLICE_DB = $(SLICE_RESULTS)/6_final.odb
swoff-sim-test: NETSIM_TOP_DB = $(TOP_RESULTS)/6_final.odb
swoff-sim-test: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/swoff_test)
	! $(SWOFF_SIM) --top-netlist $(NETSIM)/swoff_test/dds_top.v --slice-netlist $(NETSIM)/swoff_test/dds_slice.v \
	  --work $(NETSIM)/swoff_test --power-up unknown --open-clamp 5:35 | tee $(NETSIM)/swoff_test/result.txt
	grep -q '^swoff sim: clamp bit 35 of slice 5 left open' $(NETSIM)/swoff_test/result.txt
	grep -q '^FAIL: channel 5 period [0-9]* .*(clamped)' $(NETSIM)/swoff_test/result.txt
	grep -q '^FAIL: always-on state u_formatter\.' $(NETSIM)/swoff_test/result.txt
	grep -q '^swoff sim: FAIL (unknown power-up)' $(NETSIM)/swoff_test/result.txt
