module dds_state_mem (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         bist_sel,

  input  logic         read_en,
  input  logic [5:0]   read_address,
  input  logic         capture_phase,
  input  logic         capture_rest,
  input  logic         write_a_en,
  input  logic         write_b_en,
  input  logic [5:0]   write_address,
  input  logic [63:0]  write_a_data,
  input  logic [63:0]  write_a_mask,
  input  logic [63:0]  write_b_data,
  input  logic [63:0]  write_b_mask,

  input  logic         bist_read_en,
  input  logic         bist_write_en,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,

  output logic [127:0] read_data
);

  // BIST multiplexer
  logic        port_read_en;
  logic [5:0]  port_read_address;
  logic        port_write_a_en;
  logic        port_write_b_en;
  logic [5:0]  port_write_address;
  logic [63:0] port_write_a_data;
  logic [63:0] port_write_a_mask;
  logic [63:0] port_write_b_data;
  logic [63:0] port_write_b_mask;

  assign port_read_en = bist_sel ? bist_read_en : read_en;
  assign port_read_address = bist_sel ? bist_address : read_address;
  assign port_write_a_en = bist_sel ? bist_write_en : write_a_en;
  assign port_write_b_en = bist_sel ? bist_write_en : write_b_en;
  assign port_write_address = bist_sel ? bist_address : write_address;
  assign port_write_a_data = bist_sel ? {64{bist_data}} : write_a_data;
  assign port_write_a_mask = bist_sel ? {64{1'b1}} : write_a_mask;
  assign port_write_b_data = bist_sel ? {64{bist_data}} : write_b_data;
  assign port_write_b_mask = bist_sel ? {64{1'b1}} : write_b_mask;

  // clock gates
  logic read_clock;
  logic write_a_clock;
  logic write_b_clock;

  dds_clock_gate read_gate (
    .clock(core_clk),
    .enable(port_read_en),
    .scan_en(scan_en),
    .gated_clock(read_clock)
  );

  dds_clock_gate write_a_gate (
    .clock(core_clk),
    .enable(port_write_a_en),
    .scan_en(scan_en),
    .gated_clock(write_a_clock)
  );

  dds_clock_gate write_b_gate (
    .clock(core_clk),
    .enable(port_write_b_en),
    .scan_en(scan_en),
    .gated_clock(write_b_clock)
  );

  // word A holds phase and frequency, word B chirp, ramp, amplitude and slope
  logic [63:0] regfile_a_data;
  logic [63:0] regfile_b_data;

  fakeregfile_64x64 regfile_a (
    .rdata_out(regfile_a_data),
    .raddr_in(port_read_address),
    .ren_in(port_read_en),
    .rclk(read_clock),
    .wdata_in(port_write_a_data),
    .waddr_in(port_write_address),
    .wmask_in(port_write_a_mask),
    .wen_in(port_write_a_en),
    .wclk(write_a_clock)
  );

  fakeregfile_64x64 regfile_b (
    .rdata_out(regfile_b_data),
    .raddr_in(port_read_address),
    .ren_in(port_read_en),
    .rclk(read_clock),
    .wdata_in(port_write_b_data),
    .waddr_in(port_write_address),
    .wmask_in(port_write_b_mask),
    .wen_in(port_write_b_en),
    .wclk(write_b_clock)
  );

  // output register
  // the lane names the fields to keep, so a move frame can take the phase
  // from the live word and the rest from the staged word
  logic bist_capture;
  logic keep_phase;
  logic keep_rest;

  always_ff @(posedge core_clk)
    bist_capture <= bist_sel && bist_read_en;

  assign keep_phase = bist_sel ? bist_capture : capture_phase;
  assign keep_rest = bist_sel ? bist_capture : capture_rest;

  always_ff @(posedge core_clk) begin
    if (keep_phase)
      read_data[127:96] <= regfile_a_data[63:32];
    if (keep_rest)
      read_data[95:0] <= {regfile_a_data[31:0], regfile_b_data};
  end

endmodule
