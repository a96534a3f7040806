`timescale 1ns/1ps

module dds_top_tb;

  localparam int FRAME_CYCLES = 96;
  localparam int SLICES = 8;
  localparam int MAX_LANES = 3;
  localparam int TONES = 24;
  localparam int TABLE_ENTRIES = 256;
  localparam int CASE_WORDS = 32768;
  localparam int AHB_SLOTS = 8192;
  localparam int PREDICTION_PERIODS = 1024;
  localparam int LINK_FIFO_BEATS = 8;

  // An answer that completes this soon after core_rst_n falls may still be
  // the transfer's own OKAY, because the reset reaches the fabric half of the
  // bridge through synchronizers (2 core and 3 fabric cycles, with margin).
  localparam real RESET_REACH_NS = 24.0;

  localparam logic [31:0] ID_VALUE = 32'h4B44_5301;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DD5_0001;
  localparam logic [31:0] CASE_MAGIC = 32'h4B44_5301;
  localparam logic [31:0] CASE_END = 32'h0000_E0F0;

  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_POWER = 32'h004;
  localparam logic [31:0] REG_STATUS = 32'h008;
  localparam logic [31:0] REG_MOVE_IGNORED = 32'h00C;
  localparam logic [31:0] REG_LINK_STATUS = 32'h010;
  localparam logic [31:0] REG_SEQ_LENGTH = 32'h014;
  localparam logic [31:0] REG_SEQ_INDEX = 32'h018;
  localparam logic [31:0] REG_SEQ_STEP = 32'h100;
  localparam logic [31:0] SLICE_WINDOW = 32'h0010_0000;
  localparam logic [31:0] SLICE_BROADCAST = 32'h0018_0000;
  localparam logic [31:0] LANE_BROADCAST = 32'h0019_0000;
  localparam logic [15:0] SLICE_CTRL = 16'h0000;
  localparam logic [15:0] SLICE_INFO = 16'h0004;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;

  localparam int AHB_PENDING = 0;
  localparam int AHB_OKAY = 1;
  localparam int AHB_ERROR = 2;
  localparam int AHB_ABORTED = 3;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST = 4'h8;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // March C- makes ten accesses per word, so even with a read and a write in
  // every cycle no BIST run over the 256 table entries ends within 1,280 cycles
  localparam int BIST_MIN_CYCLES = 1280;
  localparam int BIST_MAX_CYCLES = 3000;
  localparam int TAP_DONE_CLOCKS = 7;
  localparam real TEST_PERIOD = 20.0;

  // run options
  int unsigned seed;
  real         watchdog_ns = 2.0e6;

  // ports of the design
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        move_trigger = 1'b0;
  logic        move_busy;
  logic [63:0] link0_data;
  logic        link0_valid;
  logic        link0_last;
  logic        link0_ready;
  logic [63:0] link1_data;
  logic        link1_valid;
  logic        link1_last;
  logic        link1_ready;
  logic        test_clk = 1'b0;
  logic        test_trst_n;
  logic        test_tms;
  logic        test_tdi;
  logic        test_tdo;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [18:0] scan_in = 19'h0;
  logic [18:0] scan_out;

  // A second slave, reached with ahb_hsel low, can hold its data phase for
  // a number of wait states, so that HREADY is low while the next address
  // phase to the design is already on the bus.
  logic        other_data_phase = 1'b0;
  int          other_waits_left = 0;

  assign ahb_hready = other_data_phase ? other_waits_left == 0 : ahb_hreadyout;

  dds_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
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
    .link0_ready(link0_ready),
    .link1_data(link1_data),
    .link1_valid(link1_valid),
    .link1_last(link1_last),
    .link1_ready(link1_ready),
    .test_clk(test_clk),
    .test_trst_n(test_trst_n),
    .test_tms(test_tms),
    .test_tdi(test_tdi),
    .test_tdo(test_tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // link receivers and test access port
  int      link_cycle = -2;
  int      link_epoch = 0;
  logic    link_reset_active;
  logic    link_valid_low = 1'b0;

  assign link_reset_active = !core_rst_n;

  link_receiver #(.INDEX(0)) u_link0 (
    .clk(core_clk),
    .reset_active(link_reset_active),
    .valid_must_be_low(link_valid_low),
    .cycle(link_cycle),
    .epoch(link_epoch),
    .data(link0_data),
    .valid(link0_valid),
    .last(link0_last),
    .ready(link0_ready)
  );

  link_receiver #(.INDEX(1)) u_link1 (
    .clk(core_clk),
    .reset_active(link_reset_active),
    .valid_must_be_low(link_valid_low),
    .cycle(link_cycle),
    .epoch(link_epoch),
    .data(link1_data),
    .valid(link1_valid),
    .last(link1_last),
    .ready(link1_ready)
  );

  tap_driver u_tap (
    .tck(test_clk),
    .trst_n(test_trst_n),
    .tms(test_tms),
    .tdi(test_tdi),
    .tdo(test_tdo)
  );

  class dds_bench;

    // Every field that a clock edge reads is set here, because a gate-level
    // run starts the bench's variables from random values.
    function new();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 0.88889;
      epoch = 0;
      core_released = 1'b0;
      core_edges = 0;
      current_cycle = -2;
      edges_since_assert = 0;
      cycle0_time = 0.0;
      fabric_last_rise = 0.0;
      drive_hsel = 1'b0;
      drive_haddr = 32'h0;
      drive_htrans = TRANS_IDLE;
      drive_hwrite = 1'b0;
      drive_hsize = 3'd2;
      drive_hwdata = 32'h0;
      drive_other_waits = 0;
      ahb_next_id = 0;
      address_id = -1;
      data_id = -1;
      observed = 1'b0;
      observed_ready = 1'b1;
      observed_resp = 1'b0;
      observed_data = 32'h0;
      error_first = 1'b0;
      data_waits = 0;
      ahb_wait_limit = 1200;
      lanes = MAX_LANES;
      busy_until = 0;
      ignored_low = 0;
      ignored_high = 0;
      accepted_count = 0;
      trigger_hold = 1'b0;
      case_active = 1'b0;
      case_writes_done = 1'b0;
      case_epoch = -1;
      strict_timing = 1'b1;
      drops_since_clear = 0;
      interval_max = 0;
      interval_count = 0;
      samples_against_case = 0;
      samples_against_model = 0;
      samples_fixed = 0;
      accepted_total = 0;
      for (int i = 0; i < AHB_SLOTS; i++)
        result_status[i] = AHB_ABORTED;
      begin_epoch(1'b1);
      core_released = 1'b0;
    endfunction

    // everything that core_rst_n clears, seen from the bench
    function void begin_epoch(input logic strict);
      reset_shadow();
      reset_stream();
      for (int s = 0; s < SLICES; s++) begin
        move_frames[s].delete();
        unchecked_from[s] = 1.0e30;
      end
      for (int i = 0; i < PREDICTION_PERIODS; i++)
        prediction_period[i] = -1000;
      for (int f = 0; f < 4; f++)
        for (int s = 0; s < SLICES; s++) begin
          frame_enable[f][s] = 8'h00;
          frame_shift[f][s] = 4'h0;
          frame_ambiguous[f][s] = 1'b0;
        end
      busy_until = 0;
      ignored_low = 0;
      ignored_high = 0;
      accepted_count = 0;
      strict_timing = strict;
      drops_since_clear = 0;
      core_edges = 0;
      current_cycle = -2;
      cycle0_time = $realtime + 2.0 * core_period;
      core_released = 1'b1;
    endfunction

    // core cycle bookkeeping
    string   test_name;
    real     core_period;
    int      epoch;
    logic    core_released;
    int      core_edges;
    int      current_cycle;
    int      edges_since_assert;
    realtime cycle0_time;
    realtime fabric_last_rise;
    event    core_fall;
    event    fabric_rise;

    logic        drive_hsel;
    logic [31:0] drive_haddr;
    logic [1:0]  drive_htrans;
    logic        drive_hwrite;
    logic [2:0]  drive_hsize;
    logic [31:0] drive_hwdata;
    int          drive_other_waits;

    function void fail(input string reason);
      $display("BENCH FAIL %s (test %s, time %0.3f ns, cycle %0d)", reason, test_name, $realtime, current_cycle);
      $fatal(1, "check failed");
    endfunction


    function realtime cycle_time(input int cycle);
      return cycle0_time + cycle * core_period;
    endfunction

    function int floor_div(input int value, input int divisor);
      if (value >= 0)
        return value / divisor;
      return -((-value + divisor - 1) / divisor);
    endfunction

    function int time_to_cycle(input realtime t);
      real position;
      position = (t - cycle0_time) / core_period;
      if (position >= 0.0)
        return int'($floor(position));
      return -int'($ceil(-position));
    endfunction

    // keep asynchronous events at least 30 ps away from a core clock edge
    function realtime off_core_edge(input realtime t);
      real half;
      real nearest;
      half = core_period / 2.0;
      nearest = $floor(t / half + 0.5) * half;
      if (t - nearest < 0.03 && nearest - t < 0.03)
        return nearest + 0.06;
      return t;
    endfunction

    // shadow of the registers and memories

    logic [1:0]  shadow_power;
    int          seq_length;
    int          seq_index;
    logic [7:0]  seq_step [16];
    logic        bist_owns;
    int          lanes;
    logic [11:0] slice_ctrl [SLICES];
    logic [31:0] live_word [SLICES][MAX_LANES][TONES][4];
    logic [31:0] staged_word [SLICES][MAX_LANES][TONES][4];
    logic        live_known [SLICES][MAX_LANES][TONES][4];
    logic        staged_known [SLICES][MAX_LANES][TONES][4];
    logic [63:0] table_entry [SLICES][MAX_LANES][TABLE_ENTRIES];
    logic        table_known [SLICES][MAX_LANES][TABLE_ENTRIES];
    logic [31:0] table_held [SLICES][MAX_LANES];
    logic        table_held_known [SLICES][MAX_LANES];

    // POWER writes of this epoch: start, end and value
    realtime     power_start [$];
    realtime     power_end [$];
    int          power_value [$];

    // the case file stays the reference for a channel until its slice is disturbed
    realtime     case_valid_until [SLICES];

    function logic slice_accessible(input int s);
      if (bist_owns)
        return 1'b0;
      if (s >= 4 && shadow_power != 2'b00)
        return 1'b0;
      return 1'b1;
    endfunction

    function logic [31:0] slice_address(input int s, input logic [15:0] offset);
      return SLICE_WINDOW + 32'(s) * 32'h1_0000 + 32'(offset);
    endfunction

    function logic [15:0] tone_offset(input int lane, input logic staged, input int tone, input int word);
      return 16'((lane + 1) << 14) | 16'(staged) << 9 | 16'(tone) << 4 | 16'(word) << 2;
    endfunction

    function logic [15:0] table_offset(input int lane, input int entry, input int half);
      return 16'((lane + 1) << 14) | 16'h2000 | 16'(entry) << 3 | 16'(half) << 2;
    endfunction

    function void forget_slice(input int s);
      for (int l = 0; l < MAX_LANES; l++) begin
        for (int t = 0; t < TONES; t++)
          for (int w = 0; w < 4; w++) begin
            live_known[s][l][t][w] = 1'b0;
            staged_known[s][l][t][w] = 1'b0;
          end
        for (int e = 0; e < TABLE_ENTRIES; e++)
          table_known[s][l][e] = 1'b0;
        table_held_known[s][l] = 1'b0;
      end
    endfunction

    function void reset_shadow();
      shadow_power = 2'b11;
      seq_length = 1;
      seq_index = 0;
      for (int i = 0; i < 16; i++)
        seq_step[i] = 8'h00;
      bist_owns = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        slice_ctrl[s] = 12'h000;
        forget_slice(s);
        case_valid_until[s] = 1.0e30;
      end
      power_start.delete();
      power_end.delete();
      power_value.delete();
    endfunction

    function void shadow_slice_write(input int s, input logic [15:0] offset, input logic [31:0] data, input logic all_lanes);
      int region;
      int first_lane;
      int last_lane;
      logic [13:0] o;
      region = offset[15:14];
      o = offset[13:0];
      if (region == 0) begin
        if (offset == SLICE_CTRL) begin
          slice_ctrl[s] = {data[11:8], 8'(data[7:0] & ((1 << lanes) - 1))};
        end
        return;
      end
      if (all_lanes) begin
        first_lane = 0;
        last_lane = lanes - 1;
      end else begin
        first_lane = region - 1;
        last_lane = region - 1;
      end
      for (int l = first_lane; l <= last_lane; l++) begin
        if (!o[13] && o[12:10] == 0 && o[8:4] < TONES) begin
          if (o[9]) begin
            staged_word[s][l][o[8:4]][o[3:2]] = data;
            staged_known[s][l][o[8:4]][o[3:2]] = 1'b1;
          end else begin
            live_word[s][l][o[8:4]][o[3:2]] = data;
            live_known[s][l][o[8:4]][o[3:2]] = 1'b1;
          end
        end else if (o[13] && o[12:11] == 0) begin
          if (!o[2]) begin
            table_held[s][l] = data;
            table_held_known[s][l] = 1'b1;
          end else begin
            table_entry[s][l][o[10:3]] = {table_held[s][l], data};
            table_known[s][l][o[10:3]] = table_held_known[s][l];
          end
        end
      end
    endfunction

    // move and trigger model
    int          busy_until;
    int          ignored_low;
    int          ignored_high;
    int          accepted_count;
    int          trigger_schedule [$];
    int          case_trigger_schedule [$];
    logic        trigger_hold;
    int          move_frames [SLICES][$];

    function void shadow_write(input logic [31:0] address, input logic [31:0] data, input realtime start, input realtime finish);
      if (address < 32'h1000) begin
        case (address)
          REG_POWER: begin
            shadow_power = data[1:0];
            power_start.push_back(start);
            power_end.push_back(finish);
            power_value.push_back(int'(data[1:0]));
            if (data[1])
              for (int s = 4; s < SLICES; s++) begin
                slice_ctrl[s] = 12'h000;
                forget_slice(s);
                if (case_valid_until[s] > start)
                  case_valid_until[s] = start;
              end
          end
          REG_MOVE_IGNORED: begin
            ignored_low = 0;
            ignored_high = 0;
          end
          REG_LINK_STATUS: ;
          REG_SEQ_LENGTH: seq_length = int'(data[4:0]);
          REG_SEQ_INDEX: seq_index = int'(data[3:0]);
          default:
            if (address >= REG_SEQ_STEP && address < REG_SEQ_STEP + 64)
              seq_step[(address - REG_SEQ_STEP) >> 2] = data[7:0];
        endcase
      end else if (address >= SLICE_WINDOW && address < SLICE_BROADCAST) begin
        shadow_slice_write(int'((address - SLICE_WINDOW) >> 16), address[15:0], data, 1'b0);
      end else if (address >= SLICE_BROADCAST && address < LANE_BROADCAST) begin
        for (int s = 0; s < SLICES; s++)
          if (slice_accessible(s))
            shadow_slice_write(s, address[15:0], data, 1'b0);
      end else if (address >= LANE_BROADCAST && address < LANE_BROADCAST + 32'h1_0000) begin
        for (int s = 0; s < SLICES; s++)
          if (slice_accessible(s))
            shadow_slice_write(s, address[15:0], data, address[15:14] != 0);
      end
    endfunction

    // AHB-Lite master

    logic [31:0] request_address [AHB_SLOTS];
    logic [31:0] request_data [AHB_SLOTS];
    logic        request_write [AHB_SLOTS];
    logic [1:0]  request_trans [AHB_SLOTS];
    logic [2:0]  request_size [AHB_SLOTS];
    logic        request_select [AHB_SLOTS];
    int          request_waits [AHB_SLOTS];
    int          result_status [AHB_SLOTS];
    logic [31:0] result_data [AHB_SLOTS];
    realtime     result_accept [AHB_SLOTS];
    realtime     result_done [AHB_SLOTS];
    int          ahb_next_id;
    int          ahb_queue [$];
    int          address_id;
    int          data_id;
    logic        observed;
    logic        observed_ready;
    logic        observed_resp;
    logic [31:0] observed_data;
    logic        error_first;
    int          data_waits;
    int          ahb_wait_limit;

    function logic transfer_active(input int id);
      int slot;
      slot = id % AHB_SLOTS;
      return request_select[slot] && request_trans[slot][1];
    endfunction

    // wait states that the other slave inserts for a transfer
    function int other_waits(input int id);
      int slot;
      slot = id % AHB_SLOTS;
      if (request_select[slot] || !request_trans[slot][1])
        return 0;
      return request_waits[slot];
    endfunction

    function void ahb_finish(input int id, input int status, input logic [31:0] data);
      int slot;
      slot = id % AHB_SLOTS;
      result_status[slot] = status;
      result_data[slot] = data;
      result_done[slot] = fabric_last_rise;
      if (status == AHB_OKAY && request_write[slot] && transfer_active(id))
        shadow_write(request_address[slot], request_data[slot], result_accept[slot], result_done[slot]);
    endfunction

    function void ahb_abort_all();
      if (address_id >= 0)
        result_status[address_id % AHB_SLOTS] = AHB_ABORTED;
      if (data_id >= 0)
        result_status[data_id % AHB_SLOTS] = AHB_ABORTED;
      while (ahb_queue.size() > 0)
        result_status[ahb_queue.pop_front() % AHB_SLOTS] = AHB_ABORTED;
      address_id = -1;
      data_id = -1;
    endfunction

    // Inputs are driven at the falling edge. The slave outputs sampled at one
    // falling edge are the values that the next rising edge takes.
    function void fabric_step(input logic reset_n, input logic ready, input logic resp, input logic [31:0] rdata);
      if (!reset_n) begin
        ahb_abort_all();
        observed = 1'b0;
        error_first = 1'b0;
        data_waits = 0;
        drive_hsel = 1'b0;
        drive_htrans = TRANS_IDLE;
        drive_hwrite = 1'b0;
        drive_haddr = 32'h0;
        drive_hwdata = 32'h0;
        drive_other_waits = 0;
      end else begin
        if (observed) begin
          if (observed_ready) begin
            if (observed_resp && !error_first)
              fail("one-cycle ERROR response (HRESP with HREADYOUT high, no first ERROR cycle)");
            if (error_first && !observed_resp)
              fail("the first ERROR cycle was followed by HREADYOUT high with HRESP low");
            if (data_id >= 0) begin
              if (!transfer_active(data_id) && (observed_resp || data_waits != other_waits(data_id)))
                fail($sformatf("an IDLE, BUSY or unselected transfer ended %s after %0d wait states, expected OKAY after %0d",
                               observed_resp ? "ERROR" : "OKAY", data_waits, other_waits(data_id)));
              ahb_finish(data_id, observed_resp ? AHB_ERROR : AHB_OKAY, observed_data);
            end else if (observed_resp) begin
              fail("ERROR response without a transfer in its data phase");
            end
            error_first = 1'b0;
            data_waits = 0;
            data_id = address_id;
            if (address_id >= 0)
              result_accept[address_id % AHB_SLOTS] = fabric_last_rise;
            address_id = ahb_queue.size() > 0 ? ahb_queue.pop_front() : -1;
          end else begin
            if (data_id < 0 || (!transfer_active(data_id) && data_waits >= other_waits(data_id)))
              fail("HREADY low in the data phase of an IDLE cycle or past the other slave's wait states");
            if (error_first)
              fail("the first ERROR cycle was not followed by HREADYOUT high with HRESP high");
            error_first = observed_resp;
            data_waits++;
            if (data_waits > ahb_wait_limit)
              fail($sformatf("AHB transfer to %h held HREADYOUT low for %0d fabric cycles", request_address[data_id % AHB_SLOTS], data_waits));
          end
        end else begin
          address_id = ahb_queue.size() > 0 ? ahb_queue.pop_front() : -1;
        end

        if (address_id >= 0) begin
          drive_hsel = request_select[address_id % AHB_SLOTS];
          drive_haddr = request_address[address_id % AHB_SLOTS];
          drive_htrans = request_trans[address_id % AHB_SLOTS];
          drive_hwrite = request_write[address_id % AHB_SLOTS];
          drive_hsize = request_size[address_id % AHB_SLOTS];
          drive_other_waits = request_waits[address_id % AHB_SLOTS];
        end else begin
          drive_hsel = 1'b1;
          drive_haddr = 32'h0;
          drive_htrans = TRANS_IDLE;
          drive_hwrite = 1'b0;
          drive_hsize = 3'd2;
          drive_other_waits = 0;
        end
        if (data_id >= 0 && request_write[data_id % AHB_SLOTS])
          drive_hwdata = request_data[data_id % AHB_SLOTS];
        else
          drive_hwdata = 32'h0;

        observed = 1'b1;
        observed_ready = ready;
        observed_resp = resp;
        observed_data = rdata;
      end
    endfunction

    function void ahb_post_full(input logic write, input logic [31:0] address, input logic [31:0] data,
                                 input logic [1:0] trans, input logic [2:0] size, input logic select, output int id);
      int slot;
      id = ahb_next_id;
      ahb_next_id++;
      slot = id % AHB_SLOTS;
      request_address[slot] = address;
      request_data[slot] = data;
      request_write[slot] = write;
      request_trans[slot] = trans;
      request_size[slot] = size;
      request_select[slot] = select;
      request_waits[slot] = 0;
      result_status[slot] = AHB_PENDING;
      result_data[slot] = 32'h0;
      result_accept[slot] = 0.0;
      result_done[slot] = 0.0;
      ahb_queue.push_back(id);
    endfunction

    function void ahb_post(input logic write, input logic [31:0] address, input logic [31:0] data, output int id);
      ahb_post_full(write, address, data, TRANS_NONSEQ, 3'd2, 1'b1, id);
    endfunction

    // a transfer to the other slave on the bus
    function void ahb_post_other(input logic write, input logic [31:0] address, input logic [31:0] data, input int waits,
                                 output int id);
      ahb_post_full(write, address, data, TRANS_NONSEQ, 3'd2, 1'b0, id);
      request_waits[id % AHB_SLOTS] = waits;
    endfunction

    task ahb_wait(input int id);
      int guard;
      guard = 0;
      while (result_status[id % AHB_SLOTS] == AHB_PENDING) begin
        @(fabric_rise);
        guard++;
        if (guard > 4 * ahb_wait_limit + 64)
          fail($sformatf("AHB transfer %0d to %h never completed", id, request_address[id % AHB_SLOTS]));
      end
    endtask

    function int status_of(input int id);
      return result_status[id % AHB_SLOTS];
    endfunction

    function logic [31:0] data_of(input int id);
      return result_data[id % AHB_SLOTS];
    endfunction

    function realtime accept_of(input int id);
      return result_accept[id % AHB_SLOTS];
    endfunction

    function realtime done_of(input int id);
      return result_done[id % AHB_SLOTS];
    endfunction

    function string status_name(input int status);
      case (status)
        AHB_OKAY: return "OKAY";
        AHB_ERROR: return "ERROR";
        AHB_ABORTED: return "aborted by reset";
        default: return "pending";
      endcase
    endfunction

    task ahb_read(input logic [31:0] address, output int status, output logic [31:0] data);
      int id;
      ahb_post(1'b0, address, 32'h0, id);
      ahb_wait(id);
      status = status_of(id);
      data = data_of(id);
    endtask

    task ahb_write(input logic [31:0] address, input logic [31:0] data, output int status);
      int id;
      ahb_post(1'b1, address, data, id);
      ahb_wait(id);
      status = status_of(id);
    endtask

    task read_expect(input logic [31:0] address, input logic [31:0] expected, input string what);
      int status;
      logic [31:0] data;
      ahb_read(address, status, data);
      if (status != AHB_OKAY)
        fail($sformatf("%s: read of %h answered %s, expected OKAY", what, address, status_name(status)));
      if (data !== expected)
        fail($sformatf("%s: read of %h returned %h, expected %h", what, address, data, expected));
    endtask

    task read_okay(input logic [31:0] address, output logic [31:0] data, input string what);
      int status;
      ahb_read(address, status, data);
      if (status != AHB_OKAY)
        fail($sformatf("%s: read of %h answered %s, expected OKAY", what, address, status_name(status)));
    endtask

    task write_expect(input logic [31:0] address, input logic [31:0] data, input string what);
      int status;
      ahb_write(address, data, status);
      if (status != AHB_OKAY)
        fail($sformatf("%s: write of %h to %h answered %s, expected OKAY", what, data, address, status_name(status)));
    endtask

    task read_refused(input logic [31:0] address, input string what);
      int status;
      logic [31:0] data;
      ahb_read(address, status, data);
      if (status != AHB_ERROR)
        fail($sformatf("%s: read of %h answered %s, expected ERROR", what, address, status_name(status)));
    endtask

    task write_refused(input logic [31:0] address, input logic [31:0] data, input string what);
      int status;
      ahb_write(address, data, status);
      if (status != AHB_ERROR)
        fail($sformatf("%s: write of %h to %h answered %s, expected ERROR", what, data, address, status_name(status)));
    endtask

    task expect_status(input int id, input int expected, input string what);
      ahb_wait(id);
      if (status_of(id) != expected)
        fail($sformatf("%s: transfer to %h answered %s, expected %s", what, request_address[id % AHB_SLOTS],
                       status_name(status_of(id)), status_name(expected)));
    endtask

    task expect_read_data(input int id, input logic [31:0] expected, input string what);
      expect_status(id, AHB_OKAY, what);
      if (data_of(id) !== expected)
        fail($sformatf("%s: read of %h returned %h, expected %h", what, request_address[id % AHB_SLOTS], data_of(id), expected));
    endtask

    task wait_bridge_ready();
      int status;
      logic [31:0] data;
      for (int attempt = 0; attempt < 400; attempt++) begin
        ahb_read(REG_ID, status, data);
        if (status == AHB_OKAY) begin
          if (data !== ID_VALUE)
            fail($sformatf("ID read %h after reset, expected %h", data, ID_VALUE));
          return;
        end
        if (status == AHB_ABORTED)
          fail("bench: fabric reset while waiting for the bridge");
      end
      fail("the host bridge answered nothing but ERROR for 400 transfers after reset");
    endtask

    // tone model

    logic [31:0] prediction [PREDICTION_PERIODS][SLICES];
    logic        prediction_known [PREDICTION_PERIODS][SLICES];
    int          prediction_period [PREDICTION_PERIODS];
    logic [7:0]  frame_enable [4][SLICES];
    logic [3:0]  frame_shift [4][SLICES];
    logic        frame_ambiguous [4][SLICES];

    function int sext16(input logic [15:0] value);
      return int'($signed(value));
    endfunction

    function logic tone_sample(input int s, input int l, input logic [31:0] phase, input logic [15:0] amplitude,
                                          output int i_value, output int q_value);
      logic [2:0]  octant;
      logic [7:0]  address;
      logic [9:0]  fraction;
      logic [63:0] entry;
      logic [15:0] sine;
      logic [15:0] cosine;
      logic [15:0] swap;
      octant = phase[31:29];
      address = phase[28:21];
      fraction = phase[20:11];
      if (phase[29]) begin
        address = ~address;
        fraction = ~fraction;
      end
      if (!table_known[s][l][address]) begin
        i_value = 0;
        q_value = 0;
        return amplitude == 16'h0;
      end
      entry = table_entry[s][l][address];
      sine = 16'(sext16(entry[63:48]) + ((sext16(entry[31:16]) * int'(fraction)) >>> 18));
      cosine = 16'(sext16(entry[47:32]) + ((sext16(entry[15:0]) * int'(fraction)) >>> 18));
      if (octant[0] ^ octant[1]) begin
        swap = sine;
        sine = cosine;
        cosine = swap;
      end
      if (octant >= 3'd2 && octant <= 3'd5)
        cosine = 16'(-sext16(cosine));
      if (octant >= 3'd4)
        sine = 16'(-sext16(sine));
      i_value = (sext16(amplitude) * sext16(cosine)) >>> 15;
      q_value = (sext16(amplitude) * sext16(sine)) >>> 15;
      return 1'b1;
    endfunction

    function logic lane_static(input int s, input int l);
      for (int t = 0; t < TONES; t++) begin
        for (int w = 0; w < 4; w++)
          if (!live_known[s][l][t][w])
            return 1'b0;
        if (live_word[s][l][t][1] != 0 || live_word[s][l][t][2] != 0 || live_word[s][l][t][3][31:16] != 0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function logic slice_moves_in(input int s, input int frame);
      foreach (move_frames[s][i])
        if (move_frames[s][i] == frame)
          return 1'b1;
      return 1'b0;
    endfunction

    // Runs the visits of frame F for every slice, as the lanes do, and keeps
    // the four output samples of each channel.
    function void model_frame(input int frame);
      int          sum_i [4];
      int          sum_q [4];
      logic        known;
      logic        move;
      logic        running;
      logic [31:0] p;
      logic [31:0] f;
      logic [23:0] r;
      logic [7:0]  n;
      logic [15:0] a;
      logic [15:0] d;
      int          i_value;
      int          q_value;
      int          shift;
      int          rounded;
      int          y_i;
      int          y_q;
      int          slot;
      for (int s = 0; s < SLICES; s++) begin
        known = 1'b1;
        for (int k = 0; k < 4; k++) begin
          sum_i[k] = 0;
          sum_q[k] = 0;
        end
        move = slice_moves_in(s, frame);
        for (int l = 0; l < lanes; l++) begin
          running = frame_enable[frame % 4][s][l];
          if (frame_ambiguous[frame % 4][s]) begin
            if (!lane_static(s, l) || slice_moves_in(s, frame)) begin
              known = 1'b0;
              for (int t = 0; t < TONES; t++)
                for (int w = 0; w < 4; w++)
                  live_known[s][l][t][w] = 1'b0;
            end
            running = 1'b0;
          end
          if (running) begin
            for (int t = 0; t < TONES; t++) begin
              for (int w = 0; w < 4; w++)
                if (!live_known[s][l][t][w] || (move && w > 0 && !staged_known[s][l][t][w]))
                  known = 1'b0;
              p = live_word[s][l][t][0];
              f = live_word[s][l][t][1];
              r = live_word[s][l][t][2][31:8];
              n = live_word[s][l][t][2][7:0];
              a = live_word[s][l][t][3][31:16];
              d = live_word[s][l][t][3][15:0];
              if (move) begin
                f = staged_word[s][l][t][1];
                r = staged_word[s][l][t][2][31:8];
                n = staged_word[s][l][t][2][7:0];
                a = staged_word[s][l][t][3][31:16];
                d = staged_word[s][l][t][3][15:0];
              end
              for (int k = 0; k < 4; k++) begin
                if (!tone_sample(s, l, p, a, i_value, q_value))
                  known = 1'b0;
                sum_i[k] += i_value;
                sum_q[k] += q_value;
                p = p + f;
                f = f + {{8{r[23]}}, r};
                if (n != 0) begin
                  a = a + d;
                  n = n - 1;
                end
              end
              live_word[s][l][t][0] = p;
              live_word[s][l][t][1] = f;
              live_word[s][l][t][2] = {r, n};
              live_word[s][l][t][3] = {a, d};
              if (move)
                for (int w = 1; w < 4; w++)
                  live_known[s][l][t][w] = staged_known[s][l][t][w];
            end
          end
        end
        shift = frame_shift[frame % 4][s];
        for (int k = 0; k < 4; k++) begin
          slot = (4 * frame + k) % PREDICTION_PERIODS;
          rounded = shift > 0 ? (1 << (shift - 1)) : 0;
          y_i = (sum_i[k] + rounded) >>> shift;
          y_q = (sum_q[k] + rounded) >>> shift;
          y_i = y_i > 32767 ? 32767 : (y_i < -32768 ? -32768 : y_i);
          y_q = y_q > 32767 ? 32767 : (y_q < -32768 ? -32768 : y_q);
          prediction[slot][s] = {16'(y_i), 16'(y_q)};
          prediction_known[slot][s] = known;
          prediction_period[slot] = 4 * frame + k;
        end
      end
    endfunction

    // The enables in force for a frame are the ones at slice frame cycle 88 of
    // the frame before, top frame cycle 92. A SLICE_CTRL write in its data
    // phase at that moment leaves the frame undecided.
    function void snapshot_enables(input int frame);
      logic [31:0] address;
      logic [31:0] data;
      logic        pending;
      for (int s = 0; s < SLICES; s++) begin
        pending = 1'b0;
        if (data_id >= 0 && request_write[data_id % AHB_SLOTS] && transfer_active(data_id)) begin
          address = request_address[data_id % AHB_SLOTS];
          data = request_data[data_id % AHB_SLOTS];
          if ((address == slice_address(s, SLICE_CTRL) || address == SLICE_BROADCAST || address == LANE_BROADCAST) &&
              {data[11:8], 8'(data[7:0] & ((1 << lanes) - 1))} != slice_ctrl[s])
            pending = 1'b1;
          if (address == REG_POWER && s >= 4 && data[1] != shadow_power[1])
            pending = 1'b1;
        end
        frame_enable[frame % 4][s] = slice_ctrl[s][7:0];
        frame_shift[frame % 4][s] = slice_ctrl[s][11:8];
        frame_ambiguous[frame % 4][s] = pending;
      end
    endfunction

    function void accept_trigger(input int cycle);
      int frame;
      logic [7:0] mask;
      frame = cycle / FRAME_CYCLES + (cycle % FRAME_CYCLES <= 72 ? 1 : 2);
      busy_until = FRAME_CYCLES * (frame + 1) + 16;
      accepted_count++;
      // an index at or past the last step wraps to 0
      mask = seq_step[seq_index];
      if (seq_index >= seq_length - 1)
        seq_index = 0;
      else
        seq_index = seq_index + 1;
      for (int s = 0; s < SLICES; s++)
        if (mask[s] && !(s >= 4 && shadow_power[1]))
          move_frames[s].push_back(frame);
    endfunction

    // case file

    logic [31:0] case_words [CASE_WORDS];
    string       case_name;
    int          case_write_count;
    int          case_trigger_count;
    int          case_first_frame;
    int          case_periods;
    int          case_expected_base;
    logic        case_active;
    int          case_epoch;
    logic        case_writes_done;

    function void load_case(input string name);
      string path;
      int    file;
      int    position;
      path = {"tests/cases/top_", name, ".hex"};
      file = $fopen(path, "r");
      if (file == 0)
        fail($sformatf("case file %s is missing", path));
      $fclose(file);
      for (int i = 0; i < CASE_WORDS; i++)
        case_words[i] = 32'hFFFF_FFFF;
      $readmemh(path, case_words);
      if (case_words[0] !== CASE_MAGIC)
        fail($sformatf("case %s: magic %h", path, case_words[0]));
      case_write_count = int'(case_words[1]);
      position = 2 + 2 * case_write_count;
      if (position >= CASE_WORDS - 4)
        fail($sformatf("case %s: %0d writes do not fit", path, case_write_count));
      case_trigger_count = int'(case_words[position]);
      position = position + 1 + 2 * case_trigger_count;
      if (position >= CASE_WORDS - 4)
        fail($sformatf("case %s: %0d triggers do not fit", path, case_trigger_count));
      case_first_frame = int'(case_words[position]);
      case_periods = int'(case_words[position + 1]);
      case_expected_base = position + 2;
      position = case_expected_base + 8 * case_periods;
      if (position >= CASE_WORDS)
        fail($sformatf("case %s: %0d sample periods do not fit", path, case_periods));
      if (case_words[position] !== CASE_END)
        fail($sformatf("case %s: end marker %h at word %0d", path, case_words[position], position));
      case_name = name;
    endfunction

    function logic case_covers(input int period);
      if (!case_active || case_epoch != epoch)
        return 1'b0;
      return period - 4 * case_first_frame < case_periods;
    endfunction

    function logic [31:0] case_sample(input int period, input int channel);
      int index;
      index = period - 4 * case_first_frame;
      if (index < 0)
        return 32'h0;
      return case_words[case_expected_base + 8 * index + channel];
    endfunction

    function int case_last_period();
      return 4 * case_first_frame + case_periods - 1;
    endfunction

    // link stream check

    logic        strict_timing;
    logic [63:0] beat0_data [2];
    int          beat0_present [2];
    logic        have_beat0 [2];
    logic [191:0] link_periods [2][$];
    int          transfer_cycles [2][$];
    int          next_period;
    logic        next_known;
    int          accepted_periods;
    int          accepted_total;
    int          last_checked_period;
    int          drops_since_clear;
    int          previous_link0_present;
    int          interval_max;
    int          interval_count;
    realtime     unchecked_from [SLICES];
    int          samples_against_case;
    int          samples_against_model;
    int          samples_fixed;

    function void reset_stream();
      for (int link = 0; link < 2; link++) begin
        have_beat0[link] = 1'b0;
        link_periods[link].delete();
        transfer_cycles[link].delete();
      end
      next_known = 1'b0;
      next_period = 0;
      accepted_periods = 0;
      last_checked_period = -1000;
      previous_link0_present = -1;
    endfunction

    function int beats_before(input int link, input int cycle);
      int low;
      int high;
      int middle;
      low = 0;
      high = transfer_cycles[link].size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (transfer_cycles[link][middle] < cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // beats held in a link FIFO at a cycle, with the periods before this one
    function int occupancy(input int link, input int cycle);
      return 2 * accepted_periods - beats_before(link, cycle);
    endfunction

    // clamp and group reset state for channels 4 to 7 over a period's capture
    // window: 0 follows the slice, 1 forces 0, 2 may be either
    function int forced_zero(input int period, input int channel);
      realtime window_start;
      realtime window_end;
      int      earlier;
      int      current;
      logic    changes;
      if (channel < 4)
        return 0;
      window_start = cycle_time(24 * period + 100);
      window_end = cycle_time(24 * period + 126);
      earlier = 3;
      changes = 1'b0;
      foreach (power_end[i])
        if (power_end[i] < window_start)
          earlier = power_value[i];
      current = earlier;
      foreach (power_end[i])
        if (power_end[i] >= window_start && power_start[i] <= window_end) begin
          if ((power_value[i] != 0) != (current != 0))
            changes = 1'b1;
          current = power_value[i];
        end

      // a POWER write still in its data phase
      if (data_id >= 0 && request_address[data_id % AHB_SLOTS] == REG_POWER && request_write[data_id % AHB_SLOTS] &&
          transfer_active(data_id) && result_accept[data_id % AHB_SLOTS] <= window_end &&
          (request_data[data_id % AHB_SLOTS][1:0] != 0) != (current != 0))
        changes = 1'b1;
      if (changes)
        return 2;
      return earlier != 0 ? 1 : 0;
    endfunction

    function logic expectation(input int period, input int channel, output logic [31:0] value,
                                         output logic zero_allowed, output string source);
      int slot;
      int zero;
      zero_allowed = 1'b0;
      value = 32'h0;
      source = "reset";
      if (cycle_time(24 * period + 100) >= unchecked_from[channel])
        return 1'b0;
      zero = forced_zero(period, channel);
      if (zero == 1) begin
        source = "clamp";
        return 1'b1;
      end
      if (period < 0) begin
        value = 32'h0;
        source = "before frame 0";
      end else if (case_covers(period) && cycle_time(24 * period + 100) < case_valid_until[channel]) begin
        value = case_sample(period, channel);
        source = "case";
      end else begin
        slot = period % PREDICTION_PERIODS;
        if (prediction_period[slot] != period || !prediction_known[slot][channel])
          return 1'b0;
        value = prediction[slot][channel];
        source = "model";
      end
      if (zero == 2)
        zero_allowed = 1'b1;
      return 1'b1;
    endfunction

    function logic period_matches(input int period, input logic [31:0] seen [SLICES]);
      logic [31:0] value;
      logic        zero_allowed;
      string       source;
      for (int ch = 0; ch < SLICES; ch++)
        if (expectation(period, ch, value, zero_allowed, source))
          if (seen[ch] !== value && !(zero_allowed && seen[ch] == 32'h0))
            return 1'b0;
      return 1'b1;
    endfunction

    function void report_period(input int period, input logic [31:0] seen [SLICES], input int present);
      logic [31:0] value;
      logic        zero_allowed;
      string       source;
      for (int ch = 0; ch < SLICES; ch++)
        if (expectation(period, ch, value, zero_allowed, source)) begin
          if (source == "case")
            samples_against_case++;
          else if (source == "model")
            samples_against_model++;
          else
            samples_fixed++;
          if (seen[ch] !== value && !(zero_allowed && seen[ch] == 32'h0))
            fail($sformatf("frame %0d sample %0d channel %0d on link %0d at cycle %0d: seen %h, expected %h (%s%s)",
                           floor_div(period, 4), period - 4 * floor_div(period, 4), ch, ch / 4, present, seen[ch], value,
                           source, zero_allowed ? string'(", or 0 while the clamp changes") : string'("")));
        end
    endfunction

    function void check_drop_allowed(input int period);
      int best;
      best = -1000;
      for (int link = 0; link < 2; link++)
        for (int x = 24 * period + 119; x <= 24 * period + 124; x++)
          if (occupancy(link, x) > best)
            best = occupancy(link, x);
      if (best < LINK_FIFO_BEATS - 1)
        fail($sformatf("sample period of frame %0d sample %0d was dropped with at most %0d beats in either FIFO",
                       floor_div(period, 4), period % 4, best));
    endfunction

    function void check_keep_allowed(input int period);
      int lowest;
      for (int link = 0; link < 2; link++) begin
        lowest = occupancy(link, 24 * period + 119);
        for (int x = 24 * period + 120; x <= 24 * period + 124; x++)
          if (occupancy(link, x) < lowest)
            lowest = occupancy(link, x);
        if (lowest >= LINK_FIFO_BEATS - 1)
          fail($sformatf("sample period of frame %0d sample %0d was kept although link %0d FIFO held %0d beats",
                         floor_div(period, 4), period % 4, link, lowest));
      end
    endfunction

    function void assemble(input int link, input logic [144:0] beat);
      int       beat_epoch;
      int       present;
      int       transfer;
      logic     last;
      beat_epoch = int'(beat[144:129]);
      present = int'($signed(beat[128:97]));
      transfer = int'($signed(beat[96:65]));
      last = beat[64];
      if (beat_epoch != (epoch & 16'hFFFF))
        return;
      transfer_cycles[link].push_back(transfer);
      if (!have_beat0[link]) begin
        if (last)
          fail($sformatf("link %0d: a beat with last high came first in a sample period", link));
        beat0_data[link] = beat[63:0];
        beat0_present[link] = present;
        have_beat0[link] = 1'b1;
      end else begin
        if (!last)
          fail($sformatf("link %0d: the second beat of a sample period has last low", link));
        if (strict_timing && present != beat0_present[link] + 1)
          fail($sformatf("link %0d: beat 1 presented in cycle %0d, beat 0 in %0d", link, present, beat0_present[link]));
        link_periods[link].push_back({beat0_data[link], beat[63:0], beat0_present[link][31:0], present[31:0]});
        have_beat0[link] = 1'b0;
      end
    endfunction

    function void match_periods();
      logic [191:0] first;
      logic [191:0] second;
      logic [31:0]  seen [SLICES];
      int           present0;
      int           present1;
      int           latest;
      int           earliest;
      int           period;
      logic         found;
      while (link_periods[0].size() > 0 && link_periods[1].size() > 0) begin
        first = link_periods[0].pop_front();
        second = link_periods[1].pop_front();
        seen[0] = first[191:160];
        seen[1] = first[159:128];
        seen[2] = first[127:96];
        seen[3] = first[95:64];
        seen[4] = second[191:160];
        seen[5] = second[159:128];
        seen[6] = second[127:96];
        seen[7] = second[95:64];
        present0 = int'($signed(first[63:32]));
        present1 = int'($signed(second[63:32]));

        if (strict_timing) begin
          if (present0 != present1)
            fail($sformatf("link 0 presented a sample period in cycle %0d and link 1 in cycle %0d", present0, present1));
          if (floor_div(present0 - 124, 24) * 24 != present0 - 124)
            fail($sformatf("sample period presented in cycle %0d, which is not frame cycle 24k+28 of a frame", present0));
          period = floor_div(present0 - 124, 24);
          if (next_known && period != next_period)
            fail($sformatf("expected frame %0d sample %0d at cycle %0d, presented frame %0d sample %0d",
                           floor_div(next_period, 4), next_period % 4, 24 * next_period + 124,
                           floor_div(period, 4), period - 4 * floor_div(period, 4)));
          if (!next_known && period > 0)
            fail($sformatf("the first sample period after reset came at cycle %0d, after frame 0 sample 0 was due", present0));
          if (previous_link0_present >= 0) begin
            if (present0 - previous_link0_present > interval_max)
              interval_max = present0 - previous_link0_present;
            interval_count++;
          end
          previous_link0_present = present0;
          report_period(period, seen, present0);
          check_keep_allowed(period);
        end else begin
          latest = floor_div(present0 - 124, 24) < floor_div(present1 - 124, 24) ? floor_div(present0 - 124, 24) : floor_div(present1 - 124, 24);
          // a period can wait in a FIFO for as long as ready is low, so only
          // its own arrival bounds it from above
          earliest = next_known ? next_period : latest - 8;
          found = 1'b0;
          for (int candidate = earliest; candidate <= latest && !found; candidate++)
            if (period_matches(candidate, seen)) begin
              found = 1'b1;
              period = candidate;
            end
          if (!found) begin
            if (next_known && next_period <= latest)
              report_period(next_period, seen, present0);
            fail($sformatf("sample period %h %h presented in cycles %0d and %0d matches no expected period of frames %0d.%0d to %0d.%0d (next due %0d.%0d)",
                           {seen[0], seen[1], seen[2], seen[3]}, {seen[4], seen[5], seen[6], seen[7]}, present0, present1,
                           floor_div(earliest, 4), earliest - 4 * floor_div(earliest, 4), floor_div(latest, 4),
                           latest - 4 * floor_div(latest, 4), floor_div(next_period, 4), next_period - 4 * floor_div(next_period, 4)));
          end
          if (next_known)
            for (int dropped = next_period; dropped < period; dropped++) begin
              check_drop_allowed(dropped);
              drops_since_clear++;
            end
          report_period(period, seen, present0);
          check_keep_allowed(period);
        end
        accepted_periods++;
        accepted_total++;
        next_period = period + 1;
        next_known = 1'b1;
        last_checked_period = period;
      end
    endfunction

    // core clock step

    function logic core_step(input logic reset_n, input logic busy, input logic [18:0] scan);
      logic trigger;
      logic expected_busy;
      int cycle;
      trigger = 1'b0;

      if (!reset_n || !core_released) begin
              if (!reset_n && busy !== 1'b1)
          fail("move_busy is low while core_rst_n is asserted");
      end else begin
        cycle = core_edges - 2;

        // trigger
        if (trigger_schedule.size() > 0 && trigger_schedule[0] < cycle)
          fail($sformatf("bench: trigger scheduled for cycle %0d, which has passed", trigger_schedule[0]));
        trigger = trigger_hold;
        if (trigger_schedule.size() > 0 && trigger_schedule[0] == cycle) begin
          trigger = 1'b1;
          void'(trigger_schedule.pop_front());
        end
        while (case_trigger_schedule.size() > 0 && case_trigger_schedule[0] <= cycle) begin
          if (case_trigger_schedule[0] == cycle) begin
            trigger = 1'b1;
            if (!case_writes_done)
              fail($sformatf("case trigger at frame %0d cycle %0d came before the case writes had finished",
                             cycle / FRAME_CYCLES, cycle % FRAME_CYCLES));
          end
          void'(case_trigger_schedule.pop_front());
        end

        // move_busy
        expected_busy = cycle < 0 || cycle < busy_until;
        if (busy !== expected_busy)
          fail($sformatf("move_busy is %b in frame %0d cycle %0d, expected %b", busy,
                         floor_div(cycle, FRAME_CYCLES), cycle - FRAME_CYCLES * floor_div(cycle, FRAME_CYCLES), expected_busy));
        if (trigger) begin
          if (cycle >= 0 && !expected_busy)
            accept_trigger(cycle);
          else if (cycle >= 0) begin
            if (ignored_low < 16'hFFFF)
              ignored_low++;
            if (ignored_high < 16'hFFFF)
              ignored_high++;
          end else if (ignored_high < 16'hFFFF) begin
            ignored_high++;
          end
        end

        // frame model
        if (cycle >= 0 && cycle % FRAME_CYCLES == 92)
          snapshot_enables(cycle / FRAME_CYCLES + 1);
        if (cycle >= FRAME_CYCLES && cycle % FRAME_CYCLES == 1)
          model_frame(cycle / FRAME_CYCLES - 1);
        if (cycle >= FRAME_CYCLES && cycle % FRAME_CYCLES == 2)
          compare_model_with_case(cycle / FRAME_CYCLES - 1);
      end
      return trigger;
    endfunction


    function void compare_model_with_case(input int frame);
      int slot;
      for (int k = 0; k < 4; k++) begin
        slot = (4 * frame + k) % PREDICTION_PERIODS;
        if (case_covers(4 * frame + k) && 4 * frame + k >= 0)
          for (int ch = 0; ch < SLICES; ch++)
            if (prediction_known[slot][ch] && cycle_time(24 * (4 * frame + k) + 100) < case_valid_until[ch] &&
                prediction[slot][ch] !== case_sample(4 * frame + k, ch))
              fail($sformatf("the bench model and case %s disagree at frame %0d sample %0d channel %0d: model %h, case %h",
                             case_name, frame, k, ch, prediction[slot][ch], case_sample(4 * frame + k, ch)));
      end
    endfunction

    task read_lanes();
      logic [31:0] info;
      read_okay(slice_address(0, SLICE_INFO), info, "SLICE_INFO of slice 0");
      if (info[15:8] != 8'd24 || info[3:0] < 4'd1 || info[3:0] > 4'd3 || info[31:16] != 0 || info[7:4] != 0)
        fail($sformatf("SLICE_INFO of slice 0 reads %h", info));
      lanes = int'(info[3:0]);
    endtask

    // case run

    function void schedule_trigger(input int cycle);
      int position;
      position = 0;
      while (position < trigger_schedule.size() && trigger_schedule[position] < cycle)
        position++;
      trigger_schedule.insert(position, cycle);
    endfunction

    task run_case();
      int ids [$];
      int id;
      int base;
      case_writes_done = 1'b0;
      case_active = 1'b1;
      case_epoch = epoch;
      base = 3 + 2 * case_write_count;
      for (int i = 0; i < case_trigger_count; i++)
        case_trigger_schedule.push_back(int'(case_words[base + 2 * i]) * FRAME_CYCLES + int'(case_words[base + 2 * i + 1]));
      for (int i = 0; i < case_write_count; i++) begin
        ahb_post(1'b1, case_words[2 + 2 * i], case_words[3 + 2 * i], id);
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        ahb_wait(ids[i]);
        if (status_of(ids[i]) != AHB_OKAY)
          fail($sformatf("case %s write %0d (%h to %h) answered %s", case_name, i, case_words[3 + 2 * i],
                         case_words[2 + 2 * i], status_name(status_of(ids[i]))));
      end
      case_writes_done = 1'b1;
      $display("case %s: %0d writes done in frame %0d, first trigger in frame %0d", case_name, case_write_count,
               current_cycle / FRAME_CYCLES, case_trigger_count > 0 ? int'(case_words[base]) : -1);
    endtask

    task wait_cycle(input int cycle);
      while (!core_released || current_cycle < cycle)
        @(core_fall);
    endtask

    task wait_period_checked(input int period);
      while (last_checked_period < period) begin
        @(core_fall);
        if (current_cycle > 24 * period + 124 + 20 * FRAME_CYCLES)
          fail($sformatf("sample period of frame %0d sample %0d never arrived", period / 4, period % 4));
      end
    endtask

    task wait_case_checked();
      wait_period_checked(case_last_period());
    endtask

    task wait_move_idle();
      while (current_cycle < busy_until + 2)
        @(core_fall);
    endtask

    task final_register_checks(input logic overflow_expected);
      logic [31:0] value;
      int          earlier;
      int          later;
      int          busy_before;
      read_okay(REG_MOVE_IGNORED, value, "MOVE_IGNORED at the end");
      if (value < ignored_low || value > ignored_high)
        fail($sformatf("MOVE_IGNORED reads %0d, expected %0d to %0d", value, ignored_low, ignored_high));
      earlier = current_cycle;
      busy_before = busy_until;
      read_okay(REG_STATUS, value, "STATUS at the end");
      later = current_cycle;
      if (value[7:4] != 4'(seq_index))
        fail($sformatf("STATUS.SEQ_INDEX reads %0d, expected %0d", value[7:4], seq_index));
      if (value[12])
        fail("STATUS.BIST_SEL is set");
      if (value[8] != overflow_expected)
        fail($sformatf("STATUS.OVERFLOW reads %b, expected %b", value[8], overflow_expected));
      if (busy_before == busy_until && (earlier >= busy_until || later < busy_until) && value[0] != (earlier < busy_until))
        fail($sformatf("STATUS.MOVE_BUSY reads %b while move_busy is %b", value[0], earlier < busy_until));
      if (value[31:13] != 0 || value[11:9] != 0 || value[3:1] != 0)
        fail($sformatf("STATUS unnamed bits set: %h", value));
      read_expect(REG_LINK_STATUS, {31'h0, overflow_expected}, "LINK_STATUS at the end");
      read_expect(REG_ID, ID_VALUE, "ID at the end");
      $display("%0d sample periods checked: %0d channel samples against the case, %0d against the bench model, %0d known to be 0",
               accepted_total, samples_against_case, samples_against_model, samples_fixed);
    endtask

    function logic zero_tone(input int s, input int l, input int t);
      for (int w = 0; w < 4; w++)
        if (!live_known[s][l][t][w] || !staged_known[s][l][t][w])
          return 1'b0;
      return live_word[s][l][t][1] == 0 && live_word[s][l][t][2] == 0 && live_word[s][l][t][3] == 0 &&
             staged_word[s][l][t][1] == 0 && staged_word[s][l][t][2] == 0 && staged_word[s][l][t][3] == 0;
    endfunction

    function logic move_overlaps(input int s, input realtime start, input realtime finish);
      foreach (move_frames[s][i])
        if (cycle_time(FRAME_CYCLES * (move_frames[s][i] - 1) + 70) <= finish &&
            cycle_time(FRAME_CYCLES * (move_frames[s][i] + 1) + 40) >= start)
          return 1'b1;
      return 1'b0;
    endfunction

    function logic move_within(input int s, input realtime start, input realtime finish);
      foreach (move_frames[s][i])
        if (cycle_time(FRAME_CYCLES * (move_frames[s][i] - 1) + 70) >= start &&
            cycle_time(FRAME_CYCLES * (move_frames[s][i] + 1) + 40) <= finish)
          return 1'b1;
      return 1'b0;
    endfunction

    // visits of a tone whose start cycle lies in [first, last]
    function int visits_between(input int tone, input int first, input int last);
      int count;
      count = 0;
      for (int frame = floor_div(first, FRAME_CYCLES) - 1; frame <= floor_div(last, FRAME_CYCLES) + 1; frame++)
        if (FRAME_CYCLES * frame + 4 + 4 * tone >= first && FRAME_CYCLES * frame + 4 + 4 * tone <= last)
          count++;
      return count;
    endfunction

    function logic [31:0] random_address();
      int choice;
      choice = $urandom_range(9);
      case (choice)
        0: return 32'($urandom_range(7)) << 2;
        1: return REG_SEQ_STEP + (32'($urandom_range(15)) << 2);
        2, 3: return slice_address($urandom_range(7), 16'($urandom_range(16'hFFFF) & 16'hFFFC));
        4: return slice_address($urandom_range(7), tone_offset($urandom_range(1), 1'($urandom), $urandom_range(23), $urandom_range(3)));
        5: return SLICE_BROADCAST + 32'($urandom_range(16'hFFFF) & 16'hFFFC);
        6: return LANE_BROADCAST + 32'(tone_offset($urandom_range(1), 1'($urandom), $urandom_range(23), $urandom_range(3)));
        7: return slice_address($urandom_range(7), table_offset($urandom_range(1), $urandom_range(255), $urandom_range(1)));
        8: return 32'($urandom) & 32'hFFFF_FFFC;
        default: return slice_address($urandom_range(7), SLICE_CTRL);
      endcase
    endfunction

    function void invalidate_case(input int channel);
      if (case_valid_until[channel] > $realtime)
        case_valid_until[channel] = $realtime;
    endfunction

  endclass

  dds_bench bench = new;

  // verdict

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, time %0.3f ns, cycle %0d)", reason, bench.test_name, $realtime, bench.current_cycle);
    $fatal(1, "check failed");
  endtask

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
  end

  // clocks

  real fabric_extra = 0.0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  // Core edges are placed at rounded multiples of the half period, so that
  // the mean period is exact at the 1 ps resolution.
  initial begin
    longint edge_number;
    core_clk = 1'b0;
    edge_number = 0;
    #0;
    forever begin
      edge_number++;
      #(edge_number * bench.core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // The low phase of the fabric clock can be stretched once to move its
  // edges against the core clock.
  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever begin
      #2.0;
      if (fabric_extra > 0.0) begin
        #(fabric_extra);
        fabric_extra = 0.0;
      end
      fabric_clk = 1'b1;
      #2.0;
      fabric_clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    #1.1;
    forever begin
      #10.0;
      test_clk = ~test_clk;
    end
  end

  // clock edges into the bench

  always @(posedge fabric_clk) begin
    bench.fabric_last_rise = $realtime;
    -> bench.fabric_rise;
  end

  // the other slave's data phase
  always @(posedge fabric_clk)
    if (!fabric_rst_n) begin
      other_data_phase <= 1'b0;
      other_waits_left <= 0;
    end else if (ahb_hready) begin
      other_data_phase <= !ahb_hsel && ahb_htrans[1] && bench.drive_other_waits > 0;
      other_waits_left <= bench.drive_other_waits;
    end else if (other_waits_left > 0) begin
      other_waits_left <= other_waits_left - 1;
    end

  // Inputs are driven at the falling edge, half a cycle away from the edges
  // that the design uses. The response is the other slave's while its data
  // phase lasts.
  always @(negedge fabric_clk) begin
    bench.fabric_step(fabric_rst_n, ahb_hready, other_data_phase ? 1'b0 : ahb_hresp, other_data_phase ? 32'h0 : ahb_hrdata);
    ahb_hsel = bench.drive_hsel;
    ahb_haddr = bench.drive_haddr;
    ahb_htrans = bench.drive_htrans;
    ahb_hwrite = bench.drive_hwrite;
    ahb_hsize = bench.drive_hsize;
    ahb_hwdata = bench.drive_hwdata;
  end

  always @(posedge core_clk) begin
    if (bench.core_released) begin
      bench.core_edges++;
      bench.current_cycle = bench.core_edges - 2;
      if (bench.core_edges == 2)
        bench.cycle0_time = $realtime;
    end else begin
      bench.edges_since_assert++;
    end
    link_cycle = bench.current_cycle;
    link_epoch = bench.epoch;
    link_valid_low = !core_rst_n && bench.edges_since_assert >= 4;
  end

  always @(negedge core_clk) begin
    logic [144:0] beat;
    move_trigger = bench.core_step(core_rst_n, move_busy, scan_out);
    if (core_rst_n && bench.core_released) begin
      while (u_link0.beats.size() > 0) begin
        beat = u_link0.beats.pop_front();
        bench.assemble(0, beat);
      end
      while (u_link1.beats.size() > 0) begin
        beat = u_link1.beats.pop_front();
        bench.assemble(1, beat);
      end
      bench.match_periods();
    end
    -> bench.core_fall;
  end

  // Wait for a rising fabric edge at which the next posted transfer is
  // sampled exactly at the target time; the master must be idle.
  task automatic align_fabric(input realtime target);
    if (bench.ahb_queue.size() != 0 || bench.address_id >= 0 || bench.data_id >= 0)
      fail("bench: fabric alignment with transfers outstanding");
    if (target < $realtime + 8.5)
      fail("bench: fabric alignment target too close");
    @(posedge fabric_clk);
    while ($realtime < target - 8.0)
      @(posedge fabric_clk);
    fabric_extra = target - $realtime - 4.0;
    if (fabric_extra < 0.0)
      fabric_extra = 0.0;
  endtask

  // resets

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    bench.core_released = 1'b0;
    bench.edges_since_assert = 0;
    bench.epoch++;
    bench.trigger_schedule.delete();
    bench.case_trigger_schedule.delete();
    bench.case_active = 1'b0;
    #0.01;
    if (move_busy !== 1'b1)
      fail("move_busy did not rise at once when core_rst_n was asserted");
  endtask

  // the new epoch's frame 0 starts at the second rising edge from here
  task automatic core_reset_release();
    bench.begin_epoch(u_link0.ready_mode == 0 && u_link1.ready_mode == 0);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input realtime length);
    realtime release_time;
    core_reset_assert();
    release_time = bench.off_core_edge($realtime - 0.01 + length);
    #(release_time - $realtime);
    core_reset_release();
  endtask

  task automatic fabric_reset_assert();
    fabric_rst_n = 1'b0;
  endtask

  // the fabric releases its reset just after a rising edge
  task automatic fabric_reset_release_after(input realtime asserted_at, input realtime low_time);
    @(posedge fabric_clk);
    while ($realtime - asserted_at < low_time - 0.25)
      @(posedge fabric_clk);
    #0.25;
    fabric_rst_n = 1'b1;
  endtask

  task automatic start_of_run();
    realtime asserted_at;
    asserted_at = $realtime;

    fork
      begin
        #30.3;
        u_tap.release_trst();
      end
    join_none
    #(bench.off_core_edge(asserted_at + 60.0) - $realtime);
    core_reset_release();
    fabric_reset_release_after(asserted_at, 24.0);
    bench.wait_bridge_ready();
    bench.read_lanes();
  endtask

  // tests

  task automatic test_case_only(input string name);
    start_of_run();
    bench.load_case(name);
    bench.run_case();
    bench.wait_case_checked();
    bench.final_register_checks(1'b0);

    // amplitude ramps in every lane of every slice, from a fresh core reset
    if (name == "octants") begin
      bench.wait_cycle(bench.current_cycle + FRAME_CYCLES);
      core_reset_pulse(40.0);
      bench.wait_bridge_ready();
      bench.read_lanes();
      bench.load_case("ramp");
      bench.run_case();
      bench.wait_case_checked();
      bench.final_register_checks(1'b0);
    end
    if (name == "workload") begin
      if (bench.interval_count < bench.case_periods)
        fail($sformatf("only %0d sample intervals measured on link 0", bench.interval_count));
      $display("FIGURE sample_interval_cycles %0d", bench.interval_max);
      $display("FIGURE peak_start_ns %0.0f", bench.cycle_time(FRAME_CYCLES * bench.case_first_frame));
      $display("FIGURE peak_end_ns %0.0f", bench.cycle_time(24 * bench.case_last_period() + 124));
      if (bench.interval_max != 24)
        fail($sformatf("sample interval on link 0 reached %0d cycles", bench.interval_max));
    end
  endtask

  // host write and read of live words

  int          rw_tone [3];
  int          rw_word [3];
  logic [31:0] rw_previous [3];
  realtime     rw_previous_start [3];
  realtime     rw_previous_end [3];
  logic        rw_have_previous [3];
  logic [31:0] rw_frequency;
  int          rw_slice;
  int          rw_lane;

  task automatic check_rw_value(input int kind, input logic [31:0] written, input realtime write_start,
                                input realtime write_end, input realtime read_start, input realtime read_end,
                                input logic [31:0] seen, input string what);
    logic [31:0] staged;
    int          fewest;
    int          most;
    if (kind == 0) begin
      fewest = bench.visits_between(rw_tone[0], bench.time_to_cycle(write_end) + 12, bench.time_to_cycle(read_start) - 30);
      most = bench.visits_between(rw_tone[0], bench.time_to_cycle(write_start) - 11, bench.time_to_cycle(read_end) + 2);
      for (int n = fewest; n <= most; n++)
        if (seen == written + 32'(4 * n) * rw_frequency)
          return;
      fail($sformatf("%s: live phase of slice %0d lane %0d tone %0d reads %h, expected %h advanced by %0d to %0d visits of %h",
                     what, rw_slice, rw_lane, rw_tone[0], seen, written, fewest, most, 4 * rw_frequency));
    end
    staged = bench.staged_word[rw_slice][rw_lane][rw_tone[kind]][rw_word[kind]];
    if (!bench.move_overlaps(rw_slice, write_start, read_end)) begin
      if (seen !== written)
        fail($sformatf("%s: live word %0d of slice %0d lane %0d tone %0d reads %h, expected %h", what, rw_word[kind],
                       rw_slice, rw_lane, rw_tone[kind], seen, written));
    end else if (bench.move_within(rw_slice, write_end, read_start)) begin
      if (seen !== staged)
        fail($sformatf("%s: live word %0d of tone %0d reads %h after a move, expected the staged %h", what,
                       rw_word[kind], rw_tone[kind], seen, staged));
    end else if (seen !== written && seen !== staged) begin
      fail($sformatf("%s: live word %0d of tone %0d reads %h, expected %h or, through a move, %h", what,
                     rw_word[kind], rw_tone[kind], seen, written, staged));
    end
  endtask

  task automatic rw_trial(input int kind, input int step);
    logic [31:0] address;
    logic [31:0] value;
    int          write_id;
    int          read_id;
    int          frame;
    real         offset;
    realtime     target;
    address = bench.slice_address(rw_slice, bench.tone_offset(rw_lane, 1'b0, rw_tone[kind], rw_word[kind]));

    // the last write survived the visits since
    if (rw_have_previous[kind]) begin
      bench.ahb_post(1'b0, address, 32'h0, read_id);
      bench.expect_status(read_id, AHB_OKAY, "rw_live read before the next write");
      check_rw_value(kind, rw_previous[kind], rw_previous_start[kind], rw_previous_end[kind],
                     bench.accept_of(read_id), bench.done_of(read_id), bench.data_of(read_id), "rw_live value kept over later visits");
    end

    value = $urandom;
    if (kind == 2)
      value = {value[31:8] | 24'h1, 8'h00};

    // Steps of 0.75 core cycles put the write at every visit cycle and at
    // four phases against the core clock.
    offset = (step * 0.75 + 0.1) * bench.core_period;
    frame = bench.current_cycle / FRAME_CYCLES + 1;
    target = bench.cycle_time(FRAME_CYCLES * frame) + offset;
    while (target < $realtime + 10.0) begin
      frame++;
      target = bench.cycle_time(FRAME_CYCLES * frame) + offset;
    end
    align_fabric(target);
    bench.ahb_post(1'b1, address, value, write_id);
    bench.ahb_post(1'b0, address, 32'h0, read_id);
    bench.expect_status(write_id, AHB_OKAY, "rw_live write");
    bench.expect_status(read_id, AHB_OKAY, "rw_live read after write");
    if (bench.accept_of(write_id) - target > 0.01 || target - bench.accept_of(write_id) > 0.01)
      fail($sformatf("bench: write sampled at %0.3f ns, aimed at %0.3f ns", bench.accept_of(write_id), target));
    check_rw_value(kind, value, bench.accept_of(write_id), bench.done_of(write_id), bench.accept_of(read_id), bench.done_of(read_id),
                   bench.data_of(read_id), $sformatf("rw_live read after write (step %0d)", step));
    rw_previous[kind] = value;
    rw_previous_start[kind] = bench.accept_of(write_id);
    rw_previous_end[kind] = bench.done_of(write_id);
    rw_have_previous[kind] = 1'b1;
  endtask

  task automatic test_rw_live();
    int found;
    start_of_run();
    bench.load_case("light");
    bench.run_case();

    // three silent tones
    rw_slice = 0;
    rw_lane = 0;
    if (!bench.slice_ctrl[rw_slice][rw_lane])
      fail("rw_live: lane 0 of slice 0 does not run in case light");
    found = 0;
    for (int t = TONES - 1; t >= 0 && found < 3; t--)
      if (bench.zero_tone(rw_slice, rw_lane, t)) begin
        rw_tone[found] = t;
        found++;
      end
    if (found < 3)
      fail("rw_live: case light has fewer than three silent tones in slice 0 lane 0");
    rw_word[0] = 0;
    rw_word[1] = 1;
    rw_word[2] = 2;
    for (int kind = 0; kind < 3; kind++)
      rw_have_previous[kind] = 1'b0;

    // the phase tone gets one fixed frequency, live and staged
    rw_frequency = $urandom | 32'h1;
    bench.write_expect(bench.slice_address(rw_slice, bench.tone_offset(rw_lane, 1'b1, rw_tone[0], 1)), rw_frequency, "rw_live staged frequency");
    bench.write_expect(bench.slice_address(rw_slice, bench.tone_offset(rw_lane, 1'b0, rw_tone[0], 1)), rw_frequency, "rw_live live frequency");

    for (int step = 0; step < 128; step++)
      for (int kind = 0; kind < 3; kind++)
        rw_trial(kind, step);

    bench.wait_case_checked();
    bench.wait_cycle(bench.current_cycle + 4 * FRAME_CYCLES);
    bench.final_register_checks(1'b0);
  endtask

  // POWER writes against slice accesses

  logic [31:0] slice_info_value;

  task automatic clamp_order_sequence();
    int          ids [14];
    logic [31:0] scratch_five;
    logic [31:0] tone_one_six;
    logic [31:0] tag;
    scratch_five = bench.staged_word[5][0][0][0];
    tone_one_six = bench.staged_word[6][0][1][0];
    tag = $urandom;
    if (!bench.staged_known[5][0][0][0] || !bench.staged_known[6][0][1][0])
      fail("clamp: staged words of slices 5 and 6 are not known");
    if (tag == tone_one_six)
      tag = ~tag;
    bench.ahb_post(1'b1, REG_POWER, 32'h1, ids[0]);
    bench.ahb_post(1'b0, bench.slice_address(4, SLICE_INFO), 32'h0, ids[1]);
    bench.ahb_post(1'b1, bench.slice_address(5, bench.tone_offset(0, 1'b1, 0, 0)), ~scratch_five, ids[2]);
    bench.ahb_post(1'b0, bench.slice_address(6, SLICE_CTRL), 32'h0, ids[3]);
    bench.ahb_post(1'b1, SLICE_BROADCAST + 32'(bench.tone_offset(0, 1'b1, 1, 0)), tag, ids[4]);
    bench.ahb_post(1'b1, REG_POWER, 32'h0, ids[5]);
    bench.ahb_post(1'b0, bench.slice_address(7, SLICE_INFO), 32'h0, ids[6]);
    bench.ahb_post(1'b0, bench.slice_address(5, bench.tone_offset(0, 1'b1, 0, 0)), 32'h0, ids[7]);
    bench.ahb_post(1'b0, bench.slice_address(6, bench.tone_offset(0, 1'b1, 1, 0)), 32'h0, ids[8]);
    bench.ahb_post(1'b0, bench.slice_address(2, bench.tone_offset(0, 1'b1, 1, 0)), 32'h0, ids[9]);
    bench.ahb_post(1'b1, REG_POWER, 32'h1, ids[10]);
    bench.ahb_post(1'b0, bench.slice_address(4, SLICE_CTRL), 32'h0, ids[11]);
    bench.ahb_post(1'b1, REG_POWER, 32'h0, ids[12]);
    bench.ahb_post(1'b0, bench.slice_address(4, SLICE_CTRL), 32'h0, ids[13]);
    bench.expect_status(ids[0], AHB_OKAY, "clamp closed");
    bench.expect_status(ids[1], AHB_ERROR, "read of slice 4 right after the clamp closed");
    bench.expect_status(ids[2], AHB_ERROR, "write to slice 5 while clamped");
    bench.expect_status(ids[3], AHB_ERROR, "read of slice 6 while clamped");
    bench.expect_status(ids[4], AHB_OKAY, "slice broadcast while clamped");
    bench.expect_status(ids[5], AHB_OKAY, "clamp opened");
    bench.expect_read_data(ids[6], slice_info_value, "read of slice 7 right after the clamp opened");
    bench.expect_read_data(ids[7], scratch_five, "the refused write to slice 5 left no trace");
    bench.expect_read_data(ids[8], tone_one_six, "the broadcast skipped clamped slice 6");
    bench.expect_read_data(ids[9], tag, "the broadcast reached slice 2");
    bench.expect_status(ids[10], AHB_OKAY, "clamp closed again");
    bench.expect_status(ids[11], AHB_ERROR, "read of slice 4 right after the clamp closed again");
    bench.expect_status(ids[12], AHB_OKAY, "clamp opened again");
    bench.expect_read_data(ids[13], {20'h0, bench.slice_ctrl[4]}, "read of slice 4 right after the clamp opened again");
  endtask

  task automatic test_clamp();
    int ids [8];
    start_of_run();
    slice_info_value = 32'h0;
    bench.load_case("light");
    bench.run_case();
    bench.read_okay(bench.slice_address(0, SLICE_INFO), slice_info_value, "SLICE_INFO");
    bench.wait_cycle(FRAME_CYCLES * (bench.case_first_frame + 3));

    for (int round = 0; round < 3; round++) begin
      @(posedge fabric_clk);
      fabric_extra = $urandom_range(3000) / 1000.0;
      clamp_order_sequence();
    end

    // group reset, with and without the clamp
    bench.ahb_post(1'b1, REG_POWER, 32'h3, ids[0]);
    bench.ahb_post(1'b0, bench.slice_address(5, SLICE_INFO), 32'h0, ids[1]);
    bench.ahb_post(1'b1, REG_POWER, 32'h2, ids[2]);
    bench.ahb_post(1'b0, bench.slice_address(6, SLICE_INFO), 32'h0, ids[3]);
    bench.ahb_post(1'b1, bench.slice_address(7, bench.tone_offset(0, 1'b1, 2, 0)), 32'h0, ids[4]);
    bench.ahb_post(1'b1, REG_POWER, 32'h3, ids[5]);
    bench.ahb_post(1'b0, bench.slice_address(4, SLICE_INFO), 32'h0, ids[6]);
    bench.expect_status(ids[0], AHB_OKAY, "clamp and group reset");
    bench.expect_status(ids[1], AHB_ERROR, "read of slice 5 in group reset and clamped");
    bench.expect_status(ids[2], AHB_OKAY, "group reset without clamp");
    bench.expect_status(ids[3], AHB_ERROR, "read of slice 6 in group reset");
    bench.expect_status(ids[4], AHB_ERROR, "write to slice 7 in group reset");
    bench.expect_status(ids[5], AHB_OKAY, "clamp and group reset again");
    bench.expect_status(ids[6], AHB_ERROR, "read of slice 4 in group reset and clamped");

    // stretch with the group held
    bench.wait_cycle(bench.current_cycle + 12 * FRAME_CYCLES);
    bench.read_refused(bench.slice_address(7, SLICE_INFO), "read of slice 7 after the stretch");

    // reset first, then the clamp
    bench.ahb_post(1'b1, REG_POWER, 32'h1, ids[0]);
    bench.ahb_post(1'b0, bench.slice_address(6, SLICE_INFO), 32'h0, ids[1]);
    bench.ahb_post(1'b1, REG_POWER, 32'h0, ids[2]);
    bench.ahb_post(1'b0, bench.slice_address(6, SLICE_INFO), 32'h0, ids[3]);
    bench.ahb_post(1'b0, bench.slice_address(6, SLICE_CTRL), 32'h0, ids[4]);
    bench.expect_status(ids[0], AHB_OKAY, "group reset released");
    bench.expect_status(ids[1], AHB_ERROR, "read of slice 6 still clamped");
    bench.expect_status(ids[2], AHB_OKAY, "clamp opened");
    bench.expect_read_data(ids[3], slice_info_value, "read of slice 6 after the group reset");
    bench.expect_read_data(ids[4], 32'h0, "SLICE_CTRL of slice 6 after the group reset");

    bench.wait_cycle(bench.current_cycle + 8 * FRAME_CYCLES);
    bench.wait_case_checked();
    bench.final_register_checks(1'b0);
  endtask

  // resets in mid-traffic

  logic [31:0] scratch_value [SLICES][TONES];
  logic [31:0] step_five;
  int          sweep_resets;
  int          sweep_errors;
  int          sweep_okays;
  int          sweep_aborted;

  // transfers that a reset can meet: a top register write, a slice register
  // read, a tone state write, a top register read and a tone state read
  task automatic reset_target(input int kind, output logic write, output logic [31:0] address, output logic [31:0] data);
    data = $urandom | 32'h1;
    write = kind == 0 || kind == 2;
    case (kind)
      0: begin
        address = REG_SEQ_STEP + 32'd20;
        data = {24'h0, data[7:0]};
      end
      1: address = bench.slice_address(0, SLICE_INFO);
      2: address = bench.slice_address(0, bench.tone_offset(0, 1'b1, 20, 0));
      3: address = REG_ID;
      default: address = bench.slice_address(0, bench.tone_offset(0, 1'b1, 21, 0));
    endcase
  endtask

  task automatic measure_transfer(input int kind, output int cycles);
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    int          id;
    reset_target(kind, write, address, data);
    align_fabric($realtime + 10.0);
    bench.ahb_post(write, address, data, id);
    bench.expect_status(id, AHB_OKAY, "transfer before the sweep");
    cycles = int'($ceil((bench.done_of(id) - bench.accept_of(id)) / bench.core_period));
    if (kind == 0)
      step_five = data;
    if (kind == 2)
      scratch_value[0][20] = data;
  endtask

  // keep an asynchronous reset edge away from every clock edge
  function automatic realtime off_all_edges(input realtime t);
    realtime adjusted;
    realtime fabric_phase;
    adjusted = bench.off_core_edge(t);
    fabric_phase = adjusted - bench.fabric_last_rise;
    fabric_phase = fabric_phase - 2.0 * $floor(fabric_phase / 2.0);
    if (fabric_phase < 0.03 || fabric_phase > 1.97)
      adjusted = bench.off_core_edge(adjusted + 0.07);
    return adjusted;
  endfunction

  task automatic count_outcome(input int id);
    case (bench.status_of(id))
      AHB_OKAY: sweep_okays++;
      AHB_ERROR: sweep_errors++;
      default: sweep_aborted++;
    endcase
  endtask

  // A transfer that was still open when the reset reached the bridge ends
  // with ERROR. One that answers OKAY returns its own data.
  task automatic check_crossing_outcome(input int id, input int kind, input realtime asserted_at, input string what);
    logic [31:0] expected;
    bench.ahb_wait(id);
    count_outcome(id);
    if (bench.status_of(id) == AHB_PENDING)
      fail("bench: transfer still pending");
    if (what == "core" && bench.done_of(id) > asserted_at + RESET_REACH_NS && bench.status_of(id) != AHB_ERROR)
      fail($sformatf("transfer to %h sampled at %0.3f ns, core reset asserted at %0.3f ns, ended %s at %0.3f ns",
                     bench.request_address[id % AHB_SLOTS], bench.accept_of(id), asserted_at, bench.status_name(bench.status_of(id)),
                     bench.done_of(id)));
    if (bench.status_of(id) == AHB_OKAY && !bench.request_write[id % AHB_SLOTS]) begin
      expected = kind == 1 ? slice_info_value : (kind == 3 ? ID_VALUE : scratch_value[0][21]);
      if (bench.data_of(id) !== expected)
        fail($sformatf("read of %h across a %s reset returned %h, expected %h", bench.request_address[id % AHB_SLOTS], what,
                       bench.data_of(id), expected));
    end
  endtask

  task automatic core_reset_iteration(input int kind, input real offset_cycles, input logic trigger_at_zero);
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] value;
    int          id;
    int          first_id;
    realtime     asserted_at;

    // a move pending when the reset comes
    bench.wait_move_idle();
    bench.schedule_trigger(bench.current_cycle + 3);
    bench.wait_cycle(bench.current_cycle + 5);
    if (bench.current_cycle >= bench.busy_until)
      fail("bench: the trigger before the reset was not accepted");

    reset_target(kind, write, address, data);
    align_fabric($realtime + 10.0);
    bench.ahb_post(write, address, data, id);
    asserted_at = off_all_edges($realtime + 4.0 + offset_cycles * bench.core_period);
    #(asserted_at - $realtime);
    core_reset_assert();
    sweep_resets++;
    #(bench.off_core_edge(asserted_at + 40.0) - $realtime);
    core_reset_release();

    // an access and a trigger in the first cycle after the reset
    bench.schedule_trigger(trigger_at_zero ? 0 : -1);
    first_data = {24'h0, 8'($urandom) | 8'h1};
    bench.ahb_post(1'b1, REG_SEQ_STEP + 32'd24, first_data, first_id);

    check_crossing_outcome(id, kind, asserted_at, "core");
    bench.ahb_wait(first_id);
    if (bench.status_of(first_id) == AHB_ABORTED)
      fail("bench: first access aborted");

    // reset values, never an old request carried out again
    bench.wait_bridge_ready();
    bench.read_expect(REG_SEQ_STEP + 32'd20, 32'h0, "SEQ_STEP[5] after the core reset");
    bench.read_expect(REG_SEQ_STEP + 32'd24, bench.status_of(first_id) == AHB_OKAY ? first_data : 32'h0,
                  $sformatf("SEQ_STEP[6] after a write in the first cycle after reset that answered %s",
                            bench.status_name(bench.status_of(first_id))));
    scratch_value[0][21] = $urandom;
    bench.write_expect(bench.slice_address(0, bench.tone_offset(0, 1'b1, 21, 0)), scratch_value[0][21], "tone state write after the core reset");
    bench.read_expect(bench.slice_address(0, bench.tone_offset(0, 1'b1, 21, 0)), scratch_value[0][21], "tone state read after the core reset");
    bench.read_okay(REG_MOVE_IGNORED, value, "MOVE_IGNORED after the core reset");
    if (value < bench.ignored_low || value > bench.ignored_high)
      fail($sformatf("MOVE_IGNORED reads %0d after a trigger in cycle %0d, expected %0d to %0d", value,
                     trigger_at_zero ? 0 : -1, bench.ignored_low, bench.ignored_high));
    bench.read_okay(REG_STATUS, value, "STATUS after the core reset");
    if (value[7:4] != 4'(bench.seq_index) || value[12] || value[8])
      fail($sformatf("STATUS reads %h after the core reset", value));
    bench.read_expect(REG_SEQ_STEP + 32'd20, 32'h0, "SEQ_STEP[5] later after the core reset");
  endtask

  task automatic test_reset_core();
    int      cycles;
    realtime asserted_at;
    int      ids [2];
    start_of_run();
    bench.read_okay(bench.slice_address(0, SLICE_INFO), slice_info_value, "SLICE_INFO");
    bench.load_case("light");
    bench.run_case();
    bench.wait_cycle(FRAME_CYCLES * (bench.case_first_frame + 3));

    // the first reset hits a running case with a move pending
    while (bench.current_cycle >= bench.busy_until)
      @(negedge core_clk);
    align_fabric($realtime + 10.0);
    bench.ahb_post(1'b0, bench.slice_address(1, bench.tone_offset(0, 1'b1, 0, 1)), 32'h0, ids[0]);
    bench.ahb_post(1'b1, REG_SEQ_STEP + 32'd20, 32'h5A, ids[1]);
    asserted_at = off_all_edges($realtime + 12.0);
    #(asserted_at - $realtime);
    core_reset_assert();
    #(bench.off_core_edge(asserted_at + 40.0) - $realtime);
    core_reset_release();
    for (int i = 0; i < 2; i++) begin
      bench.ahb_wait(ids[i]);
      if (bench.done_of(ids[i]) > asserted_at + RESET_REACH_NS && bench.status_of(ids[i]) != AHB_ERROR)
        fail($sformatf("transfer to %h outstanding at the core reset ended %s at %0.3f ns, %0.3f ns after the assertion",
                       bench.request_address[ids[i] % AHB_SLOTS], bench.status_name(bench.status_of(ids[i])), bench.done_of(ids[i]),
                       bench.done_of(ids[i]) - asserted_at));
    end
    bench.wait_bridge_ready();
    bench.read_expect(REG_SEQ_STEP + 32'd20, 32'h0, "SEQ_STEP[5] after the first core reset");

    // every cycle of a request crossing and of a response crossing
    sweep_resets = 0;
    sweep_errors = 0;
    sweep_okays = 0;
    sweep_aborted = 0;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++)
      for (int kind = 0; kind < 5; kind++) begin
        measure_transfer(kind, cycles);
        for (int offset = -2; offset <= cycles + 2; offset++)
          core_reset_iteration(kind, offset + 0.13 + 0.41 * repeat_index + 0.15 * kind, (offset + kind + repeat_index) % 2 == 0);
      end
    $display("core reset sweep: %0d resets, the transfer in flight ended OKAY %0d times and ERROR %0d times",
             sweep_resets, sweep_okays, sweep_errors);

    // the case once more from a fresh reset
    bench.wait_move_idle();
    core_reset_pulse(40.0);
    bench.wait_bridge_ready();
    bench.read_lanes();
    bench.run_case();
    bench.wait_case_checked();
    bench.final_register_checks(1'b0);
  endtask

  task automatic fabric_reset_iteration(input int kind, input real offset_cycles);
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int          id;
    int          first_id;
    realtime     asserted_at;
    realtime     released_at;

    reset_target(kind, write, address, data);
    align_fabric($realtime + 10.0);
    bench.ahb_post(write, address, data, id);
    asserted_at = off_all_edges($realtime + 4.0 + offset_cycles * bench.core_period);
    #(asserted_at - $realtime);
    fabric_reset_assert();
    sweep_resets++;
    fabric_reset_release_after(asserted_at, 16.0);
    released_at = $realtime;

    // the slave takes a transfer in the first cycle after the reset
    bench.ahb_post(1'b0, REG_ID, 32'h0, first_id);
    bench.ahb_wait(first_id);
    if (bench.accept_of(first_id) - released_at > 4.0)
      fail($sformatf("the first transfer after the fabric reset was taken %0.3f ns after the release",
                     bench.accept_of(first_id) - released_at));
    if (bench.status_of(first_id) == AHB_OKAY && bench.data_of(first_id) !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset returned %h", bench.data_of(first_id)));
    check_crossing_outcome(id, kind, asserted_at, "fabric");

    // the write done once or not at all
    bench.wait_bridge_ready();
    if (kind == 0) begin
      bench.read_okay(REG_SEQ_STEP + 32'd20, value, "SEQ_STEP[5] after a fabric reset during its write");
      if (value !== step_five && value !== data)
        fail($sformatf("SEQ_STEP[5] reads %h after a fabric reset during its write, expected %h or %h", value, step_five, data));
      step_five = {24'h0, 8'($urandom)};
      bench.write_expect(REG_SEQ_STEP + 32'd20, step_five, "SEQ_STEP[5] after the fabric reset");
    end
    if (kind == 2) begin
      bench.read_okay(address, value, "tone state after a fabric reset during its write");
      if (value !== scratch_value[0][20] && value !== data)
        fail($sformatf("tone state reads %h after a fabric reset during its write, expected %h or %h", value,
                       scratch_value[0][20], data));
      scratch_value[0][20] = $urandom;
      bench.write_expect(address, scratch_value[0][20], "tone state write after the fabric reset");
    end
    bench.read_expect(bench.slice_address(0, bench.tone_offset(0, 1'b1, 21, 0)), scratch_value[0][21], "tone state read after the fabric reset");
    bench.read_expect(bench.slice_address(0, bench.tone_offset(0, 1'b1, 20, 0)), scratch_value[0][20], "second tone state read after the fabric reset");
    bench.read_expect(REG_SEQ_STEP + 32'd20, step_five, "SEQ_STEP[5] read after the fabric reset");
    bench.read_expect(REG_SEQ_LENGTH, 32'(bench.seq_length), "SEQ_LENGTH after the fabric reset");
  endtask

  // A read held in the slice behind a move, with the fabric reset while it
  // waits: every answer before the hold ends is ERROR, later ones are their own.
  task automatic held_read_fabric_reset();
    int          frame;
    int          slice;
    int          id;
    int          okay_count;
    int          attempts;
    logic [7:0]  mask;
    logic [31:0] address;
    realtime     hold_end;
    bench.wait_move_idle();
    frame = bench.current_cycle / FRAME_CYCLES + 2;
    mask = bench.seq_step[bench.seq_index];
    slice = -1;
    for (int s = SLICES - 1; s >= 0; s--)
      if (mask[s] && bench.slice_ctrl[s][0] && bench.slice_accessible(s))
        slice = s;
    if (slice < 0)
      fail($sformatf("bench: step %0d moves no running accessible slice (mask %h)", bench.seq_index, mask));
    bench.schedule_trigger(FRAME_CYCLES * frame + 10);
    align_fabric(bench.cycle_time(FRAME_CYCLES * frame + 86) + 0.1);
    bench.ahb_post(1'b0, bench.slice_address(slice, bench.tone_offset(0, 1'b1, 22, 0)), 32'h0, id);
    #(off_all_edges(bench.cycle_time(FRAME_CYCLES * (frame + 1) + 30)) - $realtime);
    if (bench.status_of(id) != AHB_PENDING)
      fail($sformatf("the read behind the move hold answered %s before frame %0d cycle 30",
                     bench.status_name(bench.status_of(id)), frame + 1));
    fabric_reset_assert();
    fabric_reset_release_after($realtime, 16.0);
    hold_end = bench.cycle_time(FRAME_CYCLES * (frame + 2));
    okay_count = 0;
    attempts = 0;
    while (okay_count < 4) begin
      address = attempts % 2 == 0 ? bench.slice_address(slice, bench.tone_offset(0, 1'b1, 21, 0)) : REG_ID;
      bench.ahb_post(1'b0, address, 32'h0, id);
      bench.ahb_wait(id);
      if (bench.status_of(id) == AHB_OKAY) begin
        if (bench.done_of(id) < hold_end)
          fail($sformatf("a transfer answered OKAY at %0.3f ns, before the held read could finish at %0.3f ns",
                         bench.done_of(id), hold_end));
        if (bench.data_of(id) !== (attempts % 2 == 0 ? scratch_value[slice][21] : ID_VALUE))
          fail($sformatf("read of %h after the fabric reset returned %h (the held read's word holds %h)", address,
                         bench.data_of(id), scratch_value[slice][22]));
        okay_count++;
      end
      attempts++;
      if (attempts > 400)
        fail("the host bridge answered nothing but ERROR after the fabric reset behind a held read");
    end
    $display("fabric reset behind a held read: %0d ERROR answers before the first OKAY", attempts - 4);
  endtask

  task automatic test_reset_fabric();
    int cycles;
    start_of_run();
    bench.read_okay(bench.slice_address(0, SLICE_INFO), slice_info_value, "SLICE_INFO");
    bench.load_case("light");
    bench.run_case();

    // Staged phases serve as scratch words, because no move reads them.
    for (int s = 0; s < SLICES; s++)
      for (int t = 20; t < 23; t++) begin
        scratch_value[s][t] = {8'(s), 8'(t), 16'($urandom)};
        bench.write_expect(bench.slice_address(s, bench.tone_offset(0, 1'b1, t, 0)), scratch_value[s][t], "scratch word");
      end

    sweep_resets = 0;
    sweep_errors = 0;
    sweep_okays = 0;
    sweep_aborted = 0;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++)
      for (int kind = 0; kind < 5; kind++) begin
        measure_transfer(kind, cycles);
        for (int offset = -2; offset <= cycles + 2; offset++)
          fabric_reset_iteration(kind, offset + 0.17 + 0.45 * repeat_index + 0.15 * kind);
      end
    $display("fabric reset sweep: %0d resets, the transfer in flight ended OKAY %0d times, ERROR %0d times, abandoned %0d times",
             sweep_resets, sweep_okays, sweep_errors, sweep_aborted);

    held_read_fabric_reset();
    held_read_fabric_reset();

    bench.wait_case_checked();
    bench.wait_cycle(bench.current_cycle + 4 * FRAME_CYCLES);
    bench.final_register_checks(1'b0);
  endtask

  // random traffic and resets

  task automatic random_traffic(input int transfers);
    int          id;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic        unused;
    for (int s = 0; s < SLICES; s++)
      bench.unchecked_from[s] = $realtime;
    bench.strict_timing = 1'b0;
    fork
      begin
        for (int i = 0; i < transfers; i++) begin
          trans = $urandom_range(9) == 0 ? 2'($urandom) : TRANS_NONSEQ;
          size = $urandom_range(9) == 0 ? 3'($urandom_range(3)) : 3'd2;
          bench.ahb_post_full(1'($urandom), bench.random_address(), $urandom, trans, size, $urandom_range(15) != 0, id);
          repeat ($urandom_range(12)) @(posedge fabric_clk);
        end
      end
      begin
        for (int i = 0; i < 24; i++)
          bench.schedule_trigger(bench.current_cycle + 4 + $urandom_range(4000));
      end
      begin
        u_link0.ready_mode = 3;
        u_link1.ready_mode = 3;
        for (int i = 0; i < 200; i++)
          u_tap.step(1'($urandom), 1'($urandom), unused);
      end
    join
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] captured;
    u_tap.idle_from_reset();
    u_tap.scan_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %h", what, captured[31:0]));
  endtask

  task automatic test_reset_all();
    realtime asserted_at;
    realtime release_at;
    int      id;
    int      first_id;
    start_of_run();
    bench.read_okay(bench.slice_address(0, SLICE_INFO), slice_info_value, "SLICE_INFO");

    random_traffic(300);

    // all three together, at a random time, each at its minimum length
    #($urandom_range(4000) / 1000.0);
    asserted_at = off_all_edges($realtime + 0.5);
    #(asserted_at - $realtime);
    u_link0.ready_mode = 0;
    u_link1.ready_mode = 0;
    core_reset_assert();
    fabric_reset_assert();
    u_tap.assert_trst();
    fork
      begin
        #(20.0 - 0.01);
        u_tap.release_trst();
      end
      fabric_reset_release_after(asserted_at, 16.0);
      begin
        release_at = bench.off_core_edge(asserted_at + 40.0);
        #(release_at - $realtime);
        core_reset_release();
      end
    join
    bench.ahb_post(1'b0, REG_ID, 32'h0, first_id);
    bench.ahb_wait(first_id);
    if (bench.status_of(first_id) == AHB_OKAY && bench.data_of(first_id) !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after all resets returned %h", bench.data_of(first_id)));
    tap_check_idcode("after all three resets");
    bench.wait_bridge_ready();
    bench.read_lanes();
    bench.load_case("light");
    bench.run_case();
    bench.wait_cycle(FRAME_CYCLES * (bench.case_first_frame + 4) + $urandom_range(FRAME_CYCLES - 1));

    // the fabric reset alone, with a read in flight
    bench.ahb_post(1'b0, bench.slice_address(3, SLICE_INFO), 32'h0, id);
    #($urandom_range(30000) / 1000.0);
    asserted_at = off_all_edges($realtime + 0.1);
    #(asserted_at - $realtime);
    fabric_reset_assert();
    fabric_reset_release_after(asserted_at, 16.0);
    bench.wait_bridge_ready();
    bench.read_expect(bench.slice_address(3, SLICE_INFO), slice_info_value, "SLICE_INFO after the fabric reset alone");
    for (int i = 0; i < 3; i++)
      bench.read_expect(REG_SEQ_STEP + 32'(4 * i), {24'h0, bench.seq_step[i]}, "SEQ_STEP after the fabric reset alone");

    // the TAP reset alone
    bench.wait_cycle(bench.current_cycle + $urandom_range(3 * FRAME_CYCLES));
    u_tap.pulse_trst(20.0);
    tap_check_idcode("after the TAP reset alone");

    // the core reset alone, then the case again
    bench.wait_case_checked();
    bench.wait_cycle(bench.current_cycle + $urandom_range(3 * FRAME_CYCLES));
    bench.ahb_post(1'b0, REG_ID, 32'h0, id);
    #($urandom_range(20000) / 1000.0);
    asserted_at = off_all_edges($realtime + 0.1);
    #(asserted_at - $realtime);
    core_reset_assert();
    #(bench.off_core_edge(asserted_at + 40.0) - $realtime);
    core_reset_release();
    bench.ahb_wait(id);
    if (bench.status_of(id) == AHB_OKAY && bench.data_of(id) !== ID_VALUE)
      fail($sformatf("ID read across the core reset returned %h", bench.data_of(id)));
    bench.wait_bridge_ready();
    bench.read_lanes();
    bench.run_case();
    bench.wait_case_checked();
    bench.final_register_checks(1'b0);
  endtask

  // backpressure on the links

  task automatic overflow_phase(input string name, input int mode0, input int mode1, input int on_cycles,
                                input int off_cycles, input int cycles, input int drops);
    logic [31:0] value;
    bench.drops_since_clear = 0;
    u_link0.ready_on_cycles = on_cycles;
    u_link0.ready_off_cycles = off_cycles;
    u_link1.ready_on_cycles = on_cycles;
    u_link1.ready_off_cycles = off_cycles;
    u_link0.pattern_position = 0;
    u_link1.pattern_position = $urandom_range(7);
    u_link0.ready_mode = mode0;
    u_link1.ready_mode = mode1;
    bench.wait_cycle(bench.current_cycle + cycles);
    u_link0.ready_mode = 0;
    u_link1.ready_mode = 0;
    bench.wait_cycle(bench.current_cycle + 8 * 24 + 48);
    if (drops == 0 && bench.drops_since_clear != 0)
      fail($sformatf("%s: %0d sample periods dropped, none expected", name, bench.drops_since_clear));
    if (drops > 0 && bench.drops_since_clear == 0)
      fail($sformatf("%s: no sample period dropped", name));
    bench.read_okay(REG_LINK_STATUS, value, name);
    if (value !== {31'h0, bench.drops_since_clear != 0})
      fail($sformatf("%s: LINK_STATUS reads %h after %0d dropped sample periods", name, value, bench.drops_since_clear));
    bench.read_okay(REG_STATUS, value, name);
    if (value[8] !== (bench.drops_since_clear != 0))
      fail($sformatf("%s: STATUS.OVERFLOW reads %b after %0d dropped sample periods", name, value[8], bench.drops_since_clear));
    if (bench.drops_since_clear != 0) begin
      bench.write_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS write of 0");
      bench.read_expect(REG_LINK_STATUS, 32'h1, "LINK_STATUS.OVERFLOW after a write of 0");
      bench.write_expect(REG_LINK_STATUS, 32'h1, "LINK_STATUS write of 1");
      bench.read_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS.OVERFLOW after a write of 1");
    end
    $display("%s: %0d sample periods dropped", name, bench.drops_since_clear);
  endtask

  task automatic test_backpressure();
    start_of_run();
    bench.load_case("light");
    bench.run_case();
    bench.wait_cycle(FRAME_CYCLES * (bench.case_first_frame + 2));
    bench.wait_cycle(bench.current_cycle + 30);
    bench.strict_timing = 1'b0;

    overflow_phase("link 0 ready every second cycle", 2, 0, 1, 1, 12 * FRAME_CYCLES, 0);
    overflow_phase("both links stalled for 300 cycles", 1, 1, 1, 1, 300, 1);
    overflow_phase("random ready on both links", 3, 3, 1, 1, 12 * FRAME_CYCLES, -1);
    overflow_phase("link 1 stalled for 250 cycles", 0, 1, 1, 1, 250, 1);
    overflow_phase("one ready cycle in twelve on both links", 4, 4, 1, 11, 12 * FRAME_CYCLES, 0);
    overflow_phase("bursts of 6 ready cycles in 96 on link 0", 4, 0, 6, 90, 10 * FRAME_CYCLES, 1);
    overflow_phase("bursts of 2 ready cycles in 40 on link 1", 0, 4, 2, 38, 10 * FRAME_CYCLES, 1);

    // Single ready cycles 48 apart drain one beat per two sample periods, so
    // that a full FIFO often holds exactly 7 beats when a period arrives.
    overflow_phase("one ready cycle in 48 on link 1", 0, 4, 1, 47, 12 * FRAME_CYCLES, 1);
    overflow_phase("one ready cycle in 48 on link 0", 4, 0, 1, 47, 12 * FRAME_CYCLES, 1);
    overflow_phase("ready high", 0, 0, 1, 1, 4 * FRAME_CYCLES, 0);

    bench.wait_case_checked();

    // memory BIST with the links running
    u_tap.idle_from_reset();
    memory_bist(planted_faults());
    bench.final_register_checks(1'b0);
  endtask

  // host access rules

  task automatic expect_no_effect_read(input logic [31:0] address, input logic [31:0] expected, input string what);
    bench.read_expect(address, expected, {what, ", which must have had no effect"});
  endtask

  task automatic table_access_checks();
    logic [31:0] half_zero;
    logic [31:0] half_one;
    logic [63:0] original;
    logic [31:0] ctrl;
    int          ids [2];
    int          frame;
    realtime     stop_boundary;
    original = bench.table_entry[1][0][7];
    if (!bench.table_known[1][0][7] || !bench.slice_ctrl[1][0])
      fail("access: table entry 7 of slice 1 lane 0 is not loaded or the lane does not run");

    // while the lane runs, also through a broadcast
    bench.read_refused(bench.slice_address(1, bench.table_offset(0, 7, 0)), "table read while the lane runs");
    bench.write_refused(LANE_BROADCAST + 32'(bench.table_offset(0, 7, 0)), ~original[63:32], "table broadcast while lanes run");
    bench.write_refused(bench.slice_address(1, bench.table_offset(0, 7, 0)), ~original[63:32], "table write of half 0 while the lane runs");
    bench.write_refused(bench.slice_address(1, bench.table_offset(0, 7, 1)), ~original[31:0], "table write of half 1 while the lane runs");

    // while it stops, the access waits for its last frame
    bench.invalidate_case(1);
    bench.wait_cycle(FRAME_CYCLES * (bench.current_cycle / FRAME_CYCLES + 1) + 6);
    ctrl = {20'h0, bench.slice_ctrl[1]};
    ctrl[0] = 1'b0;
    frame = bench.current_cycle / FRAME_CYCLES;
    align_fabric($realtime + 9.0);
    bench.ahb_post(1'b1, bench.slice_address(1, SLICE_CTRL), ctrl, ids[0]);
    bench.ahb_post(1'b0, bench.slice_address(1, bench.table_offset(0, 7, 1)), 32'h0, ids[1]);
    bench.expect_status(ids[0], AHB_OKAY, "lane 0 of slice 1 disabled");
    bench.expect_read_data(ids[1], original[31:0], "table read while the lane stops (the refused writes left no trace)");
    stop_boundary = bench.cycle_time(FRAME_CYCLES * (frame + 1) + 4);
    if (bench.done_of(ids[1]) < stop_boundary)
      fail($sformatf("table read while the lane stops answered at %0.3f ns, before the lane's frame ended at %0.3f ns",
                     bench.done_of(ids[1]), stop_boundary));
    bench.read_expect(bench.slice_address(1, bench.table_offset(0, 7, 0)), original[63:32], "table half 0 after the lane stopped");

    // half 0 held until half 1
    half_zero = $urandom;
    half_one = $urandom;
    bench.write_expect(bench.slice_address(1, bench.table_offset(0, 7, 0)), half_zero, "table half 0");
    bench.read_expect(bench.slice_address(1, bench.table_offset(0, 7, 0)), original[63:32], "table half 0 before half 1 is written");
    bench.write_expect(bench.slice_address(1, bench.table_offset(0, 7, 1)), half_one, "table half 1");
    bench.read_expect(bench.slice_address(1, bench.table_offset(0, 7, 0)), half_zero, "table half 0 after half 1");
    bench.read_expect(bench.slice_address(1, bench.table_offset(0, 7, 1)), half_one, "table half 1");
    bench.write_expect(bench.slice_address(1, bench.table_offset(0, 8, 1)), ~half_one, "table half 1 of entry 8 alone");
    bench.read_expect(bench.slice_address(1, bench.table_offset(0, 8, 0)), half_zero, "entry 8 takes the held half 0");
    bench.read_expect(bench.slice_address(1, bench.table_offset(0, 8, 1)), ~half_one, "entry 8 half 1");

    // back to the loaded entries, and the lane runs again
    bench.write_expect(bench.slice_address(1, bench.table_offset(0, 7, 0)), original[63:32], "table entry 7 restored");
    bench.write_expect(bench.slice_address(1, bench.table_offset(0, 7, 1)), original[31:0], "table entry 7 restored");
    bench.wait_cycle(FRAME_CYCLES * (bench.current_cycle / FRAME_CYCLES + 1) + 6);
    ctrl[0] = 1'b1;
    bench.write_expect(bench.slice_address(1, SLICE_CTRL), ctrl, "lane 0 of slice 1 enabled again");
    bench.read_refused(bench.slice_address(1, bench.table_offset(0, 7, 0)), "table read after the lane runs again");
  endtask

  task automatic bad_transfer_checks();
    int          id;
    int          ids [6];
    logic [31:0] value;
    logic [31:0] step_three;
    logic [31:0] scratch;
    logic [31:0] unmapped [$];
    step_three = {24'h0, bench.seq_step[3]};
    scratch = bench.staged_word[0][0][20][0];

    // sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        bench.ahb_post_full(1'b1, REG_SEQ_STEP + 32'd12, 32'hA5, TRANS_NONSEQ, 3'(size), 1'b1, id);
        bench.expect_status(id, AHB_ERROR, $sformatf("write of size %0d", size));
        bench.ahb_post_full(1'b0, REG_ID, 32'h0, TRANS_NONSEQ, 3'(size), 1'b1, id);
        bench.expect_status(id, AHB_ERROR, $sformatf("read of size %0d", size));
        bench.ahb_post_full(1'b1, bench.slice_address(0, bench.tone_offset(0, 1'b1, 20, 0)), ~scratch, TRANS_NONSEQ, 3'(size), 1'b1, id);
        bench.expect_status(id, AHB_ERROR, $sformatf("tone state write of size %0d", size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      bench.ahb_post(1'b1, REG_SEQ_STEP + 32'd12 + 32'(offset), 32'hA5, id);
      bench.expect_status(id, AHB_ERROR, $sformatf("write to an address %0d bytes off a word", offset));
      bench.ahb_post(1'b1, bench.slice_address(0, bench.tone_offset(0, 1'b1, 20, 0)) + 32'(offset), ~scratch, id);
      bench.expect_status(id, AHB_ERROR, $sformatf("tone state write %0d bytes off a word", offset));
    end
    expect_no_effect_read(REG_SEQ_STEP + 32'd12, step_three, "SEQ_STEP[3] after refused writes");
    expect_no_effect_read(bench.slice_address(0, bench.tone_offset(0, 1'b1, 20, 0)), scratch, "tone state after refused writes");

    // addresses that the map does not name
    unmapped = '{32'h0000_001C, 32'h0000_0020, 32'h0000_00FC, 32'h0000_0140, 32'h0000_0FFC, 32'h0000_1000,
                 32'h0008_0000, 32'h000F_FFFC, 32'h001A_0000, 32'h0020_0000, 32'h8000_0000, 32'hFFFF_FFFC};

    // each offset bit alone, from 0 and from the step table
    for (int b = 6; b < 12; b++)
      if (b != 8) begin
        unmapped.push_back(32'h1 << b);
        unmapped.push_back(REG_SEQ_STEP | 32'h1 << b);
      end
    for (int s = 0; s < 2; s++) begin
      unmapped.push_back(bench.slice_address(s, 16'h0008));
      unmapped.push_back(bench.slice_address(s, 16'h3FFC));
      unmapped.push_back(bench.slice_address(s, 16'((bench.lanes + 1) << 14)));
      unmapped.push_back(bench.slice_address(s, bench.tone_offset(0, 1'b0, 24, 0)));
      unmapped.push_back(bench.slice_address(s, bench.tone_offset(0, 1'b1, 31, 3)));
      unmapped.push_back(bench.slice_address(s, bench.tone_offset(0, 1'b1, 20, 0) | 16'h0400));
      unmapped.push_back(bench.slice_address(s, bench.tone_offset(0, 1'b1, 20, 0) | 16'h1000));
      unmapped.push_back(bench.slice_address(s, bench.table_offset(0, 7, 0) | 16'h0800));
      unmapped.push_back(bench.slice_address(s, bench.table_offset(0, 7, 0) | 16'h1000));
    end
    foreach (unmapped[i]) begin
      bench.read_refused(unmapped[i], "read of an unmapped address");
      bench.write_refused(unmapped[i], 32'hFFFF_FFFF, "write to an unmapped address");
    end
    bench.read_refused(SLICE_BROADCAST, "read in the slice broadcast window");
    bench.read_refused(LANE_BROADCAST + 32'(bench.tone_offset(0, 1'b1, 20, 0)), "read in the lane broadcast window");
    expect_no_effect_read(REG_SEQ_STEP + 32'd12, step_three, "SEQ_STEP[3] after unmapped writes");
    expect_no_effect_read(bench.slice_address(0, bench.tone_offset(0, 1'b1, 20, 0)), scratch, "tone state after unmapped writes");
    expect_no_effect_read(bench.slice_address(1, bench.tone_offset(0, 1'b1, 20, 0)), bench.staged_word[1][0][20][0], "tone state after unmapped writes");
    expect_no_effect_read(REG_POWER, 32'h0, "POWER after unmapped writes");

    // IDLE and BUSY get a zero-wait OKAY, an unselected transfer is ignored
    bench.ahb_post_full(1'b1, REG_SEQ_STEP + 32'd12, 32'h5A, TRANS_IDLE, 3'd2, 1'b1, id);
    bench.expect_status(id, AHB_OKAY, "IDLE transfer");
    bench.ahb_post_full(1'b1, REG_SEQ_STEP + 32'd12, 32'h5A, TRANS_BUSY, 3'd2, 1'b1, id);
    bench.expect_status(id, AHB_OKAY, "BUSY transfer");
    bench.ahb_post_full(1'b1, REG_SEQ_STEP + 32'd12, 32'h5A, TRANS_NONSEQ, 3'd2, 1'b0, id);
    bench.expect_status(id, AHB_OKAY, "unselected transfer");
    bench.ahb_post_full(1'b1, REG_SEQ_STEP + 32'd12, 32'h5A, TRANS_IDLE, 3'd0, 1'b1, id);
    bench.expect_status(id, AHB_OKAY, "IDLE transfer of byte size");
    expect_no_effect_read(REG_SEQ_STEP + 32'd12, step_three, "SEQ_STEP[3] after IDLE, BUSY and unselected writes");
    bench.ahb_post_full(1'b1, REG_SEQ_STEP + 32'd12, 32'h5A, TRANS_SEQ, 3'd2, 1'b1, id);
    bench.expect_status(id, AHB_OKAY, "SEQ transfer");
    bench.read_expect(REG_SEQ_STEP + 32'd12, 32'h5A, "SEQ_STEP[3] after a SEQ write");
    bench.write_expect(REG_SEQ_STEP + 32'd12, step_three, "SEQ_STEP[3] restored");

    // transfers wait in their address phase while the other slave holds HREADY low
    for (int waits = 1; waits <= 3; waits++) begin
      value = {24'h0, 8'($urandom) | 8'h01};
      bench.ahb_post_other(1'b1, 32'h4000_0000, ~value, waits, ids[0]);
      bench.ahb_post(1'b1, REG_SEQ_STEP + 32'd12, value, ids[1]);
      bench.ahb_post_other(1'b0, 32'h4000_0004, 32'h0, waits, ids[2]);
      bench.ahb_post(1'b0, REG_SEQ_STEP + 32'd12, 32'h0, ids[3]);
      bench.ahb_post_other(1'b1, 32'h4000_0008, 32'hFFFF_FFFF, waits, ids[4]);
      bench.ahb_post_full(1'b0, REG_ID, 32'h0, TRANS_NONSEQ, 3'd1, 1'b1, ids[5]);
      bench.expect_status(ids[0], AHB_OKAY, "write to the other slave");
      bench.expect_status(ids[1], AHB_OKAY, "SEQ_STEP[3] write behind the other slave's wait states");
      bench.expect_status(ids[2], AHB_OKAY, "read of the other slave");
      bench.expect_read_data(ids[3], value, "SEQ_STEP[3] written behind the other slave's wait states");
      bench.expect_status(ids[4], AHB_OKAY, "write to the other slave");
      bench.expect_status(ids[5], AHB_ERROR, "halfword read behind the other slave's wait states");
    end
    bench.write_expect(REG_SEQ_STEP + 32'd12, step_three, "SEQ_STEP[3] restored");

    // burst and protection signals are ignored
    ahb_hburst = 3'b011;
    ahb_hprot = 4'b1100;
    bench.write_expect(REG_SEQ_STEP + 32'd12, 32'hC3, "SEQ_STEP[3] with HBURST INCR4");
    bench.read_expect(REG_SEQ_STEP + 32'd12, 32'hC3, "SEQ_STEP[3] with HBURST INCR4");
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    bench.write_expect(REG_SEQ_STEP + 32'd12, step_three, "SEQ_STEP[3] restored");
  endtask

  // every read data bit of every slice, through the clamps and the return tree
  task automatic read_data_checks();
    logic [31:0] original;
    logic [31:0] address;
    for (int s = 0; s < SLICES; s++) begin
      if (!bench.staged_known[s][0][21][0])
        fail($sformatf("access: the staged phase of slice %0d tone 21 is not known", s));
      original = bench.staged_word[s][0][21][0];
      address = bench.slice_address(s, bench.tone_offset(0, 1'b1, 21, 0));
      bench.write_expect(address, 32'hFFFF_FFFF, "staged phase of all ones");
      bench.read_expect(address, 32'hFFFF_FFFF, $sformatf("staged phase of all ones in slice %0d", s));
      bench.write_expect(address, 32'h0, "staged phase of all zeros");
      bench.read_expect(address, 32'h0, $sformatf("staged phase of all zeros in slice %0d", s));
      bench.write_expect(address, original, "staged phase restored");
    end
  endtask

  // the held half 0 of a table entry, in one lane
  task automatic table_hold_check(input int s, input int l, input int entry);
    logic [63:0] original [2];
    logic [31:0] half_zero;
    logic [31:0] half_one;
    string       where;
    where = $sformatf("slice %0d lane %0d", s, l);
    for (int e = 0; e < 2; e++) begin
      if (!bench.table_known[s][l][entry + e])
        fail($sformatf("access: table entry %0d of %s is not loaded", entry + e, where));
      original[e] = bench.table_entry[s][l][entry + e];
    end
    half_zero = ~original[0][63:32];
    half_one = $urandom;
    bench.write_expect(bench.slice_address(s, bench.table_offset(l, entry, 0)), half_zero, {"table half 0 of ", where});
    bench.read_expect(bench.slice_address(s, bench.table_offset(l, entry, 0)), original[0][63:32],
                      {"table half 0 before half 1 is written, ", where});
    bench.write_expect(bench.slice_address(s, bench.table_offset(l, entry, 1)), half_one, {"table half 1 of ", where});
    bench.read_expect(bench.slice_address(s, bench.table_offset(l, entry, 0)), half_zero, {"table half 0 after half 1, ", where});
    bench.read_expect(bench.slice_address(s, bench.table_offset(l, entry, 1)), half_one, {"table half 1, ", where});
    bench.write_expect(bench.slice_address(s, bench.table_offset(l, entry + 1, 1)), ~half_one, {"table half 1 alone, ", where});
    bench.read_expect(bench.slice_address(s, bench.table_offset(l, entry + 1, 0)), half_zero,
                      {"the next entry takes the held half 0, ", where});
    for (int e = 0; e < 2; e++) begin
      bench.write_expect(bench.slice_address(s, bench.table_offset(l, entry + e, 0)), original[e][63:32], "table entry restored");
      bench.write_expect(bench.slice_address(s, bench.table_offset(l, entry + e, 1)), original[e][31:0], "table entry restored");
    end
  endtask

  // every lane of every slice stops for its own hold check
  task automatic table_hold_checks();
    logic [31:0] ctrl;
    for (int s = 0; s < SLICES; s++) begin
      ctrl = {20'h0, bench.slice_ctrl[s]};
      if (ctrl[7:0] != 0) begin
        bench.invalidate_case(s);
        bench.wait_cycle(FRAME_CYCLES * (bench.current_cycle / FRAME_CYCLES + 1) + 6);
        bench.write_expect(bench.slice_address(s, SLICE_CTRL), ctrl & 32'hF00, "lanes stopped for the hold check");
      end
      for (int l = 0; l < bench.lanes; l++)
        table_hold_check(s, l, 40 + 4 * s + 2 * l);
      if (ctrl[7:0] != 0) begin
        bench.wait_cycle(FRAME_CYCLES * (bench.current_cycle / FRAME_CYCLES + 1) + 6);
        bench.write_expect(bench.slice_address(s, SLICE_CTRL), ctrl, "lanes running again");
      end
    end
  endtask

  // live frequency of a silent tone shows which slices a move reached
  int          observer_lane [SLICES];
  int          observer_tone [SLICES];
  logic [31:0] observer_staged [SLICES];

  task automatic setup_observers();
    for (int s = 0; s < SLICES; s++) begin
      observer_lane[s] = bench.slice_ctrl[s][0] ? 0 : 1;
      observer_tone[s] = -1;
      for (int t = 0; t < TONES && observer_tone[s] < 0; t++)
        if (bench.zero_tone(s, observer_lane[s], t) && t < 20)
          observer_tone[s] = t;
      if (!bench.slice_ctrl[s][observer_lane[s]] || observer_tone[s] < 0)
        fail($sformatf("access: no silent tone in a running lane of slice %0d", s));
      observer_staged[s] = 32'h1000_0000 | 32'(s) << 20 | 32'($urandom_range(16'hFFFF));
      bench.write_expect(bench.slice_address(s, bench.tone_offset(observer_lane[s], 1'b1, observer_tone[s], 1)), observer_staged[s], "observer staged frequency");
    end
  endtask

  task automatic move_and_observe(input logic [7:0] expected_mask, input int expected_index);
    logic [31:0] value;
    int          frame;
    bench.wait_move_idle();
    frame = bench.current_cycle / FRAME_CYCLES + 1;
    bench.schedule_trigger(FRAME_CYCLES * frame + 20);
    bench.wait_cycle(FRAME_CYCLES * frame + 22);
    bench.read_okay(REG_STATUS, value, "STATUS after a trigger");
    if (value[7:4] !== 4'(expected_index) || !value[0])
      fail($sformatf("STATUS reads %h after a trigger, expected SEQ_INDEX %0d and MOVE_BUSY", value, expected_index));
    bench.wait_cycle(FRAME_CYCLES * (frame + 2) + 40);
    for (int s = 0; s < SLICES; s++) begin
      bench.read_okay(bench.slice_address(s, bench.tone_offset(observer_lane[s], 1'b0, observer_tone[s], 1)), value, "observer live frequency");
      if (value !== (expected_mask[s] ? observer_staged[s] : 32'h0))
        fail($sformatf("slice %0d live frequency %h after a move with mask %h, expected %h", s, value, expected_mask,
                       expected_mask[s] ? observer_staged[s] : 32'h0));
      if (expected_mask[s])
        bench.write_expect(bench.slice_address(s, bench.tone_offset(observer_lane[s], 1'b0, observer_tone[s], 1)), 32'h0, "observer reset");
    end
  endtask

  task automatic sequencer_checks();
    int          frame;
    int          ignored;

    // step table and index
    bench.write_refused(REG_SEQ_LENGTH, 32'd0, "SEQ_LENGTH of 0");
    bench.write_refused(REG_SEQ_LENGTH, 32'd17, "SEQ_LENGTH of 17");
    bench.write_refused(REG_SEQ_LENGTH, 32'd31, "SEQ_LENGTH of 31");
    bench.read_expect(REG_SEQ_LENGTH, 32'(bench.seq_length), "SEQ_LENGTH after refused writes");
    bench.write_expect(REG_SEQ_STEP + 32'd16, 32'hFFFF_FFFF, "SEQ_STEP[4] with unnamed bits");
    bench.read_expect(REG_SEQ_STEP + 32'd16, 32'h0000_00FF, "SEQ_STEP[4] unnamed bits read 0");
    bench.write_expect(REG_SEQ_LENGTH, 32'd3, "SEQ_LENGTH");
    bench.write_expect(REG_SEQ_STEP + 32'd0, 32'h05, "SEQ_STEP[0]");
    bench.write_expect(REG_SEQ_STEP + 32'd4, 32'h22, "SEQ_STEP[1]");
    bench.write_expect(REG_SEQ_STEP + 32'd8, 32'hC8, "SEQ_STEP[2]");
    bench.write_expect(REG_SEQ_INDEX, 32'hFFFF_FFF1, "SEQ_INDEX with unnamed bits");
    bench.read_expect(REG_SEQ_INDEX, 32'h1, "SEQ_INDEX");
    setup_observers();
    move_and_observe(8'h22, 2);
    move_and_observe(8'hC8, 0);
    move_and_observe(8'h05, 1);

    // a step written while a move is pending counts from the next trigger
    bench.wait_move_idle();
    frame = bench.current_cycle / FRAME_CYCLES + 1;
    bench.schedule_trigger(FRAME_CYCLES * frame + 20);
    bench.wait_cycle(FRAME_CYCLES * frame + 22);
    bench.write_expect(REG_SEQ_STEP + 32'd8, 32'h11, "SEQ_STEP[2] while a move is pending");
    bench.wait_cycle(FRAME_CYCLES * (frame + 2) + 40);
    for (int s = 0; s < SLICES; s++)
      if (8'h22 & (8'h1 << s))
        bench.write_expect(bench.slice_address(s, bench.tone_offset(observer_lane[s], 1'b0, observer_tone[s], 1)), 32'h0, "observer reset");
    move_and_observe(8'h11, 0);
    bench.write_expect(REG_SEQ_LENGTH, 32'd16, "SEQ_LENGTH of 16");
    bench.write_expect(REG_SEQ_INDEX, 32'd15, "SEQ_INDEX of 15");
    bench.write_expect(REG_SEQ_STEP + 32'd60, 32'h80, "SEQ_STEP[15]");
    move_and_observe(8'h80, 0);

    // ignored triggers
    bench.wait_move_idle();
    bench.write_expect(REG_MOVE_IGNORED, 32'h1234, "MOVE_IGNORED cleared");
    bench.read_expect(REG_MOVE_IGNORED, 32'h0, "MOVE_IGNORED after a write");
    frame = bench.current_cycle / FRAME_CYCLES + 1;
    bench.schedule_trigger(FRAME_CYCLES * frame + 20);
    bench.schedule_trigger(FRAME_CYCLES * frame + 21);
    bench.schedule_trigger(FRAME_CYCLES * frame + 50);
    bench.schedule_trigger(FRAME_CYCLES * (frame + 2) + 15);
    bench.schedule_trigger(FRAME_CYCLES * (frame + 2) + 16);
    bench.wait_cycle(FRAME_CYCLES * (frame + 2) + 30);
    bench.read_expect(REG_MOVE_IGNORED, 32'd3, "MOVE_IGNORED after three triggers while move_busy");
    if (bench.accepted_count < 2)
      fail("bench: triggers not accepted");

    // the count saturates
    for (int i = 0; i < 16; i++)
      bench.write_expect(REG_SEQ_STEP + 32'(4 * i), 32'h0, "SEQ_STEP cleared");
    bench.trigger_hold = 1'b1;
    bench.wait_cycle(bench.current_cycle + 66000);
    bench.trigger_hold = 1'b0;
    bench.wait_move_idle();
    bench.read_expect(REG_MOVE_IGNORED, 32'hFFFF, "MOVE_IGNORED saturated");
    ignored = bench.ignored_low;
    if (ignored != 16'hFFFF)
      fail("bench: the ignored count did not saturate");
    bench.write_expect(REG_MOVE_IGNORED, 32'h0, "MOVE_IGNORED cleared");
    bench.read_expect(REG_MOVE_IGNORED, 32'h0, "MOVE_IGNORED after clearing");
  endtask

  // slices named by the fault lists of the SRAM models
  function automatic logic [7:0] planted_faults();
    string       list;
    string       names [3];
    logic [7:0]  mask;
    logic        named;
    int          first;
    names = '{"sram_fault", "sram_clear_coupling", "sram_set_coupling"};
    mask = 8'h00;
    foreach (names[n])
      if ($value$plusargs({names[n], "=%s"}, list)) begin
        first = 0;
        for (int last = 0; last <= list.len(); last++)
          if (last == list.len() || list.getc(last) == ",") begin
            named = 1'b0;
            for (int i = first; i + 7 < last; i++)
              if (list.substr(i, i + 6) == "u_slice" && list.getc(i + 7) >= "0" && list.getc(i + 7) <= "7") begin
                mask[list.getc(i + 7) - "0"] = 1'b1;
                named = 1'b1;
              end
            if (!named)
              bench.fail($sformatf("bench: +%s entry %s names no slice", names[n], list.substr(first, last - 1)));
            first = last + 1;
          end
      end
    return mask;
  endfunction

  // polls the MBIST register from a request that is already held
  task automatic wait_bist_done(input realtime requested_at, input logic [7:0] expected_fail, input logic first_poll_early);
    logic [63:0] captured;
    realtime     limit;
    int          polls;
    limit = requested_at + 3000 * bench.core_period + 100.0;
    polls = 0;
    captured = 64'h0;
    while (!captured[1]) begin
      u_tap.scan_dr(64'h1, 10, captured);
      polls++;
      if (!captured[0])
        fail("MBIST register captured request 0 while it is held at 1");
      if (first_poll_early && polls == 1 && captured[1])
        fail("MBIST reported done at the first capture after the request, before any March run could finish");
      if (!captured[1] && u_tap.capture_time > limit)
        fail($sformatf("MBIST not done %0.0f ns after the request", u_tap.capture_time - requested_at));
    end
    if (captured[9:2] !== expected_fail)
      fail($sformatf("MBIST fail mask %h, expected %h", captured[9:2], expected_fail));
    $display("MBIST done after %0d polls, fail mask %h", polls, captured[9:2]);
  endtask

  // a whole BIST run from Run-Test/Idle, which leaves the tone states and tables unknown
  task automatic memory_bist(input logic [7:0] expected_fail);
    logic [63:0] captured;
    logic [31:0] value;
    logic [3:0]  instruction;
    int          attempts;
    for (int s = 0; s < SLICES; s++)
      if (!bench.slice_accessible(s))
        fail($sformatf("bench: slice %0d is not accessible, so BIST would not start it", s));
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(64'h1, 10, captured);
    for (int s = 0; s < SLICES; s++) begin
      if (bench.unchecked_from[s] > u_tap.update_time)
        bench.unchecked_from[s] = u_tap.update_time;
      bench.invalidate_case(s);
      bench.forget_slice(s);
    end
    bench.bist_owns = 1'b1;
    wait_bist_done(u_tap.update_time, expected_fail, 1'b1);
    u_tap.scan_dr(64'h0, 10, captured);
    attempts = 0;
    value = 32'h0000_1000;
    while (value[12]) begin
      bench.read_okay(REG_STATUS, value, "STATUS while BIST stops");
      attempts++;
      if (attempts > 100)
        fail("STATUS.BIST_SEL never fell after the MBIST request was withdrawn");
    end
    bench.bist_owns = 1'b0;
  endtask

  task automatic bist_ownership_checks();
    logic [63:0] captured;
    logic [31:0] value;
    int          attempts;
    logic [3:0]  instruction;
    realtime     requested_at;
    for (int s = 0; s < SLICES; s++)
      if (!bench.slice_accessible(s))
        fail($sformatf("bench: slice %0d is not accessible, so BIST would not start it", s));
    u_tap.idle_from_reset();
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(64'h1, 10, captured);
    requested_at = u_tap.update_time;
    for (int s = 0; s < SLICES; s++)
      bench.unchecked_from[s] = requested_at;
    attempts = 0;
    value = 32'h0;
    while (!value[12]) begin
      bench.read_okay(REG_STATUS, value, "STATUS while BIST starts");
      attempts++;
      if (attempts > 100)
        fail("STATUS.BIST_SEL never rose after the MBIST request");
    end
    bench.bist_owns = 1'b1;
    for (int s = 0; s < SLICES; s++)
      bench.forget_slice(s);
    bench.read_refused(bench.slice_address(0, SLICE_INFO), "slice register read while BIST owns the SRAMs");
    bench.read_refused(bench.slice_address(2, bench.tone_offset(0, 1'b1, 20, 0)), "tone state read while BIST owns the SRAMs");
    bench.write_refused(bench.slice_address(5, bench.tone_offset(0, 1'b1, 20, 0)), 32'h0, "tone state write while BIST owns the SRAMs");
    bench.write_refused(SLICE_BROADCAST + 32'(bench.tone_offset(0, 1'b1, 20, 0)), 32'h0, "slice broadcast while BIST owns the SRAMs");
    bench.write_refused(LANE_BROADCAST + 32'(bench.tone_offset(0, 1'b1, 20, 0)), 32'h0, "lane broadcast while BIST owns the SRAMs");
    bench.read_expect(REG_ID, ID_VALUE, "top register while BIST owns the SRAMs");
    wait_bist_done(requested_at, planted_faults(), 1'b0);
    u_tap.scan_dr(64'h0, 10, captured);
    attempts = 0;
    while (value[12]) begin
      bench.read_okay(REG_STATUS, value, "STATUS while BIST stops");
      attempts++;
      if (attempts > 100)
        fail("STATUS.BIST_SEL never fell after the MBIST request was withdrawn");
    end
    bench.bist_owns = 1'b0;
    bench.read_expect(bench.slice_address(0, SLICE_INFO), slice_info_value, "slice register read after BIST");
  endtask

  task automatic test_access();
    start_of_run();
    bench.read_okay(bench.slice_address(0, SLICE_INFO), slice_info_value, "SLICE_INFO");
    bench.load_case("light");
    bench.run_case();
    bench.wait_cycle(FRAME_CYCLES * (bench.case_first_frame + 2));
    table_access_checks();
    table_hold_checks();
    read_data_checks();
    bad_transfer_checks();

    // own triggers once the case has made its last one
    while (bench.case_trigger_schedule.size() > 0)
      @(negedge core_clk);
    for (int s = 0; s < SLICES; s++)
      bench.invalidate_case(s);
    sequencer_checks();
    bist_ownership_checks();
    bench.final_register_checks(1'b0);
  endtask

  // memory BIST through the TAP

  task automatic test_mbist();
    logic [63:0] captured;
    logic [3:0]  instruction;
    logic [7:0]  expected_fail;
    realtime     requested_at;
    start_of_run();
    bench.read_okay(bench.slice_address(0, SLICE_INFO), slice_info_value, "SLICE_INFO");
    expected_fail = planted_faults();

    // reset, identification and bypass
    u_tap.pulse_trst(20.0);
    tap_check_idcode("after test_trst_n");
    u_tap.scan_ir(IR_BYPASS, instruction);
    u_tap.scan_dr(64'h0000_0000_0000_B3C5, 16, captured);
    if (captured[15:0] !== {16'hB3C5 << 1})
      fail($sformatf("BYPASS shifted %h out for B3C5 in", captured[15:0]));
    u_tap.scan_ir(4'h5, instruction);
    u_tap.scan_dr(64'h0000_0000_0000_6E29, 16, captured);
    if (captured[15:0] !== {16'h6E29 << 1})
      fail($sformatf("instruction 5 (BYPASS) shifted %h out for 6E29 in", captured[15:0]));
    u_tap.scan_ir(IR_IDCODE, instruction);
    u_tap.scan_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE instruction reads %h", captured[31:0]));
    u_tap.scan_ir(IR_BYPASS, instruction);
    u_tap.pulse_trst(20.0);
    tap_check_idcode("after test_trst_n with BYPASS loaded");

    // every slice must be accessible to be started
    bench.write_expect(REG_POWER, 32'h0, "POWER opened for BIST");
    bench.wait_cycle(bench.current_cycle + 2 * FRAME_CYCLES);

    // request, poll, result, withdraw
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(64'h1, 10, captured);
    if (captured[9:0] !== 10'h0)
      fail($sformatf("MBIST register captured %h before the first request", captured[9:0]));
    requested_at = u_tap.update_time;
    for (int s = 0; s < SLICES; s++)
      bench.unchecked_from[s] = requested_at;
    wait_bist_done(requested_at, expected_fail, 1'b1);
    u_tap.scan_dr(64'h0, 10, captured);

    // a fresh core reset restarts the frame count for the case
    bench.wait_cycle(bench.current_cycle + FRAME_CYCLES);
    core_reset_pulse(40.0);
    bench.wait_bridge_ready();
    bench.read_lanes();
    bench.load_case("light");
    for (int s = 0; s < SLICES; s++)
      if (expected_fail[s])
        bench.unchecked_from[s] = 0.0;
    bench.run_case();
    bench.wait_case_checked();
    bench.final_register_checks(1'b0);
  endtask

  // memory BIST against POWER writes, new requests and core resets

  function automatic realtime bist_earliest(input realtime started_at);
    return started_at + BIST_MIN_CYCLES * bench.core_period;
  endfunction

  function automatic realtime bist_deadline(input realtime started_at);
    return started_at + BIST_MAX_CYCLES * bench.core_period + TAP_DONE_CLOCKS * TEST_PERIOD;
  endfunction

  function automatic string mbist_fields(input logic [9:0] captured);
    return $sformatf("%h (fail %h, done %b, request %b)", captured, captured[9:2], captured[1], captured[0]);
  endfunction

  // from here the samples are undefined and the tone states and tables lost
  task automatic bist_owned(input realtime from);
    for (int s = 0; s < SLICES; s++) begin
      if (bench.unchecked_from[s] > from)
        bench.unchecked_from[s] = from;
      bench.invalidate_case(s);
      bench.forget_slice(s);
    end
    bench.bist_owns = 1'b1;
  endtask

  task automatic wait_bist_select(input logic expected, input string what);
    logic [31:0] value;
    int          attempts;
    attempts = 0;
    value = {19'h0, ~expected, 12'h0};
    while (value[12] !== expected) begin
      bench.read_okay(REG_STATUS, value, what);
      attempts++;
      if (attempts > 100)
        fail($sformatf("%s: STATUS.BIST_SEL never became %b", what, expected));
    end
  endtask

  task automatic scan_expect(input logic [63:0] value, input logic linked, input logic [9:0] expected, input string what);
    logic [63:0] captured;
    if (linked)
      u_tap.scan_dr_linked(value, 10, captured);
    else
      u_tap.scan_dr(value, 10, captured);
    if (captured[9:0] !== expected)
      fail($sformatf("%s: MBIST captured %s, expected %s", what, mbist_fields(captured[9:0]), mbist_fields(expected)));
  endtask

  // Polls with request held at 1 until a capture shows done, which must not
  // come before the run could have ended nor after its bound.
  task automatic bist_poll(input string what, input realtime started_at, input string origin, input logic linked,
                           input logic [7:0] expected_fail);
    logic [63:0] captured;
    int          polls;
    polls = 0;
    captured = '0;
    while (captured[1] !== 1'b1) begin
      if (linked)
        u_tap.scan_dr_linked(64'h1, 10, captured);
      else
        u_tap.scan_dr(64'h1, 10, captured);
      polls++;
      if (captured[0] !== 1'b1)
        fail($sformatf("%s: poll %0d captured %s while request is held at 1", what, polls, mbist_fields(captured[9:0])));
      if (captured[1] === 1'b1 && u_tap.capture_time < bist_earliest(started_at))
        fail($sformatf("%s: poll %0d, %0.0f ns after %s, captured %s, done before the run could have ended",
                       what, polls, u_tap.capture_time - started_at, origin, mbist_fields(captured[9:0])));
      if (captured[1] !== 1'b1 && u_tap.capture_time > bist_deadline(started_at))
        fail($sformatf("%s: poll %0d, %0.0f ns after %s, still captured %s", what, polls, u_tap.capture_time - started_at,
                       origin, mbist_fields(captured[9:0])));
    end
    if (captured[9:2] !== expected_fail)
      fail($sformatf("%s: done with fail mask %h, expected %h", what, captured[9:2], expected_fail));
    $display("%s: done %0.0f ns after %s, %0d polls, fail mask %h", what, u_tap.capture_time - started_at, origin,
             polls, captured[9:2]);
  endtask

  // One run on the slices that power_at_request leaves open, with POWER
  // written power_cycle cycles after the request and opened again at
  // reopen_cycle unless that is negative.
  task automatic power_bist_run(input string what, input logic [1:0] power_at_request, input logic [1:0] power_value,
                                input int power_cycle, input int reopen_cycle, input logic [9:0] held_capture,
                                input logic [7:0] expected_fail);
    realtime requested_at;
    int      request_cycle;

    // the group leaves GROUP_RESET idle until the next frame_start
    bench.write_expect(REG_POWER, 32'(power_at_request), {what, ": POWER before the request"});
    bench.wait_cycle(bench.current_cycle + 2 * FRAME_CYCLES);

    scan_expect(64'h1, 1'b0, held_capture, {what, ": capture before the request"});
    requested_at = u_tap.update_time;
    bist_owned(requested_at);
    request_cycle = bench.time_to_cycle(requested_at);
    fork
      begin
        bench.wait_cycle(request_cycle + power_cycle);
        bench.write_expect(REG_POWER, 32'(power_value), {what, ": POWER write during the run"});
        if (reopen_cycle >= 0) begin
          bench.wait_cycle(request_cycle + reopen_cycle);
          bench.write_expect(REG_POWER, 32'h0, {what, ": POWER opened during the run"});
        end
      end
      bist_poll(what, requested_at, "the request", 1'b0, expected_fail);
    join

    scan_expect(64'h0, 1'b0, {expected_fail, 2'b11}, {what, ": capture before request 0"});
    wait_bist_select(1'b0, {what, ": STATUS after request 0"});
    bench.bist_owns = 1'b0;
  endtask

  // the runs below share the mbist run, each from a fresh core and TAP
  task automatic mbist_fresh_start();
    core_reset_pulse(40.0);
    bench.wait_bridge_ready();
    bench.read_lanes();
    u_tap.pulse_trst(20.0);
  endtask

  task automatic mbist_power_cases();
    logic [3:0] instruction;
    logic [7:0] planted;
    logic [7:0] closed_failed;
    logic [7:0] open_only;
    planted = planted_faults();
    if (planted[3:0] == 4'h0)
      fail("bench: mbist_power needs a planted SRAM fault in slice 0, 1, 2 or 3");
    closed_failed = {4'hF, planted[3:0]};
    open_only = {4'h0, planted[3:0]};
    u_tap.idle_from_reset();
    u_tap.scan_ir(IR_MBIST, instruction);

    power_bist_run("clamp at cycle 100", 2'b00, 2'b01, 100, -1, 10'h000, closed_failed);
    power_bist_run("group reset at cycle 850", 2'b00, 2'b10, 850, -1, {closed_failed, 2'b10}, closed_failed);
    power_bist_run("clamp and group reset at cycle 1600", 2'b00, 2'b11, 1600, -1, {closed_failed, 2'b10}, closed_failed);
    power_bist_run("clamp at cycle 400, opened at cycle 900", 2'b00, 2'b01, 400, 900, {closed_failed, 2'b10},
                   closed_failed);
    power_bist_run("group reset at cycle 400, released at cycle 900", 2'b00, 2'b10, 400, 900, {closed_failed, 2'b10},
                   closed_failed);

    // slices 4 to 7 closed at the request are not started
    power_bist_run("group closed at the request, opened at cycle 400", 2'b11, 2'b00, 400, -1, {closed_failed, 2'b10},
                   open_only);
  endtask

  // a completed run on all eight slices, from a TAP in Test-Logic-Reset
  task automatic first_bist_run(input logic [7:0] expected_fail);
    logic [3:0] instruction;
    realtime    requested_at;
    bench.write_expect(REG_POWER, 32'h0, "POWER opened for BIST");
    bench.wait_cycle(bench.current_cycle + 2 * FRAME_CYCLES);
    u_tap.idle_from_reset();
    u_tap.scan_ir(IR_MBIST, instruction);
    scan_expect(64'h1, 1'b0, 10'h000, "first run: capture before the request");
    requested_at = u_tap.update_time;
    bist_owned(requested_at);
    bist_poll("first run", requested_at, "the request", 1'b0, expected_fail);
  endtask

  task automatic mbist_repoll_cases();
    logic [3:0] instruction;
    logic [7:0] expected_fail;
    realtime    requested_at;
    expected_fail = planted_faults();
    if (expected_fail == 8'h00)
      fail("bench: mbist_repoll needs a planted SRAM fault");
    first_bist_run(expected_fail);

    // request 0, then 1 by the shortest path
    scan_expect(64'h0, 1'b0, {expected_fail, 2'b11}, "request 0 then 1: capture before request 0");
    wait_bist_select(1'b0, "request 0 then 1: STATUS after request 0");
    bench.bist_owns = 1'b0;
    scan_expect(64'h1, 1'b1, {expected_fail, 2'b10}, "request 0 then 1: capture before request 1");
    requested_at = u_tap.update_time;
    bist_owned(requested_at);
    bist_poll("request 0 then 1", requested_at, "the Update-DR that raised request", 1'b1, expected_fail);

    // request 0 and 1 back to back from a run done with request at 1
    scan_expect(64'h0, 1'b1, {expected_fail, 2'b11}, "back to back: capture before request 0");
    scan_expect(64'h1, 1'b1, {expected_fail, 2'b10}, "back to back: capture right after request 0");
    requested_at = u_tap.update_time;
    bist_poll("back to back", requested_at, "the Update-DR that raised request", 1'b1, expected_fail);

    // a TAP reset drops the request, and done and fail hold in the core
    u_tap.idle_from_update();
    u_tap.pulse_trst(20.0);
    u_tap.idle_from_reset();
    u_tap.scan_ir(IR_MBIST, instruction);
    scan_expect(64'h0, 1'b0, {expected_fail, 2'b10}, "capture after a TAP reset");
    wait_bist_select(1'b0, "STATUS after a TAP reset");
    bench.bist_owns = 1'b0;
  endtask

  // core_rst_n asserted lead ns before a Capture-DR edge and held for 40 ns
  task automatic reset_before_capture(input string what, input real lead, input logic request, input logic [7:0] held_fail,
                                      output realtime asserted_at, output realtime released_at);
    logic [63:0] captured;
    realtime     capture_at;
    @(posedge test_clk);
    capture_at = $realtime + 3 * TEST_PERIOD;
    asserted_at = off_all_edges(capture_at - lead);
    fork
      begin
        #(asserted_at - $realtime);
        core_reset_assert();
        #(bench.off_core_edge(asserted_at + 40.0) - $realtime);
        core_reset_release();
        released_at = $realtime;
      end
      u_tap.scan_dr({63'h0, request}, 10, captured);
    join
    if (u_tap.capture_time != capture_at)
      fail($sformatf("bench: capture edge at %0.3f ns, planned at %0.3f ns", u_tap.capture_time, capture_at));
    if (captured[0] !== request || (captured[1] !== 1'b0 && captured[9:1] !== {held_fail, 1'b1}))
      fail($sformatf("%s: capture %0.1f ns after core_rst_n fell read %s, expected done 0, or done 1 with fail mask %h",
                     what, capture_at - asserted_at, mbist_fields(captured[9:0]), held_fail));
    $display("%s: capture %0.1f ns after core_rst_n fell read %s", what, capture_at - asserted_at,
             mbist_fields(captured[9:0]));
  endtask

  // A request held at 1 starts a run when the core leaves reset. Until done
  // has been seen low, a capture may still show the done of the run before.
  task automatic poll_restarted(input string what, input realtime asserted_at, input realtime released_at,
                                input logic [7:0] held_fail, input logic [7:0] expected_fail);
    logic [63:0] captured;
    int          polls;
    polls = 0;
    captured = 64'h2;
    while (captured[1] !== 1'b0) begin
      u_tap.scan_dr(64'h1, 10, captured);
      polls++;
      if (captured[0] !== 1'b1 || (captured[1] === 1'b1 && captured[9:2] !== held_fail))
        fail($sformatf("%s: poll %0d, %0.0f ns after core_rst_n fell, captured %s, expected done 0, or done 1 with fail mask %h",
                       what, polls, u_tap.capture_time - asserted_at, mbist_fields(captured[9:0]), held_fail));
      if (captured[1] !== 1'b0 && u_tap.capture_time >= bist_earliest(released_at))
        fail($sformatf("%s: poll %0d, %0.0f ns after core_rst_n fell, captured %s, done never fell after the core reset",
                       what, polls, u_tap.capture_time - asserted_at, mbist_fields(captured[9:0])));
    end
    bist_poll(what, released_at, "core_rst_n rose", 1'b0, expected_fail);
  endtask

  task automatic mbist_reset_cases();
    logic [63:0] captured;
    logic [7:0]  planted;
    logic [7:0]  held_fail;
    logic [7:0]  restarted_fail;
    realtime     asserted_at;
    realtime     released_at;
    string       what;
    planted = planted_faults();
    if (planted[3:0] == 4'h0)
      fail("bench: mbist_reset needs a planted SRAM fault in slice 0, 1, 2 or 3");
    first_bist_run(planted);

    // A core reset sets POWER to 3, so a restarted run tests slices 0 to 3
    // only. Each reset follows a completed run.
    held_fail = planted;
    restarted_fail = {4'h0, planted[3:0]};
    for (int lead = 58; lead > 0; lead -= 5) begin
      what = $sformatf("core reset %0d ns before a capture", lead);
      reset_before_capture(what, real'(lead), 1'b1, held_fail, asserted_at, released_at);
      bist_owned(released_at);
      poll_restarted(what, asserted_at, released_at, held_fail, restarted_fail);
      held_fail = restarted_fail;
    end

    // a core reset in the middle of a restarted run
    reset_before_capture("core reset before a run to be cut", 21.0, 1'b1, held_fail, asserted_at, released_at);
    bist_owned(released_at);
    bench.wait_cycle(1000);
    reset_before_capture("core reset during a restarted run", 16.0, 1'b1, held_fail, asserted_at, released_at);
    bist_owned(released_at);
    poll_restarted("core reset during a restarted run", asserted_at, released_at, held_fail, restarted_fail);

    // with request at 0 no run starts when the core leaves reset
    scan_expect(64'h0, 1'b0, {held_fail, 2'b11}, "request 0: capture before request 0");
    wait_bist_select(1'b0, "request 0: STATUS after request 0");
    bench.bist_owns = 1'b0;
    reset_before_capture("core reset with request at 0", 13.0, 1'b0, held_fail, asserted_at, released_at);
    captured = 64'h2;
    while (captured[1] !== 1'b0) begin
      u_tap.scan_dr(64'h0, 10, captured);
      if (captured[0] !== 1'b0 || (captured[1] !== 1'b0 && captured[9:2] !== held_fail))
        fail($sformatf("core reset with request at 0: capture %0.0f ns after core_rst_n fell read %s, %s %h",
                       u_tap.capture_time - asserted_at, mbist_fields(captured[9:0]),
                       "expected done 0, or done 1 with fail mask", held_fail));
      if (captured[1] !== 1'b0 && u_tap.capture_time >= bist_earliest(released_at))
        fail($sformatf("core reset with request at 0: capture %0.0f ns after core_rst_n fell read %s, done never fell",
                       u_tap.capture_time - asserted_at, mbist_fields(captured[9:0])));
    end
    bench.wait_bridge_ready();
    wait_bist_select(1'b0, "core reset with request at 0: STATUS");
    scan_expect(64'h0, 1'b0, 10'h000, "core reset with request at 0: capture after the bridge is ready");
  endtask

  initial begin
    #0.001;
    case (bench.test_name)
      "workload", "octants", "move48", "cutoff": test_case_only(bench.test_name);
      "rw_live": test_rw_live();
      "clamp": test_clamp();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_all": test_reset_all();
      "backpressure": test_backpressure();
      "access": test_access();
      "mbist": begin
        test_mbist();
        mbist_fresh_start();
        mbist_power_cases();
        mbist_fresh_start();
        mbist_repoll_cases();
        mbist_fresh_start();
        mbist_reset_cases();
      end
      default: fail($sformatf("unknown test %s", bench.test_name));
    endcase
    pass();
  end

endmodule
