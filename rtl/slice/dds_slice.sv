module dds_slice #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        frame_start,
  input  logic        move_cmd,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [15:2] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  input  logic        cfg_req_all_lanes,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [31:0] cfg_rsp_rdata,

  output logic        sample_valid,
  output logic [31:0] sample_data,

  input  logic        bist_sel,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // scan insertion connects these and drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int SUM_WIDTH = 21;

  assign scan_out = '0;

  // configuration and frame control
  logic [6:0]         frame_cycle;
  logic               sampling;
  logic [LANES-1:0]   run_next;
  logic               move_next;
  logic [3:0]         shift;
  logic [LANES-1:0]   host_state_go;
  logic [LANES-1:0]   host_table_go;
  logic               host_write;
  logic               host_staged;
  logic [4:0]         host_tone;
  logic [1:0]         host_word;
  logic [7:0]         host_entry;
  logic               host_half;
  logic [31:0]        host_wdata;
  logic [LANES*32-1:0] host_state_rdata;
  logic [LANES*32-1:0] host_table_rdata;

  dds_slice_cfg #(
    .LANES(LANES)
  ) cfg (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .frame_start(frame_start),
    .move_cmd(move_cmd),
    .bist_sel(bist_sel),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_error(cfg_rsp_error),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .frame_cycle(frame_cycle),
    .sampling(sampling),
    .run_next(run_next),
    .move_next(move_next),
    .shift(shift),
    .host_state_go(host_state_go),
    .host_table_go(host_table_go),
    .host_write(host_write),
    .host_staged(host_staged),
    .host_tone(host_tone),
    .host_word(host_word),
    .host_entry(host_entry),
    .host_half(host_half),
    .host_wdata(host_wdata),
    .host_state_rdata(host_state_rdata),
    .host_table_rdata(host_table_rdata)
  );

  // memory BIST
  logic                 bist_regfile_read_en;
  logic                 bist_regfile_write_en;
  logic [5:0]           bist_regfile_address;
  logic                 bist_regfile_data;
  logic                 bist_ram_enable;
  logic                 bist_ram_write;
  logic [7:0]           bist_ram_address;
  logic                 bist_ram_data;
  logic [LANES*128-1:0] state_read_data;
  logic [LANES*64-1:0]  table_read_data;

  dds_slice_bist #(
    .LANES(LANES)
  ) bist (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bist_sel(bist_sel),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .regfile_read_en(bist_regfile_read_en),
    .regfile_write_en(bist_regfile_write_en),
    .regfile_address(bist_regfile_address),
    .regfile_data(bist_regfile_data),
    .ram_enable(bist_ram_enable),
    .ram_write(bist_ram_write),
    .ram_address(bist_ram_address),
    .ram_data(bist_ram_data),
    .state_read_data(state_read_data),
    .table_read_data(table_read_data)
  );

  // lanes
  logic [1:0]               sum_slot;
  logic [LANES-1:0]         sum_valid;
  logic [LANES*SUM_WIDTH-1:0] sum_i;
  logic [LANES*SUM_WIDTH-1:0] sum_q;

  for (genvar index = 0; index < LANES; index++) begin : lanes
    logic         state_read_en;
    logic [5:0]   state_read_address;
    logic         state_capture_phase;
    logic         state_capture_rest;
    logic         state_write_a_en;
    logic         state_write_b_en;
    logic [5:0]   state_write_address;
    logic [63:0]  state_write_a_data;
    logic [63:0]  state_write_a_mask;
    logic [63:0]  state_write_b_data;
    logic [63:0]  state_write_b_mask;
    logic         table_enable;
    logic         table_write;
    logic [7:0]   table_address;
    logic [63:0]  table_write_data;

    dds_lane #(
      .SUM_WIDTH(SUM_WIDTH)
    ) lane (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .frame_start(frame_start),
      .run_next(run_next[index]),
      .move_next(move_next),
      .host_state_go(host_state_go[index]),
      .host_table_go(host_table_go[index]),
      .host_write(host_write),
      .host_staged(host_staged),
      .host_tone(host_tone),
      .host_word(host_word),
      .host_entry(host_entry),
      .host_half(host_half),
      .host_wdata(host_wdata),
      .host_state_rdata(host_state_rdata[32*index +: 32]),
      .host_table_rdata(host_table_rdata[32*index +: 32]),
      .state_read_en(state_read_en),
      .state_read_address(state_read_address),
      .state_capture_phase(state_capture_phase),
      .state_capture_rest(state_capture_rest),
      .state_read_data(state_read_data[128*index +: 128]),
      .state_write_a_en(state_write_a_en),
      .state_write_b_en(state_write_b_en),
      .state_write_address(state_write_address),
      .state_write_a_data(state_write_a_data),
      .state_write_a_mask(state_write_a_mask),
      .state_write_b_data(state_write_b_data),
      .state_write_b_mask(state_write_b_mask),
      .table_enable(table_enable),
      .table_write(table_write),
      .table_address(table_address),
      .table_write_data(table_write_data),
      .table_read_data(table_read_data[64*index +: 64]),
      .sum_slot(sum_slot),
      .sum_i(sum_i[SUM_WIDTH*index +: SUM_WIDTH]),
      .sum_q(sum_q[SUM_WIDTH*index +: SUM_WIDTH]),
      .sum_valid(sum_valid[index])
    );

    dds_state_mem state_mem (
      .core_clk(core_clk),
      .scan_en(scan_en),
      .bist_sel(bist_sel),
      .read_en(state_read_en),
      .read_address(state_read_address),
      .capture_phase(state_capture_phase),
      .capture_rest(state_capture_rest),
      .write_a_en(state_write_a_en),
      .write_b_en(state_write_b_en),
      .write_address(state_write_address),
      .write_a_data(state_write_a_data),
      .write_a_mask(state_write_a_mask),
      .write_b_data(state_write_b_data),
      .write_b_mask(state_write_b_mask),
      .bist_read_en(bist_regfile_read_en),
      .bist_write_en(bist_regfile_write_en),
      .bist_address(bist_regfile_address),
      .bist_data(bist_regfile_data),
      .read_data(state_read_data[128*index +: 128])
    );

    dds_table_mem table_mem (
      .core_clk(core_clk),
      .scan_en(scan_en),
      .bist_sel(bist_sel),
      .enable(table_enable),
      .write(table_write),
      .address(table_address),
      .write_data(table_write_data),
      .bist_enable(bist_ram_enable),
      .bist_write(bist_ram_write),
      .bist_address(bist_ram_address),
      .bist_data(bist_ram_data),
      .read_data(table_read_data[64*index +: 64])
    );
  end

  // sum and output
  dds_combiner #(
    .LANES(LANES),
    .SUM_WIDTH(SUM_WIDTH)
  ) combiner (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .frame_cycle(frame_cycle),
    .sampling(sampling),
    .shift(shift),
    .sum_slot(sum_slot),
    .sum_valid(sum_valid),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sample_valid(sample_valid),
    .sample_data(sample_data)
  );

endmodule
