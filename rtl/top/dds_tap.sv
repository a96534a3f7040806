module dds_tap (
  input  logic       test_clk,
  input  logic       test_trst_n,
  input  logic       test_tms,
  input  logic       test_tdi,
  output logic       test_tdo,

  output logic       mbist_request,
  input  logic       mbist_done,
  input  logic [7:0] mbist_fail
);

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  INSTRUCTION_IDCODE = 4'h1;
  localparam logic [3:0]  INSTRUCTION_MBIST  = 4'h8;
  localparam logic [31:0] IDCODE             = 32'h0DD5_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction_shift_next;
  logic [31:0] data_shift;
  logic [31:0] data_shift_next;
  logic        request_next;
  logic        tdo_next;
  logic        done_synced;
  logic [2:0]  done_history;
  logic        done_rose;
  logic        done_valid;
  logic [7:0]  fail_copy;
  logic [7:0]  fail_copy_next;
  logic        request_rises;
  logic        request_pending;
  logic        pending_next;
  logic [9:0]  mbist_capture;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = test_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = test_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = test_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = test_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = test_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = test_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = test_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = test_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = test_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = test_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = test_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = test_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = test_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = test_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = test_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = test_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE; // update-ir
    endcase
  end

  dds_tap_flop #(
    .WIDTH(4),
    .RESET_VALUE(TEST_LOGIC_RESET)
  ) u_state (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(state_next),
    .q(state)
  );

  // instruction register
  always_comb begin
    instruction_shift_next = instruction_shift;
    instruction_next = instruction;
    case (state)
      TEST_LOGIC_RESET: instruction_next = INSTRUCTION_IDCODE;
      CAPTURE_IR:       instruction_shift_next = 4'b0001;
      SHIFT_IR:         instruction_shift_next = {test_tdi, instruction_shift[3:1]};
      UPDATE_IR:        instruction_next = instruction_shift;
      default: begin
      end
    endcase
  end

  dds_tap_flop #(
    .WIDTH(4)
  ) u_instruction_shift (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(instruction_shift_next),
    .q(instruction_shift)
  );

  dds_tap_flop #(
    .WIDTH(4),
    .RESET_VALUE(INSTRUCTION_IDCODE)
  ) u_instruction (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(instruction_next),
    .q(instruction)
  );

  // data registers, sharing one shift register
  dds_sync u_done_sync (
    .clk(test_clk),
    .data_in(mbist_done),
    .data_out(done_synced)
  );

  // the core sets fail with done and holds it until done falls, so the mask
  // is copied at the first test clock edge after done has crossed, and done
  // shows only once three more samples confirm that the core held it across
  // the copy (a core reset or a new request clears both at any time)
  dds_tap_flop #(
    .WIDTH(3)
  ) u_done_history (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d({done_history[1:0], done_synced}),
    .q(done_history)
  );

  assign done_rose = done_synced & ~done_history[0];
  assign fail_copy_next = done_rose ? mbist_fail : fail_copy;

  dds_tap_flop #(
    .WIDTH(8)
  ) u_fail_copy (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(fail_copy_next),
    .q(fail_copy)
  );

  // a done of the previous run takes a few test clocks to fall after a new
  // request, so it is masked from the update that raises request until the
  // synchronized done has been seen low
  assign request_rises = (state == UPDATE_DR) && (instruction == INSTRUCTION_MBIST) && data_shift[0] && !mbist_request;
  assign pending_next = request_rises | (request_pending & done_synced);

  dds_tap_flop u_request_pending (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(pending_next),
    .q(request_pending)
  );

  assign done_valid = done_synced & (&done_history) & ~request_pending;
  assign mbist_capture = {fail_copy & {8{done_valid}}, done_valid, mbist_request};

  always_comb begin
    data_shift_next = data_shift;
    request_next = mbist_request;
    case (state)
      TEST_LOGIC_RESET: begin
        request_next = 1'b0;
      end
      CAPTURE_DR: begin
        if (instruction == INSTRUCTION_IDCODE) begin
          data_shift_next = IDCODE;
        end else if (instruction == INSTRUCTION_MBIST) begin
          data_shift_next = {22'd0, mbist_capture};
        end else begin
          data_shift_next = 32'd0;
        end
      end
      SHIFT_DR: begin
        if (instruction == INSTRUCTION_IDCODE) begin
          data_shift_next = {test_tdi, data_shift[31:1]};
        end else if (instruction == INSTRUCTION_MBIST) begin
          data_shift_next[9:0] = {test_tdi, data_shift[9:1]};
        end else begin
          data_shift_next[0] = test_tdi;
        end
      end
      UPDATE_DR: begin
        if (instruction == INSTRUCTION_MBIST) begin
          request_next = data_shift[0];
        end
      end
      default: begin
      end
    endcase
  end

  dds_tap_flop #(
    .WIDTH(32)
  ) u_data_shift (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(data_shift_next),
    .q(data_shift)
  );

  dds_tap_flop u_request (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(request_next),
    .q(mbist_request)
  );

  // tdo, on the falling edge
  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = data_shift[0];
    end
  end

  dds_tap_flop #(
    .WIDTH(1),
    .FALLING_EDGE(1'b1)
  ) u_tdo (
    .clk(test_clk),
    .trst_n(test_trst_n),
    .d(tdo_next),
    .q(test_tdo)
  );

endmodule
