module dds_slice_bist #(
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 bist_sel,
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_fail,

  output logic                 regfile_read_en,
  output logic                 regfile_write_en,
  output logic [5:0]           regfile_address,
  output logic                 regfile_data,
  output logic                 ram_enable,
  output logic                 ram_write,
  output logic [7:0]           ram_address,
  output logic                 ram_data,

  input  logic [LANES*128-1:0] state_read_data,
  input  logic [LANES*64-1:0]  table_read_data
);

  // state and table SRAMs are marched at once, 10 x 256 cycles in all
  logic start;
  logic stop;
  logic regfile_busy;
  logic ram_busy;
  logic ram_read;

  assign start = bist_start && bist_sel;
  assign stop = !bist_sel;

  dds_bist_march #(
    .ADDRESS_WIDTH(6)
  ) regfile_march (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .start(start),
    .stop(stop),
    .busy(regfile_busy),
    .op_read(regfile_read_en),
    .op_write(regfile_write_en),
    .op_address(regfile_address),
    .op_data(regfile_data)
  );

  dds_bist_march #(
    .ADDRESS_WIDTH(8)
  ) ram_march (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .start(start),
    .stop(stop),
    .busy(ram_busy),
    .op_read(ram_read),
    .op_write(ram_write),
    .op_address(ram_address),
    .op_data(ram_data)
  );

  assign ram_enable = ram_read || ram_write;

  // compare two cycles after the read
  logic [1:0] regfile_check;
  logic [1:0] regfile_expect;
  logic [1:0] ram_check;
  logic [1:0] ram_expect;
  logic       mismatch;

  always_ff @(posedge core_clk)
    if (!core_rst_n || start) begin
      regfile_check <= '0;
      ram_check <= '0;
    end else begin
      regfile_check <= {regfile_check[0], regfile_read_en};
      ram_check <= {ram_check[0], ram_read};
    end

  always_ff @(posedge core_clk) begin
    regfile_expect <= {regfile_expect[0], regfile_data};
    ram_expect <= {ram_expect[0], ram_data};
  end

  assign mismatch = (regfile_check[1] && state_read_data != {LANES*128{regfile_expect[1]}}) ||
                    (ram_check[1] && table_read_data != {LANES*64{ram_expect[1]}});

  // status
  logic running;
  logic draining;

  assign draining = regfile_busy || ram_busy || regfile_read_en || regfile_write_en || ram_enable ||
                    regfile_check != '0 || ram_check != '0;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      running <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (stop) begin
      running <= 1'b0;
    end else if (running) begin
      if (mismatch)
        bist_fail <= 1'b1;
      if (!draining) begin
        running <= 1'b0;
        bist_done <= 1'b1;
      end
    end

endmodule
