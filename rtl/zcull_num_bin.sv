// ============================================================================
// zcull_num_bin.sv
// Pixel sum rounded straight to a bin
// ============================================================================

// Takes the aligned sum of a pixel bound and gives floor(p / 32) of the sum
// rounded onto R in the stated direction, saturated to -1 to 32, as a 7-bit
// signed value. The bin is read from the aligned sum, because every multiple
// of 32 up to 1,024 lies in R. Rounding up can then only add one bin, when
// one unit in the last place reaches the next multiple of 32.
module zcull_num_bin (
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic [19:0] magnitude,
  input  logic        sticky,
  input  logic        round_up,
  output logic [6:0]  bin,
  output logic        range
);

  logic        zero;
  logic        away;
  logic [4:0]  leading_zeros;
  logic [9:0]  scale;
  logic        tiny;
  logic        inexact;
  logic        increment;
  logic [2:0]  unit_position;
  logic [15:0] truncated;
  logic        overflow;

  // ---------------------------------------------------------------- leading one
  // An inexact sum always has its leading one in bit 17, 18 or 19, so the
  // last place is bit 2, 3 or 4.
  always_comb begin
    leading_zeros = 5'd20;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(19 - bit_index);
      end
    end
  end

  assign zero  = ~|magnitude;
  assign away  = round_up ^ sign;
  assign scale = {2'b00, exponent} + 10'd1 - {5'd0, leading_zeros};
  assign tiny  = $signed(scale) < 10'sd1;

  always_comb begin
    if (magnitude[19]) begin
      unit_position = 3'd4;
      inexact       = sticky | (|magnitude[3:0]);
      truncated     = magnitude[19:4];
    end
    else if (magnitude[18]) begin
      unit_position = 3'd3;
      inexact       = sticky | (|magnitude[2:0]);
      truncated     = magnitude[18:3];
    end
    else begin
      unit_position = 3'd2;
      inexact       = sticky | (|magnitude[1:0]);
      truncated     = magnitude[17:2];
    end
  end

  assign increment = away & inexact;

  // ---------------------------------------------------------------- bin of the sum
  // Bit j of the window weighs 32 x 2^j for exponents 131 to 155.
  logic [7:0]  window_shift;
  logic [24:0] window;
  logic        window_saturated;
  logic [5:0]  floor_bin;

  assign window_shift     = 8'd155 - exponent;
  assign window           = {magnitude, 5'b00000} >> window_shift[4:0];
  assign window_saturated = |window[24:5];

  always_comb begin
    if (exponent > 8'd155) begin
      floor_bin = zero ? 6'd0 : 6'd32;
    end
    else if (exponent < 8'd131) begin
      floor_bin = 6'd0;
    end
    else if (window_saturated) begin
      floor_bin = 6'd32;
    end
    else begin
      floor_bin = {1'b0, window[4:0]};
    end
  end

  // ---------------------------------------------------------------- carry into the next bin
  // The carry needs every bit from weight 16 down to the last place set.
  logic [7:0]  high_position;
  logic [19:0] needed;
  logic        all_ones;
  logic        bin_carry;
  logic [5:0]  up_bin;

  assign high_position = 8'd149 - exponent;

  always_comb begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      needed[bit_index] = (bit_index >= int'(unit_position)) & (8'(bit_index) <= high_position);
    end
  end

  assign all_ones  = (exponent < 8'd130) ? 1'b0 : &(magnitude | ~needed);
  assign bin_carry = increment & all_ones;
  assign up_bin    = (floor_bin == 6'd32) ? 6'd32 : floor_bin + {5'd0, bin_carry};

  // ---------------------------------------------------------------- range
  assign overflow = ($signed(scale) > 10'sd254) | ((scale == 10'd254) & (&truncated) & increment);

  // ---------------------------------------------------------------- select
  always_comb begin
    range = overflow & ~zero;
    if (zero) begin
      bin = 7'd0;
    end
    else if (sign) begin
      bin = (tiny & ~away) ? 7'd0 : 7'h7f;
    end
    else if (round_up) begin
      bin = {1'b0, up_bin};
    end
    else begin
      bin = {1'b0, floor_bin};
    end
  end

endmodule
