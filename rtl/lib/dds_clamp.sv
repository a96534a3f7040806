module dds_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // kit gates, so that each clamp stays a named cell
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .Y(data_out[i]),
      .A(data_in[i]),
      .B(enable)
    );
  end

endmodule
