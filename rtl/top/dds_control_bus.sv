module dds_control_bus (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       power_group_reset,
  input  logic       frame_start,
  input  logic [7:0] move_cmd,
  input  logic       bist_sel,
  input  logic [7:0] bist_start,

  output logic [7:0] slice_rst_n,
  output logic       slice_frame_start,
  output logic [7:0] slice_move_cmd,
  output logic       slice_bist_sel,
  output logic [7:0] slice_bist_start
);

  // every strobe takes the same two stages to every slice, so that all
  // slices see it in the same cycle and the far ones get a cycle of wire

  logic       frame_start_stage;
  logic [7:0] move_cmd_stage;
  logic       bist_sel_stage;
  logic [7:0] bist_start_stage;
  logic       always_on_rst_n;
  logic       switched_rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_start_stage <= 1'b0;
      move_cmd_stage <= 8'd0;
      bist_sel_stage <= 1'b0;
      bist_start_stage <= 8'd0;
      slice_frame_start <= 1'b0;
      slice_move_cmd <= 8'd0;
      slice_bist_sel <= 1'b0;
      slice_bist_start <= 8'd0;
    end else begin
      frame_start_stage <= frame_start;
      move_cmd_stage <= move_cmd;
      bist_sel_stage <= bist_sel;
      bist_start_stage <= bist_start;
      slice_frame_start <= frame_start_stage;
      slice_move_cmd <= move_cmd_stage;
      slice_bist_sel <= bist_sel_stage;
      slice_bist_start <= bist_start_stage;
    end
  end

  // slice resets, with GROUP_RESET on the switched slices
  always_ff @(posedge core_clk) begin
    always_on_rst_n <= rst_n;
    switched_rst_n <= rst_n & ~power_group_reset;
  end

  assign slice_rst_n = {{4{switched_rst_n}}, {4{always_on_rst_n}}};

endmodule
