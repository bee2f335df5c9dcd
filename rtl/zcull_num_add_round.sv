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
  logic [16:0] rounded;
  logic [9:0]  scale_rounded;
  logic        overflow;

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

  assign zero      = ~|magnitude;
  assign truncated = normal[19:4];
  assign inexact   = (|normal[3:0]) | sticky;
  assign scale     = {2'b00, exponent} + 10'd1 - {5'd0, shift};

  // ---------------------------------------------------------------- round
  // The magnitude moves away from zero when rounding up a positive sum or
  // down a negative one.
  assign away          = round_up ^ sign;
  assign increment     = away & inexact;
  assign rounded       = {1'b0, truncated} + {16'd0, increment};
  assign scale_rounded = scale + {9'd0, rounded[16]};
  assign tiny          = $signed(scale) < 10'sd1;
  assign overflow      = $signed(scale_rounded) > 10'sd254;

  // ---------------------------------------------------------------- special results
  always_comb begin
    result = {sign, scale_rounded[7:0], rounded[14:0]};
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
