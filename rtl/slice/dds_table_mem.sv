module dds_table_mem (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        bist_sel,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,

  output logic [63:0] read_data
);

  // BIST multiplexer
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_write_data;

  assign port_enable = bist_sel ? bist_enable : enable;
  assign port_write = bist_sel ? bist_write : write;
  assign port_address = bist_sel ? bist_address : address;
  assign port_write_data = bist_sel ? {64{bist_data}} : write_data;

  logic table_clock;

  dds_clock_gate gate (
    .clock(core_clk),
    .enable(port_enable),
    .scan_en(scan_en),
    .gated_clock(table_clock)
  );

  logic [63:0] ram_data;

  fakeram_256x64 ram (
    .rd_out(ram_data),
    .addr_in(port_address),
    .we_in(port_write),
    .wd_in(port_write_data),
    .clk(table_clock),
    .ce_in(port_enable)
  );

  // output register
  logic capture;

  always_ff @(posedge core_clk)
    capture <= port_enable && !port_write;

  always_ff @(posedge core_clk)
    if (capture)
      read_data <= ram_data;

endmodule
