module dds_host_executor (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        core_up,
  output logic        core_hold,
  input  logic        request_valid,
  input  logic [51:0] request_data,
  output logic        request_pop,
  output logic        response_push,
  output logic [32:0] response_data,

  output logic        register_valid,
  output logic        register_write,
  output logic [9:0]  register_offset,
  output logic [7:0]  register_wdata,
  input  logic        register_error,
  input  logic [31:0] register_rdata,

  input  logic [7:0]  slice_accessible,
  input  logic        bist_sel,

  output logic [7:0]  issue_valid,
  output logic        issue_write,
  output logic [13:0] issue_addr,
  output logic [31:0] issue_wdata,
  output logic        issue_all_lanes,
  input  logic [7:0]  return_valid,
  input  logic        return_error,
  input  logic [31:0] return_rdata
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    DECIDE   = 2'd1,
    REGISTER = 2'd2,
    SLICES   = 2'd3
  } state_t;

  localparam logic [1:0] KIND_TOP        = 2'd0;
  localparam logic [1:0] KIND_SLICE      = 2'd1;
  localparam logic [1:0] KIND_LANE_CAST  = 2'd3;

  state_t      state;
  state_t      state_next;
  logic        write_q;
  logic [1:0]  kind_q;
  logic [2:0]  slice_q;
  logic [13:0] offset_q;
  logic [31:0] wdata_q;
  logic [7:0]  target;
  logic        refused;
  logic        issuing;
  logic [7:0]  pending;
  logic        error_sum;
  logic [31:0] rdata_sum;

  // request capture
  assign request_pop = (state == IDLE) & request_valid;

  always_ff @(posedge core_clk) begin
    if (request_pop) begin
      write_q <= request_data[51];
      kind_q <= request_data[50:49];
      slice_q <= request_data[48:46];
      offset_q <= request_data[45:32];
      wdata_q <= request_data[31:0];
    end
  end

  // access checks, in request order
  always_comb begin
    target = slice_accessible;
    refused = bist_sel;
    if (kind_q == KIND_SLICE) begin
      target = slice_accessible & (8'd1 << slice_q);
      refused = bist_sel | (target == 8'd0);
    end
  end

  assign issuing = core_up & (state == DECIDE) & (kind_q != KIND_TOP) & ~refused;

  // top registers
  assign register_valid = core_up & (state == DECIDE) & (kind_q == KIND_TOP);
  assign register_write = write_q;
  assign register_offset = offset_q[9:0];
  assign register_wdata = wdata_q[7:0];

  // slice requests
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 8'd0;
    end else begin
      issue_valid <= issuing ? target : 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issuing) begin
      issue_write <= write_q;
      issue_addr <= offset_q;
      issue_wdata <= wdata_q;
      issue_all_lanes <= (kind_q == KIND_LANE_CAST);
    end
  end

  // only core reset clears the outstanding mask, so after a fabric reset
  // the bridge stays down until the slices have answered
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
    end else begin
      pending <= (pending & ~return_valid) | (issuing ? target : 8'd0);
    end
  end

  assign core_hold = (pending != 8'd0);

  always_ff @(posedge core_clk) begin
    if (issuing) begin
      error_sum <= 1'b0;
      rdata_sum <= 32'd0;
    end else if (return_valid != 8'd0) begin
      error_sum <= error_sum | return_error;
      rdata_sum <= rdata_sum | return_rdata;
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_pop) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (kind_q == KIND_TOP) begin
          state_next = REGISTER;
        end else if (refused) begin
          state_next = IDLE;
        end else begin
          state_next = SLICES;
        end
      end
      REGISTER: begin
        state_next = IDLE;
      end
      default: begin
        if (pending == 8'd0) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || !core_up) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // responses
  always_comb begin
    response_push = 1'b0;
    response_data = {error_sum, rdata_sum};
    case (state)
      DECIDE: begin
        response_push = core_up & (kind_q != KIND_TOP) & refused;
        response_data = {1'b1, 32'd0};
      end
      REGISTER: begin
        response_push = core_up;
        response_data = {register_error, register_rdata};
      end
      SLICES: begin
        response_push = core_up & (pending == 8'd0);
      end
      default: begin
      end
    endcase
  end

endmodule
