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

  output logic        res_wake,
  output logic        res_valid,
  output logic        res_keep,
  output logic [19:0] res_rect,
  output logic        busy
);

  localparam int WAIT = 4;

  // ---------------------------------------------------------------- wait for the fine word
  logic [WAIT:1] wait_valid;
  logic [19:0]   wait_rect        [1:WAIT];
  logic [15:0]   wait_nearest     [1:WAIT];
  logic [WAIT:1] wait_whole;
  logic [WAIT:1] wait_empty;
  logic [WAIT:1] wait_cull_enable;
  logic [WAIT:1] wait_fine;
  logic [WAIT:1] wait_coarse_cull;
  logic [WAIT:1] wait_clk;

  assign coarse_rect    = bound_rect;
  assign coarse_nearest = bound_nearest;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= '0;
    end
    else begin
      wait_valid <= {wait_valid[WAIT-1:1], bound_valid};
    end
  end

  for (genvar stage = 1; stage <= WAIT; stage++) begin : g_wait
    logic        previous_valid;
    logic [19:0] previous_rect;
    logic [15:0] previous_nearest;
    logic        previous_whole;
    logic        previous_empty;
    logic        previous_cull_enable;
    logic        previous_fine;
    logic        previous_coarse_cull;

    // The coarse level is read as the bound enters the wait.
    if (stage == 1) begin : g_head
      assign previous_valid       = bound_valid;
      assign previous_rect        = bound_rect;
      assign previous_nearest     = bound_nearest;
      assign previous_whole       = bound_whole;
      assign previous_empty       = bound_empty;
      assign previous_cull_enable = bound_cull_enable;
      assign previous_fine        = bound_fine;
      assign previous_coarse_cull = coarse_cull;
    end
    else begin : g_body
      assign previous_valid       = wait_valid[stage - 1];
      assign previous_rect        = wait_rect[stage - 1];
      assign previous_nearest     = wait_nearest[stage - 1];
      assign previous_whole       = wait_whole[stage - 1];
      assign previous_empty       = wait_empty[stage - 1];
      assign previous_cull_enable = wait_cull_enable[stage - 1];
      assign previous_fine        = wait_fine[stage - 1];
      assign previous_coarse_cull = wait_coarse_cull[stage - 1];
    end

    zcull_clock_gate u_gate (
      .clk         (clk),
      .enable      (previous_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (wait_clk[stage])
    );

    logic        stage_whole;
    logic        stage_empty;
    logic        stage_cull_enable;
    logic        stage_fine;
    logic        stage_coarse_cull;
    logic [19:0] stage_rect;
    logic [15:0] stage_nearest;

    always_ff @(posedge wait_clk[stage]) begin
      if (reset) begin
        stage_whole       <= 1'b0;
        stage_empty       <= 1'b0;
        stage_cull_enable <= 1'b0;
        stage_fine        <= 1'b0;
        stage_coarse_cull <= 1'b0;
      end
      else begin
        stage_whole       <= previous_whole;
        stage_empty       <= previous_empty;
        stage_cull_enable <= previous_cull_enable;
        stage_fine        <= previous_fine;
        stage_coarse_cull <= previous_coarse_cull;
      end
    end

    always_ff @(posedge wait_clk[stage]) begin
      stage_rect    <= previous_rect;
      stage_nearest <= previous_nearest;
    end

    assign wait_whole[stage]       = stage_whole;
    assign wait_empty[stage]       = stage_empty;
    assign wait_cull_enable[stage] = stage_cull_enable;
    assign wait_fine[stage]        = stage_fine;
    assign wait_coarse_cull[stage] = stage_coarse_cull;
    assign wait_rect[stage]        = stage_rect;
    assign wait_nearest[stage]     = stage_nearest;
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
    logic        stage_valid;
    logic        stage_keep;
    logic [19:0] stage_rect;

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
      .enable      (in_valid | stage_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (out_clk[stage])
    );

    always_ff @(posedge out_clk[stage]) begin
      if (reset) begin
        stage_valid <= 1'b0;
        stage_keep  <= 1'b0;
        stage_rect  <= '0;
      end
      else begin
        stage_valid <= in_valid;
        stage_keep  <= in_valid & in_keep;
        stage_rect  <= in_valid ? in_rect : 20'd0;
      end
    end

    assign out_valid[stage] = stage_valid;
    assign out_keep[stage]  = stage_keep;
    assign out_rect[stage]  = stage_rect;
  end

  // res_wake is the last stage's input, a register a clock ahead of
  // res_valid, so that the merger can open its clock gates from a register
  // of its own on the free clock.
  if (PAD == 0) begin : g_wake_first
    assign res_wake = wait_valid[WAIT];
  end
  else begin : g_wake_next
    assign res_wake = out_valid[PAD - 1];
  end

  assign res_valid = out_valid[PAD];
  assign res_keep  = out_keep[PAD];
  assign res_rect  = out_rect[PAD];

  assign busy = (|wait_valid) | (|out_valid);

endmodule
