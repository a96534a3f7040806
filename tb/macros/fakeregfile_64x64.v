module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wmask_in,
  wen_in,
  wclk
);
  output reg [63:0] rdata_out;
  input [5:0] raddr_in;
  input ren_in;
  input rclk;
  input [63:0] wdata_in;
  input [5:0] waddr_in;
  input [63:0] wmask_in;
  input wen_in;
  input wclk;

  reg [63:0] memory [0:63];
  wire [63:0] write_word;

  // fault injection
  // each plusarg names instances by a comma-separated list of path texts.
  // +sram_fault= reads bit 0 of word 5 as 1. a write that clears bit 0 of
  // word 6 also clears that bit of word 5 with +sram_clear_coupling=, and
  // sets that bit of word 7 with +sram_set_coupling=. march c- sees the
  // first coupling only in its descending r1 element and the second only
  // in its final r0 element.
  reg stuck_bit;
  reg clear_coupling;
  reg set_coupling;

  function automatic reg path_listed(input string name, input string path);
    string list;
    integer first;
    integer last;
    integer position;
    reg found;
    found = 1'b0;
    if ($value$plusargs({name, "=%s"}, list)) begin
      first = 0;
      for (last = 0; last <= list.len(); last = last + 1)
        if (last == list.len() || list[last] == ",") begin
          if (last > first)
            for (position = 0; position + last - first <= path.len(); position = position + 1)
              if (path.substr(position, position + last - first - 1) == list.substr(first, last - 1))
                found = 1'b1;
          first = last + 1;
        end
    end
    return found;
  endfunction

  initial begin
    stuck_bit = path_listed("sram_fault", $sformatf("%m"));
    clear_coupling = path_listed("sram_clear_coupling", $sformatf("%m"));
    set_coupling = path_listed("sram_set_coupling", $sformatf("%m"));
  end

  // write port
  assign write_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge wclk)
    if (wen_in) begin
      memory[waddr_in] <= write_word;
      if (waddr_in == 6'd6 && memory[6][0] && !write_word[0]) begin
        if (clear_coupling)
          memory[5][0] <= 1'b0;
        if (set_coupling)
          memory[7][0] <= 1'b1;
      end
    end

  // read port
  // the nonblocking write lands after this read on the same edge, so a read
  // of the word being written returns the old value
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in] | {63'd0, stuck_bit && raddr_in == 6'd5};
endmodule
