module dds_formatter (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        sample_strobe,
  input  logic [31:0] sample_data [8],

  output logic [63:0] link0_data,
  output logic        link0_valid,
  output logic        link0_last,
  input  logic        link0_ready,
  output logic [63:0] link1_data,
  output logic        link1_valid,
  output logic        link1_last,
  input  logic        link1_ready,

  output logic        overflow
);

  logic [31:0] channel_data [8];
  logic        channel_strobe;
  logic [31:0] input_data [8];
  logic        room0;
  logic        room1;
  logic        take;
  logic        second;
  logic        push;
  logic [63:0] link0_beat;
  logic [63:0] link1_beat;

  // channel stage, one cycle from the slice output registers
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      channel_data[s] <= sample_data[s];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      channel_strobe <= 1'b0;
    end else begin
      channel_strobe <= sample_strobe;
    end
  end

  // formatter input register, second edge
  always_ff @(posedge core_clk) begin
    if (channel_strobe) begin
      for (int s = 0; s < 8; s++) begin
        input_data[s] <= channel_data[s];
      end
    end
  end

  // a sample period goes to both links or to neither, so that they carry
  // the same periods. the decision is registered with the input register
  // and uses the occupancy of top frame cycle 24k+26, in which beat 0 is
  // pushed. beat 1 follows in the next cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      take <= 1'b0;
      second <= 1'b0;
      overflow <= 1'b0;
    end else begin
      take <= channel_strobe & room0 & room1;
      second <= take;
      overflow <= channel_strobe & ~(room0 & room1);
    end
  end

  assign push = take | second;
  assign link0_beat = second ? {input_data[2], input_data[3]} : {input_data[0], input_data[1]};
  assign link1_beat = second ? {input_data[6], input_data[7]} : {input_data[4], input_data[5]};

  // links
  dds_link_fifo u_link0 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .push(push),
    .push_last(second),
    .push_data(link0_beat),
    .room_next(room0),
    .link_data(link0_data),
    .link_valid(link0_valid),
    .link_last(link0_last),
    .link_ready(link0_ready)
  );

  dds_link_fifo u_link1 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .push(push),
    .push_last(second),
    .push_data(link1_beat),
    .room_next(room1),
    .link_data(link1_data),
    .link_valid(link1_valid),
    .link_last(link1_last),
    .link_ready(link1_ready)
  );

endmodule
