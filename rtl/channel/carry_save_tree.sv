// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = count - count / 3;
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  // Compress every group of three rows to two
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    logic [ROWS-1:0][WIDTH-1:0] source;
    logic [ROWS-1:0][WIDTH-1:0] result;

    if (l == 0) begin : g_first
      assign source = rows;
    end else begin : g_next
      assign source = g_level[l-1].result;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = source[3*g];
      assign b = source[3*g+1];
      assign c = source[3*g+2];
      assign result[2*g]   = a ^ b ^ c;
      assign result[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign result[r-GROUPS] = source[r];
    end

    for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_unused
      assign result[r] = '0;
    end
  end

  if (LEVELS == 0) begin : g_direct
    assign sum   = rows[0];
    assign carry = ROWS > 1 ? rows[ROWS-1] : '0;
  end else begin : g_reduced
    assign sum   = g_level[LEVELS-1].result[0];
    assign carry = g_level[LEVELS-1].result[1];
  end

endmodule
