// ============================================================================
// zcull_reset_pipe.sv
// Pin register and pipelined reset copies
// ============================================================================

module zcull_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_pin_n,
  output logic       rst_north_n,
  output logic       rst_south_n,
  output logic [7:0] rst_fine_n,
  output logic [7:0] rst_tile_n
);

  logic rst_stage_n;

  // Each copy is its own flop, placed near the logic it resets. Synthesis
  // must keep them apart, because merging them would rebuild one long net:
  // without the keep attribute every copy was merged into rst_north_n, one
  // flop drove the reset of all eight tiles, and flat timing missed by
  // 111 ps into tile 0 (run 12).
  always_ff @(posedge clk) begin
    rst_pin_n   <= rst_n;
    rst_stage_n <= rst_pin_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_north_n <= rst_stage_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_south_n <= rst_stage_n;
  end

  // One copy for each fine controller, placed beside it. The reset enters
  // each controller's clock gate enables, whose clock comes before the
  // registers', and from the single south copy it missed setup by 7.7 ps
  // into u_fine_7's root gate, about 400 um away (top-signoff-5, run 13).
  for (genvar fine = 0; fine < 8; fine++) begin : g_fine
    (* keep *)
    always_ff @(posedge clk) begin
      rst_fine_n[fine] <= rst_stage_n;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    (* keep *)
    always_ff @(posedge clk) begin
      rst_tile_n[tile] <= rst_stage_n;
    end
  end

endmodule
