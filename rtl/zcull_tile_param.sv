// ============================================================================
// zcull_tile_param.sv
// Quadrant parameters and their interval bounds
// ============================================================================

// Every parameter stands for the interval from its converted value to the
// next magnitude, so the upper scale magnitudes and the signed offset bounds
// are formed once here at load. The ramps need no upper copy, because the
// lane forms both ramp products from one tree.
module zcull_tile_param (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         load,
  input  logic [143:0] data,
  input  logic         nonfinite,

  output logic [23:0]  ramp_x,
  output logic [23:0]  ramp_y,
  output logic [23:0]  scale_x,
  output logic [22:0]  scale_x_up,
  output logic [23:0]  scale_y,
  output logic [22:0]  scale_y_up,
  output logic [23:0]  offset_x_low,
  output logic [23:0]  offset_x_high,
  output logic [23:0]  offset_y_low,
  output logic [23:0]  offset_y_high,
  output logic         params_nonfinite
);

  localparam logic [22:0] MIN_NORMAL = {8'd1, 15'd0};

  // ---------------------------------------------------------------- slots
  logic [23:0] ramp_x_in;
  logic [23:0] ramp_y_in;
  logic [23:0] scale_x_in;
  logic [23:0] offset_x_in;
  logic [23:0] scale_y_in;
  logic [23:0] offset_y_in;

  assign ramp_x_in   = data[23:0];
  assign ramp_y_in   = data[47:24];
  assign scale_x_in  = data[71:48];
  assign offset_x_in = data[95:72];
  assign scale_y_in  = data[119:96];
  assign offset_y_in = data[143:120];

  // ---------------------------------------------------------------- upper magnitudes
  logic [22:0] scale_x_next;
  logic [22:0] scale_y_next;
  logic [22:0] offset_x_next;
  logic [22:0] offset_y_next;

  zcull_num_up u_scale_x  (.magnitude (scale_x_in[22:0]),  .next (scale_x_next));
  zcull_num_up u_scale_y  (.magnitude (scale_y_in[22:0]),  .next (scale_y_next));
  zcull_num_up u_offset_x (.magnitude (offset_x_in[22:0]), .next (offset_x_next));
  zcull_num_up u_offset_y (.magnitude (offset_y_in[22:0]), .next (offset_y_next));

  // ---------------------------------------------------------------- registers
  logic gated_clk;

  zcull_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ramp_x           <= '0;
      ramp_y           <= '0;
      scale_x          <= '0;
      scale_x_up       <= MIN_NORMAL;
      scale_y          <= '0;
      scale_y_up       <= MIN_NORMAL;
      offset_x_low     <= '0;
      offset_x_high    <= {1'b0, MIN_NORMAL};
      offset_y_low     <= '0;
      offset_y_high    <= {1'b0, MIN_NORMAL};
      params_nonfinite <= 1'b0;
    end
    else begin
      ramp_x           <= ramp_x_in;
      ramp_y           <= ramp_y_in;
      scale_x          <= scale_x_in;
      scale_x_up       <= scale_x_next;
      scale_y          <= scale_y_in;
      scale_y_up       <= scale_y_next;
      offset_x_low     <= offset_x_in[23] ? {1'b1, offset_x_next} : offset_x_in;
      offset_x_high    <= offset_x_in[23] ? offset_x_in : {1'b0, offset_x_next};
      offset_y_low     <= offset_y_in[23] ? {1'b1, offset_y_next} : offset_y_in;
      offset_y_high    <= offset_y_in[23] ? offset_y_in : {1'b0, offset_y_next};
      params_nonfinite <= nonfinite;
    end
  end

endmodule
