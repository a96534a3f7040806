module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:255];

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

  // one port, rd_out holds through a write
  always @(posedge clk)
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (addr_in == 8'd6 && memory[6][0] && !wd_in[0]) begin
        if (clear_coupling)
          memory[5][0] <= 1'b0;
        if (set_coupling)
          memory[7][0] <= 1'b1;
      end
    end else if (ce_in)
      rd_out <= memory[addr_in] | {63'd0, stuck_bit && addr_in == 8'd5};
endmodule
