// ============================================================================
// zcull_tile_lane.sv
// Vertex datapath, scaled w to bins and depth
// ============================================================================

module zcull_tile_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [3:0]  in_tag,
  input  logic [95:0] in_vertex,
  input  logic [1:0]  in_zero,

  input  logic [23:0] ramp_x,
  input  logic [23:0] ramp_y,
  input  logic [23:0] scale_x,
  input  logic [22:0] scale_x_up,
  input  logic [23:0] scale_y,
  input  logic [22:0] scale_y_up,
  input  logic [23:0] offset_x_low,
  input  logic [23:0] offset_x_high,
  input  logic [23:0] offset_y_low,
  input  logic [23:0] offset_y_high,

  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [6:0]  out_bin_x_low,
  output logic [6:0]  out_bin_x_high,
  output logic [6:0]  out_bin_y_low,
  output logic [6:0]  out_bin_y_high,
  output logic [15:0] out_depth,
  output logic        out_whole,
  output logic        busy
);

  localparam int STAGES = 15;

  // ---------------------------------------------------------------- valids, tags and range flags
  logic [STAGES:1] valid;
  logic [3:0]      tag   [1:STAGES];
  logic            range [1:STAGES];
  logic [STAGES:1] stage_clock;
  logic [4:0]      range_new [1:STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic       previous_valid;
    logic [3:0] previous_tag;
    logic       previous_range;

    if (stage == 1) begin : g_head
      assign previous_valid = in_valid;
      assign previous_tag   = in_tag;
      assign previous_range = 1'b0;
    end
    else begin : g_body
      assign previous_valid = valid[stage - 1];
      assign previous_tag   = tag[stage - 1];
      assign previous_range = range[stage - 1];
    end

    zcull_clock_gate u_gate (
      .clk         (clk),
      .enable      (previous_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );

    // A stage keeps its own range flags apart and merges them one stage
    // later, to keep the OR off the rounding paths.
    logic [3:0] stage_tag;
    logic       stage_range;
    logic [4:0] stage_flags;

    always_ff @(posedge stage_clock[stage]) begin
      if (reset) begin
        stage_tag   <= '0;
        stage_range <= 1'b0;
        stage_flags <= '0;
      end
      else begin
        stage_tag   <= previous_tag;
        stage_range <= previous_range;
        stage_flags <= range_new[stage];
      end
    end

    assign tag[stage]   = stage_tag;
    assign range[stage] = stage_range | (|stage_flags);
  end

  assign busy = |valid;

  // ============================================================================
  // Stage 1, ramp products
  // ============================================================================
  logic [23:0]      vertex_x;
  logic [23:0]      vertex_y;
  logic [23:0]      vertex_z;
  logic [23:0]      vertex_w;
  logic [1:0][23:0] component;
  logic [1:0][23:0] ramp;

  assign vertex_x = in_vertex[23:0];
  assign vertex_y = in_vertex[47:24];
  assign vertex_z = in_vertex[71:48];
  assign vertex_w = in_vertex[95:72];

  assign component = {vertex_y, vertex_x};
  assign ramp      = {ramp_y, ramp_x};

  logic [1:0][31:0] s1_ramp_low_sum;
  logic [1:0][31:0] s1_ramp_low_carry;
  logic [1:0][31:0] s1_ramp_high_sum;
  logic [1:0][31:0] s1_ramp_high_carry;
  logic [1:0][9:0]  s1_ramp_exponent;
  logic [1:0]       s1_ramp_zero;
  logic [1:0]       s1_ramp_power;
  logic [1:0]       s1_ramp_sign;
  logic [23:0]      s1_w;
  logic [23:0]      s1_x;
  logic [23:0]      s1_y;
  logic [23:0]      s1_z;

  for (genvar axis = 0; axis < 2; axis++) begin : g_ramp
    logic [31:0] low_sum;
    logic [31:0] low_carry;
    logic [31:0] high_sum;
    logic [31:0] high_carry;
    logic [9:0]  exponent;
    logic        zero;
    logic        power;

    zcull_num_mul_pair u_pair (
      .a            (ramp[axis][22:0]),
      .b            (component[axis][22:0]),
      .a_zero       (ramp[axis][22:15] == 8'd0),
      .b_zero       (in_zero[axis]),
      .low_sum      (low_sum),
      .low_carry    (low_carry),
      .high_sum     (high_sum),
      .high_carry   (high_carry),
      .exponent_sum (exponent),
      .zero         (zero),
      .power        (power)
    );

    always_ff @(posedge stage_clock[1]) begin
      s1_ramp_low_sum[axis]    <= low_sum;
      s1_ramp_low_carry[axis]  <= low_carry;
      s1_ramp_high_sum[axis]   <= high_sum;
      s1_ramp_high_carry[axis] <= high_carry;
      s1_ramp_exponent[axis]   <= exponent;
      s1_ramp_zero[axis]       <= zero;
      s1_ramp_power[axis]      <= power;
      s1_ramp_sign[axis]       <= ramp[axis][23] ^ component[axis][23];
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    s1_w <= vertex_w;
    s1_x <= vertex_x;
    s1_y <= vertex_y;
    s1_z <= vertex_z;
  end

  assign range_new[1] = '0;

  // ============================================================================
  // Stage 2, round ramp products to signed bounds, w bounds
  // ============================================================================
  logic [1:0][23:0] s2_ramp_low;
  logic [1:0][23:0] s2_ramp_high;
  logic [23:0]      s2_w_low;
  logic [23:0]      s2_w_high;
  logic [23:0]      s2_x;
  logic [23:0]      s2_y;
  logic [23:0]      s2_z;
  logic [3:0]       ramp_range;

  for (genvar axis = 0; axis < 2; axis++) begin : g_ramp_round
    logic [22:0] low_magnitude;
    logic [22:0] high_magnitude;

    zcull_num_mul_round u_low (
      .sum          (s1_ramp_low_sum[axis]),
      .carry        (s1_ramp_low_carry[axis]),
      .power        (1'b0),
      .exponent_sum (s1_ramp_exponent[axis]),
      .zero         (s1_ramp_zero[axis]),
      .round_up     (1'b0),
      .magnitude    (low_magnitude),
      .range        (ramp_range[2 * axis])
    );

    zcull_num_mul_round u_high (
      .sum          (s1_ramp_high_sum[axis]),
      .carry        (s1_ramp_high_carry[axis]),
      .power        (s1_ramp_power[axis]),
      .exponent_sum (s1_ramp_exponent[axis]),
      .zero         (1'b0),
      .round_up     (1'b1),
      .magnitude    (high_magnitude),
      .range        (ramp_range[2 * axis + 1])
    );

    always_ff @(posedge stage_clock[2]) begin
      s2_ramp_low[axis]  <= s1_ramp_sign[axis] ? {1'b1, high_magnitude} : {1'b0, low_magnitude};
      s2_ramp_high[axis] <= s1_ramp_sign[axis] ? {1'b1, low_magnitude} : {1'b0, high_magnitude};
    end
  end

  logic [22:0] w_up;

  zcull_num_up u_w_up (
    .magnitude (s1_w[22:0]),
    .next      (w_up)
  );

  always_ff @(posedge stage_clock[2]) begin
    s2_w_low  <= s1_w[23] ? {1'b1, w_up} : {1'b0, s1_w[22:0]};
    s2_w_high <= s1_w[23] ? {1'b1, s1_w[22:0]} : {1'b0, w_up};
    s2_x      <= s1_x;
    s2_y      <= s1_y;
    s2_z      <= s1_z;
  end

  assign range_new[2] = {1'b0, ramp_range};

  // ============================================================================
  // Stage 3, w plus A x, align
  // ============================================================================
  logic        s3_low_sign;
  logic [7:0]  s3_low_exponent;
  logic [19:0] s3_low_magnitude;
  logic        s3_low_sticky;
  logic        s3_high_sign;
  logic [7:0]  s3_high_exponent;
  logic [19:0] s3_high_magnitude;
  logic        s3_high_sticky;
  logic [23:0] s3_q_low;
  logic [23:0] s3_q_high;
  logic [23:0] s3_x;
  logic [23:0] s3_y;
  logic [23:0] s3_z;

  logic        first_low_sign;
  logic [7:0]  first_low_exponent;
  logic [19:0] first_low_magnitude;
  logic        first_low_sticky;
  logic        first_high_sign;
  logic [7:0]  first_high_exponent;
  logic [19:0] first_high_magnitude;
  logic        first_high_sticky;

  zcull_num_add_align u_first_low (
    .a         (s2_w_low),
    .b         (s2_ramp_low[0]),
    .sign      (first_low_sign),
    .exponent  (first_low_exponent),
    .magnitude (first_low_magnitude),
    .sticky    (first_low_sticky)
  );

  zcull_num_add_align u_first_high (
    .a         (s2_w_high),
    .b         (s2_ramp_high[0]),
    .sign      (first_high_sign),
    .exponent  (first_high_exponent),
    .magnitude (first_high_magnitude),
    .sticky    (first_high_sticky)
  );

  always_ff @(posedge stage_clock[3]) begin
    s3_low_sign       <= first_low_sign;
    s3_low_exponent   <= first_low_exponent;
    s3_low_magnitude  <= first_low_magnitude;
    s3_low_sticky     <= first_low_sticky;
    s3_high_sign      <= first_high_sign;
    s3_high_exponent  <= first_high_exponent;
    s3_high_magnitude <= first_high_magnitude;
    s3_high_sticky    <= first_high_sticky;
    s3_q_low          <= s2_ramp_low[1];
    s3_q_high         <= s2_ramp_high[1];
    s3_x              <= s2_x;
    s3_y              <= s2_y;
    s3_z              <= s2_z;
  end

  assign range_new[3] = '0;

  // ============================================================================
  // Stage 4, w plus A x, round
  // ============================================================================
  logic [23:0] s4_partial_low;
  logic [23:0] s4_partial_high;
  logic [23:0] s4_q_low;
  logic [23:0] s4_q_high;
  logic [23:0] s4_x;
  logic [23:0] s4_y;
  logic [23:0] s4_z;

  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic        partial_low_range;
  logic        partial_high_range;

  zcull_num_add_round u_partial_low (
    .sign      (s3_low_sign),
    .exponent  (s3_low_exponent),
    .magnitude (s3_low_magnitude),
    .sticky    (s3_low_sticky),
    .round_up  (1'b0),
    .result    (partial_low),
    .range     (partial_low_range),
    .truncated (),
    .increment (),
    .scale     (),
    .tiny      ()
  );

  zcull_num_add_round u_partial_high (
    .sign      (s3_high_sign),
    .exponent  (s3_high_exponent),
    .magnitude (s3_high_magnitude),
    .sticky    (s3_high_sticky),
    .round_up  (1'b1),
    .result    (partial_high),
    .range     (partial_high_range),
    .truncated (),
    .increment (),
    .scale     (),
    .tiny      ()
  );

  always_ff @(posedge stage_clock[4]) begin
    s4_partial_low  <= partial_low;
    s4_partial_high <= partial_high;
    s4_q_low        <= s3_q_low;
    s4_q_high       <= s3_q_high;
    s4_x            <= s3_x;
    s4_y            <= s3_y;
    s4_z            <= s3_z;
  end

  assign range_new[4] = {3'd0, partial_low_range, partial_high_range};

  // ============================================================================
  // Stage 5, plus B y, align
  // ============================================================================
  logic        s5_low_sign;
  logic [7:0]  s5_low_exponent;
  logic [19:0] s5_low_magnitude;
  logic        s5_low_sticky;
  logic        s5_high_sign;
  logic [7:0]  s5_high_exponent;
  logic [19:0] s5_high_magnitude;
  logic        s5_high_sticky;
  logic [23:0] s5_x;
  logic [23:0] s5_y;
  logic [23:0] s5_z;

  logic        second_low_sign;
  logic [7:0]  second_low_exponent;
  logic [19:0] second_low_magnitude;
  logic        second_low_sticky;
  logic        second_high_sign;
  logic [7:0]  second_high_exponent;
  logic [19:0] second_high_magnitude;
  logic        second_high_sticky;

  zcull_num_add_align u_second_low (
    .a         (s4_partial_low),
    .b         (s4_q_low),
    .sign      (second_low_sign),
    .exponent  (second_low_exponent),
    .magnitude (second_low_magnitude),
    .sticky    (second_low_sticky)
  );

  zcull_num_add_align u_second_high (
    .a         (s4_partial_high),
    .b         (s4_q_high),
    .sign      (second_high_sign),
    .exponent  (second_high_exponent),
    .magnitude (second_high_magnitude),
    .sticky    (second_high_sticky)
  );

  always_ff @(posedge stage_clock[5]) begin
    s5_low_sign       <= second_low_sign;
    s5_low_exponent   <= second_low_exponent;
    s5_low_magnitude  <= second_low_magnitude;
    s5_low_sticky     <= second_low_sticky;
    s5_high_sign      <= second_high_sign;
    s5_high_exponent  <= second_high_exponent;
    s5_high_magnitude <= second_high_magnitude;
    s5_high_sticky    <= second_high_sticky;
    s5_x              <= s4_x;
    s5_y              <= s4_y;
    s5_z              <= s4_z;
  end

  assign range_new[5] = '0;

  // ============================================================================
  // Stage 6, scaled w round and reciprocal seeds
  // ============================================================================
  // The reciprocal takes the rounded significand before renormalising, up to
  // 2^16, and its seed comes from the truncated bits. A seed one interval
  // low is still within the Newton step's reach.
  logic [16:0] s6_divisor_low;
  logic [9:0]  s6_exponent_low;
  logic [9:0]  s6_seed_low;
  logic [16:0] s6_divisor_high;
  logic [9:0]  s6_exponent_high;
  logic [9:0]  s6_seed_high;
  logic        s6_tiny_high;
  logic        s6_whole;
  logic [23:0] s6_x;
  logic [23:0] s6_y;
  logic [23:0] s6_z;

  logic [23:0] scaled_low;
  logic        scaled_low_range;
  logic [15:0] scaled_low_truncated;
  logic [9:0]  scaled_low_scale;
  logic        scaled_high_range;
  logic [15:0] scaled_high_truncated;
  logic        scaled_high_increment;
  logic [9:0]  scaled_high_scale;
  logic        scaled_high_tiny;
  logic [9:0]  seed_low;
  logic [9:0]  seed_high;

  zcull_num_add_round u_scaled_low (
    .sign      (s5_low_sign),
    .exponent  (s5_low_exponent),
    .magnitude (s5_low_magnitude),
    .sticky    (s5_low_sticky),
    .round_up  (1'b0),
    .result    (scaled_low),
    .range     (scaled_low_range),
    .truncated (scaled_low_truncated),
    .increment (),
    .scale     (scaled_low_scale),
    .tiny      ()
  );

  zcull_num_add_round u_scaled_high (
    .sign      (s5_high_sign),
    .exponent  (s5_high_exponent),
    .magnitude (s5_high_magnitude),
    .sticky    (s5_high_sticky),
    .round_up  (1'b1),
    .result    (),
    .range     (scaled_high_range),
    .truncated (scaled_high_truncated),
    .increment (scaled_high_increment),
    .scale     (scaled_high_scale),
    .tiny      (scaled_high_tiny)
  );

  zcull_num_rcp_seed u_seed_low (
    .index (scaled_low_truncated[14:7]),
    .seed  (seed_low)
  );

  zcull_num_rcp_seed u_seed_high (
    .index (scaled_high_truncated[14:7]),
    .seed  (seed_high)
  );

  // A low bound at or below zero gives the whole quadrant. Above zero it was
  // rounded down, so its truncated significand is already the result.
  always_ff @(posedge stage_clock[6]) begin
    s6_divisor_low   <= {1'b0, scaled_low_truncated};
    s6_exponent_low  <= scaled_low_scale;
    s6_seed_low      <= seed_low;
    s6_divisor_high  <= {1'b0, scaled_high_truncated} + {16'd0, scaled_high_increment};
    s6_exponent_high <= scaled_high_scale;
    s6_seed_high     <= seed_high;
    s6_tiny_high     <= scaled_high_tiny;
    s6_x             <= s5_x;
    s6_y             <= s5_y;
    s6_z             <= s5_z;
  end

  always_ff @(posedge stage_clock[6]) begin
    if (reset) begin
      s6_whole <= 1'b0;
    end
    else begin
      s6_whole <= scaled_low[23] | (scaled_low[22:15] == 8'd0);
    end
  end

  assign range_new[6] = {3'd0, scaled_low_range, scaled_high_range};

  // ============================================================================
  // Stage 7, Newton error term
  // ============================================================================
  // r_high = rcp_up(w'_low) comes from the low divisor and r_low =
  // rcp_dn(w'_high) from the high one. The reciprocal of a significand X
  // with exponent E is q x 2^(111 - E) for q = 2^31 / X, carried as q with
  // exponent 253 - E. Below 2^-126, r_low is zero and r_high is 2^-126.
  logic [25:0] s7_error_low;
  logic [9:0]  s7_seed_low;
  logic [16:0] s7_divisor_low;
  logic [9:0]  s7_high_reciprocal_exponent;
  logic        s7_high_reciprocal_tiny;
  logic [25:0] s7_error_high;
  logic [9:0]  s7_seed_high;
  logic [16:0] s7_divisor_high;
  logic [9:0]  s7_low_reciprocal_exponent;
  logic        s7_low_reciprocal_zero;
  logic        s7_whole;
  logic [23:0] s7_x;
  logic [23:0] s7_y;
  logic [23:0] s7_z;

  logic [16:0] divisor_high;
  logic [9:0]  exponent_high;
  logic [9:0]  seed_high_used;
  logic [9:0]  seed_first;
  logic [25:0] error_low;
  logic [25:0] error_high;
  logic        low_divisor_power;
  logic        high_divisor_power;

  zcull_num_rcp_seed u_seed_first (
    .index (8'd0),
    .seed  (seed_first)
  );

  assign divisor_high   = s6_tiny_high ? 17'h08000 : s6_divisor_high;
  assign exponent_high  = s6_tiny_high ? 10'd1 : s6_exponent_high;
  assign seed_high_used = s6_tiny_high ? seed_first : s6_seed_high;

  zcull_num_rcp_error u_error_low (
    .divisor (s6_divisor_low),
    .seed    (s6_seed_low),
    .error   (error_low)
  );

  // The tiny case has constant operands, so its error is a constant picked
  // after the tree instead of a select ahead of it.
  logic [25:0] error_scaled;
  logic [25:0] error_tiny;

  zcull_num_rcp_error u_error_high (
    .divisor (s6_divisor_high),
    .seed    (s6_seed_high),
    .error   (error_scaled)
  );

  zcull_num_rcp_error u_error_tiny (
    .divisor (17'h08000),
    .seed    (seed_first),
    .error   (error_tiny)
  );

  assign error_high = s6_tiny_high ? error_tiny : error_scaled;

  assign low_divisor_power  = s6_divisor_low == 17'h08000;
  assign high_divisor_power = divisor_high == 17'h08000;

  always_ff @(posedge stage_clock[7]) begin
    s7_error_low                <= error_low;
    s7_seed_low                 <= s6_seed_low;
    s7_divisor_low              <= s6_divisor_low;
    s7_high_reciprocal_exponent <= 10'd253 - s6_exponent_low;
    s7_high_reciprocal_tiny     <= $signed(s6_exponent_low) > (low_divisor_power ? 10'sd253 : 10'sd252);
    s7_error_high               <= error_high;
    s7_seed_high                <= seed_high_used;
    s7_divisor_high             <= divisor_high;
    s7_low_reciprocal_exponent  <= 10'd253 - exponent_high;
    s7_low_reciprocal_zero      <= $signed(exponent_high) > (high_divisor_power ? 10'sd253 : 10'sd252);
    s7_x                        <= s6_x;
    s7_y                        <= s6_y;
    s7_z                        <= s6_z;
  end

  always_ff @(posedge stage_clock[7]) begin
    if (reset) begin
      s7_whole <= 1'b0;
    end
    else begin
      s7_whole <= s6_whole;
    end
  end

  assign range_new[7] = '0;

  // ============================================================================
  // Stage 8, quotient estimate
  // ============================================================================
  logic [16:0] s8_estimate_low;
  logic [16:0] s8_divisor_low;
  logic [9:0]  s8_high_reciprocal_exponent;
  logic        s8_high_reciprocal_tiny;
  logic [16:0] s8_estimate_high;
  logic [16:0] s8_divisor_high;
  logic [9:0]  s8_low_reciprocal_exponent;
  logic        s8_low_reciprocal_zero;
  logic        s8_whole;
  logic [23:0] s8_x;
  logic [23:0] s8_y;
  logic [23:0] s8_z;

  logic [16:0] estimate_low;
  logic [16:0] estimate_high;

  zcull_num_rcp_refine u_refine_low (
    .seed     (s7_seed_low),
    .error    (s7_error_low),
    .estimate (estimate_low)
  );

  zcull_num_rcp_refine u_refine_high (
    .seed     (s7_seed_high),
    .error    (s7_error_high),
    .estimate (estimate_high)
  );

  always_ff @(posedge stage_clock[8]) begin
    s8_estimate_low             <= estimate_low;
    s8_divisor_low              <= s7_divisor_low;
    s8_high_reciprocal_exponent <= s7_high_reciprocal_exponent;
    s8_high_reciprocal_tiny     <= s7_high_reciprocal_tiny;
    s8_estimate_high            <= estimate_high;
    s8_divisor_high             <= s7_divisor_high;
    s8_low_reciprocal_exponent  <= s7_low_reciprocal_exponent;
    s8_low_reciprocal_zero      <= s7_low_reciprocal_zero;
    s8_x                        <= s7_x;
    s8_y                        <= s7_y;
    s8_z                        <= s7_z;
  end

  always_ff @(posedge stage_clock[8]) begin
    if (reset) begin
      s8_whole <= 1'b0;
    end
    else begin
      s8_whole <= s7_whole;
    end
  end

  assign range_new[8] = '0;

  // ============================================================================
  // Stage 9, remainder test and projection operands
  // ============================================================================
  logic [16:0] s9_low_estimate;
  logic [17:0] s9_low_test;
  logic [17:0] s9_low_divisor_less_one;
  logic [9:0]  s9_low_exponent;
  logic        s9_low_zero;
  logic [16:0] s9_high_estimate;
  logic [17:0] s9_high_test;
  logic [17:0] s9_high_divisor_less_one;
  logic [9:0]  s9_high_exponent;
  logic        s9_whole;
  logic [23:0] s9_x;
  logic [22:0] s9_x_up;
  logic [23:0] s9_y;
  logic [22:0] s9_y_up;
  logic        s9_z_sign;
  logic [22:0] s9_z_operand;

  logic [17:0] high_test;
  logic [17:0] low_test;
  logic [17:0] high_divisor_less_one;
  logic [17:0] low_divisor_less_one;
  logic [22:0] x_up;
  logic [22:0] y_up;
  logic [22:0] z_up;

  zcull_num_rcp_remainder u_remainder_high (
    .estimate (s8_estimate_low),
    .divisor  (s8_divisor_low),
    .test     (high_test)
  );

  zcull_num_rcp_remainder u_remainder_low (
    .estimate (s8_estimate_high),
    .divisor  (s8_divisor_high),
    .test     (low_test)
  );

  zcull_num_up u_x_up (
    .magnitude (s8_x[22:0]),
    .next      (x_up)
  );

  zcull_num_up u_y_up (
    .magnitude (s8_y[22:0]),
    .next      (y_up)
  );

  zcull_num_up u_z_up (
    .magnitude (s8_z[22:0]),
    .next      (z_up)
  );

  assign high_divisor_less_one = {1'b0, s8_divisor_low} - 18'd1;
  assign low_divisor_less_one  = {1'b0, s8_divisor_high} - 18'd1;

  // A tiny r_high is forced to 2^15 x 2^(1 - 142) with a test value that
  // gives no correction.
  always_ff @(posedge stage_clock[9]) begin
    s9_low_estimate          <= s8_estimate_high;
    s9_low_test              <= low_test;
    s9_low_divisor_less_one  <= low_divisor_less_one;
    s9_low_exponent          <= s8_low_reciprocal_exponent;
    s9_low_zero              <= s8_low_reciprocal_zero;
    s9_high_estimate         <= s8_high_reciprocal_tiny ? 17'h08000 : s8_estimate_low;
    s9_high_test             <= s8_high_reciprocal_tiny ? high_divisor_less_one : high_test;
    s9_high_divisor_less_one <= high_divisor_less_one;
    s9_high_exponent         <= s8_high_reciprocal_tiny ? 10'd1 : s8_high_reciprocal_exponent;
    s9_x                     <= s8_x;
    s9_x_up                  <= x_up;
    s9_y                     <= s8_y;
    s9_y_up                  <= y_up;
    s9_z_sign                <= s8_z[23];
    s9_z_operand             <= s8_z[23] ? z_up : s8_z[22:0];
  end

  always_ff @(posedge stage_clock[9]) begin
    if (reset) begin
      s9_whole <= 1'b0;
    end
    else begin
      s9_whole <= s8_whole;
    end
  end

  assign range_new[9] = '0;

  // ============================================================================
  // Stage 10, projection products
  // ============================================================================
  // The quotient correction and the round up of r_high enter the trees as
  // extra rows of the other operand.
  logic [1:0][31:0] s10_low_sum;
  logic [1:0][31:0] s10_low_carry;
  logic [1:0][9:0]  s10_low_exponent;
  logic [1:0]       s10_low_zero;
  logic [1:0][31:0] s10_high_sum;
  logic [1:0][31:0] s10_high_carry;
  logic [1:0][9:0]  s10_high_exponent;
  logic [1:0]       s10_sign;
  logic [31:0]      s10_depth_sum;
  logic [31:0]      s10_depth_carry;
  logic [9:0]       s10_depth_exponent;
  logic             s10_depth_zero;
  logic             s10_z_sign;
  logic             s10_whole;

  logic             low_step;
  logic             high_step;
  logic             high_inexact;
  logic [1:0][23:0] projected;
  logic [1:0][22:0] projected_up;

  zcull_num_rcp_adjust u_adjust_low (
    .test             (s9_low_test),
    .divisor_less_one (s9_low_divisor_less_one),
    .step             (low_step),
    .inexact          ()
  );

  zcull_num_rcp_adjust u_adjust_high (
    .test             (s9_high_test),
    .divisor_less_one (s9_high_divisor_less_one),
    .step             (high_step),
    .inexact          (high_inexact)
  );

  assign projected    = {s9_y, s9_x};
  assign projected_up = {s9_y_up, s9_x_up};

  for (genvar axis = 0; axis < 2; axis++) begin : g_project
    logic [31:0] low_sum;
    logic [31:0] low_carry;
    logic [9:0]  low_exponent;
    logic [31:0] high_sum;
    logic [31:0] high_carry;
    logic [9:0]  high_exponent;

    zcull_num_mul_tree #(
      .MULTIPLIER_WIDTH (17),
      .EXTRA            (1)
    ) u_low (
      .multiplicand          ({1'b1, projected[axis][14:0]}),
      .multiplicand_exponent ({2'b00, projected[axis][22:15]}),
      .multiplier            (s9_low_estimate),
      .multiplier_exponent   (s9_low_exponent),
      .extra                 (low_step),
      .sum                   (low_sum),
      .carry                 (low_carry),
      .exponent_sum          (low_exponent)
    );

    zcull_num_mul_tree #(
      .MULTIPLIER_WIDTH (17),
      .EXTRA            (2)
    ) u_high (
      .multiplicand          ({1'b1, projected_up[axis][14:0]}),
      .multiplicand_exponent ({2'b00, projected_up[axis][22:15]}),
      .multiplier            (s9_high_estimate),
      .multiplier_exponent   (s9_high_exponent),
      .extra                 ({high_inexact, high_step}),
      .sum                   (high_sum),
      .carry                 (high_carry),
      .exponent_sum          (high_exponent)
    );

    always_ff @(posedge stage_clock[10]) begin
      s10_low_sum[axis]       <= low_sum;
      s10_low_carry[axis]     <= low_carry;
      s10_low_exponent[axis]  <= low_exponent;
      s10_low_zero[axis]      <= (projected[axis][22:15] == 8'd0) | s9_low_zero;
      s10_high_sum[axis]      <= high_sum;
      s10_high_carry[axis]    <= high_carry;
      s10_high_exponent[axis] <= high_exponent;
      s10_sign[axis]          <= projected[axis][23];
    end
  end

  // Depth takes the low bound: mul_dn(z, r_low) for a positive z and
  // mul_up(up(z), r_high) for a negative one.
  logic [31:0] depth_sum;
  logic [31:0] depth_carry;
  logic [9:0]  depth_exponent;

  zcull_num_mul_tree #(
    .MULTIPLIER_WIDTH (17),
    .EXTRA            (2)
  ) u_depth (
    .multiplicand          ({1'b1, s9_z_operand[14:0]}),
    .multiplicand_exponent ({2'b00, s9_z_operand[22:15]}),
    .multiplier            (s9_z_sign ? s9_high_estimate : s9_low_estimate),
    .multiplier_exponent   (s9_z_sign ? s9_high_exponent : s9_low_exponent),
    .extra                 (s9_z_sign ? {high_inexact, high_step} : {1'b0, low_step}),
    .sum                   (depth_sum),
    .carry                 (depth_carry),
    .exponent_sum          (depth_exponent)
  );

  always_ff @(posedge stage_clock[10]) begin
    s10_depth_sum      <= depth_sum;
    s10_depth_carry    <= depth_carry;
    s10_depth_exponent <= depth_exponent;
    s10_depth_zero     <= ~s9_z_sign & ((s9_z_operand[22:15] == 8'd0) | s9_low_zero);
    s10_z_sign         <= s9_z_sign;
  end

  always_ff @(posedge stage_clock[10]) begin
    if (reset) begin
      s10_whole <= 1'b0;
    end
    else begin
      s10_whole <= s9_whole;
    end
  end

  assign range_new[10] = '0;

  // ============================================================================
  // Stage 11, projection round
  // ============================================================================
  logic [1:0][22:0] s11_low;
  logic [1:0][22:0] s11_high;
  logic [1:0]       s11_sign;
  logic [22:0]      s11_depth;
  logic             s11_z_sign;
  logic             s11_whole;
  logic [4:0]       project_range;

  for (genvar axis = 0; axis < 2; axis++) begin : g_project_round
    logic [22:0] low_magnitude;
    logic [22:0] high_magnitude;

    zcull_num_mul_round u_low (
      .sum          (s10_low_sum[axis]),
      .carry        (s10_low_carry[axis]),
      .power        (1'b0),
      .exponent_sum (s10_low_exponent[axis]),
      .zero         (s10_low_zero[axis]),
      .round_up     (1'b0),
      .magnitude    (low_magnitude),
      .range        (project_range[2 * axis])
    );

    zcull_num_mul_round u_high (
      .sum          (s10_high_sum[axis]),
      .carry        (s10_high_carry[axis]),
      .power        (1'b0),
      .exponent_sum (s10_high_exponent[axis]),
      .zero         (1'b0),
      .round_up     (1'b1),
      .magnitude    (high_magnitude),
      .range        (project_range[2 * axis + 1])
    );

    always_ff @(posedge stage_clock[11]) begin
      s11_low[axis]  <= low_magnitude;
      s11_high[axis] <= high_magnitude;
      s11_sign[axis] <= s10_sign[axis];
    end
  end

  logic [22:0] depth_magnitude;

  zcull_num_mul_round u_depth_round (
    .sum          (s10_depth_sum),
    .carry        (s10_depth_carry),
      .power        (1'b0),
    .exponent_sum (s10_depth_exponent),
    .zero         (s10_depth_zero),
    .round_up     (s10_z_sign),
    .magnitude    (depth_magnitude),
    .range        (project_range[4])
  );

  always_ff @(posedge stage_clock[11]) begin
    s11_depth  <= depth_magnitude;
    s11_z_sign <= s10_z_sign;
  end

  always_ff @(posedge stage_clock[11]) begin
    if (reset) begin
      s11_whole <= 1'b0;
    end
    else begin
      s11_whole <= s10_whole;
    end
  end

  assign range_new[11] = project_range;

  // ============================================================================
  // Stage 12, viewport products and depth
  // ============================================================================
  logic [1:0][31:0] s12_low_sum;
  logic [1:0][31:0] s12_low_carry;
  logic [1:0][9:0]  s12_low_exponent;
  logic [1:0]       s12_low_zero;
  logic [1:0][31:0] s12_high_sum;
  logic [1:0][31:0] s12_high_carry;
  logic [1:0][9:0]  s12_high_exponent;
  logic [1:0]       s12_high_zero;
  logic [1:0]       s12_sign;
  logic [15:0]      s12_depth;
  logic             s12_whole;

  logic [1:0][23:0] scale;
  logic [1:0][22:0] scale_up;
  logic [15:0]      depth;

  assign scale    = {scale_y, scale_x};
  assign scale_up = {scale_y_up, scale_x_up};

  for (genvar axis = 0; axis < 2; axis++) begin : g_viewport
    logic [31:0] low_sum;
    logic [31:0] low_carry;
    logic [9:0]  low_exponent;
    logic [31:0] high_sum;
    logic [31:0] high_carry;
    logic [9:0]  high_exponent;

    zcull_num_mul_tree u_low (
      .multiplicand          ({1'b1, s11_low[axis][14:0]}),
      .multiplicand_exponent ({2'b00, s11_low[axis][22:15]}),
      .multiplier            ({1'b1, scale[axis][14:0]}),
      .multiplier_exponent   ({2'b00, scale[axis][22:15]}),
      .extra                 (1'b0),
      .sum                   (low_sum),
      .carry                 (low_carry),
      .exponent_sum          (low_exponent)
    );

    zcull_num_mul_tree u_high (
      .multiplicand          ({1'b1, s11_high[axis][14:0]}),
      .multiplicand_exponent ({2'b00, s11_high[axis][22:15]}),
      .multiplier            ({1'b1, scale_up[axis][14:0]}),
      .multiplier_exponent   ({2'b00, scale_up[axis][22:15]}),
      .extra                 (1'b0),
      .sum                   (high_sum),
      .carry                 (high_carry),
      .exponent_sum          (high_exponent)
    );

    always_ff @(posedge stage_clock[12]) begin
      s12_low_sum[axis]       <= low_sum;
      s12_low_carry[axis]     <= low_carry;
      s12_low_exponent[axis]  <= low_exponent;
      s12_low_zero[axis]      <= (s11_low[axis][22:15] == 8'd0) | (scale[axis][22:15] == 8'd0);
      s12_high_sum[axis]      <= high_sum;
      s12_high_carry[axis]    <= high_carry;
      s12_high_exponent[axis] <= high_exponent;
      s12_high_zero[axis]     <= s11_high[axis][22:15] == 8'd0;
      s12_sign[axis]          <= s11_sign[axis] ^ scale[axis][23];
    end
  end

  zcull_num_depth u_depth_unorm (
    .sign      (s11_z_sign),
    .magnitude (s11_depth),
    .depth     (depth)
  );

  always_ff @(posedge stage_clock[12]) begin
    s12_depth <= depth;
  end

  always_ff @(posedge stage_clock[12]) begin
    if (reset) begin
      s12_whole <= 1'b0;
    end
    else begin
      s12_whole <= s11_whole;
    end
  end

  assign range_new[12] = '0;

  // ============================================================================
  // Stage 13, viewport round to signed bounds
  // ============================================================================
  logic [1:0][23:0] s13_low;
  logic [1:0][23:0] s13_high;
  logic [15:0]      s13_depth;
  logic             s13_whole;
  logic [3:0]       viewport_range;

  for (genvar axis = 0; axis < 2; axis++) begin : g_viewport_round
    logic [22:0] low_magnitude;
    logic [22:0] high_magnitude;

    zcull_num_mul_round u_low (
      .sum          (s12_low_sum[axis]),
      .carry        (s12_low_carry[axis]),
      .power        (1'b0),
      .exponent_sum (s12_low_exponent[axis]),
      .zero         (s12_low_zero[axis]),
      .round_up     (1'b0),
      .magnitude    (low_magnitude),
      .range        (viewport_range[2 * axis])
    );

    zcull_num_mul_round u_high (
      .sum          (s12_high_sum[axis]),
      .carry        (s12_high_carry[axis]),
      .power        (1'b0),
      .exponent_sum (s12_high_exponent[axis]),
      .zero         (s12_high_zero[axis]),
      .round_up     (1'b1),
      .magnitude    (high_magnitude),
      .range        (viewport_range[2 * axis + 1])
    );

    always_ff @(posedge stage_clock[13]) begin
      s13_low[axis]  <= s12_sign[axis] ? {1'b1, high_magnitude} : {1'b0, low_magnitude};
      s13_high[axis] <= s12_sign[axis] ? {1'b1, low_magnitude} : {1'b0, high_magnitude};
    end
  end

  always_ff @(posedge stage_clock[13]) begin
    s13_depth <= s12_depth;
  end

  always_ff @(posedge stage_clock[13]) begin
    if (reset) begin
      s13_whole <= 1'b0;
    end
    else begin
      s13_whole <= s12_whole;
    end
  end

  assign range_new[13] = {1'b0, viewport_range};

  // ============================================================================
  // Stage 14, pixel offset, compare and align
  // ============================================================================
  logic [1:0]       s14_low_sign;
  logic [1:0][7:0]  s14_low_exponent;
  logic [1:0][18:0] s14_low_big;
  logic [1:0][18:0] s14_low_aligned;
  logic [1:0]       s14_low_subtract;
  logic [1:0]       s14_low_sticky;
  logic [1:0]       s14_high_sign;
  logic [1:0][7:0]  s14_high_exponent;
  logic [1:0][18:0] s14_high_big;
  logic [1:0][18:0] s14_high_aligned;
  logic [1:0]       s14_high_subtract;
  logic [1:0]       s14_high_sticky;
  logic [15:0]      s14_depth;
  logic             s14_whole;

  logic [1:0][23:0] offset_low;
  logic [1:0][23:0] offset_high;

  assign offset_low  = {offset_y_low, offset_x_low};
  assign offset_high = {offset_y_high, offset_x_high};

  for (genvar axis = 0; axis < 2; axis++) begin : g_pixel
    logic        low_sign;
    logic [7:0]  low_exponent;
    logic [18:0] low_big;
    logic [18:0] low_aligned;
    logic        low_subtract;
    logic        low_sticky;
    logic        high_sign;
    logic [7:0]  high_exponent;
    logic [18:0] high_big;
    logic [18:0] high_aligned;
    logic        high_subtract;
    logic        high_sticky;

    zcull_num_add_order u_low (
      .a         (s13_low[axis]),
      .b         (offset_low[axis]),
      .sign      (low_sign),
      .exponent  (low_exponent),
      .big_field (low_big),
      .aligned   (low_aligned),
      .subtract  (low_subtract),
      .sticky    (low_sticky)
    );

    zcull_num_add_order u_high (
      .a         (s13_high[axis]),
      .b         (offset_high[axis]),
      .sign      (high_sign),
      .exponent  (high_exponent),
      .big_field (high_big),
      .aligned   (high_aligned),
      .subtract  (high_subtract),
      .sticky    (high_sticky)
    );

    always_ff @(posedge stage_clock[14]) begin
      s14_low_sign[axis]      <= low_sign;
      s14_low_exponent[axis]  <= low_exponent;
      s14_low_big[axis]       <= low_big;
      s14_low_aligned[axis]   <= low_aligned;
      s14_low_subtract[axis]  <= low_subtract;
      s14_low_sticky[axis]    <= low_sticky;
      s14_high_sign[axis]     <= high_sign;
      s14_high_exponent[axis] <= high_exponent;
      s14_high_big[axis]      <= high_big;
      s14_high_aligned[axis]  <= high_aligned;
      s14_high_subtract[axis] <= high_subtract;
      s14_high_sticky[axis]   <= high_sticky;
    end
  end

  always_ff @(posedge stage_clock[14]) begin
    s14_depth <= s13_depth;
  end

  always_ff @(posedge stage_clock[14]) begin
    if (reset) begin
      s14_whole <= 1'b0;
    end
    else begin
      s14_whole <= s13_whole;
    end
  end

  assign range_new[14] = '0;

  // ============================================================================
  // Stage 15, pixel sum and round to bins
  // ============================================================================
  logic [1:0][6:0]  s15_bin_low;
  logic [1:0][6:0]  s15_bin_high;
  logic [15:0]      s15_depth;
  logic             s15_whole;
  logic [3:0]       pixel_range;

  for (genvar axis = 0; axis < 2; axis++) begin : g_bin
    logic [19:0] low_magnitude;
    logic [19:0] high_magnitude;
    logic [6:0]  low_bin;
    logic [6:0]  high_bin;

    zcull_num_add_sum u_low_sum (
      .big_field (s14_low_big[axis]),
      .aligned   (s14_low_aligned[axis]),
      .subtract  (s14_low_subtract[axis]),
      .sticky    (s14_low_sticky[axis]),
      .magnitude (low_magnitude)
    );

    zcull_num_add_sum u_high_sum (
      .big_field (s14_high_big[axis]),
      .aligned   (s14_high_aligned[axis]),
      .subtract  (s14_high_subtract[axis]),
      .sticky    (s14_high_sticky[axis]),
      .magnitude (high_magnitude)
    );

    zcull_num_bin u_low (
      .sign      (s14_low_sign[axis]),
      .exponent  (s14_low_exponent[axis]),
      .magnitude (low_magnitude),
      .sticky    (s14_low_sticky[axis]),
      .round_up  (1'b0),
      .bin       (low_bin),
      .range     (pixel_range[2 * axis])
    );

    zcull_num_bin u_high (
      .sign      (s14_high_sign[axis]),
      .exponent  (s14_high_exponent[axis]),
      .magnitude (high_magnitude),
      .sticky    (s14_high_sticky[axis]),
      .round_up  (1'b1),
      .bin       (high_bin),
      .range     (pixel_range[2 * axis + 1])
    );

    always_ff @(posedge stage_clock[15]) begin
      s15_bin_low[axis]  <= low_bin;
      s15_bin_high[axis] <= high_bin;
    end
  end

  always_ff @(posedge stage_clock[15]) begin
    s15_depth <= s14_depth;
  end

  always_ff @(posedge stage_clock[15]) begin
    if (reset) begin
      s15_whole <= 1'b0;
    end
    else begin
      s15_whole <= s14_whole;
    end
  end

  assign range_new[15] = {1'b0, pixel_range};

  // ---------------------------------------------------------------- outputs
  assign out_valid      = valid[STAGES];
  assign out_tag        = tag[STAGES];
  assign out_bin_x_low  = s15_bin_low[0];
  assign out_bin_x_high = s15_bin_high[0];
  assign out_bin_y_low  = s15_bin_low[1];
  assign out_bin_y_high = s15_bin_high[1];
  assign out_depth      = s15_depth;
  assign out_whole      = s15_whole | range[STAGES];

endmodule
