module dds_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(gated_clock),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clock)
  );

endmodule
