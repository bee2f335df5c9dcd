// ============================================================================
// zcull_num_csa_tree.sv
// Carry-save reduction of partial product rows
// ============================================================================

module zcull_num_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // ---------------------------------------------------------------- level sizes
  function automatic int next_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_total();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = next_count(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total();

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows[row];
  end

  // ---------------------------------------------------------------- 3:2 levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = count_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first    = level_rows[level][3 * group];
      assign second   = level_rows[level][3 * group + 1];
      assign third    = level_rows[level][3 * group + 2];
      assign majority = (first & second) | (first & third) | (second & third);

      assign level_rows[level + 1][2 * group]     = first ^ second ^ third;
      assign level_rows[level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign level_rows[level + 1][2 * GROUPS + rest] = level_rows[level][3 * GROUPS + rest];
    end
  end

  // ---------------------------------------------------------------- result
  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end
  else begin : g_pair
    assign sum   = level_rows[LEVELS][0];
    assign carry = level_rows[LEVELS][1];
  end

endmodule
