module dds_cfg_bus (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [7:0]  issue_valid,
  input  logic        issue_write,
  input  logic [13:0] issue_addr,
  input  logic [31:0] issue_wdata,
  input  logic        issue_all_lanes,

  output logic [7:0]  cfg_req_valid,
  output logic        cfg_req_write,
  output logic [13:0] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  output logic        cfg_req_all_lanes,

  input  logic [7:0]  cfg_rsp_valid,
  input  logic [7:0]  cfg_rsp_error,
  input  logic [31:0] cfg_rsp_rdata [8],

  output logic [7:0]  return_valid,
  output logic        return_error,
  output logic [31:0] return_rdata
);

  logic [7:0]  stage_valid;
  logic        stage_write;
  logic [13:0] stage_addr;
  logic [31:0] stage_wdata;
  logic        stage_all_lanes;
  logic [7:0]  slice_valid;
  logic [7:0]  slice_error;
  logic [31:0] slice_rdata [8];
  logic [7:0]  group_valid;
  logic [1:0]  group_error;
  logic [31:0] group_rdata [2];

  // requests, two stages to every slice
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 8'd0;
      cfg_req_valid <= 8'd0;
    end else begin
      stage_valid <= issue_valid;
      cfg_req_valid <= stage_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_write <= issue_write;
    stage_addr <= issue_addr;
    stage_wdata <= issue_wdata;
    stage_all_lanes <= issue_all_lanes;
    cfg_req_write <= stage_write;
    cfg_req_addr <= stage_addr;
    cfg_req_wdata <= stage_wdata;
    cfg_req_all_lanes <= stage_all_lanes;
  end

  // responses, a stage beside each slice, an or over each channel, then
  // the last or. the lower channel serves slices 0, 1, 2 and 4 and the
  // upper one 3, 5, 6 and 7. read data is 0 unless its valid is high, so
  // plain ors merge it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_valid <= 8'd0;
      slice_error <= 8'd0;
      group_valid <= 8'd0;
      group_error <= 2'd0;
      return_valid <= 8'd0;
      return_error <= 1'b0;
    end else begin
      slice_valid <= cfg_rsp_valid;
      slice_error <= cfg_rsp_valid & cfg_rsp_error;
      group_valid <= slice_valid;
      group_error[0] <= slice_error[0] | slice_error[1] | slice_error[2] | slice_error[4];
      group_error[1] <= slice_error[3] | slice_error[5] | slice_error[6] | slice_error[7];
      return_valid <= group_valid;
      return_error <= group_error[0] | group_error[1];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_rdata[s] <= cfg_rsp_rdata[s];
    end
    group_rdata[0] <= slice_rdata[0] | slice_rdata[1] | slice_rdata[2] | slice_rdata[4];
    group_rdata[1] <= slice_rdata[3] | slice_rdata[5] | slice_rdata[6] | slice_rdata[7];
    return_rdata <= group_rdata[0] | group_rdata[1];
  end

endmodule
