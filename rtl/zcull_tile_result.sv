// ============================================================================
// zcull_tile_result.sv
// Coarse and fine decision, result port
// ============================================================================

// The bound waits four clocks for the fine word, which is registered at the
// tile edge in the third clock after the request leaves. The coarse level
// is read in the first of them. PAD further clocks make up TILE_LATENCY.
module zcull_tile_result #(
  parameter int PAD = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        bound_valid,
  input  logic [19:0] bound_rect,
  input  logic [15:0] bound_nearest,
  input  logic        bound_whole,
  input  logic        bound_empty,
  input  logic        bound_cull_enable,
  input  logic        bound_fine,

  output logic [19:0] coarse_rect,
  output logic [15:0] coarse_nearest,
  input  logic        coarse_cull,

  output logic        fine_due,
  input  logic [63:0] fine_word,

  output logic        res_valid,
  output logic        res_keep,
  output logic [19:0] res_rect,
  output logic        busy
);

  localparam int WAIT = 4;

  // ---------------------------------------------------------------- wait for the fine word
  logic [WAIT:0]  wait_valid;
  logic [19:0]    wait_rect        [WAIT+1];
  logic [15:0]    wait_nearest     [WAIT+1];
  logic [WAIT:0]  wait_whole;
  logic [WAIT:0]  wait_empty;
  logic [WAIT:0]  wait_cull_enable;
  logic [WAIT:0]  wait_fine;
  logic [WAIT:0]  wait_coarse_cull;
  logic [WAIT:1]  wait_clk;

  assign wait_valid[0]       = bound_valid;
  assign wait_rect[0]        = bound_rect;
  assign wait_nearest[0]     = bound_nearest;
  assign wait_whole[0]       = bound_whole;
  assign wait_empty[0]       = bound_empty;
  assign wait_cull_enable[0] = bound_cull_enable;
  assign wait_fine[0]        = bound_fine;
  assign wait_coarse_cull[0] = coarse_cull;

  assign coarse_rect    = bound_rect;
  assign coarse_nearest = bound_nearest;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid[WAIT:1] <= '0;
    end
    else begin
      wait_valid[WAIT:1] <= wait_valid[WAIT-1:0];
    end
  end

  for (genvar stage = 1; stage <= WAIT; stage++) begin : g_wait
    zcull_clock_gate u_gate (
      .clk         (clk),
      .enable      (wait_valid[stage - 1] | reset),
      .test_enable (scan_en),
      .gated_clk   (wait_clk[stage])
    );

    always_ff @(posedge wait_clk[stage]) begin
      if (reset) begin
        wait_whole[stage]       <= 1'b0;
        wait_empty[stage]       <= 1'b0;
        wait_cull_enable[stage] <= 1'b0;
        wait_fine[stage]        <= 1'b0;
        wait_coarse_cull[stage] <= 1'b0;
      end
      else begin
        wait_whole[stage]       <= wait_whole[stage - 1];
        wait_empty[stage]       <= wait_empty[stage - 1];
        wait_cull_enable[stage] <= wait_cull_enable[stage - 1];
        wait_fine[stage]        <= wait_fine[stage - 1];
        wait_coarse_cull[stage] <= wait_coarse_cull[stage - 1];
      end
    end

    always_ff @(posedge wait_clk[stage]) begin
      wait_rect[stage]    <= wait_rect[stage - 1];
      wait_nearest[stage] <= wait_nearest[stage - 1];
    end
  end

  assign fine_due = wait_valid[WAIT - 1] & wait_fine[WAIT - 1];

  // ---------------------------------------------------------------- fine test
  // Entry {y[0], x[0]} of the word sits at bits 16 e + 15 to 16 e.
  logic [19:0] rect;
  logic [15:0] nearest;
  logic [3:0]  beyond;
  logic        fine_cull;
  logic        culled;
  logic        keep;

  assign rect    = wait_rect[WAIT];
  assign nearest = wait_nearest[WAIT];

  for (genvar entry = 0; entry < 4; entry++) begin : g_fine
    logic covered;

    assign covered       = (1'(entry % 2) >= rect[0]) & (1'(entry % 2) <= rect[5])
                         & (1'(entry / 2) >= rect[10]) & (1'(entry / 2) <= rect[15]);
    assign beyond[entry] = ~covered | (nearest > fine_word[16 * entry +: 16]);
  end

  assign fine_cull = wait_fine[WAIT] & (&beyond);
  assign culled    = wait_cull_enable[WAIT] & ~wait_whole[WAIT] & (wait_coarse_cull[WAIT] | fine_cull);
  assign keep      = ~wait_empty[WAIT] & ~culled;

  // ---------------------------------------------------------------- result and padding
  logic [PAD:0] out_valid;
  logic [PAD:0] out_keep;
  logic [19:0]  out_rect [PAD+1];
  logic [PAD:0] out_clk;

  for (genvar stage = 0; stage <= PAD; stage++) begin : g_out
    logic        in_valid;
    logic        in_keep;
    logic [19:0] in_rect;

    if (stage == 0) begin : g_first
      assign in_valid = wait_valid[WAIT];
      assign in_keep  = keep;
      assign in_rect  = keep ? rect : 20'd0;
    end
    else begin : g_next
      assign in_valid = out_valid[stage - 1];
      assign in_keep  = out_keep[stage - 1];
      assign in_rect  = out_rect[stage - 1];
    end

    zcull_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid | out_valid[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (out_clk[stage])
    );

    always_ff @(posedge out_clk[stage]) begin
      if (reset) begin
        out_valid[stage] <= 1'b0;
        out_keep[stage]  <= 1'b0;
        out_rect[stage]  <= '0;
      end
      else begin
        out_valid[stage] <= in_valid;
        out_keep[stage]  <= in_valid & in_keep;
        out_rect[stage]  <= in_valid ? in_rect : 20'd0;
      end
    end
  end

  assign res_valid = out_valid[PAD];
  assign res_keep  = out_keep[PAD];
  assign res_rect  = out_rect[PAD];

  assign busy = (|wait_valid[WAIT:1]) | (|out_valid);

endmodule
