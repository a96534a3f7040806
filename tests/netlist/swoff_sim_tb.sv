`timescale 1ns/1fs

module swoff_sim_tb;

  localparam real CORE_PERIOD = 0.88889;
  localparam real FABRIC_PERIOD = 4.0;
  localparam integer FRAME_CYCLES = 96;
  localparam integer CORE_RESET_CYCLES = 45;
  localparam integer FABRIC_RESET_CYCLES = 4;
  localparam integer FIRST_PRESENT_CYCLE = 124;
  localparam integer PERIOD_CYCLES = 24;
  localparam integer FAILURE_LIMIT = 40;
  localparam integer AHB_WAIT_LIMIT = 400;
  localparam integer CLAMP_MARGIN = 3;
  localparam integer OUTPUT_BITS = 187;

  localparam integer OP_WAIT = 1;
  localparam integer OP_WRITE = 2;
  localparam integer OP_READ = 3;
  localparam integer OP_TRIGGER = 4;
  localparam integer OP_DEADLINE = 5;
  localparam integer OP_POWER_OFF = 6;
  localparam integer OP_POWER_ON = 7;
  localparam integer OP_BASELINE = 8;

  `include "swoff_params.svh"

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
  logic        move_trigger = 1'b0;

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
    .move_trigger(move_trigger),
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

  integer memory_row;

  `include "swoff_design.svh"

  logic [31:0] program_words [0:4*PROGRAM_OPS-1];
  logic [31:0] expected_words [0:8*PERIODS-1];
  string       program_file;
  string       expected_file;
  string       power_up;
  integer      seed;

  integer      failures = 0;
  logic        checking = 1'b0;
  logic        watching = 1'b0;
  logic        core_released = 1'b0;
  logic        fabric_released = 1'b0;
  integer      core_edges = 0;
  integer      cycle = -1000000;
  integer      trigger_cycle = -1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // frame 0 cycle 0 begins at the second rising edge after the release
  always @(posedge core_clk) begin
    if (core_released) begin
      core_edges = core_edges + 1;
      cycle = core_edges - 2;
    end
  end

  function automatic integer frame_of(input integer value);
    frame_of = value >= 0 ? value / FRAME_CYCLES : -1;
  endfunction

  function automatic integer frame_cycle_of(input integer value);
    frame_cycle_of = value >= 0 ? value % FRAME_CYCLES : value;
  endfunction

  task automatic report(input string message);
    begin
      $display("FAIL: %0s at %0.3f ns (frame %0d cycle %0d)", message, $realtime, frame_of(cycle), frame_cycle_of(cycle));
      $fflush();
      failures = failures + 1;
      if (failures == FAILURE_LIMIT) begin
        $display("FAIL: run stopped after %0d failures", FAILURE_LIMIT);
        $display("SWOFF FAIL");
        $finish;
      end
    end
  endtask

  // the run must end within ten frames of its last period
  always @(negedge core_clk) begin
    if (cycle > FRAME_CYCLES * (PERIODS / 4 + 10)) begin
      $display("FAIL: watchdog at frame %0d", frame_of(cycle));
      $display("SWOFF FAIL");
      $finish;
    end
  end

  // move trigger, sampled by the edge that ends its cycle
  always @(negedge core_clk) begin
    move_trigger = trigger_cycle >= 0 && cycle == trigger_cycle;
  end

  // unknowns in always-on state and at the outputs
  // from the baseline on, a bit that is known must stay known, and the
  // search runs only when the pattern of unknown bits changes. bits still
  // unknown from power-up at the baseline join once they become known.
  logic [STATE_BITS-1:0]  state_seen;
  logic [STATE_BITS-1:0]  state_pattern;
  logic [STATE_BITS-1:0]  state_last_pattern;
  logic [STATE_BITS-1:0]  state_lost;
  logic [STATE_BITS-1:0]  state_back;
  logic [OUTPUT_BITS-1:0] outputs_now;
  logic [OUTPUT_BITS-1:0] outputs_seen;
  logic [OUTPUT_BITS-1:0] outputs_pattern;
  logic [OUTPUT_BITS-1:0] outputs_last_pattern;
  logic [OUTPUT_BITS-1:0] outputs_lost;
  logic [OUTPUT_BITS-1:0] outputs_back;
  integer                 state_unknown_at_baseline = -1;
  integer                 outputs_unknown_at_baseline = -1;
  integer                 bit_index;

  function automatic string output_name(input integer index);
    begin
      if (index < 32) output_name = $sformatf("ahb_hrdata[%0d]", index);
      else if (index == 32) output_name = "ahb_hreadyout";
      else if (index == 33) output_name = "ahb_hresp";
      else if (index == 34) output_name = "move_busy";
      else if (index < 99) output_name = $sformatf("link0_data[%0d]", index - 35);
      else if (index == 99) output_name = "link0_valid";
      else if (index == 100) output_name = "link0_last";
      else if (index < 165) output_name = $sformatf("link1_data[%0d]", index - 101);
      else if (index == 165) output_name = "link1_valid";
      else if (index == 166) output_name = "link1_last";
      else if (index == 167) output_name = "test_tdo";
      else output_name = $sformatf("scan_out[%0d]", index - 168);
    end
  endfunction

  initial begin
    state_seen = '0;
    state_lost = '0;
    state_back = '0;
    state_last_pattern = '1;
    outputs_seen = '0;
    outputs_lost = '0;
    outputs_back = '0;
    outputs_last_pattern = '1;
  end

  always @(negedge core_clk) begin
    if (watching) begin
      sample_state();
      state_pattern = state_now ^ state_now;
      if (state_pattern !== state_last_pattern) begin
        for (bit_index = 0; bit_index < STATE_BITS; bit_index = bit_index + 1) begin
          if (state_pattern[bit_index] === 1'b0) begin
            state_seen[bit_index] = 1'b1;
            if (state_lost[bit_index] && !state_back[bit_index]) begin
              state_back[bit_index] = 1'b1;
              $display("known again: always-on state bit %0d at %0.3f ns (frame %0d cycle %0d)", bit_index, $realtime,
                       frame_of(cycle), frame_cycle_of(cycle));
            end
          end else if (state_seen[bit_index] && !state_lost[bit_index]) begin
            state_lost[bit_index] = 1'b1;
            report($sformatf("always-on state bit %0d unknown after being known", bit_index));
          end
        end
        state_last_pattern = state_pattern;
      end

      outputs_now = {scan_out, test_tdo, link1_last, link1_valid, link1_data, link0_last, link0_valid, link0_data,
                     move_busy, ahb_hresp, ahb_hreadyout, ahb_hrdata};
      outputs_pattern = outputs_now ^ outputs_now;
      if (outputs_pattern !== outputs_last_pattern) begin
        for (bit_index = 0; bit_index < OUTPUT_BITS; bit_index = bit_index + 1) begin
          if (outputs_pattern[bit_index] === 1'b0) begin
            outputs_seen[bit_index] = 1'b1;
            if (outputs_lost[bit_index] && !outputs_back[bit_index]) begin
              outputs_back[bit_index] = 1'b1;
              $display("known again: output %0s at %0.3f ns (frame %0d cycle %0d)", output_name(bit_index), $realtime,
                       frame_of(cycle), frame_cycle_of(cycle));
            end
          end else if (outputs_seen[bit_index] && !outputs_lost[bit_index]) begin
            outputs_lost[bit_index] = 1'b1;
            report($sformatf("output %0s unknown after being known", output_name(bit_index)));
          end
        end
        outputs_last_pattern = outputs_pattern;
      end
    end
  end

  function automatic integer unset_state(input logic [STATE_BITS-1:0] value);
    integer index;
    begin
      unset_state = 0;
      for (index = 0; index < STATE_BITS; index = index + 1)
        if (value[index] !== 1'b1) unset_state = unset_state + 1;
    end
  endfunction

  function automatic integer unset_outputs(input logic [OUTPUT_BITS-1:0] value);
    integer index;
    begin
      unset_outputs = 0;
      for (index = 0; index < OUTPUT_BITS; index = index + 1)
        if (value[index] !== 1'b1) unset_outputs = unset_outputs + 1;
    end
  endfunction

  // clamp state at the slice outputs, from the POWER writes seen
  integer clamp_issue [0:15];
  integer clamp_answer [0:15];
  logic   clamp_closed [0:15];
  integer clamp_changes = 0;
  integer power_issue = -1;

  // 0 open, 1 closed, 2 changing
  function automatic integer clamp_at(input integer value);
    integer index;
    begin
      clamp_at = 1;
      for (index = 0; index < clamp_changes; index = index + 1) begin
        if (value >= clamp_issue[index] - CLAMP_MARGIN) begin
          if (value <= clamp_answer[index] + CLAMP_MARGIN) clamp_at = 2;
          else clamp_at = clamp_closed[index];
        end
      end
      if (power_issue >= 0 && value >= power_issue - CLAMP_MARGIN) clamp_at = 2;
    end
  endfunction

  // sample links
  // with ready high and the FIFOs empty, beat 0 of period j is presented
  // in cycle 124 + 24j and beat 1 in the next
  integer next_period = 0;
  integer checked_always_on = 0;
  integer checked_model = 0;
  integer checked_clamped = 0;
  integer checked_changing = 0;

  task automatic check_channel(input integer period, input integer channel, input logic [31:0] seen, input integer clamp);
    logic [31:0] expected;
    begin
      expected = expected_words[8 * period + channel];
      if (channel >= 4 && clamp == 1) expected = 32'd0;
      if (channel < 4 || clamp != 2) begin
        if (seen !== expected)
          report($sformatf("channel %0d period %0d (frame %0d sample %0d) carried %h, expected %h%0s", channel, period,
                           period / 4, period % 4, seen, expected, channel >= 4 && clamp == 1 ? " (clamped)" : ""));
      end else if (^seen === 1'bx) begin
        report($sformatf("channel %0d period %0d carried %h while the clamp changed", channel, period, seen));
      end
    end
  endtask

  always @(negedge core_clk) begin : links
    integer due;
    integer clamp;
    if (checking && next_period < PERIODS) begin
      due = FIRST_PRESENT_CYCLE + PERIOD_CYCLES * next_period;
      clamp = clamp_at(due - 4);
      if (cycle == due || cycle == due + 1) begin
        if (link0_valid !== 1'b1 || link1_valid !== 1'b1 || link0_last !== (cycle == due + 1) ||
            link1_last !== (cycle == due + 1)) begin
          report($sformatf("beat %0d of period %0d missing: link0 valid %b last %b, link1 valid %b last %b",
                           cycle - due, next_period, link0_valid, link0_last, link1_valid, link1_last));
        end
        check_channel(next_period, 2 * (cycle - due), link0_data[63:32], clamp);
        check_channel(next_period, 2 * (cycle - due) + 1, link0_data[31:0], clamp);
        check_channel(next_period, 4 + 2 * (cycle - due), link1_data[63:32], clamp);
        check_channel(next_period, 5 + 2 * (cycle - due), link1_data[31:0], clamp);
        if (cycle == due + 1) begin
          checked_always_on = checked_always_on + 1;
          if (clamp == 0) checked_model = checked_model + 1;
          else if (clamp == 1) checked_clamped = checked_clamped + 1;
          else checked_changing = checked_changing + 1;
          next_period = next_period + 1;
        end
      end else if (link0_valid !== 1'b0 || link1_valid !== 1'b0) begin
        report($sformatf("link valid %b %b outside the beats of period %0d", link0_valid, link1_valid, next_period));
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  integer transfers_expected = 0;
  integer transfers_refused = 0;

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic error, output logic [31:0] rdata);
    integer wait_cycles;
    logic   first_error;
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
      first_error = 1'b0;
      while (ahb_hreadyout !== 1'b1 && wait_cycles < AHB_WAIT_LIMIT) begin
        first_error = ahb_hresp === 1'b1;
        @(negedge fabric_clk);
        wait_cycles = wait_cycles + 1;
      end
      error = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge fabric_clk);
      data_phase = 1'b0;
      if (wait_cycles >= AHB_WAIT_LIMIT)
        report($sformatf("AHB transfer to %h got no answer", address));
      else if (error === 1'b1 && !first_error)
        report($sformatf("AHB transfer to %h ended ERROR without its first cycle", address));
    end
  endtask

  task automatic host_operation(input integer index, input integer kind, input logic [31:0] address,
                                input logic [31:0] data, input logic [31:0] flags);
    logic        error;
    logic [31:0] rdata;
    integer      issued;
    begin
      issued = cycle;
      if (address == 32'h4 && kind == OP_WRITE) power_issue = cycle;
      ahb_transfer(kind == OP_WRITE, address, data, error, rdata);
      if (address == 32'h4 && kind == OP_WRITE) begin
        clamp_issue[clamp_changes] = issued;
        clamp_answer[clamp_changes] = cycle;
        clamp_closed[clamp_changes] = data[0];
        clamp_changes = clamp_changes + 1;
        power_issue = -1;
      end
      if (error !== flags[0]) begin
        report($sformatf("host operation %0d: %0s of %h answered %0s, expected %0s", index,
                         kind == OP_WRITE ? "write" : "read", address, error === 1'b1 ? "ERROR" : error === 1'b0 ? "OKAY" : "unknown",
                         flags[0] ? "ERROR" : "OKAY"));
      end else if (kind == OP_READ && flags[1] && rdata !== data) begin
        report($sformatf("host operation %0d: read of %h returned %h, expected %h", index, address, rdata, data));
      end else begin
        transfers_expected = transfers_expected + 1;
        if (flags[0]) transfers_refused = transfers_refused + 1;
      end
    end
  endtask

  // baseline for unknowns, just before the clamps close
  task automatic take_baseline;
    begin
      @(negedge core_clk);
      sample_state();
      outputs_now = {scan_out, test_tdo, link1_last, link1_valid, link1_data, link0_last, link0_valid, link0_data,
                     move_busy, ahb_hresp, ahb_hreadyout, ahb_hrdata};
      for (bit_index = 0; bit_index < STATE_BITS; bit_index = bit_index + 1) begin
        state_seen[bit_index] = (state_now[bit_index] ^ state_now[bit_index]) === 1'b0;
        if (!state_seen[bit_index])
          $display("note: always-on state bit %0d unknown at the baseline", bit_index);
      end
      for (bit_index = 0; bit_index < OUTPUT_BITS; bit_index = bit_index + 1) begin
        outputs_seen[bit_index] = (outputs_now[bit_index] ^ outputs_now[bit_index]) === 1'b0;
        if (!outputs_seen[bit_index])
          $display("note: output %0s unknown at the baseline", output_name(bit_index));
      end
      state_unknown_at_baseline = unset_state(state_seen);
      outputs_unknown_at_baseline = unset_outputs(outputs_seen);
      watching = 1'b1;
      $display("baseline at %0.3f ns (frame %0d cycle %0d): %0d state bits and %0d output bits unknown", $realtime,
               frame_of(cycle), frame_cycle_of(cycle), state_unknown_at_baseline, outputs_unknown_at_baseline);
    end
  endtask

  // VDD_SW off: outputs of slices 4 to 7 unknown, their flops, latches and
  // SRAMs lose their state. on: the state comes back unknown or random
  task automatic switch_off;
    begin
      @(negedge core_clk);
      switched_outputs_unknown();
      switched_state_unknown();
      $display("VDD_SW off at %0.3f ns (frame %0d cycle %0d)", $realtime, frame_of(cycle), frame_cycle_of(cycle));
    end
  endtask

  task automatic switch_on;
    begin
      @(negedge core_clk);
      if (power_up == "random") switched_state_random();
      else switched_state_unknown();
      switched_outputs_release();
      $display("VDD_SW on at %0.3f ns (frame %0d cycle %0d), state %0s", $realtime, frame_of(cycle),
               frame_cycle_of(cycle), power_up);
    end
  endtask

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

  integer      operation;
  integer      kind;
  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] flags;
  logic        error;
  logic [31:0] rdata;
  integer      attempt;

  initial begin
    if (!$value$plusargs("program=%s", program_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("power_up=%s", power_up) || !$value$plusargs("seed=%d", seed)) begin
      $display("FAIL: +program, +expected, +power_up and +seed are required");
      $finish;
    end
    if (power_up != "unknown" && power_up != "random") begin
      $display("FAIL: +power_up=%0s is neither unknown nor random", power_up);
      $finish;
    end
    void'($urandom(seed));
    program_words[4 * PROGRAM_OPS - 1] = 32'bx;
    expected_words[8 * PERIODS - 1] = 32'bx;
    $readmemh(program_file, program_words);
    $readmemh(expected_file, expected_words);
    if (^program_words[4 * PROGRAM_OPS - 1] === 1'bx || ^expected_words[8 * PERIODS - 1] === 1'bx) begin
      $display("FAIL: %0s or %0s is short", program_file, expected_file);
      $finish;
    end
    preload_memories();

    // checks start once both resets have acted and frame 0 has begun
    wait (core_released && fabric_released);
    wait (cycle == 0);
    @(negedge core_clk);
    checking = 1'b1;

    // the bridge answers ERROR until its core half is up
    error = 1'b1;
    attempt = 0;
    while (error !== 1'b0 && attempt < 20) begin
      ahb_transfer(1'b0, 32'h0, 32'd0, error, rdata);
      attempt = attempt + 1;
    end
    if (error !== 1'b0) report("the host bridge never came up");

    for (operation = 0; operation < PROGRAM_OPS; operation = operation + 1) begin
      kind = program_words[4 * operation];
      first = program_words[4 * operation + 1];
      second = program_words[4 * operation + 2];
      flags = program_words[4 * operation + 3];
      case (kind)
        OP_WAIT: begin
          $display("wait for frame %0d cycle %0d from frame %0d cycle %0d", first, second, frame_of(cycle),
                   frame_cycle_of(cycle));
          $fflush();
          while (cycle < FRAME_CYCLES * first + second) @(negedge core_clk);
        end
        OP_WRITE, OP_READ: host_operation(operation, kind, first, second, flags);
        OP_TRIGGER: begin
          if (FRAME_CYCLES * first + second <= cycle + 1)
            report($sformatf("bench: trigger for frame %0d cycle %0d comes too late", first, second));
          trigger_cycle = FRAME_CYCLES * first + second;
        end
        OP_DEADLINE: begin
          if (cycle > FRAME_CYCLES * first + second)
            report($sformatf("bench: operations before %0d ran past frame %0d cycle %0d", operation, first, second));
        end
        OP_POWER_OFF: switch_off();
        OP_POWER_ON: switch_on();
        OP_BASELINE: take_baseline();
        default: report($sformatf("bench: operation %0d has kind %0d", operation, kind));
      endcase
    end
    @(negedge core_clk);
    checking = 1'b0;
    watching = 1'b0;

    // verdict
    if (next_period != PERIODS)
      report($sformatf("%0d of %0d sample periods arrived", next_period, PERIODS));
    $display("host: %0d transfers as expected, %0d of them refused as specified", transfers_expected, transfers_refused);
    $display("channels 0-3: %0d periods bit-exact against the reference model", checked_always_on);
    $display("channels 4-7: %0d periods against the model, %0d at the clamped value, %0d beside a POWER write",
             checked_model, checked_clamped, checked_changing);
    if (state_unknown_at_baseline < 0)
      report("the run had no baseline for unknowns");
    $display("always-on state: %0d bits, %0d unknown at the baseline, %0d never known, %0d unknown after being known",
             STATE_BITS, state_unknown_at_baseline, unset_state(state_seen), unset_state(~state_lost));
    $display("outputs: %0d bits, %0d unknown at the baseline, %0d never known, %0d unknown after being known",
             OUTPUT_BITS, outputs_unknown_at_baseline, unset_outputs(outputs_seen), unset_outputs(~outputs_lost));
    if (failures == 0) $display("SWOFF PASS");
    else $display("SWOFF FAIL");
    $finish;
  end

endmodule
