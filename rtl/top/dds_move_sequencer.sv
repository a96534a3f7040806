module dds_move_sequencer (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       move_trigger,
  input  logic [6:0] frame_cycle,
  input  logic [7:0] step_mask,

  output logic       busy,
  output logic       trigger_accepted,
  output logic       trigger_ignored,
  output logic [7:0] move_cmd
);

  // bit 0 of the state is the busy flag, so move_busy leaves a flop
  typedef enum logic [2:0] {
    IDLE      = 3'b000,
    PENDING   = 3'b001,
    COMMANDED = 3'b011,
    MOVING    = 3'b111,
    DRAINING  = 3'b101
  } state_t;

  state_t     state;
  logic       accept;
  logic       late;
  logic       deferred;
  logic [7:0] mask;
  logic       fire;

  // trigger, registered at the pin
  assign busy = state[0];
  assign accept = move_trigger & ~busy;

  // a trigger sampled in top frame cycle 73 to 93 misses this frame's
  // command slot. from 94 on the next slot already lies after the boundary.
  assign late = (frame_cycle >= 7'd73) & (frame_cycle <= 7'd93);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trigger_accepted <= 1'b0;
      trigger_ignored <= 1'b0;
    end else begin
      trigger_accepted <= accept;
      trigger_ignored <= move_trigger & busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mask <= 8'd0;
    end else if (trigger_accepted) begin
      mask <= step_mask;
    end
  end

  // command in top frame cycle 82, reaching the slices at slice frame cycle 80
  assign fire = (state == PENDING) & ~deferred & (frame_cycle == 7'd81);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      move_cmd <= 8'd0;
    end else begin
      move_cmd <= fire ? mask : 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_cycle == 7'd95) begin
      deferred <= 1'b0;
    end else if (accept) begin
      deferred <= late;
    end
  end

  // busy until top frame cycle 16 of the frame after the move frame
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (fire) begin
            state <= COMMANDED;
          end
        end
        COMMANDED: begin
          if (frame_cycle == 7'd95) begin
            state <= MOVING;
          end
        end
        MOVING: begin
          if (frame_cycle == 7'd95) begin
            state <= DRAINING;
          end
        end
        default: begin
          if (frame_cycle == 7'd15) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
