module dds_tap_flop #(
  parameter int               WIDTH        = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE  = '0,
  parameter bit               FALLING_EDGE = 1'b0
) (
  input  logic             clk,
  input  logic             trst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             clock_pin;
  logic [WIDTH-1:0] q_n;

  if (FALLING_EDGE) begin : g_falling
    assign clock_pin = ~clk;
  end else begin : g_rising
    assign clock_pin = clk;
  end

  // test_trst_n goes to SETN for bits that reset to 1 and to RESETN otherwise
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (RESET_VALUE[i]) begin : g_set
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(q_n[i]),
        .D(d[i]),
        .RESETN(1'b1),
        .SETN(trst_n),
        .CLK(clock_pin)
      );
    end else begin : g_reset
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(q_n[i]),
        .D(d[i]),
        .RESETN(trst_n),
        .SETN(1'b1),
        .CLK(clock_pin)
      );
    end
  end

  assign q = ~q_n;

endmodule
