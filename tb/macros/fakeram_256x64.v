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
  // with +sram_fault=TEXT an instance whose path contains TEXT reads bit 0
  // of word 5 as 1, so that a testbench can see the BIST engine fail
  reg stuck_bit;
  string fault_text;
  string instance_path;
  integer position;

  initial begin
    stuck_bit = 1'b0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_text) && fault_text.len() > 0)
      for (position = 0; position + fault_text.len() <= instance_path.len(); position = position + 1)
        if (instance_path.substr(position, position + fault_text.len() - 1) == fault_text)
          stuck_bit = 1'b1;
  end

  // one port, rd_out holds through a write
  always @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= memory[addr_in] | {63'd0, stuck_bit && addr_in == 8'd5};
endmodule
