module dds_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        move_trigger,
  output logic        move_busy,

  output logic [63:0] link0_data,
  output logic        link0_valid,
  output logic        link0_last,
  input  logic        link0_ready,
  output logic [63:0] link1_data,
  output logic        link1_valid,
  output logic        link1_last,
  input  logic        link1_ready,

  input  logic        test_clk,
  input  logic        test_trst_n,
  input  logic        test_tms,
  input  logic        test_tdi,
  output logic        test_tdo,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic        rst_n;
  logic [6:0]  frame_cycle;
  logic        frame_start;
  logic        sequencer_busy;
  logic        trigger_accepted;
  logic        trigger_ignored;
  logic [7:0]  move_cmd;
  logic [7:0]  step_mask;
  logic        power_clamp;
  logic        power_group_reset;
  logic        clamp_open;
  logic [7:0]  slice_accessible;
  logic        link_overflow;
  logic        link0_valid_q;
  logic        link1_valid_q;

  logic        bridge_up;
  logic        fabric_request_push;
  logic [51:0] fabric_request_data;
  logic        fabric_response_valid;
  logic [32:0] fabric_response_data;
  logic        fabric_response_pop;
  logic        core_up;
  logic        core_hold;
  logic        core_request_valid;
  logic [51:0] core_request_data;
  logic        core_request_pop;
  logic        core_response_push;
  logic [32:0] core_response_data;

  logic        register_valid;
  logic        register_write;
  logic [9:0]  register_offset;
  logic [7:0]  register_wdata;
  logic        register_error;
  logic [31:0] register_rdata;

  logic [7:0]  issue_valid;
  logic        issue_write;
  logic [13:0] issue_addr;
  logic [31:0] issue_wdata;
  logic        issue_all_lanes;
  logic [7:0]  return_valid;
  logic        return_error;
  logic [31:0] return_rdata;

  logic        mbist_request;
  logic        bist_sel;
  logic [7:0]  bist_start;
  logic        mbist_done;
  logic [7:0]  mbist_fail;

  logic [7:0]  slice_rst_n;
  logic        slice_frame_start;
  logic [7:0]  slice_move_cmd;
  logic        slice_bist_sel;
  logic [7:0]  slice_bist_start;
  logic [7:0]  cfg_req_valid;
  logic        cfg_req_write;
  logic [13:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_req_all_lanes;

  logic [7:0]  raw_rsp_valid;
  logic [7:0]  raw_rsp_error;
  logic [31:0] raw_rsp_rdata [8];
  logic [31:0] raw_sample_data [8];
  logic [7:0]  raw_bist_done;
  logic [7:0]  raw_bist_fail;
  logic [1:0]  raw_scan_out [8];
  logic [7:0]  slice_rsp_valid;
  logic [7:0]  slice_rsp_error;
  logic [31:0] slice_rsp_rdata [8];
  logic [31:0] slice_sample_data [8];
  logic [7:0]  slice_bist_done;
  logic [7:0]  slice_bist_fail;
  logic [1:0]  slice_scan_out [8];
  logic [7:0]  slice_sample_valid;

  logic [6:0]  sample_valid_unused;
  logic [9:0]  inputs_unused;

  // burst and protection are ignored, only slice 1 gives the strobe, and
  // the flow stitches the top scan chains
  assign sample_valid_unused = {slice_sample_valid[7:2], slice_sample_valid[0]};
  assign inputs_unused = {ahb_hburst, ahb_hprot, scan_in[18:16]};

  // core reset
  dds_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .rst_sync_n(rst_n)
  );

  // host port
  dds_ahb_slave u_ahb_slave (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .bridge_up(bridge_up),
    .request_push(fabric_request_push),
    .request_data(fabric_request_data),
    .response_valid(fabric_response_valid),
    .response_data(fabric_response_data),
    .response_pop(fabric_response_pop)
  );

  dds_host_bridge u_host_bridge (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .fabric_up(bridge_up),
    .fabric_request_push(fabric_request_push),
    .fabric_request_data(fabric_request_data),
    .fabric_response_valid(fabric_response_valid),
    .fabric_response_data(fabric_response_data),
    .fabric_response_pop(fabric_response_pop),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .core_hold(core_hold),
    .core_up(core_up),
    .core_request_valid(core_request_valid),
    .core_request_data(core_request_data),
    .core_request_pop(core_request_pop),
    .core_response_push(core_response_push),
    .core_response_data(core_response_data)
  );

  assign slice_accessible = {{4{~power_clamp & ~power_group_reset}}, 4'hF};

  dds_host_executor u_host_executor (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .core_up(core_up),
    .core_hold(core_hold),
    .request_valid(core_request_valid),
    .request_data(core_request_data),
    .request_pop(core_request_pop),
    .response_push(core_response_push),
    .response_data(core_response_data),
    .register_valid(register_valid),
    .register_write(register_write),
    .register_offset(register_offset),
    .register_wdata(register_wdata),
    .register_error(register_error),
    .register_rdata(register_rdata),
    .slice_accessible(slice_accessible),
    .bist_sel(bist_sel),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_addr(issue_addr),
    .issue_wdata(issue_wdata),
    .issue_all_lanes(issue_all_lanes),
    .return_valid(return_valid),
    .return_error(return_error),
    .return_rdata(return_rdata)
  );

  dds_regs u_regs (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .access_valid(register_valid),
    .access_write(register_write),
    .access_offset(register_offset),
    .access_wdata(register_wdata),
    .access_error(register_error),
    .access_rdata(register_rdata),
    .move_busy(sequencer_busy),
    .trigger_accepted(trigger_accepted),
    .trigger_ignored(trigger_ignored),
    .link_overflow(link_overflow),
    .bist_sel(bist_sel),
    .power_clamp(power_clamp),
    .power_group_reset(power_group_reset),
    .step_mask(step_mask)
  );

  // frames and moves
  dds_frame_timer u_frame_timer (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .frame_cycle(frame_cycle),
    .frame_start(frame_start)
  );

  dds_move_sequencer u_move_sequencer (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .move_trigger(move_trigger),
    .frame_cycle(frame_cycle),
    .step_mask(step_mask),
    .busy(sequencer_busy),
    .trigger_accepted(trigger_accepted),
    .trigger_ignored(trigger_ignored),
    .move_cmd(move_cmd)
  );

  // move_busy is high from the moment core_rst_n falls, before the
  // synchronizer takes the core into reset
  assign move_busy = sequencer_busy | ~rst_n | ~core_rst_n;

  // test access and memory bist
  dds_tap u_tap (
    .test_clk(test_clk),
    .test_trst_n(test_trst_n),
    .test_tms(test_tms),
    .test_tdi(test_tdi),
    .test_tdo(test_tdo),
    .mbist_request(mbist_request),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  dds_mbist_ctrl u_mbist_ctrl (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .request_async(mbist_request),
    .slice_accessible(slice_accessible),
    .slice_done(slice_bist_done),
    .slice_fail(slice_bist_fail),
    .bist_sel(bist_sel),
    .bist_start(bist_start),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  // distribution to the slices
  dds_control_bus u_control_bus (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .power_group_reset(power_group_reset),
    .frame_start(frame_start),
    .move_cmd(move_cmd),
    .bist_sel(bist_sel),
    .bist_start(bist_start),
    .slice_rst_n(slice_rst_n),
    .slice_frame_start(slice_frame_start),
    .slice_move_cmd(slice_move_cmd),
    .slice_bist_sel(slice_bist_sel),
    .slice_bist_start(slice_bist_start)
  );

  dds_cfg_bus u_cfg_bus (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_addr(issue_addr),
    .issue_wdata(issue_wdata),
    .issue_all_lanes(issue_all_lanes),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(slice_rsp_valid),
    .cfg_rsp_error(slice_rsp_error),
    .cfg_rsp_rdata(slice_rsp_rdata),
    .return_valid(return_valid),
    .return_error(return_error),
    .return_rdata(return_rdata)
  );

  // slices
  dds_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[0]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[0]),
    .cfg_req_valid(cfg_req_valid[0]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[0]),
    .cfg_rsp_error(raw_rsp_error[0]),
    .cfg_rsp_rdata(raw_rsp_rdata[0]),
    .sample_valid(slice_sample_valid[0]),
    .sample_data(raw_sample_data[0]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[0]),
    .bist_done(raw_bist_done[0]),
    .bist_fail(raw_bist_fail[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(raw_scan_out[0])
  );

  dds_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[1]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[1]),
    .cfg_req_valid(cfg_req_valid[1]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[1]),
    .cfg_rsp_error(raw_rsp_error[1]),
    .cfg_rsp_rdata(raw_rsp_rdata[1]),
    .sample_valid(slice_sample_valid[1]),
    .sample_data(raw_sample_data[1]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[1]),
    .bist_done(raw_bist_done[1]),
    .bist_fail(raw_bist_fail[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(raw_scan_out[1])
  );

  dds_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[2]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[2]),
    .cfg_req_valid(cfg_req_valid[2]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[2]),
    .cfg_rsp_error(raw_rsp_error[2]),
    .cfg_rsp_rdata(raw_rsp_rdata[2]),
    .sample_valid(slice_sample_valid[2]),
    .sample_data(raw_sample_data[2]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[2]),
    .bist_done(raw_bist_done[2]),
    .bist_fail(raw_bist_fail[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(raw_scan_out[2])
  );

  dds_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[3]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[3]),
    .cfg_req_valid(cfg_req_valid[3]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[3]),
    .cfg_rsp_error(raw_rsp_error[3]),
    .cfg_rsp_rdata(raw_rsp_rdata[3]),
    .sample_valid(slice_sample_valid[3]),
    .sample_data(raw_sample_data[3]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[3]),
    .bist_done(raw_bist_done[3]),
    .bist_fail(raw_bist_fail[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(raw_scan_out[3])
  );

  dds_slice u_slice4 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[4]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[4]),
    .cfg_req_valid(cfg_req_valid[4]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[4]),
    .cfg_rsp_error(raw_rsp_error[4]),
    .cfg_rsp_rdata(raw_rsp_rdata[4]),
    .sample_valid(slice_sample_valid[4]),
    .sample_data(raw_sample_data[4]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[4]),
    .bist_done(raw_bist_done[4]),
    .bist_fail(raw_bist_fail[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(raw_scan_out[4])
  );

  dds_slice u_slice5 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[5]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[5]),
    .cfg_req_valid(cfg_req_valid[5]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[5]),
    .cfg_rsp_error(raw_rsp_error[5]),
    .cfg_rsp_rdata(raw_rsp_rdata[5]),
    .sample_valid(slice_sample_valid[5]),
    .sample_data(raw_sample_data[5]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[5]),
    .bist_done(raw_bist_done[5]),
    .bist_fail(raw_bist_fail[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(raw_scan_out[5])
  );

  dds_slice u_slice6 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[6]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[6]),
    .cfg_req_valid(cfg_req_valid[6]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[6]),
    .cfg_rsp_error(raw_rsp_error[6]),
    .cfg_rsp_rdata(raw_rsp_rdata[6]),
    .sample_valid(slice_sample_valid[6]),
    .sample_data(raw_sample_data[6]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[6]),
    .bist_done(raw_bist_done[6]),
    .bist_fail(raw_bist_fail[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(raw_scan_out[6])
  );

  dds_slice u_slice7 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[7]),
    .frame_start(slice_frame_start),
    .move_cmd(slice_move_cmd[7]),
    .cfg_req_valid(cfg_req_valid[7]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(raw_rsp_valid[7]),
    .cfg_rsp_error(raw_rsp_error[7]),
    .cfg_rsp_rdata(raw_rsp_rdata[7]),
    .sample_valid(slice_sample_valid[7]),
    .sample_data(raw_sample_data[7]),
    .bist_sel(slice_bist_sel),
    .bist_start(slice_bist_start[7]),
    .bist_done(raw_bist_done[7]),
    .bist_fail(raw_bist_fail[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(raw_scan_out[7])
  );

  // clamps on the switched slices, open in scan
  assign clamp_open = ~power_clamp | scan_mode;

  for (genvar s = 0; s < 4; s++) begin : g_always_on
    assign slice_rsp_valid[s] = raw_rsp_valid[s];
    assign slice_rsp_error[s] = raw_rsp_error[s];
    assign slice_rsp_rdata[s] = raw_rsp_rdata[s];
    assign slice_sample_data[s] = raw_sample_data[s];
    assign slice_bist_done[s] = raw_bist_done[s];
    assign slice_bist_fail[s] = raw_bist_fail[s];
    assign slice_scan_out[s] = raw_scan_out[s];
  end

  for (genvar s = 4; s < 8; s++) begin : g_switched
    dds_clamp #(
      .WIDTH(70)
    ) u_clamp (
      .enable(clamp_open),
      .data_in({raw_rsp_valid[s], raw_rsp_error[s], raw_rsp_rdata[s], raw_sample_data[s], raw_bist_done[s], raw_bist_fail[s], raw_scan_out[s]}),
      .data_out({slice_rsp_valid[s], slice_rsp_error[s], slice_rsp_rdata[s], slice_sample_data[s], slice_bist_done[s], slice_bist_fail[s], slice_scan_out[s]})
    );
  end

  // scan
  // the last flop of a slice chain has no reset and comes back unknown
  // with VDD_SW, so the chain outputs are held low outside scan
  for (genvar s = 0; s < 8; s++) begin : g_scan
    assign scan_out[2*s+1:2*s] = slice_scan_out[s] & {2{scan_mode}};
  end

  assign scan_out[18:16] = 3'd0;

  // sample links, with the strobe from slice 1, which is always on
  dds_formatter u_formatter (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .sample_strobe(slice_sample_valid[1]),
    .sample_data(slice_sample_data),
    .link0_data(link0_data),
    .link0_valid(link0_valid_q),
    .link0_last(link0_last),
    .link0_ready(link0_ready),
    .link1_data(link1_data),
    .link1_valid(link1_valid_q),
    .link1_last(link1_last),
    .link1_ready(link1_ready),
    .overflow(link_overflow)
  );

  assign link0_valid = link0_valid_q & core_rst_n;
  assign link1_valid = link1_valid_q & core_rst_n;

endmodule
