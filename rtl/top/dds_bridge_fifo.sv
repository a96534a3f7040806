module dds_bridge_fifo #(
  parameter int WIDTH = 1
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_peer_zero,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data,
  output logic             read_peer_zero
);

  // the bridge carries one transfer at a time, so two entries never fill
  // and the writer keeps no full flag

  logic [WIDTH-1:0] entries [2];
  logic [1:0]       write_binary;
  logic [1:0]       write_next;
  logic [1:0]       write_gray;
  logic [1:0]       write_gray_synced;
  logic [1:0]       read_binary;
  logic [1:0]       read_next;
  logic [1:0]       read_gray;
  logic [1:0]       read_gray_synced;

  // write side
  assign write_next = write_binary + 2'd1;

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      entries[write_binary[0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= 2'd0;
      write_gray <= 2'd0;
    end else if (write_push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  dds_sync #(
    .WIDTH(2)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  assign write_peer_zero = (read_gray_synced == 2'd0);

  // read side
  assign read_next = read_binary + 2'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= 2'd0;
      read_gray <= 2'd0;
    end else if (read_pop) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  dds_sync #(
    .WIDTH(2)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);
  assign read_data = entries[read_binary[0]];
  assign read_peer_zero = (write_gray_synced == 2'd0);

endmodule
