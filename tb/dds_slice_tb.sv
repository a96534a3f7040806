`timescale 1ns/1ps

module dds_slice_tb;

  localparam int LANES = 2;
  localparam int TONES = 24;
  localparam int FRAME = 96;
  localparam int ENTRIES = 256;
  localparam int RESET_CYCLES = 45;
  localparam int MAX_LATENCY = 8;
  localparam int HOLD_MARGIN = 24;
  localparam int STOP_MARGIN = 32;
  localparam int WRITE_BACK_WINDOW = 16;
  localparam int BIST_CYCLES = 3000;

  // March C- makes ten accesses to every word, so the single port of a 256-word table RAM needs 2560 cycles
  localparam int BIST_MIN_CYCLES = 10 * 256;
  localparam int CASE_WORDS = 16384;
  localparam int MAX_OUTCOMES = 64;

  // inputs from the test steps change a little after the edge, because Verilator lets a
  // flop see a nonblocking assignment that a resumed initial block makes on the same edge
  localparam realtime DRIVE_DELAY = 0.05;

  localparam logic [31:0] SLICE_MAGIC = 32'h51CE_0001;
  localparam logic [31:0] END_MARKER = 32'h0000_E0F0;
  localparam logic [31:0] SLICE_INFO_VALUE = (TONES << 8) | LANES;

  // a lane runs frame 0 when LANE_ENABLE is already set at the first frame_start
  localparam bit FIRST_FRAME_RUNS = 1'b1;

  localparam int KIND_CTRL = 0;
  localparam int KIND_INFO = 1;
  localparam int KIND_INFO_WRITE = 2;
  localparam int KIND_STATE = 3;
  localparam int KIND_TABLE = 4;
  localparam int KIND_UNMAPPED = 5;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic frame_start = 1'b0;
  logic move_cmd = 1'b0;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_write = 1'b0;
  logic [15:2] cfg_req_addr = '0;
  logic [31:0] cfg_req_wdata = '0;
  logic cfg_req_all_lanes = 1'b0;
  logic cfg_rsp_valid;
  logic cfg_rsp_error;
  logic [31:0] cfg_rsp_rdata;
  logic sample_valid;
  logic [31:0] sample_data;
  logic bist_sel = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  dds_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .frame_start(frame_start),
    .move_cmd(move_cmd),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_req_all_lanes(cfg_req_all_lanes),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_error(cfg_rsp_error),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .bist_sel(bist_sel),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock and watchdog

  localparam longint WATCHDOG_CYCLES = 80000;
  real period_ns = 0.88889;
  longint mon_cycle = -1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88889;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1;
    #(1.25 * WATCHDOG_CYCLES * period_ns);
    fail("watchdog: simulation time limit");
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // reference model

  // each open outcome of a host write that met a visit keeps its own live states and sums
  int outcomes;
  logic [31:0] live [MAX_OUTCOMES][LANES][TONES][4];
  logic [31:0] previous [MAX_OUTCOMES][LANES][TONES][4];
  longint sum_now [MAX_OUTCOMES][4][2];
  longint sum_last [MAX_OUTCOMES][4][2];
  bit unknown_now [MAX_OUTCOMES];
  bit unknown_last [MAX_OUTCOMES];

  logic [31:0] staged [LANES][TONES][4];
  logic [3:0] live_known [LANES][TONES];
  logic [3:0] staged_known [LANES][TONES];
  logic [63:0] table_mem [LANES][ENTRIES];
  bit table_known [LANES][ENTRIES];
  int table_count [LANES];
  logic [31:0] half_hold [LANES];
  bit half_hold_known [LANES];
  logic [LANES-1:0] lane_enable;
  logic [3:0] shift;
  logic [3:0] shift_old;
  longint shift_changed;
  bit allow_unknown = 1'b0;
  bit trace = 1'b0;

  function automatic void tone_sample(input int lane, input logic [31:0] phase, input logic [15:0] amplitude,
                                      output int i_value, output int q_value);
    logic [2:0] octant;
    logic [7:0] address;
    logic [9:0] fraction;
    logic [63:0] entry;
    logic [15:0] s;
    logic [15:0] c;
    logic [15:0] swap;
    int sine_step;
    int cosine_step;

    octant = phase[31:29];
    address = phase[28:21];
    fraction = phase[20:11];
    if (phase[29]) begin
      address = ~address;
      fraction = ~fraction;
    end
    entry = table_mem[lane][address];

    sine_step = (int'($signed(entry[31:16])) * int'(fraction)) >>> 18;
    cosine_step = (int'($signed(entry[15:0])) * int'(fraction)) >>> 18;
    s = 16'(int'($signed(entry[63:48])) + sine_step);
    c = 16'(int'($signed(entry[47:32])) + cosine_step);

    if (octant[0] ^ octant[1]) begin
      swap = s;
      s = c;
      c = swap;
    end
    if (octant inside {3'd2, 3'd3, 3'd4, 3'd5}) c = -c;
    if (octant inside {3'd4, 3'd5, 3'd6, 3'd7}) s = -s;

    i_value = (int'($signed(amplitude)) * int'($signed(c))) >>> 15;
    q_value = (int'($signed(amplitude)) * int'($signed(s))) >>> 15;
  endfunction

  function automatic void visit_tone(int outcome, int lane, int tone, bit move);
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [23:0] chirp;
    logic [7:0] ramp;
    logic [15:0] amplitude;
    logic [15:0] slope;
    logic [31:0] source [4];
    int i_value;
    int q_value;

    if (move) source = staged[lane][tone];
    else source = live[outcome][lane][tone];
    phase = live[outcome][lane][tone][0];
    frequency = source[1];
    chirp = source[2][31:8];
    ramp = source[2][7:0];
    amplitude = source[3][31:16];
    slope = source[3][15:0];

    for (int k = 0; k < 4; k++) begin
      tone_sample(lane, phase, amplitude, i_value, q_value);
      sum_now[outcome][k][0] += i_value;
      sum_now[outcome][k][1] += q_value;
      phase = phase + frequency;
      frequency = frequency + {{8{chirp[23]}}, chirp};
      if (ramp != 0) begin
        amplitude = amplitude + slope;
        ramp = ramp - 8'd1;
      end
    end

    previous[outcome][lane][tone] = live[outcome][lane][tone];
    live[outcome][lane][tone][0] = phase;
    live[outcome][lane][tone][1] = frequency;
    live[outcome][lane][tone][2] = {chirp, ramp};
    live[outcome][lane][tone][3] = {amplitude, slope};
  endfunction

  function automatic logic [15:0] combine(longint sum, logic [3:0] amount);
    longint rounded;
    longint shifted;

    rounded = sum + ((amount == 0) ? 64'sd0 : (64'sd1 <<< (amount - 1)));
    shifted = rounded >>> amount;
    if (shifted > 32767) return 16'h7FFF;
    if (shifted < -32768) return 16'h8000;
    return shifted[15:0];
  endfunction

  function automatic logic [31:0] expected_sample(int outcome, int k);
    logic [31:0] now_value;
    logic [31:0] old_value;

    now_value = {combine(sum_last[outcome][k][0], shift), combine(sum_last[outcome][k][1], shift)};
    if (mon_cycle - shift_changed < 3 * FRAME) begin
      old_value = {combine(sum_last[outcome][k][0], shift_old), combine(sum_last[outcome][k][1], shift_old)};
      if (old_value != now_value) fail("bench: SHIFT changed while samples were in flight");
    end
    return now_value;
  endfunction

  function automatic void clear_sums(int outcome);
    for (int k = 0; k < 4; k++) begin
      sum_now[outcome][k][0] = 0;
      sum_now[outcome][k][1] = 0;
    end
  endfunction

  function automatic void copy_outcome(int from, int to);
    live[to] = live[from];
    previous[to] = previous[from];
    sum_now[to] = sum_now[from];
    sum_last[to] = sum_last[from];
    unknown_now[to] = unknown_now[from];
    unknown_last[to] = unknown_last[from];
  endfunction

  function automatic bit same_outcome(int first, int second);
    return live[first] == live[second] && previous[first] == previous[second] && sum_now[first] == sum_now[second]
        && sum_last[first] == sum_last[second] && unknown_now[first] == unknown_now[second]
        && unknown_last[first] == unknown_last[second];
  endfunction

  function automatic void prune_outcomes();
    int kept;
    bit found;

    kept = 0;
    for (int n = 0; n < outcomes; n++) begin
      found = 1'b0;
      for (int m = 0; m < kept; m++) begin
        if (same_outcome(m, n)) found = 1'b1;
      end
      if (!found) begin
        if (kept != n) copy_outcome(n, kept);
        kept++;
      end
    end
    outcomes = kept;
  endfunction

  function automatic void model_reset();
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TONES; t++) begin
        for (int w = 0; w < 4; w++) begin
          live[0][l][t][w] = '0;
          previous[0][l][t][w] = '0;
        end
      end
    end
    clear_sums(0);
    for (int k = 0; k < 4; k++) begin
      sum_last[0][k][0] = 0;
      sum_last[0][k][1] = 0;
    end
    unknown_now[0] = 1'b0;
    unknown_last[0] = 1'b0;
    outcomes = 1;

    foreach (live_known[l, t]) begin
      live_known[l][t] = '0;
      staged_known[l][t] = '0;
    end
    foreach (table_known[l, e]) table_known[l][e] = 1'b0;
    foreach (table_count[l]) begin
      table_count[l] = 0;
      half_hold_known[l] = 1'b0;
    end
    lane_enable = '0;
    shift = '0;
    shift_old = '0;
    shift_changed = mon_cycle;
  endfunction

  // case files

  logic [31:0] case_mem [0:CASE_WORDS-1];
  string case_name;
  int case_writes;
  int case_triggers;
  int case_first_frame;
  int case_periods;
  int case_expected_base;
  bit case_active = 1'b0;
  int case_base = 0;
  int case_stop_frame = 1 << 30;
  int case_checked = 0;
  realtime case_first_check;
  int case_needed = 0;

  function automatic int trigger_frame(int n);
    return case_mem[3 + 2 * case_writes + 2 * n];
  endfunction

  function automatic int trigger_cycle(int n);
    return case_mem[4 + 2 * case_writes + 2 * n];
  endfunction

  task automatic read_case(input string name);
    string path;
    int index;

    case_name = name;
    path = {"tests/cases/slice_", name, ".hex"};
    foreach (case_mem[n]) case_mem[n] = 32'hDEAD_0BAD;
    $readmemh(path, case_mem);
    if (case_mem[0] != SLICE_MAGIC) fail($sformatf("case %s: missing or bad magic %h", path, case_mem[0]));

    case_writes = case_mem[1];
    if (case_writes < 1 || 2 + 2 * case_writes >= CASE_WORDS) fail($sformatf("case %s: bad write count", path));
    index = 2 + 2 * case_writes;
    case_triggers = case_mem[index];
    if (case_triggers < 0 || index + 1 + 2 * case_triggers + 2 >= CASE_WORDS) fail($sformatf("case %s: bad trigger count", path));
    index = index + 1 + 2 * case_triggers;
    case_first_frame = case_mem[index];
    case_periods = case_mem[index + 1];
    case_expected_base = index + 2;
    if (case_periods < 1 || case_expected_base + case_periods >= CASE_WORDS) fail($sformatf("case %s: bad period count", path));
    if (case_mem[case_expected_base + case_periods] != END_MARKER) fail($sformatf("case %s: end marker not found", path));

    for (int n = 0; n < case_writes; n++) begin
      if (case_mem[2 + 2 * n][30:16] != 0 || case_mem[2 + 2 * n][1:0] != 0) fail($sformatf("case %s: bad write key %h", path, case_mem[2 + 2 * n]));
    end
    for (int n = 0; n < case_triggers; n++) begin
      if (trigger_cycle(n) >= FRAME) fail($sformatf("case %s: trigger cycle out of range", path));
    end
    $display("case %s: %0d writes, %0d triggers, frames %0d to %0d", name, case_writes, case_triggers,
             case_first_frame, case_first_frame + (case_periods - 1) / 4);
  endtask

  // monitor state

  bit reset_seen = 1'b0;
  int reset_run = 0;
  bit started = 1'b0;
  int frame = 0;
  int frame_cycle = 0;
  longint frame_base = 0;
  bit start_seen = 1'b0;
  bit run [LANES];
  bit run_next [LANES];
  longint lane_end [LANES];
  bit move_frame = 1'b0;
  int move_queue [$];
  longint hold_begin = -1;
  longint hold_release = -1;
  longint last_visit [LANES][TONES];
  longint move_visit [LANES][TONES];
  logic [31:0] held_data = '0;
  longint last_valid = -1;
  int interval_min = 1 << 30;
  int interval_max = 0;
  int samples_seen = 0;

  bit req_active = 1'b0;
  bit req_write;
  logic [15:0] req_offset;
  logic [31:0] req_data;
  bit req_all;
  longint req_sent;
  longint req_effective;
  longint req_earliest;
  longint req_latest;
  bit req_held;
  int req_kind;
  logic [LANES-1:0] req_lanes;
  bit req_staged;
  int req_tone;
  int req_word;
  int req_entry;
  int req_half;
  int req_expect;
  bit req_bist;
  bit req_ctrl_88;
  logic [LANES-1:0] req_consumed;
  bit rsp_now = 1'b0;
  longint rsp_count = 0;
  bit rsp_error;
  logic [31:0] rsp_data;
  longint rsp_cycle;

  bit bist_ran = 1'b0;
  bit bist_finished = 1'b0;
  longint bist_start_cycle;
  bit bist_fail_value;
  int bist_expect_fail = -1;
  int bist_cycles_taken = 0;

  function automatic void reset_cycle();
    reset_run++;
    reset_seen = 1'b1;
    if (reset_run >= 4) begin
      if (cfg_rsp_valid || cfg_rsp_rdata != 0) fail("cfg response during reset");
      if (sample_valid || sample_data != 0) fail("sample output not cleared by reset");
      if (bist_done || bist_fail) fail("bist flags not cleared by reset");
    end
    if (frame_start || move_cmd || cfg_req_valid) fail("bench: input strobe during reset");
    model_reset();
    started = 1'b0;
    start_seen = 1'b0;
    req_active = 1'b0;
    held_data = '0;
    last_valid = -1;
    move_queue.delete();
    move_frame = 1'b0;
    hold_begin = -1;
    hold_release = -1;
    foreach (run[l]) begin
      run[l] = 1'b0;
      run_next[l] = 1'b0;
      lane_end[l] = -1000;
    end
    foreach (last_visit[l, t]) begin
      last_visit[l][t] = -1000;
      move_visit[l][t] = -1000;
    end
    bist_ran = 1'b0;
    bist_finished = 1'b0;
  endfunction

  function automatic void frame_begin();
    for (int n = 0; n < outcomes; n++) begin
      sum_last[n] = sum_now[n];
      clear_sums(n);
      unknown_last[n] = unknown_now[n];
      unknown_now[n] = 1'b0;
    end
    prune_outcomes();
    foreach (run[l]) begin
      run[l] = run_next[l];
      if (run[l]) lane_end[l] = frame_base + FRAME;
    end
    move_frame = 1'b0;
    if (move_queue.size() > 0) begin
      if (move_queue[0] < frame) fail("bench: move frame passed unseen");
      if (move_queue[0] == frame) begin
        move_frame = 1'b1;
        void'(move_queue.pop_front());
      end
    end
  endfunction

  function automatic void track_frame();
    if (start_seen) begin
      if (started && frame_cycle != FRAME - 1) fail("bench: frame_start not 96 cycles apart");
      if (!started) begin
        frame = 0;
        foreach (run_next[l]) run_next[l] = FIRST_FRAME_RUNS && lane_enable[l];
      end else begin
        frame++;
      end
      started = 1'b1;
      frame_cycle = 0;
      frame_base = mon_cycle;
      frame_begin();
    end else if (started) begin
      frame_cycle++;
      if (frame_cycle == FRAME) fail("bench: frame_start missing");
    end
  endfunction

  function automatic void check_bist();
    if (bist_start) begin
      if (!bist_sel) fail("bench: bist_start without bist_sel");
      bist_ran = 1'b1;
      bist_finished = 1'b0;
      bist_start_cycle = mon_cycle;
      return;
    end
    if (!bist_ran) begin
      if (bist_done || bist_fail) fail($sformatf("bist_done %0d bist_fail %0d without a BIST run", bist_done, bist_fail));
    end else if (!bist_finished) begin
      if (mon_cycle >= bist_start_cycle + 2) begin
        if (bist_done) begin
          if (mon_cycle < bist_start_cycle + BIST_MIN_CYCLES)
            fail($sformatf("bist_done after %0d cycles, a March C- run needs %0d", mon_cycle - bist_start_cycle, BIST_MIN_CYCLES));
          bist_finished = 1'b1;
          bist_fail_value = bist_fail;
          bist_cycles_taken = int'(mon_cycle - bist_start_cycle);
          $display("bist done after %0d cycles, bist_fail %0d", bist_cycles_taken, bist_fail);
          if (bist_expect_fail >= 0 && bist_fail != bist_expect_fail[0])
            fail($sformatf("bist_fail is %0d, expected %0d", bist_fail, bist_expect_fail));
        end else if (mon_cycle > bist_start_cycle + BIST_CYCLES) begin
          fail($sformatf("bist_done not set within %0d cycles", BIST_CYCLES));
        end
      end
    end else begin
      if (!bist_done) fail("bist_done fell before the next bist_start");
      if (bist_fail != bist_fail_value) fail("bist_fail changed after bist_done");
    end
  endfunction

  function automatic void decode_request();
    logic [1:0] region;
    logic [13:0] offset;

    region = req_offset[15:14];
    offset = req_offset[13:0];
    req_lanes = '0;
    req_kind = KIND_UNMAPPED;
    if (region == 0) begin
      if (req_offset == 16'h0000) req_kind = KIND_CTRL;
      else if (req_offset == 16'h0004) req_kind = req_write ? KIND_INFO_WRITE : KIND_INFO;
    end else if (int'(region) - 1 < LANES) begin
      req_lanes = req_all ? {LANES{1'b1}} : LANES'(1 << (int'(region) - 1));
      if (!offset[13] && offset[12:10] == 0) begin
        req_staged = offset[9];
        req_tone = offset[8:4];
        req_word = offset[3:2];
        if (req_tone < TONES) req_kind = KIND_STATE;
      end else if (offset[13] && offset[12:11] == 0) begin
        req_entry = offset[10:3];
        req_half = offset[2];
        req_kind = KIND_TABLE;
      end
    end
  endfunction

  function automatic void observe_move();
    int target;

    if (!move_cmd) return;
    if (!started) fail("bench: move_cmd while the slice is idle");
    target = frame + ((frame_cycle <= 84) ? 1 : 2);
    if (move_queue.size() > 0 && move_queue[$] >= target) fail("bench: overlapping move commands");
    move_queue.push_back(target);
    hold_begin = mon_cycle;
    hold_release = frame_base + longint'(target + 1 - frame) * FRAME;
    if (req_active && req_kind == KIND_STATE && !req_held)
      fail("bench: a tone state request was outstanding when move_cmd came");
  endfunction

  function automatic void observe_request();
    longint stop;

    if (!cfg_req_valid) return;
    if (req_active) fail("bench: request while another is outstanding");
    if (rsp_now) fail("bench: request in the cycle of a response");
    if (cfg_req_all_lanes && !cfg_req_write) fail("bench: all_lanes on a read");

    req_active = 1'b1;
    req_write = cfg_req_write;
    req_offset = {cfg_req_addr, 2'b00};
    req_data = cfg_req_wdata;
    req_all = cfg_req_all_lanes;
    req_sent = mon_cycle;
    req_effective = mon_cycle;
    req_earliest = mon_cycle + 1;
    req_latest = mon_cycle + MAX_LATENCY;
    req_held = 1'b0;
    req_bist = bist_sel;
    req_ctrl_88 = 1'b0;
    req_consumed = '0;
    decode_request();

    req_expect = EXPECT_OKAY;
    case (req_kind)
      KIND_UNMAPPED: req_expect = EXPECT_ERROR;
      KIND_INFO_WRITE: req_expect = EXPECT_EITHER;
      KIND_STATE: begin
        if (hold_release > mon_cycle && hold_begin >= 0 && mon_cycle >= hold_begin) begin
          req_held = 1'b1;
          req_effective = hold_release;
          req_earliest = hold_release;
          req_latest = hold_release + HOLD_MARGIN;
        end else if (hold_release >= 0 && mon_cycle < hold_release + WRITE_BACK_WINDOW) begin
          req_latest = hold_release + HOLD_MARGIN;
        end
      end
      KIND_TABLE: begin
        if ((lane_enable & req_lanes) != 0) begin
          req_expect = EXPECT_ERROR;
        end else begin
          stop = -1;
          for (int l = 0; l < LANES; l++) begin
            if (req_lanes[l] && lane_end[l] > stop) stop = lane_end[l];
            if (req_lanes[l] && started && frame_cycle >= 88 && run_next[l] && frame_base + 2 * FRAME > stop)
              stop = frame_base + 2 * FRAME;
          end
          if (stop + STOP_MARGIN > mon_cycle) begin
            if (stop > req_earliest) req_earliest = stop;
            if (stop + STOP_MARGIN > req_latest) req_latest = stop + STOP_MARGIN;
          end
        end
      end
      default: ;
    endcase
    if (req_bist && (req_kind == KIND_STATE || req_kind == KIND_TABLE)) req_expect = EXPECT_EITHER;
  endfunction

  function automatic void check_response_protocol();
    rsp_now = 1'b0;
    if (req_active) begin
      if (bist_sel) req_bist = 1'b1;
      if (req_kind == KIND_CTRL && req_write && started && frame_cycle == 88) req_ctrl_88 = 1'b1;
    end
    if (!cfg_rsp_valid) begin
      if (cfg_rsp_rdata != 0) fail($sformatf("cfg_rsp_rdata %h without cfg_rsp_valid", cfg_rsp_rdata));
      if (req_active && mon_cycle > req_latest)
        fail($sformatf("request %s %h sent in cycle %0d not answered by cycle %0d",
                       req_write ? "write" : "read", req_offset, req_sent, req_latest));
      return;
    end
    if (!req_active) fail("cfg response without a request");
    if (mon_cycle < req_earliest)
      fail($sformatf("request %s %h sent in cycle %0d answered in cycle %0d, before cycle %0d",
                     req_write ? "write" : "read", req_offset, req_sent, mon_cycle, req_earliest));
    rsp_now = 1'b1;
  endfunction

  function automatic string request_text();
    return $sformatf("%s %h%s (sent cycle %0d, answered cycle %0d)", req_write ? "write" : "read",
                     req_offset, req_all ? " to all lanes" : "", req_sent, mon_cycle);
  endfunction

  function automatic void check_live_read(int lane);
    bit matched;
    bit recent;
    logic [31:0] accepted [$];

    if (live_known[lane][req_tone][req_word] == 1'b0) begin
      if (!allow_unknown) fail($sformatf("bench: read of a live word never loaded, %s", request_text()));
      return;
    end
    if (req_held) recent = last_visit[lane][req_tone] >= hold_release;
    else recent = last_visit[lane][req_tone] + WRITE_BACK_WINDOW >= req_effective;
    matched = 1'b0;
    for (int n = 0; n < outcomes; n++) begin
      accepted.push_back(live[n][lane][req_tone][req_word]);
      if (recent) accepted.push_back(previous[n][lane][req_tone][req_word]);
    end
    foreach (accepted[n]) begin
      if (accepted[n] == cfg_rsp_rdata) matched = 1'b1;
    end
    if (!matched) begin
      $display("read lane %0d tone %0d word %0d: seen %h, accepted %p", lane, req_tone, req_word, cfg_rsp_rdata, accepted);
      fail($sformatf("live word read returned a value never written, %s", request_text()));
    end
  endfunction

  function automatic void apply_live_write(int lane);
    for (int n = 0; n < outcomes; n++) begin
      live[n][lane][req_tone][req_word] = req_data;
      previous[n][lane][req_tone][req_word] = req_data;
    end
    live_known[lane][req_tone][req_word] = 1'b1;
  endfunction

  function automatic void finish_response();
    logic [31:0] expected;
    int lane;

    if (!rsp_now) return;
    if (trace) $display("frame %0d cycle %0d: %s data %h error %0d, %0d outcomes", frame, frame_cycle, request_text(),
                        cfg_rsp_rdata, cfg_rsp_error, outcomes);
    if (req_expect == EXPECT_OKAY && cfg_rsp_error) fail($sformatf("unexpected ERROR, %s", request_text()));
    if (req_expect == EXPECT_ERROR && !cfg_rsp_error) fail($sformatf("missing ERROR, %s", request_text()));

    if (!cfg_rsp_error && !(req_bist && (req_kind == KIND_STATE || req_kind == KIND_TABLE))) begin
      lane = 0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (req_lanes[l]) lane = l;
      end
      case (req_kind)
        KIND_CTRL: begin
          if (req_write) begin
            if (req_ctrl_88) fail("bench: SLICE_CTRL write spans frame cycle 88");
            if (req_data[11:8] != shift && started) begin
              shift_old = shift;
              shift_changed = mon_cycle;
            end else if (!started) begin
              shift_old = req_data[11:8];
            end
            lane_enable = req_data[LANES-1:0];
            shift = req_data[11:8];
          end else begin
            expected = '0;
            expected[LANES-1:0] = lane_enable;
            expected[11:8] = shift;
            if (cfg_rsp_rdata != expected) fail($sformatf("SLICE_CTRL read %h, expected %h", cfg_rsp_rdata, expected));
          end
        end
        KIND_INFO: begin
          if (cfg_rsp_rdata != SLICE_INFO_VALUE) fail($sformatf("SLICE_INFO read %h, expected %h", cfg_rsp_rdata, SLICE_INFO_VALUE));
        end
        KIND_STATE: begin
          if (req_write) begin
            for (int l = 0; l < LANES; l++) begin
              if (!req_lanes[l]) continue;
              if (req_staged) begin
                if (move_visit[l][req_tone] >= req_effective) fail("bench: staged write meets a move visit");
                staged[l][req_tone][req_word] = req_data;
                staged_known[l][req_tone][req_word] = 1'b1;
              end else if (!req_consumed[l]) begin
                apply_live_write(l);
              end
            end
          end else if (req_staged) begin
            if (!staged_known[lane][req_tone][req_word]) begin
              if (!allow_unknown) fail($sformatf("bench: read of a staged word never loaded, %s", request_text()));
            end else if (cfg_rsp_rdata != staged[lane][req_tone][req_word]) begin
              fail($sformatf("staged word read %h, expected %h, %s", cfg_rsp_rdata, staged[lane][req_tone][req_word], request_text()));
            end
          end else begin
            check_live_read(lane);
          end
        end
        KIND_TABLE: begin
          if (req_write) begin
            for (int l = 0; l < LANES; l++) begin
              if (!req_lanes[l]) continue;
              if (req_half == 0) begin
                half_hold[l] = req_data;
                half_hold_known[l] = 1'b1;
              end else begin
                table_mem[l][req_entry] = {half_hold[l], req_data};
                if (half_hold_known[l] && !table_known[l][req_entry]) table_count[l]++;
                if (!half_hold_known[l] && table_known[l][req_entry]) table_count[l]--;
                table_known[l][req_entry] = half_hold_known[l];
              end
            end
          end else begin
            expected = req_half ? table_mem[lane][req_entry][31:0] : table_mem[lane][req_entry][63:32];
            if (!table_known[lane][req_entry]) begin
              if (!allow_unknown) fail($sformatf("bench: read of a table entry never loaded, %s", request_text()));
            end else if (cfg_rsp_rdata != expected) begin
              fail($sformatf("table read %h, expected %h, %s", cfg_rsp_rdata, expected, request_text()));
            end
          end
        end
        default: ;
      endcase
    end

    req_active = 1'b0;
    rsp_error = cfg_rsp_error;
    rsp_data = cfg_rsp_rdata;
    rsp_cycle = mon_cycle;
    rsp_count++;
  endfunction

  function automatic void visit_all(int tone);
    bit known;
    bit split;
    int count;

    for (int l = 0; l < LANES; l++) begin
      if (!run[l]) continue;
      known = live_known[l][tone] == 4'hF && (!move_frame || staged_known[l][tone] == 4'hF) && table_count[l] == ENTRIES;
      split = req_active && req_write && req_kind == KIND_STATE && !req_staged && req_lanes[l]
           && req_tone == tone && !req_consumed[l] && !req_bist && req_effective <= mon_cycle;

      // a write that meets the visit may be seen by it or merged into its write-back
      count = outcomes;
      if (split) begin
        if (2 * count > MAX_OUTCOMES) fail("bench: too many open outcomes of host writes");
        for (int n = 0; n < count; n++) begin
          copy_outcome(n, count + n);
          live[count + n][l][tone][req_word] = req_data;
        end
        outcomes = 2 * count;
      end
      for (int n = 0; n < outcomes; n++) begin
        visit_tone(n, l, tone, move_frame);
        if (!known) unknown_now[n] = 1'b1;
      end
      if (split) begin
        for (int n = 0; n < count; n++) begin
          live[n][l][tone][req_word] = req_data;
          previous[n][l][tone][req_word] = req_data;
        end
        req_consumed[l] = 1'b1;
        if (trace) $display("frame %0d cycle %0d: lane %0d tone %0d visit meets the write", frame, frame_cycle, l, tone);
      end

      if (!known) live_known[l][tone] = 4'h0;
      last_visit[l][tone] = mon_cycle;
      if (move_frame) move_visit[l][tone] = mon_cycle;
    end
    prune_outcomes();
  endfunction

  function automatic bit case_lookup(int sample_frame, int k, output logic [31:0] value);
    int period;

    value = '0;
    if (!case_active) return 1'b0;
    if (sample_frame >= case_stop_frame) return 1'b0;
    period = (sample_frame - case_base - case_first_frame) * 4 + k;
    if (sample_frame - case_base < case_first_frame || period >= case_periods) return 1'b0;
    value = case_mem[case_expected_base + period];
    return 1'b1;
  endfunction

  function automatic void check_samples();
    bit due;
    int k;
    bit any_unknown;
    int kept;
    logic [31:0] value;

    due = started && frame >= 1 && (frame_cycle % 24) == 20;
    if (!due) begin
      if (sample_valid) fail($sformatf("sample_valid in frame %0d cycle %0d", frame, frame_cycle));
      if (sample_data != held_data) fail($sformatf("sample_data changed without sample_valid in frame %0d cycle %0d", frame, frame_cycle));
      return;
    end
    k = frame_cycle / 24;
    if (!sample_valid) fail($sformatf("sample_valid missing in frame %0d cycle %0d", frame, frame_cycle));

    if (last_valid >= 0) begin
      if (mon_cycle - last_valid < interval_min) interval_min = int'(mon_cycle - last_valid);
      if (mon_cycle - last_valid > interval_max) interval_max = int'(mon_cycle - last_valid);
    end
    last_valid = mon_cycle;
    samples_seen++;
    held_data = sample_data;

    any_unknown = 1'b0;
    kept = 0;
    for (int n = 0; n < outcomes; n++) begin
      if (unknown_last[n] || expected_sample(n, k) == sample_data) begin
        if (unknown_last[n]) any_unknown = 1'b1;
        if (kept != n) copy_outcome(n, kept);
        kept++;
      end
    end
    if (any_unknown && !allow_unknown) fail($sformatf("bench: sample %0d of frame %0d rests on state never loaded", k, frame - 1));
    if (kept == 0) begin
      value = expected_sample(0, k);
      $display("sample %0d of frame %0d: expected I %0d Q %0d, seen I %0d Q %0d (%0d outcomes open)", k, frame - 1,
               $signed(value[31:16]), $signed(value[15:0]), $signed(sample_data[31:16]), $signed(sample_data[15:0]),
               outcomes);
      fail($sformatf("sample %0d of frame %0d differs from the model", k, frame - 1));
    end
    if (trace && kept != outcomes) $display("frame %0d cycle %0d: %0d of %0d outcomes match", frame, frame_cycle, kept, outcomes);
    outcomes = kept;

    if (case_lookup(frame - 1, k, value)) begin
      if (value != sample_data) begin
        $display("sample %0d of frame %0d: case %s gives I %0d Q %0d, seen I %0d Q %0d", k, frame - 1, case_name,
                 $signed(value[31:16]), $signed(value[15:0]), $signed(sample_data[31:16]), $signed(sample_data[15:0]));
        fail($sformatf("sample %0d of frame %0d differs from case %s", k, frame - 1, case_name));
      end
      if (case_checked == 0) case_first_check = $realtime;
      case_checked++;
    end
  endfunction

  function automatic void mark_unknown();
    foreach (live_known[l, t]) begin
      live_known[l][t] = '0;
      staged_known[l][t] = '0;
    end
    foreach (table_known[l, e]) table_known[l][e] = 1'b0;
    foreach (table_count[l]) begin
      table_count[l] = 0;
      half_hold_known[l] = 1'b0;
    end
    for (int n = 0; n < outcomes; n++) begin
      unknown_now[n] = 1'b1;
      unknown_last[n] = 1'b1;
    end
  endfunction

  function automatic void monitor_cycle();
    mon_cycle++;
    if (mon_cycle > WATCHDOG_CYCLES) fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
    if (!core_rst_n) begin
      reset_cycle();
      return;
    end
    reset_run = 0;
    if (!reset_seen) return;

    track_frame();
    check_bist();
    check_response_protocol();
    observe_move();
    observe_request();
    if (started && frame_cycle % 4 == 0) visit_all(frame_cycle / 4);
    finish_response();
    if (started && frame_cycle == 88) begin
      foreach (run_next[l]) begin
        run_next[l] = lane_enable[l];
        if (run_next[l]) lane_end[l] = frame_base + 2 * FRAME;
      end
    end
    check_samples();
    if (bist_sel) begin
      if (!allow_unknown) fail("bench: bist_sel raised without allowing unknown samples");
      mark_unknown();
    end
    start_seen = frame_start;
  endfunction

  always @(negedge core_clk) monitor_cycle();

  // frame and move strobes

  bit frames_on = 1'b0;
  longint frames_until = 0;
  longint first_pulse = 0;
  longint origin = 0;
  bit move_at [longint];

  function automatic longint now_cycle();
    return mon_cycle + 1;
  endfunction

  always @(posedge core_clk) begin
    frame_start <= frames_on && now_cycle() >= first_pulse && now_cycle() < frames_until
                && (now_cycle() - first_pulse) % FRAME == 0;
    move_cmd <= move_at.exists(now_cycle());
  end

  // test steps

  task automatic step(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until(longint target);
    if (now_cycle() > target) fail($sformatf("bench: cycle %0d already passed", target));
    while (now_cycle() < target) @(posedge core_clk);
  endtask

  function automatic int cycle_of(longint target);
    return int'((target - origin) % FRAME);
  endfunction

  function automatic int frame_of(longint target);
    return int'((target - origin) / FRAME);
  endfunction

  function automatic longint at_frame(int frame_number, int cycle);
    return origin + longint'(frame_number) * FRAME + cycle;
  endfunction

  // next cycle, from the coming one on, that has the given slice frame cycle
  function automatic longint next_at(int cycle);
    longint target;

    target = at_frame(frame_of(now_cycle()), cycle);
    if (target < now_cycle()) target += FRAME;
    return target;
  endfunction

  task automatic wait_cycle(int cycle);
    wait_until(next_at(cycle));
  endtask

  task automatic start_frames();
    first_pulse = now_cycle() + 1;
    origin = first_pulse + 1;
    frames_until = 64'h7FFF_FFFF_FFFF_FFFF;
    frames_on = 1'b1;
  endtask

  // the strobe of the coming cycle may already be decided, so pulses end one cycle later
  task automatic stop_frames();
    frames_until = now_cycle() + 1;
    step(1);
    frames_on = 1'b0;
  endtask

  task automatic apply_reset(int cycles);
    core_rst_n <= #DRIVE_DELAY 1'b0;
    step(cycles);
    core_rst_n <= #DRIVE_DELAY 1'b1;
  endtask

  task automatic send_request(input bit write, input logic [15:0] offset, input logic [31:0] data, input bit all_lanes);
    cfg_req_valid <= #DRIVE_DELAY 1'b1;
    cfg_req_write <= #DRIVE_DELAY write;
    cfg_req_addr <= #DRIVE_DELAY offset[15:2];
    cfg_req_wdata <= #DRIVE_DELAY data;
    cfg_req_all_lanes <= #DRIVE_DELAY all_lanes;
    @(posedge core_clk);
    cfg_req_valid <= #DRIVE_DELAY 1'b0;
    cfg_req_write <= #DRIVE_DELAY 1'($urandom);
    cfg_req_addr <= #DRIVE_DELAY 14'($urandom);
    cfg_req_wdata <= #DRIVE_DELAY $urandom;
    cfg_req_all_lanes <= #DRIVE_DELAY 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] offset, input logic [31:0] data, input bit all_lanes,
                        input int expect_result, output logic [31:0] rdata);
    longint count;

    count = rsp_count;
    send_request(write, offset, data, all_lanes);
    while (rsp_count == count) @(posedge core_clk);
    if (expect_result == EXPECT_OKAY && rsp_error) fail($sformatf("ERROR on %s %h", write ? "write" : "read", offset));
    if (expect_result == EXPECT_ERROR && !rsp_error) fail($sformatf("no ERROR on %s %h", write ? "write" : "read", offset));
    rdata = rsp_data;
  endtask

  task automatic write_word(input logic [15:0] offset, input logic [31:0] data);
    logic [31:0] unused;

    access(1'b1, offset, data, 1'b0, EXPECT_OKAY, unused);
  endtask

  task automatic read_word(input logic [15:0] offset, output logic [31:0] data);
    access(1'b0, offset, '0, 1'b0, EXPECT_OKAY, data);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] offset);
    logic [31:0] unused;

    access(write, offset, $urandom, 1'b0, EXPECT_ERROR, unused);
  endtask

  function automatic logic [15:0] state_offset(int lane, bit is_staged, int tone, int word);
    return 16'((lane + 1) << 14) | 16'(is_staged << 9) | 16'(tone << 4) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] table_offset(int lane, int entry, int half);
    return 16'((lane + 1) << 14) | 16'h2000 | 16'(entry << 3) | 16'(half << 2);
  endfunction

  // a SLICE_CTRL write must not meet frame cycle 88, where the lane enables are taken
  task automatic wait_ctrl_window();
    if (started && cycle_of(now_cycle()) >= 88 - 2 * MAX_LATENCY && cycle_of(now_cycle()) <= 88) wait_cycle(89);
  endtask

  task automatic write_ctrl(input logic [31:0] data);
    wait_ctrl_window();
    write_word(16'h0000, data);
  endtask

  task automatic load_case();
    logic [31:0] key;
    logic [31:0] unused;

    for (int n = 0; n < case_writes; n++) begin
      key = case_mem[2 + 2 * n];
      if (key[15:0] == 16'h0000) wait_ctrl_window();
      access(1'b1, key[15:0], case_mem[3 + 2 * n], key[31], EXPECT_OKAY, unused);
    end
  endtask

  task automatic schedule_case_moves(int base);
    for (int n = 0; n < case_triggers; n++) move_at[at_frame(base + trigger_frame(n), trigger_cycle(n))] = 1'b1;
  endtask

  // only the first move of the case, so that the bench's own traffic meets no move
  task automatic run_case_first_move(input string name, input int stop_frame);
    read_case(name);
    if (case_triggers < 1) fail($sformatf("case %s has no move", name));
    load_case();
    start_frames();
    move_at[at_frame(trigger_frame(0), trigger_cycle(0))] = 1'b1;
    begin_case(0);
    set_case_stop(stop_frame);
    wait_case_done();
  endtask

  task automatic begin_case(int base);
    case_base = base;
    case_checked = 0;
    case_needed = case_periods;
    case_stop_frame = 1 << 30;
    case_active = 1'b1;
  endtask

  task automatic set_case_stop(int stop_frame);
    case_stop_frame = stop_frame;
    case_needed = 0;
    for (int j = 0; j < case_periods; j++) begin
      if (case_base + case_first_frame + j / 4 < stop_frame) case_needed++;
    end
  endtask

  task automatic wait_case_done();
    int last_frame;

    last_frame = case_base + case_first_frame + (case_periods - 1) / 4;
    while (case_checked < case_needed) begin
      @(posedge core_clk);
      if (started && frame > last_frame + 1) fail($sformatf("case %s: %0d of %0d samples checked", case_name, case_checked, case_needed));
    end
    case_active = 1'b0;
    $display("case %s: %0d samples match", case_name, case_checked);
  endtask

  task automatic run_case(input string name);
    read_case(name);
    load_case();
    start_frames();
    schedule_case_moves(0);
    begin_case(0);
  endtask

  task automatic wait_frames(int count);
    wait_until(at_frame(frame_of(now_cycle()) + count, 0));
  endtask

  // runs

  task automatic test_case_only(input string name);
    run_case(name);
    wait_case_done();
  endtask

  task automatic test_workload();
    run_case("workload");
    wait_case_done();
    $display("FIGURE sample_interval_cycles %0d", interval_max);
    // the power window spans the case's checked samples, all tones running
    $display("FIGURE peak_start_ns %0.0f", case_first_check);
    $display("FIGURE peak_end_ns %0.0f", $realtime);
    if (interval_min != 24 || interval_max != 24)
      fail($sformatf("sample interval %0d to %0d cycles, expected 24", interval_min, interval_max));
  endtask

  function automatic int move_frame_of(int n);
    return trigger_frame(n) + ((trigger_cycle(n) <= 84) ? 1 : 2);
  endfunction

  task automatic test_move48();
    int last;
    int lane;
    int tone;
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] seen;

    run_case("move48");
    if (case_triggers < 3) fail("case move48 needs three moves");
    last = case_triggers - 1;
    set_case_stop(move_frame_of(last) + 1);

    // staged write in the cycle of the first command, restored for the later moves
    lane = $urandom_range(LANES - 1);
    tone = $urandom_range(TONES - 1);
    if (staged_known[lane][tone] != 4'hF) fail("case move48 leaves a staged state unloaded");
    original = staged[lane][tone][3];
    value = original ^ {1'b0, 15'($urandom_range(32767, 1)), 16'($urandom)};
    wait_until(at_frame(trigger_frame(0), trigger_cycle(0)));
    write_word(state_offset(lane, 1'b1, tone, 3), value);
    if (frame_of(rsp_cycle) <= move_frame_of(0)) fail("staged write was not held until the move frame ended");
    read_word(state_offset(lane, 1'b1, tone, 3), seen);
    if (seen != value) fail($sformatf("staged word read %h after the move, written %h", seen, value));
    write_word(state_offset(lane, 1'b1, tone, 3), original);

    // held reads in the cycle of a middle command or the one after
    for (int n = 1; n < last; n++) begin
      wait_until(at_frame(trigger_frame(n), trigger_cycle(n)) + n % 2);
      read_word(state_offset($urandom_range(LANES - 1), 1'b0, $urandom_range(TONES - 1), n % 4), seen);
      if (frame_of(rsp_cycle) <= move_frame_of(n)) fail("live read was not held until the move frame ended");
    end

    // live write in the cycle of the last command
    lane = $urandom_range(LANES - 1);
    tone = $urandom_range(TONES - 1);
    value = {16'($urandom), 16'($urandom)};
    wait_until(at_frame(trigger_frame(last), trigger_cycle(last)));
    write_word(state_offset(lane, 1'b0, tone, 3), value);
    if (frame_of(rsp_cycle) <= move_frame_of(last)) fail("live write was not held until the move frame ended");
    read_word(state_offset(lane, 1'b0, tone, 3), seen);
    if (staged[lane][tone][2][7:0] == 0 && seen != value) fail($sformatf("live word read %h after the move, written %h", seen, value));
    wait_case_done();
    wait_frames(2);
  endtask

  task automatic test_rw_live();
    longint base;
    longint target;
    int tone;
    logic [31:0] value;
    logic [31:0] seen;

    run_case_first_move("light", 5);

    // every lane keeps its own in-flight merge, so each gets the whole sweep
    for (int lane = 0; lane < LANES; lane++) begin
      tone = lane == 0 ? 5 : 18;
      base = at_frame(frame_of(now_cycle()) + 1, 0);
      for (int j = 0; j < FRAME; j++) begin
        for (int word = 0; word < 4; word++) begin
          target = base + 97 * j + 24 * word;
          case (word)
            0: value = $urandom;
            1: value = $urandom;
            2: value = {24'($urandom), 4'h0, 4'($urandom)};
            default: value = {16'($urandom_range(16383)) - 16'd8192, 16'($urandom_range(511)) - 16'd256};
          endcase
          wait_until(target);
          write_word(state_offset(lane, 1'b0, tone, word), value);
          read_word(state_offset(lane, 1'b0, tone, word), seen);
        end
      end
    end
    wait_frames(2);
  endtask

  task automatic test_table();
    logic [31:0] ctrl;
    logic [31:0] seen;
    logic [31:0] high;
    logic [31:0] low;
    logic [63:0] old_entry;
    int entry;
    int stop_frame;

    run_case_first_move("light", 5);
    ctrl = '0;
    ctrl[LANES-1:0] = lane_enable;
    ctrl[11:8] = shift;
    if (lane_enable != {LANES{1'b1}}) fail("case light does not enable every lane");

    // refused while the lanes run
    wait_cycle(30);
    for (int l = 0; l < LANES; l++) begin
      expect_error(1'b0, table_offset(l, $urandom_range(ENTRIES - 1), 0));
      expect_error(1'b0, table_offset(l, $urandom_range(ENTRIES - 1), 1));
      expect_error(1'b1, table_offset(l, $urandom_range(ENTRIES - 1), 0));
      expect_error(1'b1, table_offset(l, $urandom_range(ENTRIES - 1), 1));
    end

    // lane 0 stops at the end of the frame in which its enable clears
    wait_cycle(4);
    stop_frame = frame_of(now_cycle()) + 1;
    write_ctrl(ctrl & ~32'h1);
    entry = $urandom_range(ENTRIES - 1);
    high = $urandom;
    low = $urandom;
    write_word(table_offset(0, entry, 0), high);
    if (frame_of(rsp_cycle) < stop_frame) fail("table write completed while lane 0 was still running");
    write_word(table_offset(0, entry, 1), low);
    read_word(table_offset(0, entry, 0), seen);
    if (seen != high) fail($sformatf("table half 0 read %h, written %h", seen, high));
    read_word(table_offset(0, entry, 1), seen);
    if (seen != low) fail($sformatf("table half 1 read %h, written %h", seen, low));

    // half 0 stays in the holding register until half 1 is written
    entry = (entry + 1 + $urandom_range(ENTRIES - 2)) % ENTRIES;
    old_entry = table_mem[0][entry];
    high = ~old_entry[63:32];
    low = $urandom;
    write_word(table_offset(0, entry, 0), high);
    read_word(table_offset(0, entry, 0), seen);
    if (seen != old_entry[63:32]) fail($sformatf("table half 0 read %h before half 1 was written, entry holds %h", seen, old_entry[63:32]));
    write_word(table_offset(0, entry, 1), low);
    read_word(table_offset(0, entry, 0), seen);
    read_word(table_offset(0, entry, 1), seen);

    // refused as soon as the enable is set, before the lane runs a frame
    wait_cycle(4);
    write_ctrl(ctrl);
    expect_error(1'b1, table_offset(0, entry, 0));
    expect_error(1'b1, table_offset(0, entry, 1));
    expect_error(1'b0, table_offset(0, entry, 1));
    write_ctrl(ctrl & ~32'h1);
    if (cycle_of(now_cycle()) >= 88) fail("bench: lane 0 stayed enabled into frame cycle 88");
    read_word(table_offset(0, entry, 0), seen);
    read_word(table_offset(0, entry, 1), seen);
    write_word(table_offset(0, entry, 1), ~low);
    read_word(table_offset(0, entry, 0), seen);
    read_word(table_offset(0, entry, 1), seen);

    // lane 1 still runs
    expect_error(1'b0, table_offset(1, entry, 0));
    expect_error(1'b1, table_offset(1, entry, 1));

    // missing lane and unmapped offsets
    for (int region = LANES + 1; region < 4; region++) begin
      expect_error(1'b0, 16'(region << 14));
      expect_error(1'b1, 16'(region << 14) | 16'h0010);
      expect_error(1'b0, 16'(region << 14) | 16'h2000);
    end
    expect_error(1'b0, 16'h0008);
    expect_error(1'b1, 16'h0008);
    expect_error(1'b0, 16'h3FFC);
    expect_error(1'b1, 16'h2000);
    for (int l = 0; l < LANES; l++) begin
      expect_error(1'b1, state_offset(l, 1'b0, 24, 1));
      expect_error(1'b0, state_offset(l, 1'b0, 31, 3));
      expect_error(1'b1, state_offset(l, 1'b1, 24, 3));
      expect_error(1'b1, 16'((l + 1) << 14) | 16'h0400);
      expect_error(1'b0, 16'((l + 1) << 14) | 16'h1C00);
      expect_error(1'b1, 16'((l + 1) << 14) | 16'h2800);
      expect_error(1'b0, 16'((l + 1) << 14) | 16'h3000);
    end
    for (int word = 0; word < 4; word++) begin
      read_word(state_offset(0, 1'b0, 8, word), seen);
      read_word(state_offset(0, 1'b0, 15, word), seen);
      read_word(state_offset(1, 1'b1, 8, word), seen);
    end

    read_word(16'h0004, seen);
    read_word(16'h0000, seen);

    // a move while lane 0 is stopped moves lane 1 alone
    for (int t = 0; t < 4; t++) begin
      write_word(state_offset(0, 1'b1, t, 3), {16'($urandom_range(16383)) - 16'd8192, 16'h0000});
      write_word(state_offset(1, 1'b1, t, 3), {16'($urandom_range(16383)) - 16'd8192, 16'h0000});
    end
    move_at[at_frame(frame_of(now_cycle()) + 1, 80)] = 1'b1;
    wait_frames(3);

    // lane 1 cleared after cycle 88 runs one more frame
    wait_cycle(90);
    stop_frame = frame_of(now_cycle()) + 2;
    write_word(16'h0000, ctrl & ~32'h3);
    entry = $urandom_range(ENTRIES - 1);
    read_word(table_offset(1, entry, 0), seen);
    if (frame_of(rsp_cycle) < stop_frame) fail("table read completed while lane 1 was still running");
    read_word(table_offset(1, entry, 1), seen);
    write_word(table_offset(1, entry, 0), $urandom);
    write_word(table_offset(1, entry, 1), $urandom);
    read_word(table_offset(1, entry, 1), seen);

    // every read data bit of both halves, in both lanes
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 2; k++) begin
        write_word(table_offset(l, entry, 0), k == 0 ? 32'hFFFF_FFFF : 32'h0);
        write_word(table_offset(l, entry, 1), k == 0 ? 32'h0 : 32'hFFFF_FFFF);
        read_word(table_offset(l, entry, 0), seen);
        read_word(table_offset(l, entry, 1), seen);
      end
    end
    wait_frames(2);

    // unnamed bits of SLICE_CTRL
    write_ctrl(ctrl | 32'hFFFF_F0FC);
    read_word(16'h0000, seen);
    if (seen != ctrl) fail($sformatf("SLICE_CTRL read %h after writing unnamed bits, expected %h", seen, ctrl));
    wait_frames(3);
  endtask

  task automatic run_bist(input int expect_fail_value, input bit with_accesses);
    logic [31:0] seen;

    allow_unknown = 1'b1;
    bist_expect_fail = expect_fail_value;
    wait_cycle(10);
    bist_sel <= #DRIVE_DELAY 1'b1;
    step(2);
    bist_start <= #DRIVE_DELAY 1'b1;
    step(1);
    bist_start <= #DRIVE_DELAY 1'b0;
    if (with_accesses) begin
      step(20);
      read_word(16'h0004, seen);
      read_word(16'h0000, seen);
      access(1'b1, state_offset(0, 1'b0, 3, 1), $urandom, 1'b0, EXPECT_EITHER, seen);
      access(1'b0, state_offset(0, 1'b0, 3, 1), '0, 1'b0, EXPECT_EITHER, seen);
      access(1'b1, state_offset(1, 1'b1, 17, 3), $urandom, 1'b0, EXPECT_EITHER, seen);
      access(1'b0, table_offset(1, 77, 1), '0, 1'b0, EXPECT_EITHER, seen);
      step(400);
      access(1'b1, state_offset(1, 1'b0, 20, 0), $urandom, 1'b0, EXPECT_EITHER, seen);
      access(1'b0, state_offset(0, 1'b1, 2, 2), '0, 1'b0, EXPECT_EITHER, seen);
    end
    while (!bist_finished) @(posedge core_clk);
    step(50);
    bist_sel <= #DRIVE_DELAY 1'b0;
    step(50);
  endtask

  // the case keeps every live state still until its first move, so it can start in any frame
  task automatic test_bist();
    logic [31:0] ctrl;
    int base;

    run_case_first_move("light", 5);
    ctrl = '0;
    ctrl[11:8] = shift;
    run_bist(0, 1'b1);

    // reload with the lanes stopped
    write_ctrl(ctrl);
    wait_frames(3);
    allow_unknown = 1'b0;
    load_case();
    base = frame_of(now_cycle()) + 2;
    schedule_case_moves(base);
    begin_case(base);
    wait_case_done();
  endtask

  task automatic test_bist_fault();
    string fault;

    if (!$value$plusargs("sram_fault=%s", fault) && !$value$plusargs("sram_clear_coupling=%s", fault) &&
        !$value$plusargs("sram_set_coupling=%s", fault))
      fail("bist_fault needs +sram_fault=, +sram_clear_coupling= or +sram_set_coupling=");
    start_frames();
    wait_frames(1);
    run_bist(1, 1'b0);
  endtask

  task automatic test_reset();
    logic [31:0] seen;
    longint count;
    int lane;
    int tone;

    run_case("light");
    if (case_triggers < 2) fail("case light needs two moves");
    wait_until(at_frame(trigger_frame(1), trigger_cycle(1)));
    if (held_data == 0) fail("bench: samples are still 0 when the reset comes");

    // a held read of a word that differs from SLICE_INFO is outstanding when the reset comes
    lane = 0;
    tone = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TONES; t++) begin
        if (staged[l][t][1] != 0 && staged[l][t][1] != SLICE_INFO_VALUE) begin
          lane = l;
          tone = t;
        end
      end
    end
    count = rsp_count;
    send_request(1'b0, state_offset(lane, 1'b1, tone, 1), '0, 1'b0);
    step($urandom_range(40, 2));
    if (rsp_count != count) fail("held read answered before the move frame ended");
    case_active = 1'b0;
    move_at.delete();
    stop_frames();
    apply_reset(RESET_CYCLES);

    // an access in the first cycle after reset, then a quiet slice
    read_word(16'h0004, seen);
    step(200);
    read_word(16'h0000, seen);
    if (seen != 0) fail($sformatf("SLICE_CTRL %h after reset", seen));
    if (rsp_count != count + 2) fail("dropped request was answered");

    load_case();
    start_frames();
    schedule_case_moves(0);
    begin_case(0);
    wait_case_done();
  endtask

  initial begin : main
    string test_name;
    int seed;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %0.5f ns", test_name, seed, period_ns);

    @(posedge core_clk);
    apply_reset(RESET_CYCLES);
    case (test_name)
      "workload": test_workload();
      "octants": test_case_only("octants");
      "move48": test_move48();
      "cutoff": test_case_only("cutoff");
      "rw_live": test_rw_live();
      "table": test_table();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "reset": test_reset();
      "ramp": test_case_only("ramp");
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", mon_cycle);
    $display("%0d samples checked against the model", samples_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
