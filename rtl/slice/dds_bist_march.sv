module dds_bist_march #(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     start,
  input  logic                     stop,
  output logic                     busy,
  output logic                     op_read,
  output logic                     op_write,
  output logic [ADDRESS_WIDTH-1:0] op_address,
  output logic                     op_data
);

  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = '1;

  // March C- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0]               element;
  logic                     step;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     two_ops;
  logic                     descending;
  logic                     reading;
  logic                     element_last_op;
  logic                     element_last_address;
  logic [2:0]               next_element;

  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign reading = two_ops ? !step : element == 3'd5;
  assign element_last_op = !two_ops || step;
  assign element_last_address = descending ? address == '0 : address == LAST_ADDRESS;
  assign next_element = element + 3'd1;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      busy <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      op_read <= 1'b0;
      op_write <= 1'b0;
    end else if (busy && !stop) begin
      op_read <= reading;
      op_write <= !reading;
      if (element_last_op && element_last_address && element == 3'd5)
        busy <= 1'b0;
    end else begin
      busy <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
    end

  // operation and next address
  always_ff @(posedge core_clk)
    if (start) begin
      element <= '0;
      step <= 1'b0;
      address <= '0;
    end else if (busy) begin
      op_address <= address;
      op_data <= reading ? element == 3'd2 || element == 3'd4 : element == 3'd1 || element == 3'd3;
      if (!element_last_op) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (!element_last_address)
          address <= descending ? address - 1'b1 : address + 1'b1;
        else begin
          element <= next_element;
          address <= next_element == 3'd3 || next_element == 3'd4 ? LAST_ADDRESS : '0;
        end
      end
    end

endmodule
