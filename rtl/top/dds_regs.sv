module dds_regs (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_offset,
  input  logic [7:0]  access_wdata,
  output logic        access_error,
  output logic [31:0] access_rdata,

  input  logic        move_busy,
  input  logic        trigger_accepted,
  input  logic        trigger_ignored,
  input  logic        link_overflow,
  input  logic        bist_sel,

  output logic        power_clamp,
  output logic        power_group_reset,
  output logic [7:0]  step_mask
);

  localparam logic [31:0] DESIGN_ID = 32'h4B44_5301;

  localparam logic [9:0] OFFSET_ID           = 10'h000;
  localparam logic [9:0] OFFSET_POWER        = 10'h001;
  localparam logic [9:0] OFFSET_STATUS       = 10'h002;
  localparam logic [9:0] OFFSET_MOVE_IGNORED = 10'h003;
  localparam logic [9:0] OFFSET_LINK_STATUS  = 10'h004;
  localparam logic [9:0] OFFSET_SEQ_LENGTH   = 10'h005;
  localparam logic [9:0] OFFSET_SEQ_INDEX    = 10'h006;

  logic [15:0] move_ignored;
  logic        overflow;
  logic [4:0]  seq_length;
  logic [3:0]  seq_index;
  logic [4:0]  seq_index_next;
  logic [7:0]  seq_step [16];
  logic        is_step;
  logic        named;
  logic        length_valid;
  logic        write_strobe;
  logic [31:0] read_value;

  // decode
  assign is_step = (access_offset[9:4] == 6'h04);
  assign named = is_step | (access_offset <= OFFSET_SEQ_INDEX);
  assign length_valid = (access_wdata[4:0] != 5'd0) & (access_wdata[4:0] <= 5'd16);
  assign write_strobe = access_valid & access_write & named;

  // power
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      power_clamp <= 1'b1;
      power_group_reset <= 1'b1;
    end else if (write_strobe && access_offset == OFFSET_POWER) begin
      power_clamp <= access_wdata[0];
      power_group_reset <= access_wdata[1];
    end
  end

  // ignored triggers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      move_ignored <= 16'd0;
    end else if (write_strobe && access_offset == OFFSET_MOVE_IGNORED) begin
      move_ignored <= 16'd0;
    end else if (trigger_ignored && move_ignored != 16'hFFFF) begin
      move_ignored <= move_ignored + 16'd1;
    end
  end

  // link overflow, set wins over clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (link_overflow) begin
      overflow <= 1'b1;
    end else if (write_strobe && access_offset == OFFSET_LINK_STATUS && access_wdata[0]) begin
      overflow <= 1'b0;
    end
  end

  // sequence table
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seq_length <= 5'd1;
    end else if (write_strobe && access_offset == OFFSET_SEQ_LENGTH && length_valid) begin
      seq_length <= access_wdata[4:0];
    end
  end

  // an index past the length wraps to 0 like the last step
  assign seq_index_next = {1'b0, seq_index} + 5'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seq_index <= 4'd0;
    end else if (write_strobe && access_offset == OFFSET_SEQ_INDEX) begin
      seq_index <= access_wdata[3:0];
    end else if (trigger_accepted) begin
      seq_index <= (seq_index_next >= seq_length) ? 4'd0 : seq_index_next[3:0];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_step
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        seq_step[i] <= 8'd0;
      end else if (write_strobe && is_step && access_offset[3:0] == 4'(i)) begin
        seq_step[i] <= access_wdata[7:0];
      end
    end
  end

  assign step_mask = seq_step[seq_index];

  // read back
  always_comb begin
    read_value = 32'd0;
    if (is_step) begin
      read_value[7:0] = seq_step[access_offset[3:0]];
    end else begin
      case (access_offset)
        OFFSET_ID: begin
          read_value = DESIGN_ID;
        end
        OFFSET_POWER: begin
          read_value[1:0] = {power_group_reset, power_clamp};
        end
        OFFSET_STATUS: begin
          read_value[0] = move_busy;
          read_value[7:4] = seq_index;
          read_value[8] = overflow;
          read_value[12] = bist_sel;
        end
        OFFSET_MOVE_IGNORED: begin
          read_value[15:0] = move_ignored;
        end
        OFFSET_LINK_STATUS: begin
          read_value[0] = overflow;
        end
        OFFSET_SEQ_LENGTH: begin
          read_value[4:0] = seq_length;
        end
        OFFSET_SEQ_INDEX: begin
          read_value[3:0] = seq_index;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      access_rdata <= access_write ? 32'd0 : read_value;
      access_error <= ~named | (access_write & (access_offset == OFFSET_SEQ_LENGTH) & ~length_valid);
    end
  end

endmodule
