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
  logic       running;
  logic [3:0] settle;
  logic [7:0] done_stage;
  logic [7:0] fail_stage;
  logic [7:0] finished;
  logic [7:0] failed;

  dds_sync u_request_sync (
    .clk(core_clk),
    .data_in(request_async),
    .data_out(request)
  );

  assign rising = request & ~request_last;
  assign falling = ~request & request_last;
  assign running = bist_sel & ~done;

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

  // per-slice outcome of the run
  // a started slice that is clamped or put in group reset before it reports
  // can never report, so it counts as finished and failed
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finished <= 8'd0;
      failed <= 8'd0;
    end else if (rising) begin
      finished <= ~slice_accessible;
      failed <= 8'd0;
    end else if (running) begin
      for (int s = 0; s < 8; s++) begin
        if (!finished[s]) begin
          if (settle == 4'd0 && done_stage[s]) begin
            finished[s] <= 1'b1;
            failed[s] <= fail_stage[s];
          end else if (!slice_accessible[s]) begin
            finished[s] <= 1'b1;
            failed[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      bist_sel <= 1'b0;
      bist_start <= 8'd0;
      settle <= 4'd0;
      done <= 1'b0;
      fail <= 8'd0;
    end else begin
      request_last <= request;
      bist_start <= rising ? slice_accessible : 8'd0;
      if (rising) begin
        bist_sel <= 1'b1;
        settle <= SETTLE_CYCLES;
        done <= 1'b0;
        fail <= 8'd0;
      end else begin
        if (falling) begin
          bist_sel <= 1'b0;
        end
        if (settle != 4'd0) begin
          settle <= settle - 4'd1;
        end else if (running && finished == 8'hFF) begin
          done <= 1'b1;
          fail <= failed;
        end
      end
    end
  end

endmodule
