`timescale 1ns/1fs

module reset_xsim_tb;

  `include "reset_probes.svh"

  localparam real CORE_PERIOD = 0.88889;
  localparam real FABRIC_PERIOD = 4.0;
  localparam integer CORE_RESET_CYCLES = 45;
  localparam integer FABRIC_RESET_CYCLES = 4;
  localparam integer RUN_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h4B44_5301;
  localparam logic [31:0] SLICE_INFO_VALUE = 32'h0000_1802;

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
  wire         test_tdo;
  wire  [18:0] scan_out;

  logic        checking = 1'b0;
  logic        core_released = 1'b0;
  logic        fabric_released = 1'b0;
  integer      failures = 0;
  logic        port_hung = 1'b0;
  integer      unknown_count [0:PROBES-1];
  real         first_unknown [0:PROBES-1];

  // the default slave answers ready while no transfer is in its data phase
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
    .test_clk(1'b0),
    .test_trst_n(1'b0),
    .test_tms(1'b0),
    .test_tdi(1'b0),
    .test_tdo(test_tdo),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // resets at their minimum lengths, released between clock edges
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
  end

  // levels that the resets force
  always @(negedge core_clk) begin
    if (!core_rst_n && $realtime > 2 * CORE_PERIOD) begin
      if (move_busy !== 1'b1 || link0_valid !== 1'b0 || link1_valid !== 1'b0) begin
        $display("FAIL: in core reset at %0.3f ns move_busy %b link0_valid %b link1_valid %b",
                 $realtime, move_busy, link0_valid, link1_valid);
        failures = failures + 1;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n && $realtime > FABRIC_PERIOD) begin
      if (ahb_hreadyout !== 1'b1) begin
        $display("FAIL: in fabric reset at %0.3f ns ahb_hreadyout %b", $realtime, ahb_hreadyout);
        failures = failures + 1;
      end
    end
  end

  // no probe unknown once both resets have acted
  task automatic check_probes;
    integer index;
    begin
      for (index = 0; index < PROBES; index = index + 1) begin
        if (probe_values[index] !== 1'b0 && probe_values[index] !== 1'b1) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_count[index] = unknown_count[index] + 1;
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) check_probes();
  end

  always @(negedge fabric_clk) begin
    if (checking) check_probes();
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
      if (wait_cycles >= 200) begin
        $display("FAIL: AHB transfer to %h got no answer (hreadyout %b)", address, ahb_hreadyout);
        failures = failures + 1;
        port_hung = 1'b1;
      end
    end
  endtask

  integer      attempt;
  integer      index;
  logic        error;
  logic [31:0] rdata;

  initial begin
    for (index = 0; index < PROBES; index = index + 1) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0.0;
    end

    // checks start three core cycles after the later release, once the
    // core reset synchronizer has let go
    wait (core_released && fabric_released);
    repeat (3) @(posedge core_clk);
    checking = 1'b1;

    // host traffic through the bridge and into the slices
    error = 1'b1;
    attempt = 0;
    while (error !== 1'b0 && attempt < 100 && !port_hung) begin
      ahb_transfer(1'b0, 32'h0000_0000, 32'd0, error, rdata);
      attempt = attempt + 1;
    end
    if (error !== 1'b0 || rdata !== ID_VALUE) begin
      $display("FAIL: ID read gave %h with hresp %b after %0d attempts", rdata, error, attempt);
      failures = failures + 1;
    end
    if (!port_hung) begin
      ahb_transfer(1'b0, 32'h0010_0004, 32'd0, error, rdata);
      if (error !== 1'b0 || rdata !== SLICE_INFO_VALUE) begin
        $display("FAIL: SLICE_INFO of slice 0 gave %h with hresp %b", rdata, error);
        failures = failures + 1;
      end
    end
    if (!port_hung) begin
      ahb_transfer(1'b0, 32'h0014_0004, 32'd0, error, rdata);
      if (error !== 1'b1) begin
        $display("FAIL: SLICE_INFO of slice 4 in group reset answered hresp %b", error);
        failures = failures + 1;
      end
    end
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    for (index = 0; index < PROBES; index = index + 1) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL: %0s unknown %0d times, first at %0.3f ns", probe_name(index), unknown_count[index],
                 first_unknown[index]);
        failures = failures + 1;
      end else begin
        $display("known %0s = %b", probe_name(index), probe_values[index]);
      end
    end

    if (failures == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL");
    end
    $finish;
  end

endmodule
