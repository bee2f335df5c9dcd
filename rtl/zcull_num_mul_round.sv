// ============================================================================
// zcull_num_mul_round.sv
// Product normalise and directed round
// ============================================================================

// The product is sum + carry modulo 2^32, with its significand at bits 31:16
// or 30:15. The one product of exactly 2^32 comes in as power. Both windows
// are rounded before the top bit picks one, and the three exponents a result
// can take are formed from exponent_sum alone, so only selects follow the
// carry-propagate add.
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

  assign product = sum + carry;
  assign top     = product[31];

  // ---------------------------------------------------------------- exponent candidates
  logic [2:0][9:0] scale;
  logic [2:0]      scale_tiny;
  logic [2:0]      scale_over;

  for (genvar step = 0; step < 3; step++) begin : g_scale
    assign scale[step]      = exponent_sum + 10'(step);
    assign scale_tiny[step] = $signed(scale[step]) < 10'sd1;
    assign scale_over[step] = $signed(scale[step]) > 10'sd254;
  end

  // ---------------------------------------------------------------- round both windows
  logic        high_increment;
  logic        low_increment;
  logic [14:0] high_fraction;
  logic [14:0] low_fraction;
  logic        high_carry;
  logic        low_carry;

  assign high_increment = round_up & (|product[15:0]);
  assign low_increment  = round_up & (|product[14:0]);
  assign high_fraction  = product[30:16] + {14'd0, high_increment};
  assign low_fraction   = product[29:15] + {14'd0, low_increment};
  assign high_carry     = high_increment & (&product[31:16]);
  assign low_carry      = low_increment & (&product[30:15]);

  // ---------------------------------------------------------------- select
  // The exponent step is the top bit plus the rounding carry, or two for the
  // power product. A rounding carry leaves a zero fraction.
  logic        round_carry;
  logic [14:0] fraction;
  logic [1:0]  step;
  logic [9:0]  scale_rounded;
  logic        underflow;
  logic        overflow;

  assign round_carry = top ? high_carry : low_carry;
  assign fraction    = power ? 15'd0 : (top ? high_fraction : low_fraction);

  always_comb begin
    if (power) begin
      step = 2'd2;
    end
    else begin
      step = {1'b0, top} + {1'b0, round_carry};
    end
  end

  assign scale_rounded = scale[step];
  assign overflow      = scale_over[step];
  assign underflow     = power ? scale_tiny[2] : (top ? scale_tiny[1] : scale_tiny[0]);

  // ---------------------------------------------------------------- special results
  // Below 2^-126 the result is 0 or 2^-126 by direction. Overflow keeps the
  // largest magnitude and raises the range flag.
  always_comb begin
    magnitude = {scale_rounded[7:0], fraction};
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
