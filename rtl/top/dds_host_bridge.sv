module dds_host_bridge #(
  parameter int REQUEST_WIDTH  = 52,
  parameter int RESPONSE_WIDTH = 33
) (
  input  logic                      fabric_clk,
  input  logic                      fabric_rst_n,
  output logic                      fabric_up,
  input  logic                      fabric_request_push,
  input  logic [REQUEST_WIDTH-1:0]  fabric_request_data,
  output logic                      fabric_response_valid,
  output logic [RESPONSE_WIDTH-1:0] fabric_response_data,
  input  logic                      fabric_response_pop,

  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      core_hold,
  output logic                      core_up,
  output logic                      core_request_valid,
  output logic [REQUEST_WIDTH-1:0]  core_request_data,
  input  logic                      core_request_pop,
  input  logic                      core_response_push,
  input  logic [RESPONSE_WIDTH-1:0] core_response_data
);

  // either reset takes both halves down. a half clears its pointers only
  // once it sees the other half down, and comes up only after the other
  // half has been down with its pointers at zero, so that a reset never
  // looks like a push and nothing is carried across it.

  logic core_up_synced;
  logic core_seen_down;
  logic core_pointers_zero;
  logic fabric_clear;
  logic fabric_rst_synced_n;
  logic fabric_up_synced;
  logic fabric_seen_down;
  logic fabric_down;
  logic fabric_pointers_zero;
  logic core_clear;
  logic request_empty;
  logic request_write_zero;
  logic request_read_zero;
  logic response_empty;
  logic response_write_zero;
  logic response_read_zero;

  // fabric half
  dds_sync u_core_up_sync (
    .clk(fabric_clk),
    .data_in(core_up),
    .data_out(core_up_synced)
  );

  assign core_pointers_zero = request_write_zero & response_read_zero;
  assign fabric_clear = ~core_up_synced;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_up <= 1'b0;
      core_seen_down <= ~core_up_synced;
    end else if (fabric_up) begin
      fabric_up <= core_up_synced;
      core_seen_down <= ~core_up_synced;
    end else if (!core_up_synced) begin
      core_seen_down <= 1'b1;
    end else if (core_seen_down && core_pointers_zero) begin
      fabric_up <= 1'b1;
      core_seen_down <= 1'b0;
    end
  end

  assign fabric_response_valid = fabric_up & ~response_empty;

  // core half
  dds_reset_sync u_fabric_reset_sync (
    .clk(core_clk),
    .rst_async_n(fabric_rst_n),
    .rst_sync_n(fabric_rst_synced_n)
  );

  dds_sync u_fabric_up_sync (
    .clk(core_clk),
    .data_in(fabric_up),
    .data_out(fabric_up_synced)
  );

  assign fabric_pointers_zero = request_read_zero & response_write_zero;
  assign core_clear = ~core_up & ~fabric_up_synced;
  assign fabric_down = fabric_seen_down | ~fabric_up_synced;

  // core_hold keeps the half down after a fabric reset until an access
  // already sent to a slice has answered
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      fabric_seen_down <= ~fabric_up_synced;
    end else if (!fabric_rst_synced_n) begin
      core_up <= 1'b0;
      fabric_seen_down <= fabric_down;
    end else if (core_up) begin
      fabric_seen_down <= 1'b0;
    end else if (fabric_down && fabric_pointers_zero && !core_hold) begin
      core_up <= 1'b1;
      fabric_seen_down <= 1'b0;
    end else begin
      fabric_seen_down <= fabric_down;
    end
  end

  assign core_request_valid = core_up & ~request_empty;

  // request and response queues
  dds_bridge_fifo #(
    .WIDTH(REQUEST_WIDTH)
  ) u_request_fifo (
    .write_clk(fabric_clk),
    .write_clear(fabric_clear),
    .write_push(fabric_request_push),
    .write_data(fabric_request_data),
    .write_peer_zero(request_write_zero),
    .read_clk(core_clk),
    .read_clear(core_clear),
    .read_pop(core_request_pop),
    .read_empty(request_empty),
    .read_data(core_request_data),
    .read_peer_zero(request_read_zero)
  );

  dds_bridge_fifo #(
    .WIDTH(RESPONSE_WIDTH)
  ) u_response_fifo (
    .write_clk(core_clk),
    .write_clear(core_clear),
    .write_push(core_response_push),
    .write_data(core_response_data),
    .write_peer_zero(response_write_zero),
    .read_clk(fabric_clk),
    .read_clear(fabric_clear),
    .read_pop(fabric_response_pop),
    .read_empty(response_empty),
    .read_data(fabric_response_data),
    .read_peer_zero(response_read_zero)
  );

endmodule
