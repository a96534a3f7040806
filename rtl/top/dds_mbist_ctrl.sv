module dds_mbist_ctrl (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       request_async,
  input  logic [7:0] slice_accessible,
  input  logic [7:0] slice_done,
  input  logic [7:0] slice_fail,

  output logic       bist_sel,
  output logic [7:0] bist_start,
  output logic       done,
  output logic [7:0] fail
);

  // a slice drops bist_done a few cycles after its start strobe, so done is
  // judged only once the strobe and the answer have both crossed
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic       request;
  logic       request_last;
  logic       rising;
  logic       falling;
  logic [7:0] started;
  logic [3:0] settle;
  logic [7:0] done_stage;
  logic [7:0] fail_stage;
  logic       finished;

  dds_sync u_request_sync (
    .clk(core_clk),
    .data_in(request_async),
    .data_out(request)
  );

  assign rising = request & ~request_last;
  assign falling = ~request & request_last;

  // one stage back from the slices
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_stage <= 8'd0;
      fail_stage <= 8'd0;
    end else begin
      done_stage <= slice_done;
      fail_stage <= slice_fail;
    end
  end

  assign finished = ((done_stage | ~started) == 8'hFF);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      bist_sel <= 1'b0;
      bist_start <= 8'd0;
      started <= 8'd0;
      settle <= 4'd0;
      done <= 1'b0;
      fail <= 8'd0;
    end else begin
      request_last <= request;
      bist_start <= rising ? slice_accessible : 8'd0;
      if (rising) begin
        bist_sel <= 1'b1;
        started <= slice_accessible;
        settle <= SETTLE_CYCLES;
        done <= 1'b0;
        fail <= 8'd0;
      end else begin
        if (falling) begin
          bist_sel <= 1'b0;
        end
        if (settle != 4'd0) begin
          settle <= settle - 4'd1;
        end else if (bist_sel && !done && finished) begin
          done <= 1'b1;
          fail <= fail_stage & started;
        end
      end
    end
  end

endmodule
