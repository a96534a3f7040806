{
  "top": "dds_slice",
  "files": [
    "rtl/lib/dds_clock_gate.sv",
    "rtl/slice/dds_booth_rows.sv",
    "rtl/slice/dds_carry_save_tree.sv",
    "rtl/slice/dds_state_mem.sv",
    "rtl/slice/dds_table_mem.sv",
    "rtl/slice/dds_bist_march.sv",
    "rtl/slice/dds_slice_bist.sv",
    "rtl/slice/dds_slice_cfg.sv",
    "rtl/slice/dds_lane.sv",
    "rtl/slice/dds_combiner.sv",
    "rtl/slice/dds_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dds_slice_tb",
    "files": [
      "tb/dds_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=octants",
      "+test=move48",
      "+test=cutoff",
      "+test=rw_live",
      "+test=table",
      "+test=bist",
      "+test=bist_fault +sram_fault=table_mem",
      "+test=bist_fault +sram_clear_coupling=lanes[1].state_mem",
      "+test=bist_fault +sram_set_coupling=lanes[0].table_mem",
      "+test=reset",
      "+test=ramp"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dds_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dds_slice/config.mk",
    "sdc": [
      "constraints/dds_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
