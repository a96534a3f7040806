# memory BIST on the final netlists
# the faults sit in slices 0, 1, 2, 4, 6 and 7, one to a slice, so the
# expected fail mask is d7 and slices 3 and 5 must pass
MBIST_FAULTS = --fault 'stuck=u_slice1.lanes[0].state_mem/regfile_a' \
  --fault 'stuck=u_slice7.lanes[1].table_mem/ram' \
  --fault 'clear=u_slice4.lanes[0].table_mem/ram' \
  --fault 'clear=u_slice2.lanes[1].state_mem/regfile_b' \
  --fault 'set=u_slice0.lanes[0].table_mem/ram'
MBIST_SET_FAULT = set=u_slice6.lanes[1].state_mem/regfile_a
MBIST_SIM = $(PYTHON) scripts/mbist_sim.py --bench tests/netlist/mbist_sim_tb.sv --tap-driver tb/top/tap_driver.sv \
  --models $(NETSIM_MODELS) --timeout $(NETSIM_TIMEOUT)

.PHONY: mbist-sim mbist-sim-test

mbist-sim mbist-sim-test: NETSIM_SLICE_DB = $(SLICE_RESULTS)/6_final.odb
mbist-sim mbist-sim-test: NETSIM_TOP_DB = $(TOP_RESULTS)/6_final.odb

mbist-sim: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/mbist)
	$(MBIST_SIM) --top-netlist $(NETSIM)/mbist/dds_top.v --slice-netlist $(NETSIM)/mbist/dds_slice.v \
	  --work $(NETSIM)/mbist --clean $(MBIST_FAULTS) --fault '$(MBIST_SET_FAULT)' | tee $(NETSIM)/mbist/result.txt

# the set coupling of slice 6 left out of the expectation must fail there
mbist-sim-test: $(NETSIM_MODELS)
	$(call netsim_netlists,$(NETSIM)/mbist_test)
	! $(MBIST_SIM) --top-netlist $(NETSIM)/mbist_test/dds_top.v --slice-netlist $(NETSIM)/mbist_test/dds_slice.v \
	  --work $(NETSIM)/mbist_test $(MBIST_FAULTS) --unexpected '$(MBIST_SET_FAULT)' | tee $(NETSIM)/mbist_test/result.txt
	grep -q '^FAIL: fail mask d7, expected 97$$' $(NETSIM)/mbist_test/result.txt
	test $$(grep -c '^FAIL: slice ' $(NETSIM)/mbist_test/result.txt) -eq 1
	grep -q '^FAIL: slice 6 bist_fail 1, expected 0' $(NETSIM)/mbist_test/result.txt
	grep -q '^mbist sim: faults: FAIL: the bench did not pass' $(NETSIM)/mbist_test/result.txt
