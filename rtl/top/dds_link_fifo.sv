module dds_link_fifo (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic        push_last,
  input  logic [63:0] push_data,
  output logic        room_next,

  output logic [63:0] link_data,
  output logic        link_valid,
  output logic        link_last,
  input  logic        link_ready
);

  // eight beats in all, the presented one and up to seven behind it. an
  // entry is presented in the second cycle after its push. one-hot
  // pointers keep the entry select to a single and-or level.

  logic [64:0] entries [7];
  logic [6:0]  write_select;
  logic [6:0]  read_select;
  logic [2:0]  stored;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [64:0] head;
  logic        load;
  logic        transfer;

  assign transfer = link_valid & link_ready;
  assign load = (stored != 3'd0) & (~link_valid | link_ready);
  assign count_next = count + {3'd0, push} - {3'd0, transfer};
  assign room_next = (count_next <= 4'd6);

  // store
  for (genvar i = 0; i < 7; i++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (push && write_select[i]) begin
        entries[i] <= {push_last, push_data};
      end
    end
  end

  always_comb begin
    head = 65'd0;
    for (int i = 0; i < 7; i++) begin
      head = head | (entries[i] & {65{read_select[i]}});
    end
  end

  // pointers and occupancy
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= 7'd1;
      read_select <= 7'd1;
      stored <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[5:0], write_select[6]};
      end
      if (load) begin
        read_select <= {read_select[5:0], read_select[6]};
      end
      stored <= stored + {2'd0, push} - {2'd0, load};
      count <= count_next;
    end
  end

  // presented beat, held until it transfers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_last <= 1'b0;
      link_data <= 64'd0;
    end else if (load) begin
      link_valid <= 1'b1;
      link_last <= head[64];
      link_data <= head[63:0];
    end else if (transfer) begin
      link_valid <= 1'b0;
    end
  end

endmodule
