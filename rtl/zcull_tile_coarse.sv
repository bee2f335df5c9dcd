// ============================================================================
// zcull_tile_coarse.sv
// Coarse far-depth level and coarse test
// ============================================================================

module zcull_tile_coarse (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_all,
  input  logic [3:0]  write_index,
  input  logic [15:0] write_value,

  input  logic [19:0] test_rect,
  input  logic [15:0] test_nearest,
  output logic        test_cull
);

  logic [15:0] entry [16];

  // ---------------------------------------------------------------- entries
  // Reset writes far depth through each entry's own gate.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = write_valid & (write_all | (write_index == 4'(index)));

    zcull_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] value;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value <= 16'hffff;
      end
      else begin
        value <= write_value;
      end
    end

    assign entry[index] = value;
  end

  // ---------------------------------------------------------------- test
  // Entry {cy, cx} covers bins 8 cx to 8 cx + 7 in x and 8 cy to 8 cy + 7 in y.
  logic [1:0]  column_low;
  logic [1:0]  column_high;
  logic [1:0]  row_low;
  logic [1:0]  row_high;
  logic [15:0] beyond;

  assign column_low  = test_rect[4:3];
  assign column_high = test_rect[9:8];
  assign row_low     = test_rect[14:13];
  assign row_high    = test_rect[19:18];

  for (genvar index = 0; index < 16; index++) begin : g_test
    logic covered;

    assign covered       = (2'(index % 4) >= column_low) & (2'(index % 4) <= column_high)
                         & (2'(index / 4) >= row_low) & (2'(index / 4) <= row_high);
    assign beyond[index] = ~covered | (test_nearest > entry[index]);
  end

  assign test_cull = &beyond;

endmodule
