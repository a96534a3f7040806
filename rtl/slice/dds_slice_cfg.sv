module dds_slice_cfg #(
  parameter int LANES = 2
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               frame_start,
  input  logic               move_cmd,
  input  logic               bist_sel,

  input  logic               cfg_req_valid,
  input  logic               cfg_req_write,
  input  logic [15:2]        cfg_req_addr,
  input  logic [31:0]        cfg_req_wdata,
  input  logic               cfg_req_all_lanes,
  output logic               cfg_rsp_valid,
  output logic               cfg_rsp_error,
  output logic [31:0]        cfg_rsp_rdata,

  output logic [6:0]         frame_cycle,
  output logic               sampling,
  output logic [LANES-1:0]   run_next,
  output logic               move_next,
  output logic [3:0]         shift,

  output logic [LANES-1:0]   host_state_go,
  output logic [LANES-1:0]   host_table_go,
  output logic               host_write,
  output logic               host_staged,
  output logic [4:0]         host_tone,
  output logic [1:0]         host_word,
  output logic [7:0]         host_entry,
  output logic               host_half,
  output logic [31:0]        host_wdata,
  input  logic [LANES*32-1:0] host_state_rdata,
  input  logic [LANES*32-1:0] host_table_rdata
);

  localparam int TONES = 24;

  // frame counter
  // samples leave from frame 1 on, since frame 0 has no frame before it
  logic frame_end;
  logic started;

  assign frame_end = frame_start || frame_cycle == 7'd95;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      frame_cycle <= '0;
      started <= 1'b0;
      sampling <= 1'b0;
    end else begin
      frame_cycle <= frame_end ? 7'd0 : frame_cycle + 7'd1;
      if (frame_start)
        started <= 1'b1;
      if (frame_end && started)
        sampling <= 1'b1;
    end

  // lane run flags, sampled in frame cycle 88
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] run_now;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      run_next <= '0;
      run_now <= '0;
    end else begin
      if (frame_cycle == 7'd88)
        run_next <= started ? lane_enable : '0;
      if (frame_end)
        run_now <= run_next;
    end

  // moves
  logic move_request;
  logic move_frame;
  logic move_hold;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      move_request <= 1'b0;
      move_next <= 1'b0;
      move_frame <= 1'b0;
    end else if (frame_end) begin
      move_request <= move_request || move_cmd;
      move_next <= 1'b0;
      move_frame <= move_next;
    end else if (frame_cycle == 7'd84) begin
      move_request <= 1'b0;
      move_next <= move_request || move_cmd;
    end else if (move_cmd) begin
      move_request <= 1'b1;
    end

  // the hold starts with the registered move_cmd and ends with the move
  // frame, whose last write-back falls in slot 0 of the next frame, before
  // the first host slot
  assign move_hold = move_request || move_next || move_frame;

  // request queue
  logic        request_pending;
  logic        request_write;
  logic [15:2] request_address;
  logic        request_all_lanes;
  logic        request_issued;
  logic [1:0]  request_wait;

  always_ff @(posedge core_clk)
    if (cfg_req_valid && !request_pending) begin
      request_write <= cfg_req_write;
      request_address <= cfg_req_addr;
      host_wdata <= cfg_req_wdata;
      request_all_lanes <= cfg_req_all_lanes && cfg_req_write;
    end

  // decode
  logic [1:0]       region;
  logic [1:0]       lane;
  logic             lane_exists;
  logic [LANES-1:0] targets;
  logic             is_control;
  logic             is_info;
  logic             is_state;
  logic             is_table;
  logic             refused;
  logic             respond_now;
  logic             targets_stopped;
  logic             state_slot;
  logic             issue;

  assign region = request_address[15:14];
  assign lane = region - 2'd1;
  assign lane_exists = region != 2'd0 && 32'(lane) < LANES;
  assign targets = request_all_lanes ? {LANES{1'b1}} : LANES'(1) << lane;
  assign is_control = region == 2'd0 && request_address[13:2] == 12'd0;
  assign is_info = region == 2'd0 && request_address[13:2] == 12'd1;
  assign is_state = lane_exists && !request_address[13] && request_address[12:10] == 3'd0 && 32'(request_address[8:4]) < TONES;
  assign is_table = lane_exists && request_address[13] && request_address[12:11] == 2'd0;

  assign host_staged = request_address[9];
  assign host_tone = request_address[8:4];
  assign host_word = request_address[3:2];
  assign host_entry = request_address[10:3];
  assign host_half = request_address[2];
  assign host_write = request_write;

  // refusals and table wait
  assign refused = !(is_control || is_info || is_state || is_table) ||
                   (is_table && (targets & lane_enable) != '0) ||
                   (lane_exists && bist_sel);
  assign targets_stopped = (targets & (run_now | run_next)) == '0;

  // state accesses use the SRAM in slots 2 and 3, two cycles after issue
  assign state_slot = frame_cycle[1] == 1'b0;

  assign respond_now = request_pending && !request_issued && (refused || is_control || is_info);
  assign issue = request_pending && !request_issued && !refused &&
                 ((is_state && state_slot && !move_hold) || (is_table && targets_stopped));

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      request_pending <= 1'b0;
      request_issued <= 1'b0;
      request_wait <= '0;
      host_state_go <= '0;
      host_table_go <= '0;
    end else begin
      host_state_go <= issue && is_state ? targets : '0;
      host_table_go <= issue && is_table ? targets : '0;
      if (issue) begin
        request_issued <= 1'b1;
        request_wait <= 2'd3;
      end else if (request_issued && request_wait != 2'd0) begin
        request_wait <= request_wait - 2'd1;
      end
      if (respond_now || (request_issued && request_wait == 2'd0)) begin
        request_pending <= 1'b0;
        request_issued <= 1'b0;
      end else if (cfg_req_valid) begin
        request_pending <= 1'b1;
      end
    end

  // SLICE_CTRL
  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      lane_enable <= '0;
      shift <= '0;
    end else if (respond_now && !refused && is_control && request_write) begin
      lane_enable <= host_wdata[LANES-1:0];
      shift <= host_wdata[11:8];
    end

  // response, four cycles after an issue
  logic        respond_memory;
  logic [31:0] read_word;

  assign respond_memory = request_issued && request_wait == 2'd0;

  always_comb begin
    read_word = '0;
    if (is_control)
      read_word = {20'd0, shift, 8'(lane_enable)};
    else if (is_info)
      read_word = {16'd0, 8'(TONES), 4'd0, 4'(LANES)};
    else
      for (int index = 0; index < LANES; index++)
        if (32'(lane) == index)
          read_word = is_table ? host_table_rdata[32*index +: 32] : host_state_rdata[32*index +: 32];
  end

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= respond_now || respond_memory;
      cfg_rsp_error <= respond_now && refused;
      cfg_rsp_rdata <= (respond_now && !refused) || respond_memory ? (request_write ? '0 : read_word) : '0;
    end

endmodule
