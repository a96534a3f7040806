module dds_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // assertion is synchronous too, which the minimum reset length allows for
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_async_n};
  end

  assign rst_sync_n = stages[1];

endmodule
