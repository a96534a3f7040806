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

  // write port
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // read port
  // the nonblocking write lands after this read on the same edge, so a read
  // of the word being written returns the old value
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in] | {63'd0, stuck_bit && raddr_in == 6'd5};
endmodule
