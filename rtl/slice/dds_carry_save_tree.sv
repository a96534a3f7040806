module dds_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // 3:2 levels down to two rows
  function automatic int rows_after(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int count, int level);
    for (int step = 0; step < level; step++)
      count = rows_after(count);
    return count;
  endfunction

  function automatic int levels(int count);
    int level = 0;
    while (count > 2) begin
      count = rows_after(count);
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels(ROWS);

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_at(ROWS, level);
    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : inputs
      assign level_rows = rows;
    end else begin : compress
      localparam int PREVIOUS = rows_at(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adders
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = tree[level-1].level_rows[3*group];
        assign b = tree[level-1].level_rows[3*group+1];
        assign c = tree[level-1].level_rows[3*group+2];
        assign level_rows[2*group] = a ^ b ^ c;
        assign level_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : passed
        assign level_rows[2*GROUPS+rest] = tree[level-1].level_rows[3*GROUPS+rest];
      end
    end
  end

  assign sum = tree[LEVELS].level_rows[0];
  assign carry = tree[LEVELS].level_rows[1];

endmodule
