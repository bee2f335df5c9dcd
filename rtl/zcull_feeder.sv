// ============================================================================
// zcull_feeder.sv
// Kind decode, conversion and dispatch
// ============================================================================

module zcull_feeder
  import zcull_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 head_valid,
  input  logic [TRI_WIDTH-1:0] head_data,
  output logic                 head_pop,

  input  logic                 view_credit_0,
  input  logic                 view_credit_1,

  output logic                 clear_valid,
  output logic                 clear_view,
  output logic [15:0]          clear_value,
  output logic [1:0]           epoch_0,
  output logic [1:0]           epoch_1,
  input  logic                 clear_done,

  output logic                 tag_valid_0,
  output logic                 tag_valid_1,
  output logic [29:0]          tag_data,

  output logic                 trunk_load_0,
  output logic                 trunk_load_1,
  output logic [3:0]           trunk_tri_valid_0,
  output logic [3:0]           trunk_tri_valid_1,
  output logic [3:0]           trunk_param_valid_0,
  output logic [3:0]           trunk_param_valid_1,
  output logic                 trunk_nonfinite,
  output logic                 trunk_cull_enable,
  output logic [BC_WIDTH-1:0]  trunk_data
);

  localparam int WORDS         = 12;
  localparam int PARAMS        = 6;
  localparam int TRUNK_STAGES  = 2;
  localparam int DRAIN_CYCLES  = TILE_LATENCY + TRUNK_STAGES;
  localparam int DRAIN_WIDTH   = 5;
  localparam int GAP_WIDTH     = 2;
  localparam int CREDIT_WIDTH  = 4;

  // ---------------------------------------------------------------- record fields
  // The input stage decodes the kind into bits 30:28 and moves parameter
  // words 1 to 6 into words 0 to 5, with the quadrant in word 6.
  logic [2:0]  kind;
  logic        view;
  logic [23:0] tag;
  logic [31:0] control_word;
  logic        waits_credit;
  logic        waits_drain;
  logic        sends;
  logic [1:0]  quadrant;

  assign kind         = head_data[TRI_KIND_LSB +: 3];
  assign view         = head_data[TRI_VIEW_BIT];
  assign tag          = head_data[TRI_TAG_LSB +: 24];
  assign control_word = head_data[TRI_WORD_LSB +: 32];
  assign waits_credit = head_data[28];
  assign waits_drain  = head_data[29];
  assign sends        = head_data[30];
  assign quadrant     = head_data[TRI_WORD_LSB + 6 * 32 +: 2];

  // ---------------------------------------------------------------- conversion
  // FP32 to the internal format by truncation, zero and denormals to signed
  // zero. Exponent 255 only raises the flag, its converted value is not used.
  logic [NUM_WIDTH-1:0] number [WORDS];
  logic [WORDS-1:0]     sign;
  logic [WORDS-1:0]     nonfinite;

  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic [31:0] single;
    logic        exponent_zero;

    assign single           = head_data[TRI_WORD_LSB + 32 * index +: 32];
    assign exponent_zero    = single[30:23] == 8'h00;
    assign nonfinite[index] = single[30:23] == 8'hff;
    assign sign[index]      = single[31];
    assign number[index]    = {single[31:23], exponent_zero ? 15'd0 : single[22:8]};
  end

  // ---------------------------------------------------------------- broadcast data
  logic [BC_WIDTH-1:0] send_data;
  logic                triangle_nonfinite;
  logic                params_nonfinite;

  for (genvar slot = 0; slot < WORDS; slot++) begin : g_slot
    assign send_data[NUM_WIDTH * slot +: NUM_WIDTH] = number[slot];
  end

  assign triangle_nonfinite = |nonfinite;
  assign params_nonfinite   = |nonfinite[PARAMS-1:0];

  // ---------------------------------------------------------------- reach
  // Vertex v has x in word 4v and y in word 4v + 1. Quadrant bit 0 is the
  // negative x side and bit 1 the negative y side.
  logic [2:0] x_sign;
  logic [2:0] y_sign;
  logic       x_positive;
  logic       x_negative;
  logic       y_positive;
  logic       y_negative;
  logic [3:0] reach;

  assign x_sign     = {sign[8], sign[4], sign[0]};
  assign y_sign     = {sign[9], sign[5], sign[1]};
  assign x_positive = ~&x_sign;
  assign x_negative = |x_sign;
  assign y_positive = ~&y_sign;
  assign y_negative = |y_sign;

  assign reach = triangle_nonfinite ? 4'b1111
               : {x_negative & y_negative, x_positive & y_negative, x_negative & y_positive, x_positive & y_positive};

  // ---------------------------------------------------------------- view state
  logic [CREDIT_WIDTH-1:0] credits [2];
  logic [GAP_WIDTH-1:0]    gap [2];
  logic [DRAIN_WIDTH-1:0]  drain [2];
  logic [1:0]              cull_enable;
  logic [1:0]              epoch [2];
  logic [1:0]              credit_return;
  logic                    clear_busy;

  assign credit_return = {view_credit_1, view_credit_0};
  assign epoch_0       = epoch[0];
  assign epoch_1       = epoch[1];

  // ---------------------------------------------------------------- dispatch
  // A triangle needs a merger credit and the triangle interval. Parameters,
  // view control and clears need the interval and tiles with no triangle of
  // the view. Reserved kinds go at once.
  logic       is_params;
  logic       is_control;
  logic [1:0] credit_ok;
  logic [1:0] triangle_ready;
  logic [1:0] config_ready;
  logic       go;
  logic       send;
  logic       dispatch;
  logic       clear_start;
  logic [1:0] send_view;
  logic [1:0] dispatch_view;
  logic [1:0] control_view;
  logic [1:0] clear_view_start;

  assign is_params  = kind == KIND_PARAMS;
  assign is_control = kind == KIND_CONTROL;

  // A credit that arrives in this cycle is spent at once, because the
  // credit round trip sets the sustained triangle rate.
  for (genvar index = 0; index < 2; index++) begin : g_ready
    assign credit_ok[index]      = (credits[index] != '0) | credit_return[index];
    assign triangle_ready[index] = credit_ok[index] & (gap[index] == '0);
    assign config_ready[index]   = (drain[index] == '0) & (gap[index] == '0);
  end

  assign go = ~clear_busy
            & (waits_credit ? triangle_ready[view]
             : waits_drain  ? config_ready[view]
             : 1'b1);

  assign head_pop    = head_valid & go;
  assign send        = head_pop & sends;
  assign dispatch    = head_pop & waits_credit;
  assign clear_start = head_pop & waits_drain & ~sends;

  assign send_view        = {send & view, send & ~view};
  assign dispatch_view    = {dispatch & view, dispatch & ~view};
  assign control_view     = {head_pop & is_control & view, head_pop & is_control & ~view};
  assign clear_view_start = {clear_start & view, clear_start & ~view};

  // ---------------------------------------------------------------- band gate
  logic band_clk;
  logic band_busy;

  assign band_busy = head_valid
                   | view_credit_0
                   | view_credit_1
                   | clear_valid
                   | clear_done
                   | trunk_load_0
                   | trunk_load_1
                   | (gap[0] != '0)
                   | (gap[1] != '0)
                   | (drain[0] != '0)
                   | (drain[1] != '0);

  zcull_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // ---------------------------------------------------------------- per-view counters
  for (genvar index = 0; index < 2; index++) begin : g_view
    always_ff @(posedge band_clk) begin
      if (!rst_n) begin
        credits[index]     <= CREDIT_WIDTH'(VIEW_CREDITS);
        gap[index]         <= '0;
        drain[index]       <= '0;
        cull_enable[index] <= 1'b0;
        epoch[index]       <= '0;
      end
      else begin
        credits[index] <= credits[index] - CREDIT_WIDTH'(dispatch_view[index]) + CREDIT_WIDTH'(credit_return[index]);

        if (send_view[index]) begin
          gap[index] <= GAP_WIDTH'(TRIANGLE_INTERVAL - 1);
        end
        else if (gap[index] != '0) begin
          gap[index] <= gap[index] - 1'b1;
        end

        if (dispatch_view[index]) begin
          drain[index] <= DRAIN_WIDTH'(DRAIN_CYCLES);
        end
        else if (drain[index] != '0) begin
          drain[index] <= drain[index] - 1'b1;
        end

        if (control_view[index]) begin
          cull_enable[index] <= control_word[0];
        end

        if (clear_view_start[index]) begin
          epoch[index] <= epoch[index] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- broadcast valids
  always_ff @(posedge band_clk) begin
    if (!rst_n) begin
      trunk_load_0        <= 1'b0;
      trunk_load_1        <= 1'b0;
      trunk_tri_valid_0   <= '0;
      trunk_tri_valid_1   <= '0;
      trunk_param_valid_0 <= '0;
      trunk_param_valid_1 <= '0;
      tag_valid_0         <= 1'b0;
      tag_valid_1         <= 1'b0;
    end
    else begin
      trunk_load_0        <= send_view[0];
      trunk_load_1        <= send_view[1];
      trunk_tri_valid_0   <= dispatch_view[0] ? reach : 4'b0000;
      trunk_tri_valid_1   <= dispatch_view[1] ? reach : 4'b0000;
      trunk_param_valid_0 <= (send_view[0] & is_params) ? 4'b0001 << quadrant : 4'b0000;
      trunk_param_valid_1 <= (send_view[1] & is_params) ? 4'b0001 << quadrant : 4'b0000;
      tag_valid_0         <= dispatch_view[0];
      tag_valid_1         <= dispatch_view[1];
    end
  end

  // ---------------------------------------------------------------- broadcast data
  logic data_clk;

  zcull_clock_gate u_data_gate (
    .clk         (band_clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      trunk_cull_enable <= 1'b0;
    end
    else begin
      trunk_cull_enable <= is_control ? control_word[0] : cull_enable[view];
    end
  end

  always_ff @(posedge data_clk) begin
    trunk_nonfinite <= is_params ? params_nonfinite : triangle_nonfinite;
    trunk_data      <= send_data;
  end

  // ---------------------------------------------------------------- tag queue entry
  logic tag_clk;

  zcull_clock_gate u_tag_gate (
    .clk         (band_clk),
    .enable      (dispatch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_data <= {reach, epoch[view], tag};
  end

  // ---------------------------------------------------------------- clear handshake
  // The clear leaves the FIFO when it starts, and nothing else leaves until
  // the distributor reports it done.
  logic clear_clk;

  always_ff @(posedge band_clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_busy  <= 1'b0;
    end
    else begin
      clear_valid <= clear_start;
      if (clear_start) begin
        clear_busy <= 1'b1;
      end
      else if (clear_done) begin
        clear_busy <= 1'b0;
      end
    end
  end

  zcull_clock_gate u_clear_gate (
    .clk         (band_clk),
    .enable      (clear_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_view  <= view;
    clear_value <= control_word[15:0];
  end

endmodule
