module dds_combiner #(
  parameter int LANES = 2,
  parameter int SUM_WIDTH = 21
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic [6:0]                 frame_cycle,
  input  logic                       sampling,
  input  logic [3:0]                 shift,

  output logic [1:0]                 sum_slot,
  input  logic [LANES-1:0]           sum_valid,
  input  logic [LANES*SUM_WIDTH-1:0] sum_i,
  input  logic [LANES*SUM_WIDTH-1:0] sum_q,

  output logic                       sample_valid,
  output logic [31:0]                sample_data
);

  // 72 tones of 17 bits and the rounding constant
  localparam int TOTAL_WIDTH = 23;

  // sample schedule
  // slot k is picked in frame cycle 24k + 16 and leaves the output register
  // in cycle 24k + 20, four stages later
  logic pick;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      pick <= 1'b0;
      sum_slot <= '0;
    end else begin
      pick <= sampling && (frame_cycle == 7'd15 || frame_cycle == 7'd39 || frame_cycle == 7'd63 || frame_cycle == 7'd87);
      sum_slot <= frame_cycle >= 7'd87 ? 2'd3 : frame_cycle >= 7'd63 ? 2'd2 : frame_cycle >= 7'd39 ? 2'd1 : 2'd0;
    end

  // pick, idle lanes add 0
  logic [LANES-1:0][TOTAL_WIDTH-1:0] picked_i;
  logic [LANES-1:0][TOTAL_WIDTH-1:0] picked_q;
  logic                              picked_valid;

  always_ff @(posedge core_clk)
    if (pick)
      for (int lane = 0; lane < LANES; lane++) begin
        picked_i[lane] <= sum_valid[lane] ? TOTAL_WIDTH'($signed(sum_i[lane*SUM_WIDTH +: SUM_WIDTH])) : '0;
        picked_q[lane] <= sum_valid[lane] ? TOTAL_WIDTH'($signed(sum_q[lane*SUM_WIDTH +: SUM_WIDTH])) : '0;
      end

  // lane sum and rounding constant
  logic [TOTAL_WIDTH-1:0] half;
  logic [TOTAL_WIDTH-1:0] reduced_i_sum;
  logic [TOTAL_WIDTH-1:0] reduced_i_carry;
  logic [TOTAL_WIDTH-1:0] reduced_q_sum;
  logic [TOTAL_WIDTH-1:0] reduced_q_carry;

  assign half = shift == 4'd0 ? '0 : TOTAL_WIDTH'(1) << (shift - 4'd1);

  dds_carry_save_tree #(
    .ROWS(LANES + 1),
    .WIDTH(TOTAL_WIDTH)
  ) i_tree (
    .rows({half, picked_i}),
    .sum(reduced_i_sum),
    .carry(reduced_i_carry)
  );

  dds_carry_save_tree #(
    .ROWS(LANES + 1),
    .WIDTH(TOTAL_WIDTH)
  ) q_tree (
    .rows({half, picked_q}),
    .sum(reduced_q_sum),
    .carry(reduced_q_carry)
  );

  logic [TOTAL_WIDTH-1:0]        partial_i_sum;
  logic [TOTAL_WIDTH-1:0]        partial_i_carry;
  logic [TOTAL_WIDTH-1:0]        partial_q_sum;
  logic [TOTAL_WIDTH-1:0]        partial_q_carry;
  logic [3:0]                    partial_shift;
  logic                          partial_valid;
  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;
  logic [3:0]                    total_shift;
  logic                          total_valid;

  always_ff @(posedge core_clk) begin
    if (picked_valid) begin
      partial_i_sum <= reduced_i_sum;
      partial_i_carry <= reduced_i_carry;
      partial_q_sum <= reduced_q_sum;
      partial_q_carry <= reduced_q_carry;
      partial_shift <= shift;
    end
    if (partial_valid) begin
      total_i <= partial_i_sum + partial_i_carry;
      total_q <= partial_q_sum + partial_q_carry;
      total_shift <= partial_shift;
    end
  end

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      picked_valid <= 1'b0;
      partial_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      picked_valid <= pick;
      partial_valid <= picked_valid;
      total_valid <= partial_valid;
    end

  // shift and saturate
  logic signed [TOTAL_WIDTH-1:0] shifted_i;
  logic signed [TOTAL_WIDTH-1:0] shifted_q;
  logic [15:0]                   output_i;
  logic [15:0]                   output_q;

  assign shifted_i = total_i >>> total_shift;
  assign shifted_q = total_q >>> total_shift;
  assign output_i = shifted_i > 32767 ? 16'h7FFF : shifted_i < -32768 ? 16'h8000 : shifted_i[15:0];
  assign output_q = shifted_q > 32767 ? 16'h7FFF : shifted_q < -32768 ? 16'h8000 : shifted_q[15:0];

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= total_valid;
      if (total_valid)
        sample_data <= {output_i, output_q};
    end

endmodule
