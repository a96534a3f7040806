module dds_frame_timer (
  input  logic       core_clk,
  input  logic       rst_n,
  output logic [6:0] frame_cycle,
  output logic       frame_start
);

  // frame cycle 0 of frame 0 is the first cycle out of reset
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_cycle == 7'd95) begin
      frame_cycle <= 7'd0;
    end else begin
      frame_cycle <= frame_cycle + 7'd1;
    end
  end

  // high in top frame cycle 1, and two more stages put it on the slices in
  // cycle 3, so that slice frame cycle 0 is top frame cycle 4
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= (frame_cycle == 7'd0);
    end
  end

endmodule
