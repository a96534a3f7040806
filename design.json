{
  "top": "dds_top",
  "files": [
    "rtl/lib/dds_sync.sv",
    "rtl/lib/dds_reset_sync.sv",
    "rtl/lib/dds_clamp.sv",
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
    "rtl/slice/dds_slice.sv",
    "rtl/top/dds_tap_flop.sv",
    "rtl/top/dds_bridge_fifo.sv",
    "rtl/top/dds_host_bridge.sv",
    "rtl/top/dds_ahb_slave.sv",
    "rtl/top/dds_host_executor.sv",
    "rtl/top/dds_regs.sv",
    "rtl/top/dds_frame_timer.sv",
    "rtl/top/dds_move_sequencer.sv",
    "rtl/top/dds_control_bus.sv",
    "rtl/top/dds_cfg_bus.sv",
    "rtl/top/dds_link_fifo.sv",
    "rtl/top/dds_formatter.sv",
    "rtl/top/dds_mbist_ctrl.sv",
    "rtl/top/dds_tap.sv",
    "rtl/top/dds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "test_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": true},
    {"port": "test_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dds_top_tb",
    "files": ["tb/top/link_receiver.sv", "tb/top/tap_driver.sv", "tb/dds_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=octants",
      "+test=move48",
      "+test=cutoff",
      "+test=rw_live",
      "+test=clamp",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_all",
      "+test=backpressure +sram_set_coupling=u_slice6.lanes[0].table_mem",
      "+test=access",
      "+test=mbist +sram_fault=u_slice2.lanes[1].table_mem +sram_clear_coupling=u_slice6.lanes[1].state_mem +sram_set_coupling=u_slice4.lanes[0].table_mem"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dds_model.py",
  "macros": ["dds_slice", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dds_top/config.mk", "sdc": ["constraints/dds_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
