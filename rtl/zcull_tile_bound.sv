// ============================================================================
// zcull_tile_bound.sv
// Footprint over three vertices and fine request
// ============================================================================

// Bins are 7-bit signed, from -1 to 32. The vertex tag holds first, last,
// the triangle's non-finite flag and the view's cull enable.
module zcull_tile_bound #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lane_valid,
  input  logic [3:0]  lane_tag,
  input  logic [6:0]  lane_bin_x_low,
  input  logic [6:0]  lane_bin_x_high,
  input  logic [6:0]  lane_bin_y_low,
  input  logic [6:0]  lane_bin_y_high,
  input  logic [15:0] lane_depth,
  input  logic        lane_whole,

  input  logic [6:0]  second_bin_x_low,
  input  logic [6:0]  second_bin_x_high,
  input  logic [6:0]  second_bin_y_low,
  input  logic [6:0]  second_bin_y_high,
  input  logic [15:0] second_depth,
  input  logic        second_whole,

  input  logic        params_nonfinite,

  output logic        fine_req_valid,
  output logic [7:0]  fine_req_addr,

  output logic        bound_valid,
  output logic [19:0] bound_rect,
  output logic [15:0] bound_nearest,
  output logic        bound_whole,
  output logic        bound_empty,
  output logic        bound_cull_enable,
  output logic        bound_fine,
  output logic        busy
);

  localparam logic [6:0] BIN_HIGH = 7'd32;
  localparam logic [6:0] BIN_LOW  = 7'h7f;

  logic tag_first;
  logic tag_last;
  logic tag_nonfinite;
  logic tag_cull_enable;

  assign tag_first       = lane_tag[0];
  assign tag_last        = lane_tag[1];
  assign tag_nonfinite   = lane_tag[2];
  assign tag_cull_enable = lane_tag[3];

  // ---------------------------------------------------------------- running bound
  logic [6:0]  total_x_low;
  logic [6:0]  total_x_high;
  logic [6:0]  total_y_low;
  logic [6:0]  total_y_high;
  logic [15:0] total_depth;
  logic        total_whole;

  logic [6:0]  base_x_low;
  logic [6:0]  base_x_high;
  logic [6:0]  base_y_low;
  logic [6:0]  base_y_high;
  logic [15:0] base_depth;
  logic        base_whole;

  // The first vertex meets the second lane at two lanes and an empty bound
  // at one.
  always_comb begin
    if (!tag_first) begin
      base_x_low  = total_x_low;
      base_x_high = total_x_high;
      base_y_low  = total_y_low;
      base_y_high = total_y_high;
      base_depth  = total_depth;
      base_whole  = total_whole;
    end
    else if (LANES == 2) begin
      base_x_low  = second_bin_x_low;
      base_x_high = second_bin_x_high;
      base_y_low  = second_bin_y_low;
      base_y_high = second_bin_y_high;
      base_depth  = second_depth;
      base_whole  = second_whole;
    end
    else begin
      base_x_low  = BIN_HIGH;
      base_x_high = BIN_LOW;
      base_y_low  = BIN_HIGH;
      base_y_high = BIN_LOW;
      base_depth  = 16'hffff;
      base_whole  = 1'b0;
    end
  end

  logic [6:0]  merged_x_low;
  logic [6:0]  merged_x_high;
  logic [6:0]  merged_y_low;
  logic [6:0]  merged_y_high;
  logic [15:0] merged_depth;
  logic        merged_whole;

  assign merged_x_low  = ($signed(lane_bin_x_low) < $signed(base_x_low)) ? lane_bin_x_low : base_x_low;
  assign merged_x_high = ($signed(lane_bin_x_high) > $signed(base_x_high)) ? lane_bin_x_high : base_x_high;
  assign merged_y_low  = ($signed(lane_bin_y_low) < $signed(base_y_low)) ? lane_bin_y_low : base_y_low;
  assign merged_y_high = ($signed(lane_bin_y_high) > $signed(base_y_high)) ? lane_bin_y_high : base_y_high;
  assign merged_depth  = (lane_depth < base_depth) ? lane_depth : base_depth;
  assign merged_whole  = lane_whole | base_whole;

  logic total_clk;

  zcull_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (lane_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_x_low  <= merged_x_low;
    total_x_high <= merged_x_high;
    total_y_low  <= merged_y_low;
    total_y_high <= merged_y_high;
    total_depth  <= merged_depth;
  end

  always_ff @(posedge total_clk) begin
    if (reset) begin
      total_whole <= 1'b0;
    end
    else begin
      total_whole <= merged_whole;
    end
  end

  // ---------------------------------------------------------------- rectangle
  // Emptiness is judged before the clamp. A whole quadrant takes every bin.
  logic       whole;
  logic       empty;
  logic [4:0] clamp_x_low;
  logic [4:0] clamp_x_high;
  logic [4:0] clamp_y_low;
  logic [4:0] clamp_y_high;
  logic       one_word;
  logic       fine;
  logic [19:0] rect;

  assign whole = merged_whole | tag_nonfinite | params_nonfinite;
  assign empty = ~whole & ((merged_x_low == BIN_HIGH) | (merged_x_high == BIN_LOW)
                         | (merged_y_low == BIN_HIGH) | (merged_y_high == BIN_LOW));

  assign clamp_x_low  = merged_x_low[6] ? 5'd0 : merged_x_low[4:0];
  assign clamp_x_high = merged_x_high[5] ? 5'd31 : merged_x_high[4:0];
  assign clamp_y_low  = merged_y_low[6] ? 5'd0 : merged_y_low[4:0];
  assign clamp_y_high = merged_y_high[5] ? 5'd31 : merged_y_high[4:0];

  assign one_word = (clamp_x_low[4:1] == clamp_x_high[4:1]) & (clamp_y_low[4:1] == clamp_y_high[4:1]);
  assign fine     = tag_cull_enable & ~whole & ~empty & one_word;

  always_comb begin
    if (whole) begin
      rect = {5'd31, 5'd0, 5'd31, 5'd0};
    end
    else if (empty) begin
      rect = '0;
    end
    else begin
      rect = {clamp_y_high, clamp_y_low, clamp_x_high, clamp_x_low};
    end
  end

  // ---------------------------------------------------------------- registers
  logic finish;
  logic bound_clk;

  assign finish = lane_valid & tag_last;

  zcull_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (finish | reset),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_req_valid <= 1'b0;
      bound_valid    <= 1'b0;
    end
    else begin
      fine_req_valid <= finish & fine;
      bound_valid    <= finish;
    end
  end

  always_ff @(posedge bound_clk) begin
    if (reset) begin
      fine_req_addr     <= '0;
      bound_whole       <= 1'b0;
      bound_empty       <= 1'b0;
      bound_cull_enable <= 1'b0;
      bound_fine        <= 1'b0;
    end
    else begin
      fine_req_addr     <= {clamp_y_low[4:1], clamp_x_low[4:1]};
      bound_whole       <= whole;
      bound_empty       <= empty;
      bound_cull_enable <= tag_cull_enable;
      bound_fine        <= fine;
    end
  end

  always_ff @(posedge bound_clk) begin
    bound_rect    <= rect;
    bound_nearest <= merged_depth;
  end

  assign busy = fine_req_valid | bound_valid;

endmodule
