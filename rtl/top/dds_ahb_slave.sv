module dds_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        bridge_up,
  output logic        request_push,
  output logic [51:0] request_data,
  input  logic        response_valid,
  input  logic [32:0] response_data,
  output logic        response_pop
);

  typedef enum logic [2:0] {
    IDLE         = 3'b000,
    DONE         = 3'b001,
    REQUEST      = 3'b010,
    WAIT         = 3'b011,
    ERROR_FIRST  = 3'b100,
    ERROR_SECOND = 3'b101
  } state_t;

  localparam logic [1:0] HTRANS_NONSEQ   = 2'b10;
  localparam logic [1:0] HTRANS_SEQ      = 2'b11;

  localparam logic [1:0] KIND_TOP        = 2'd0;
  localparam logic [1:0] KIND_SLICE      = 2'd1;
  localparam logic [1:0] KIND_SLICE_CAST = 2'd2;
  localparam logic [1:0] KIND_LANE_CAST  = 2'd3;

  state_t      state;
  state_t      state_next;
  logic        accepting;
  logic        transfer;
  logic        region_top;
  logic        region_slice;
  logic        region_broadcast;
  logic        region_lane_cast;
  logic        refused;
  logic [1:0]  kind;
  logic [1:0]  kind_q;
  logic        write_q;
  logic [2:0]  slice_q;
  logic [13:0] offset_q;
  logic [31:0] rdata_q;

  // address phase
  assign accepting = (state == IDLE) | (state == DONE) | (state == ERROR_SECOND);
  assign transfer = accepting & ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));

  assign region_top = (ahb_haddr[31:12] == 20'h0_0000);
  assign region_slice = (ahb_haddr[31:19] == 13'h0002);
  assign region_broadcast = (ahb_haddr[31:16] == 16'h0018);
  assign region_lane_cast = (ahb_haddr[31:16] == 16'h0019);

  assign refused = (ahb_hsize != 3'b010)
                 | (ahb_haddr[1:0] != 2'b00)
                 | ~(region_top | region_slice | ((region_broadcast | region_lane_cast) & ahb_hwrite));

  always_comb begin
    kind = KIND_TOP;
    if (region_slice) begin
      kind = KIND_SLICE;
    end else if (region_broadcast) begin
      kind = KIND_SLICE_CAST;
    end else if (region_lane_cast) begin
      kind = KIND_LANE_CAST;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (transfer) begin
      kind_q <= kind;
      write_q <= ahb_hwrite;
      slice_q <= ahb_haddr[18:16];
      offset_q <= ahb_haddr[15:2];
    end
  end

  // data phase
  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (bridge_up) begin
          state_next = WAIT;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
      WAIT: begin
        if (!bridge_up || (response_valid && response_data[32])) begin
          state_next = ERROR_FIRST;
        end else if (response_valid) begin
          state_next = DONE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (refused || !bridge_up) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = REQUEST;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign request_push = (state == REQUEST) & bridge_up;
  assign request_data = {write_q, kind_q, slice_q, offset_q, ahb_hwdata};
  assign response_pop = (state == WAIT) & bridge_up & response_valid;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      rdata_q <= 32'd0;
    end else if (response_pop) begin
      rdata_q <= response_data[31:0];
    end
  end

  // outputs
  assign ahb_hreadyout = accepting;
  assign ahb_hresp = state[2];
  assign ahb_hrdata = rdata_q;

endmodule
