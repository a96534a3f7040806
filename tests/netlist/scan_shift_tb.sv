`timescale 1ns/1fs

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real CORE_PERIOD = 0.88889;
  localparam real FABRIC_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam integer WINDOW = 56;
  localparam integer CYCLES = LONGEST + WINDOW;
  localparam logic [31:0] ID_VALUE = 32'h4B44_5301;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [18:0] scan_in = 19'd0;

  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         move_busy;
  wire  [63:0] link0_data;
  wire         link0_valid;
  wire         link0_last;
  wire  [63:0] link1_data;
  wire         link1_valid;
  wire         link1_last;
  wire         test_tdo;
  wire  [18:0] scan_out;

  logic        functional = 1'b1;
  logic [18:0] observed [0:CYCLES];
  integer      failures = 0;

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
    .ahb_hready(ahb_hreadyout),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional clocks, stopped low before the shift
  initial begin
    while (functional) begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
    core_clk = 1'b0;
  end

  initial begin
    while (functional) begin
      #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end
    fabric_clk = 1'b0;
  end

  // 0011 repeated, then a single one
  function automatic logic pattern(input integer index);
    if (index < 0) begin
      pattern = 1'b0;
    end else if (index < 32) begin
      pattern = (index % 4) >= 2;
    end else begin
      pattern = (index == 40);
    end
  endfunction

  // one AHB-Lite transfer, inputs driven on the falling edge
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic error, output logic [31:0] rdata);
    integer wait_cycles;
    begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      wait_cycles = 0;
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 200) begin
        @(negedge fabric_clk);
        wait_cycles = wait_cycles + 1;
      end
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = wdata;
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 200) begin
        @(negedge fabric_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 200) begin
        $display("FAIL: AHB transfer to %h got no answer (hreadyout %b)", address, ahb_hreadyout);
        $display("SCAN FAIL");
        $finish;
      end
      error = ahb_hresp;
      rdata = ahb_hrdata;
    end
  endtask

  task automatic scan_cycle;
    begin
      #(SCAN_PERIOD / 2);
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      core_clk = 1'b0;
      fabric_clk = 1'b0;
    end
  endtask

  integer      attempt;
  integer      chain;
  integer      cycle;
  integer      length;
  integer      latency;
  integer      mismatches;
  integer      polarity;
  logic        error;
  logic        inverted;
  logic        found;
  logic [31:0] rdata;

  initial begin
    // resets at their minimum lengths, released between clock edges
    repeat (45) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;

    // wait for the host bridge
    error = 1'b1;
    attempt = 0;
    while (error !== 1'b0 && attempt < 100) begin
      ahb_transfer(1'b0, 32'h0000_0000, 32'd0, error, rdata);
      attempt = attempt + 1;
    end
    if (error !== 1'b0 || rdata !== ID_VALUE) begin
      $display("FAIL: ID read gave %h with hresp %b after %0d attempts", rdata, error, attempt);
      $display("SCAN FAIL");
      $finish;
    end

    // clamp the switched group with scan_mode low
    ahb_transfer(1'b1, 32'h0000_0004, 32'h0000_0003, error, rdata);
    if (error !== 1'b0) begin
      $display("FAIL: POWER write answered ERROR");
      failures = failures + 1;
    end
    ahb_transfer(1'b0, 32'h0000_0004, 32'd0, error, rdata);
    if (error !== 1'b0 || rdata !== 32'h0000_0003) begin
      $display("FAIL: POWER reads %h with hresp %b, expected 00000003", rdata, error);
      failures = failures + 1;
    end
    repeat (4) @(posedge core_clk);
    if (scan_out[15:8] !== 8'd0) begin
      $display("FAIL: scan_out[15:8] is %b with the clamps closed", scan_out[15:8]);
      failures = failures + 1;
    end
    $display("clamped: POWER %h, scan_out[15:8] %b", rdata, scan_out[15:8]);

    // stop the functional clocks and enter scan
    functional = 1'b0;
    #(SCAN_PERIOD);
    scan_mode = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_en = 1'b1;
    scan_in = {19{pattern(0)}};

    // shift, sampling each chain output before the next input bit
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      scan_cycle();
      observed[cycle] = scan_out;
      scan_in = {19{pattern(cycle)}};
    end

    // each chain shows the pattern after exactly its length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_length(chain);
      inverted = length % 2;
      mismatches = 0;
      for (cycle = length; cycle <= CYCLES; cycle = cycle + 1) begin
        if (observed[cycle][chain] !== (pattern(cycle - length) ^ inverted)) begin
          mismatches = mismatches + 1;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d length %0d inverted %0d: %0d bits ok", chain, length, inverted, CYCLES - length + 1);
      end else begin
        failures = failures + 1;
        found = 1'b0;
        for (latency = 1; latency <= CYCLES - WINDOW && !found; latency = latency + 1) begin
          for (polarity = 0; polarity <= 1 && !found; polarity = polarity + 1) begin
            found = 1'b1;
            for (cycle = latency; cycle <= CYCLES && found; cycle = cycle + 1) begin
              if (observed[cycle][chain] !== (pattern(cycle - latency) ^ polarity[0])) begin
                found = 1'b0;
              end
            end
            if (found) begin
              $display("FAIL: chain %0d length %0d: %0d bits wrong, the pattern shows after %0d cycles, inverted %0d",
                       chain, length, mismatches, latency, polarity);
            end
          end
        end
        if (!found) begin
          $display("FAIL: chain %0d length %0d: %0d bits wrong, the pattern never shows (last bits %b%b%b%b)",
                   chain, length, mismatches, observed[CYCLES - 3][chain], observed[CYCLES - 2][chain],
                   observed[CYCLES - 1][chain], observed[CYCLES][chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
