// ============================================================================
// zcull_num_add_round.sv
// Sum normalise and directed round
// ============================================================================

// Besides the rounded code, the truncated significand, its increment and
// the exponent before the carry are given out for the reciprocal seed.
module zcull_num_add_round (
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic [19:0] magnitude,
  input  logic        sticky,
  input  logic        round_up,
  output logic [23:0] result,
  output logic        range,
  output logic [15:0] truncated,
  output logic        increment,
  output logic [9:0]  scale,
  output logic        tiny
);

  logic [19:0] stage_16;
  logic [19:0] stage_8;
  logic [19:0] stage_4;
  logic [19:0] stage_2;
  logic [19:0] normal;
  logic [4:0]  shift;
  logic        zero;
  logic        inexact;
  logic        away;
  logic [14:0] fraction;
  logic        round_carry;
  logic [9:0]  scale_next;
  logic [9:0]  scale_rounded;
  logic        overflow;
  logic [3:0]  below;

  // ---------------------------------------------------------------- normalise
  assign shift[4] = ~|magnitude[19:4];
  assign stage_16 = shift[4] ? {magnitude[3:0], 16'd0} : magnitude;
  assign shift[3] = ~|stage_16[19:12];
  assign stage_8  = shift[3] ? {stage_16[11:0], 8'd0} : stage_16;
  assign shift[2] = ~|stage_8[19:16];
  assign stage_4  = shift[2] ? {stage_8[15:0], 4'd0} : stage_8;
  assign shift[1] = ~|stage_4[19:18];
  assign stage_2  = shift[1] ? {stage_4[17:0], 2'd0} : stage_4;
  assign shift[0] = ~stage_2[19];
  assign normal   = shift[0] ? {stage_2[18:0], 1'b0} : stage_2;

  // The bits that leave the window are found from the shift, ahead of the
  // normalised value.
  assign zero      = ~|magnitude;
  assign truncated = normal[19:4];
  assign below     = (shift > 5'd3) ? 4'd0 : magnitude[3:0] & (4'hf >> shift[1:0]);
  assign inexact   = (|below) | sticky;
  assign scale     = {2'b00, exponent} + 10'd1 - {5'd0, shift};

  // ---------------------------------------------------------------- round
  // The magnitude moves away from zero when rounding up a positive sum or
  // down a negative one. The exponent after a rounding carry is formed
  // beside the increment and only selected by it.
  assign away          = round_up ^ sign;
  assign increment     = away & inexact;
  assign fraction      = truncated[14:0] + {14'd0, increment};
  assign round_carry   = increment & (&truncated);
  assign scale_next    = {2'b00, exponent} + 10'd2 - {5'd0, shift};
  assign scale_rounded = round_carry ? scale_next : scale;
  assign tiny          = $signed(scale) < 10'sd1;
  assign overflow      = ($signed(scale) > 10'sd254) | ((scale == 10'd254) & round_carry);

  // ---------------------------------------------------------------- special results
  always_comb begin
    result = {sign, scale_rounded[7:0], fraction};
    range  = 1'b0;
    if (zero) begin
      result = '0;
    end
    else if (tiny) begin
      result = away ? {sign, 8'd1, 15'd0} : 24'd0;
    end
    else if (overflow) begin
      result = {sign, 8'd254, 15'h7fff};
      range  = 1'b1;
    end
  end

endmodule
