`timescale 1ns/1fs

module mbist_sim_tb;

  `include "mbist_srams.svh"

  localparam real CORE_PERIOD = 0.88889;
  localparam real FABRIC_PERIOD = 4.0;
  localparam real TEST_PERIOD = 20.0;
  localparam integer CORE_RESET_CYCLES = 45;
  localparam integer FABRIC_RESET_CYCLES = 4;
  localparam integer FRAME_CYCLES = 96;
  localparam integer BIST_CYCLES = 3000;
  localparam real WATCHDOG = 40000.0;
  localparam logic [31:0] ID_VALUE = 32'h4B44_5301;
  localparam logic [31:0] REG_POWER = 32'h0000_0004;
  localparam logic [31:0] REG_STATUS = 32'h0000_0008;
  localparam logic [3:0] IR_MBIST = 4'h8;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        data_phase = 1'b0;
  logic        test_clk = 1'b0;

  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_hready;
  wire         move_busy;
  wire  [63:0] link0_data;
  wire         link0_valid;
  wire         link0_last;
  wire  [63:0] link1_data;
  wire         link1_valid;
  wire         link1_last;
  wire         test_trst_n;
  wire         test_tms;
  wire         test_tdi;
  wire         test_tdo;
  wire  [18:0] scan_out;

  integer      failures = 0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  dds_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .move_trigger(1'b0),
    .move_busy(move_busy),
    .link0_data(link0_data),
    .link0_valid(link0_valid),
    .link0_last(link0_last),
    .link0_ready(1'b1),
    .link1_data(link1_data),
    .link1_valid(link1_valid),
    .link1_last(link1_last),
    .link1_ready(1'b1),
    .test_clk(test_clk),
    .test_trst_n(test_trst_n),
    .test_tms(test_tms),
    .test_tdi(test_tdi),
    .test_tdo(test_tdo),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  tap_driver u_tap (
    .tck(test_clk),
    .trst_n(test_trst_n),
    .tms(test_tms),
    .tdi(test_tdi),
    .tdo(test_tdo)
  );

  // clocks, with the fabric and test clocks offset from the core edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  initial begin
    #1.1;
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  // the access counts take the slice's bist_sel from the falling edge, so
  // that an access on the edge where bist_sel changes counts on its own side
  always @(negedge core_clk) bist_window = slice_bist_sel;

  task automatic stop_run(input string reason);
    $display("FAIL: %0s (time %0.3f ns)", reason, $realtime);
    $display("MBIST FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    stop_run("watchdog, the run did not end");
  end

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic error, output logic [31:0] rdata);
    integer wait_cycles;
    begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = wdata;
      data_phase = 1'b1;
      wait_cycles = 0;
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 200) begin
        @(negedge fabric_clk);
        wait_cycles = wait_cycles + 1;
      end
      error = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge fabric_clk);
      data_phase = 1'b0;
      if (wait_cycles >= 200)
        stop_run($sformatf("AHB transfer to %h got no answer (hreadyout %b)", address, ahb_hreadyout));
    end
  endtask

  task automatic wait_bist_sel(input logic level);
    integer attempt;
    logic error;
    logic [31:0] rdata;
    begin
      rdata = {19'd0, ~level, 12'd0};
      attempt = 0;
      while (rdata[12] !== level && attempt < 100) begin
        ahb_transfer(1'b0, REG_STATUS, 32'd0, error, rdata);
        if (error !== 1'b0)
          stop_run("STATUS read answered ERROR");
        attempt = attempt + 1;
      end
      if (rdata[12] !== level)
        stop_run($sformatf("STATUS.BIST_SEL still %b after %0d reads", rdata[12], attempt));
      $display("STATUS %h, BIST_SEL %b after %0d reads", rdata, level, attempt);
    end
  endtask

  integer      attempt;
  integer      index;
  integer      polls;
  integer      slice;
  logic        error;
  logic [31:0] rdata;
  logic [3:0]  instruction;
  logic [63:0] captured;
  logic [7:0]  expected_fail;
  realtime     requested_at;
  realtime     done_at;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expected_fail))
      stop_run("no +expect_fail given");

    // resets at their minimum lengths, released between clock edges
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    u_tap.release_trst();
    u_tap.reset_by_tms();

    // host bridge up
    error = 1'b1;
    attempt = 0;
    while (error !== 1'b0 && attempt < 100) begin
      ahb_transfer(1'b0, 32'h0000_0000, 32'd0, error, rdata);
      attempt = attempt + 1;
    end
    if (error !== 1'b0 || rdata !== ID_VALUE)
      stop_run($sformatf("ID read gave %h with hresp %b after %0d attempts", rdata, error, attempt));

    // open the switched group, since BIST starts only accessible slices
    ahb_transfer(1'b1, REG_POWER, 32'h0000_0000, error, rdata);
    ahb_transfer(1'b0, REG_POWER, 32'd0, error, rdata);
    if (error !== 1'b0 || rdata !== 32'h0000_0000)
      stop_run($sformatf("POWER reads %h with hresp %b after writing 0", rdata, error));
    $display("POWER %h", rdata);
    repeat (2 * FRAME_CYCLES) @(posedge core_clk);

    // request through the TAP
    u_tap.scan_ir(IR_MBIST, instruction);
    if (instruction !== 4'b0001) begin
      $display("FAIL: instruction register captured %b", instruction);
      failures = failures + 1;
    end
    u_tap.scan_dr(64'h1, 10, captured);
    requested_at = u_tap.update_time;
    if (captured[9:0] !== 10'd0) begin
      $display("FAIL: MBIST register captured %h before the request", captured[9:0]);
      failures = failures + 1;
    end
    wait_bist_sel(1'b1);

    // poll until done
    polls = 0;
    captured = 64'h0;
    while (captured[1] !== 1'b1) begin
      u_tap.scan_dr(64'h1, 10, captured);
      polls = polls + 1;
      if (captured[0] !== 1'b1)
        stop_run($sformatf("MBIST register captured %h with request held", captured[9:0]));
      if (polls == 1 && captured[1] === 1'b1)
        stop_run("MBIST reported done at the first poll, before a March run could finish");
      if (captured[1] !== 1'b1 && u_tap.capture_time > requested_at + BIST_CYCLES * CORE_PERIOD + 100.0)
        stop_run($sformatf("MBIST not done %0.0f ns after the request", u_tap.capture_time - requested_at));
    end
    done_at = u_tap.capture_time;
    $display("MBIST done after %0d polls, %0.0f ns after the request, fail mask %h, expected %h",
             polls, done_at - requested_at, captured[9:2], expected_fail);
    if (captured[9:2] !== expected_fail) begin
      $display("FAIL: fail mask %h, expected %h", captured[9:2], expected_fail);
      failures = failures + 1;
    end

    // slice outputs behind the mask
    for (slice = 0; slice < SLICES; slice = slice + 1) begin
      $display("slice %0d bist_done %b bist_fail %b", slice, slice_bist_done[slice], slice_bist_fail[slice]);
      if (slice_bist_done[slice] !== 1'b1) begin
        $display("FAIL: slice %0d bist_done %b", slice, slice_bist_done[slice]);
        failures = failures + 1;
      end
      if (slice_bist_fail[slice] !== expected_fail[slice]) begin
        $display("FAIL: slice %0d bist_fail %b, expected %b", slice, slice_bist_fail[slice], expected_fail[slice]);
        failures = failures + 1;
      end
    end

    // withdraw the request
    u_tap.scan_dr(64'h0, 10, captured);
    wait_bist_sel(1'b0);
    repeat (4) @(posedge core_clk);

    // every SRAM marched once, 5 writes and 5 reads to every word
    for (index = 0; index < SRAMS; index = index + 1) begin
      $display("sram %0s depth %0d writes %0d reads %0d unknown %0d planted %b", sram_name(index),
               sram_depth(index), sram_writes[index], sram_reads[index], sram_unknown[index], sram_planted[index]);
      if (sram_writes[index] != 5 * sram_depth(index) || sram_reads[index] != 5 * sram_depth(index) ||
          sram_unknown[index] != 0) begin
        $display("FAIL: sram %0s saw %0d writes, %0d reads and %0d unknown enables under BIST, expected %0d each",
                 sram_name(index), sram_writes[index], sram_reads[index], sram_unknown[index], 5 * sram_depth(index));
        failures = failures + 1;
      end
    end

    if (failures == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL");
    $finish;
  end

endmodule
