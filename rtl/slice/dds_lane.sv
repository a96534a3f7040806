module dds_lane #(
  parameter int SUM_WIDTH = 21
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        frame_start,
  input  logic                        run_next,
  input  logic                        move_next,

  input  logic                        host_state_go,
  input  logic                        host_table_go,
  input  logic                        host_write,
  input  logic                        host_staged,
  input  logic [4:0]                  host_tone,
  input  logic [1:0]                  host_word,
  input  logic [7:0]                  host_entry,
  input  logic                        host_half,
  input  logic [31:0]                 host_wdata,
  output logic [31:0]                 host_state_rdata,
  output logic [31:0]                 host_table_rdata,

  output logic                        state_read_en,
  output logic [5:0]                  state_read_address,
  output logic                        state_capture_phase,
  output logic                        state_capture_rest,
  input  logic [127:0]                state_read_data,
  output logic                        state_write_a_en,
  output logic                        state_write_b_en,
  output logic [5:0]                  state_write_address,
  output logic [63:0]                 state_write_a_data,
  output logic [63:0]                 state_write_a_mask,
  output logic [63:0]                 state_write_b_data,
  output logic [63:0]                 state_write_b_mask,

  output logic                        table_enable,
  output logic                        table_write,
  output logic [7:0]                  table_address,
  output logic [63:0]                 table_write_data,
  input  logic [63:0]                 table_read_data,

  input  logic [1:0]                  sum_slot,
  output logic signed [SUM_WIDTH-1:0] sum_i,
  output logic signed [SUM_WIDTH-1:0] sum_q,
  output logic                        sum_valid
);

  // visit schedule
  // each lane keeps its own copy of the frame counter, because its decodes
  // fan out to the wide state and pipeline registers
  logic [6:0] cycle;
  logic [4:0] tone;
  logic [1:0] slot;
  logic       frame_end;
  logic       run_now;
  logic       move_now;

  assign tone = cycle[6:2];
  assign slot = cycle[1:0];
  assign frame_end = frame_start || cycle == 7'd95;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      cycle <= '0;
      run_now <= 1'b0;
      move_now <= 1'b0;
    end else if (frame_end) begin
      cycle <= '0;
      run_now <= run_next;
      move_now <= run_next && move_next;
    end else begin
      cycle <= cycle + 7'd1;
    end

  // state read decisions
  // tone t is read in frame cycle 4t-4 (staged word, move frames only) and
  // 4t-3 (live word), decided one cycle earlier, so tones 0 and 1 of the
  // next frame use the next frame's flags
  logic [4:0] tone_plus_one;
  logic [4:0] tone_plus_two;
  logic       next_frame_live;
  logic       next_frame_staged;
  logic       staged_read;
  logic       live_read;
  logic       live_read_move;
  logic       host_state_read;
  logic       host_state_write;
  logic       write_back;

  assign tone_plus_one = tone == 5'd23 ? 5'd0 : tone + 5'd1;
  assign tone_plus_two = tone == 5'd23 ? 5'd1 : tone == 5'd22 ? 5'd0 : tone + 5'd2;
  assign next_frame_live = tone == 5'd23;
  assign next_frame_staged = tone >= 5'd22;

  assign staged_read = slot == 2'd3 && (next_frame_staged ? run_next && move_next : move_now);
  assign live_read = slot == 2'd0 && (next_frame_live ? run_next : run_now);
  assign live_read_move = next_frame_live ? move_next : move_now;
  assign host_state_read = host_state_go && !host_write;
  assign host_state_write = host_state_go && host_write;
  assign write_back = slot == 2'd3 && run_now;

  // state memory port
  logic       read_kind_phase;
  logic       read_kind_rest;
  logic       write_from_pipeline;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      state_read_en <= 1'b0;
      read_kind_phase <= 1'b0;
      read_kind_rest <= 1'b0;
      state_capture_phase <= 1'b0;
      state_capture_rest <= 1'b0;
      state_write_a_en <= 1'b0;
      state_write_b_en <= 1'b0;
      write_from_pipeline <= 1'b0;
    end else begin
      state_read_en <= staged_read || live_read || host_state_read;
      read_kind_phase <= live_read || host_state_read;
      read_kind_rest <= staged_read || (live_read && !live_read_move) || host_state_read;
      state_capture_phase <= read_kind_phase;
      state_capture_rest <= read_kind_rest;
      state_write_a_en <= write_back || (host_state_write && !host_word[1]);
      state_write_b_en <= write_back || (host_state_write && host_word[1]);
      write_from_pipeline <= write_back;
    end

  always_ff @(posedge core_clk) begin
    if (host_state_go)
      state_read_address <= {host_staged, host_tone};
    else if (staged_read)
      state_read_address <= {1'b1, tone_plus_two};
    else
      state_read_address <= {1'b0, tone_plus_one};
    if (write_back)
      state_write_address <= {1'b0, tone};
    else
      state_write_address <= {host_staged, host_tone};
  end

  // phase step
  logic        load;
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [23:0] chirp;
  logic [15:0] amplitude;
  logic [15:0] slope;
  logic [7:0]  ramp;
  logic [31:0] phase_sum;
  logic [31:0] frequency_sum;
  logic        ramping;
  logic [15:0] amplitude_step;
  logic [7:0]  ramp_step;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      load <= 1'b0;
    else
      load <= slot == 2'd2;

  assign phase_sum = phase + frequency;
  assign frequency_sum = frequency + {{8{chirp[23]}}, chirp};
  assign ramping = ramp != 8'd0;
  assign amplitude_step = ramping ? amplitude + slope : amplitude;
  assign ramp_step = ramping ? ramp - 8'd1 : ramp;

  always_ff @(posedge core_clk)
    if (load) begin
      phase <= state_read_data[127:96];
      frequency <= state_read_data[95:64];
      chirp <= state_read_data[63:40];
      ramp <= state_read_data[39:32];
      amplitude <= state_read_data[31:16];
      slope <= state_read_data[15:0];
    end else begin
      phase <= phase_sum;
      frequency <= frequency_sum;
      amplitude <= amplitude_step;
      ramp <= ramp_step;
    end

  // write-back in slot 0 of the next visit
  logic [31:0] back_phase;
  logic [31:0] back_frequency;
  logic [23:0] back_chirp;
  logic [7:0]  back_ramp;
  logic [15:0] back_amplitude;
  logic [15:0] back_slope;

  always_ff @(posedge core_clk)
    if (load) begin
      back_phase <= phase_sum;
      back_frequency <= frequency_sum;
      back_chirp <= chirp;
      back_ramp <= ramp_step;
      back_amplitude <= amplitude_step;
      back_slope <= slope;
    end

  // host writes to tones in flight
  // a host write to a live word between the tone's read and its write-back
  // goes to the SRAM at once and keeps that word out of the write-back mask,
  // so the host value survives
  logic       hit_current;
  logic       hit_following;
  logic [3:0] hit_word;
  logic [3:0] keep_current;
  logic [3:0] keep_following;
  logic [3:0] keep_back;
  logic [3:0] keep_current_next;
  logic [3:0] keep_following_next;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      hit_current <= 1'b0;
      hit_following <= 1'b0;
    end else begin
      hit_current <= host_state_write && !host_staged && host_tone == tone;
      hit_following <= host_state_write && !host_staged && host_tone == tone_plus_one;
    end

  always_ff @(posedge core_clk)
    hit_word <= 4'b0001 << host_word;

  assign keep_current_next = keep_current | (hit_current ? hit_word : 4'd0);
  assign keep_following_next = keep_following | (hit_following ? hit_word : 4'd0);

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      keep_current <= '0;
      keep_following <= '0;
      keep_back <= '0;
    end else if (load) begin
      keep_back <= keep_current_next;
      keep_current <= keep_following_next;
      keep_following <= '0;
    end else begin
      keep_current <= keep_current_next;
      keep_following <= keep_following_next;
    end

  // state write data
  logic [63:0] host_mask;

  assign host_mask = host_word[0] ? {32'd0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};
  assign state_write_a_data = write_from_pipeline ? {back_phase, back_frequency} : {host_wdata, host_wdata};
  assign state_write_b_data = write_from_pipeline ? {back_chirp, back_ramp, back_amplitude, back_slope} : {host_wdata, host_wdata};
  assign state_write_a_mask = write_from_pipeline ? {{32{!keep_back[0]}}, {32{!keep_back[1]}}} : host_mask;
  assign state_write_b_mask = write_from_pipeline ? {{32{!keep_back[2]}}, {32{!keep_back[3]}}} : host_mask;

  always_comb
    case (host_word)
      2'd0: host_state_rdata = state_read_data[127:96];
      2'd1: host_state_rdata = state_read_data[95:64];
      2'd2: host_state_rdata = state_read_data[63:32];
      default: host_state_rdata = state_read_data[31:0];
    endcase

  // table port
  logic        table_host_op;
  logic        table_host_write;
  logic [7:0]  table_host_address;
  logic [31:0] held_half;
  logic        host_half_zero_write;

  assign host_half_zero_write = host_table_go && host_write && !host_half;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      table_host_op <= 1'b0;
    else
      table_host_op <= host_table_go && !host_half_zero_write;

  always_ff @(posedge core_clk) begin
    table_host_write <= host_write;
    table_host_address <= host_entry;
    if (host_half_zero_write)
      held_half <= host_wdata;
  end

  assign table_enable = run_now || table_host_op;
  assign table_write = table_host_op && table_host_write;
  assign table_address = run_now ? phase[28:21] ^ {8{phase[29]}} : table_host_address;
  assign table_write_data = {held_half, host_wdata};
  assign host_table_rdata = host_half ? table_read_data[31:0] : table_read_data[63:32];

  // sample tags
  // the bank works from the tags, not the frame counter, because tone 23
  // reaches it in the next frame, and the run flag of the frame marks the
  // bank valid for the combiner
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] slot;
  } sample_tag_t;

  sample_tag_t tag_1;
  sample_tag_t tag_2;
  sample_tag_t tag_3;
  sample_tag_t tag_4;
  sample_tag_t tag_5;
  sample_tag_t tag_6;
  sample_tag_t tag_7;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      tag_4 <= '0;
      tag_5 <= '0;
      tag_6 <= '0;
      tag_7 <= '0;
    end else begin
      tag_1.valid <= run_now;
      tag_1.first <= tone == 5'd0;
      tag_1.last <= tone == 5'd23;
      tag_1.slot <= slot;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
      tag_6 <= tag_5;
      tag_7 <= tag_6;
    end

  // table read stage
  logic [9:0]  fraction_1;
  logic [2:0]  octant_1;
  logic [15:0] amplitude_1;
  logic [9:0]  fraction_2;
  logic [2:0]  octant_2;
  logic [15:0] amplitude_2;

  always_ff @(posedge core_clk) begin
    fraction_1 <= phase[20:11] ^ {10{phase[29]}};
    octant_1 <= phase[31:29];
    amplitude_1 <= amplitude;
    fraction_2 <= fraction_1;
    octant_2 <= octant_1;
    amplitude_2 <= amplitude_1;
  end

  // interpolation
  // S enters the slope product rows at bit 18, so bits 33 to 18 of the sum
  // are S plus the product shifted right by 18
  logic [5:0][33:0] sine_slope_rows;
  logic [5:0][33:0] cosine_slope_rows;
  logic [33:0]      sine_sum;
  logic [33:0]      sine_carry;
  logic [33:0]      cosine_sum;
  logic [33:0]      cosine_carry;

  dds_booth_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(10),
    .MULTIPLIER_SIGNED(1'b0),
    .RESULT_WIDTH(34)
  ) sine_slope_product (
    .multiplicand(table_read_data[31:16]),
    .multiplier(fraction_2),
    .rows(sine_slope_rows)
  );

  dds_booth_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(10),
    .MULTIPLIER_SIGNED(1'b0),
    .RESULT_WIDTH(34)
  ) cosine_slope_product (
    .multiplicand(table_read_data[15:0]),
    .multiplier(fraction_2),
    .rows(cosine_slope_rows)
  );

  dds_carry_save_tree #(
    .ROWS(7),
    .WIDTH(34)
  ) sine_tree (
    .rows({{table_read_data[63:48], 18'd0}, sine_slope_rows}),
    .sum(sine_sum),
    .carry(sine_carry)
  );

  dds_carry_save_tree #(
    .ROWS(7),
    .WIDTH(34)
  ) cosine_tree (
    .rows({{table_read_data[47:32], 18'd0}, cosine_slope_rows}),
    .sum(cosine_sum),
    .carry(cosine_carry)
  );

  logic [33:0] sine_sum_3;
  logic [33:0] sine_carry_3;
  logic [33:0] cosine_sum_3;
  logic [33:0] cosine_carry_3;
  logic [2:0]  octant_3;
  logic [15:0] amplitude_3;

  always_ff @(posedge core_clk) begin
    sine_sum_3 <= sine_sum;
    sine_carry_3 <= sine_carry;
    cosine_sum_3 <= cosine_sum;
    cosine_carry_3 <= cosine_carry;
    octant_3 <= octant_2;
    amplitude_3 <= amplitude_2;
  end

  logic [15:0] sine_4;
  logic [15:0] cosine_4;
  logic [2:0]  octant_4;
  logic [15:0] amplitude_4;

  always_ff @(posedge core_clk) begin
    sine_4 <= 16'((sine_sum_3 + sine_carry_3) >> 18);
    cosine_4 <= 16'((cosine_sum_3 + cosine_carry_3) >> 18);
    octant_4 <= octant_3;
    amplitude_4 <= amplitude_3;
  end

  // octant fold
  logic        swap;
  logic [15:0] cosine_folded;
  logic [15:0] sine_folded;
  logic [15:0] cosine_5;
  logic [15:0] sine_5;
  logic [15:0] amplitude_5;

  assign swap = octant_4[0] ^ octant_4[1];
  assign cosine_folded = swap ? sine_4 : cosine_4;
  assign sine_folded = swap ? cosine_4 : sine_4;

  always_ff @(posedge core_clk) begin
    cosine_5 <= octant_4[2] ^ octant_4[1] ? -cosine_folded : cosine_folded;
    sine_5 <= octant_4[2] ? -sine_folded : sine_folded;
    amplitude_5 <= amplitude_4;
  end

  // amplitude scale
  logic [8:0][31:0] i_rows;
  logic [8:0][31:0] q_rows;
  logic [31:0]      i_sum;
  logic [31:0]      i_carry;
  logic [31:0]      q_sum;
  logic [31:0]      q_carry;

  dds_booth_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(16),
    .MULTIPLIER_SIGNED(1'b1),
    .RESULT_WIDTH(32)
  ) i_product (
    .multiplicand(amplitude_5),
    .multiplier(cosine_5),
    .rows(i_rows)
  );

  dds_booth_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(16),
    .MULTIPLIER_SIGNED(1'b1),
    .RESULT_WIDTH(32)
  ) q_product (
    .multiplicand(amplitude_5),
    .multiplier(sine_5),
    .rows(q_rows)
  );

  dds_carry_save_tree #(
    .ROWS(9),
    .WIDTH(32)
  ) i_tree (
    .rows(i_rows),
    .sum(i_sum),
    .carry(i_carry)
  );

  dds_carry_save_tree #(
    .ROWS(9),
    .WIDTH(32)
  ) q_tree (
    .rows(q_rows),
    .sum(q_sum),
    .carry(q_carry)
  );

  logic [31:0] i_sum_6;
  logic [31:0] i_carry_6;
  logic [31:0] q_sum_6;
  logic [31:0] q_carry_6;

  always_ff @(posedge core_clk) begin
    i_sum_6 <= i_sum;
    i_carry_6 <= i_carry;
    q_sum_6 <= q_sum;
    q_carry_6 <= q_carry;
  end

  logic signed [16:0] i_7;
  logic signed [16:0] q_7;

  always_ff @(posedge core_clk) begin
    i_7 <= 17'((i_sum_6 + i_carry_6) >> 15);
    q_7 <= 17'((q_sum_6 + q_carry_6) >> 15);
  end

  // partial-sum bank
  // the four slot sums circulate in a ring, so the loop is one adder behind
  // the first-tone select, and tone 23 writes each finished sum to the bank
  logic signed [SUM_WIDTH-1:0] ring_i [4];
  logic signed [SUM_WIDTH-1:0] ring_q [4];
  logic signed [SUM_WIDTH-1:0] ring_i_next;
  logic signed [SUM_WIDTH-1:0] ring_q_next;
  logic signed [SUM_WIDTH-1:0] bank_i [4];
  logic signed [SUM_WIDTH-1:0] bank_q [4];

  assign ring_i_next = (tag_7.first ? '0 : ring_i[3]) + SUM_WIDTH'(i_7);
  assign ring_q_next = (tag_7.first ? '0 : ring_q[3]) + SUM_WIDTH'(q_7);

  always_ff @(posedge core_clk) begin
    ring_i[0] <= ring_i_next;
    ring_q[0] <= ring_q_next;
    for (int entry = 1; entry < 4; entry++) begin
      ring_i[entry] <= ring_i[entry - 1];
      ring_q[entry] <= ring_q[entry - 1];
    end
    if (tag_7.last) begin
      bank_i[tag_7.slot] <= ring_i_next;
      bank_q[tag_7.slot] <= ring_q_next;
    end
  end

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      sum_valid <= 1'b0;
    else if (tag_7.last && tag_7.slot == 2'd0)
      sum_valid <= tag_7.valid;

  assign sum_i = bank_i[sum_slot];
  assign sum_q = bank_q[sum_slot];

endmodule
