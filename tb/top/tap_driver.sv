module tap_driver (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // times of the last edges that captured and updated a data register
  realtime capture_time = 0.0;
  realtime update_time = 0.0;
  realtime last_fall = 0.0;
  logic    watch_tdo = 1'b0;

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL tap: %s (time %0.3f ns)", reason, $realtime);
    $fatal(1, "tap check failed");
  endtask

  // tdo must only change on a falling edge of the test clock
  always @(negedge tck) last_fall = $realtime;

  always @(tdo)
    if (watch_tdo && trst_n && $realtime != last_fall)
      fail("test_tdo changed away from a falling edge of test_clk");

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic pulse_trst(input realtime low_time);
    logic unused;
    watch_tdo = 1'b0;
    tms = 1'b1;
    trst_n = 1'b0;
    #(low_time);
    trst_n = 1'b1;
    step(1'b1, 1'b0, unused);
    watch_tdo = 1'b1;
  endtask

  task automatic assert_trst();
    watch_tdo = 1'b0;
    tms = 1'b1;
    trst_n = 1'b0;
  endtask

  task automatic release_trst();
    logic unused;
    tms = 1'b1;
    trst_n = 1'b1;
    step(1'b1, 1'b0, unused);
    watch_tdo = 1'b1;
  endtask

  // from Test-Logic-Reset or any state, through five ones, to Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic idle_from_reset();
    logic unused;
    step(1'b0, 1'b0, unused);
  endtask

  // both scans start and end in Run-Test/Idle
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic scan_dr(input logic [63:0] value, input int width, output logic [63:0] captured);
    scan_dr_linked(value, width, captured);
    idle_from_update();
  endtask

  // Starts from Run-Test/Idle or Update-DR and stays in Update-DR, so that
  // the next scan leaves it straight through Select-DR-Scan. Its capture
  // edge is then three test clocks after the previous update_time.
  task automatic scan_dr_linked(input logic [63:0] value, input int width, output logic [63:0] captured);
    logic bit_out;
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    capture_time = $realtime;
    for (int i = 0; i < width; i++) begin
      step(i == width - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    update_time = $realtime;
  endtask

  task automatic idle_from_update();
    logic unused;
    step(1'b0, 1'b0, unused);
  endtask

endmodule
