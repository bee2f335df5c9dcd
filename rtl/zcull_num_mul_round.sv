// ============================================================================
// zcull_num_mul_round.sv
// Product normalise and directed round
// ============================================================================

// The product is sum + carry modulo 2^32, with its significand at bits 31:16
// or 30:15. The one product of exactly 2^32 comes in as power.
module zcull_num_mul_round (
  input  logic [31:0] sum,
  input  logic [31:0] carry,
  input  logic        power,
  input  logic [9:0]  exponent_sum,
  input  logic        zero,
  input  logic        round_up,
  output logic [22:0] magnitude,
  output logic        range
);

  logic [31:0] product;
  logic        top;
  logic [15:0] truncated;
  logic        inexact;
  logic [16:0] rounded;
  logic [9:0]  scale;
  logic [9:0]  scale_rounded;
  logic        underflow;
  logic        overflow;

  // ---------------------------------------------------------------- normalise
  assign product   = sum + carry;
  assign top       = product[31];
  assign truncated = power ? 16'h8000 : (top ? product[31:16] : product[30:15]);
  assign inexact   = ~power & (top ? |product[15:0] : |product[14:0]);
  assign scale     = exponent_sum + (power ? 10'd2 : {9'd0, top});

  // ---------------------------------------------------------------- round
  assign rounded       = {1'b0, truncated} + {16'd0, round_up & inexact};
  assign scale_rounded = scale + {9'd0, rounded[16]};
  assign underflow     = $signed(scale) < 10'sd1;
  assign overflow      = $signed(scale_rounded) > 10'sd254;

  // ---------------------------------------------------------------- special results
  // Below 2^-126 the result is 0 or 2^-126 by direction. Overflow keeps the
  // largest magnitude and raises the range flag.
  always_comb begin
    magnitude = {scale_rounded[7:0], rounded[14:0]};
    range     = 1'b0;
    if (zero) begin
      magnitude = '0;
    end
    else if (underflow) begin
      magnitude = round_up ? {8'd1, 15'd0} : 23'd0;
    end
    else if (overflow) begin
      magnitude = {8'd254, 15'h7fff};
      range     = 1'b1;
    end
  end

endmodule
