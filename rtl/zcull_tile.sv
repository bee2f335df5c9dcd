// ============================================================================
// zcull_tile.sv
// Quadrant tile, projection, bound and depth test
// ============================================================================

module zcull_tile
  import zcull_pkg::BC_WIDTH, zcull_pkg::RECT_WIDTH;
#(
  parameter int LANES = zcull_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic                    bc_tri_valid,
  input  logic                    bc_param_valid,
  input  logic                    bc_wake,
  input  logic                    bc_nonfinite,
  input  logic                    bc_cull_enable,
  input  logic [BC_WIDTH-1:0]     bc_data,

  output logic                    fine_req_valid,
  output logic [7:0]              fine_req_addr,
  input  logic [63:0]             fine_rsp_data,

  input  logic                    cu_wake,
  input  logic                    cu_valid,
  input  logic                    cu_all,
  input  logic [3:0]              cu_index,
  input  logic [15:0]             cu_value,

  output logic                    res_wake,
  output logic                    res_valid,
  output logic                    res_keep,
  output logic [RECT_WIDTH-1:0]   res_rect
);

  // ---------------------------------------------------------------- latency
  // Edge register, vertex two entering two clocks (one lane) or one clock
  // (two lanes) behind the edge, fifteen lane stages, bound, four clocks of
  // fine round trip and the result register.
  localparam int LANE_ENTRY   = (LANES == 2) ? 1 : 2;
  localparam int CORE_LATENCY = 1 + LANE_ENTRY + 15 + 1 + 4 + 1;
  localparam int PAD          = zcull_pkg::TILE_LATENCY - CORE_LATENCY;

  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("zcull_tile: LANES must be 1 or 2");
  end

  if (PAD < 0) begin : g_latency_check
    $error("zcull_tile: TILE_LATENCY is below the pipeline depth");
  end

  // The flow stitches the scan chains after synthesis.
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------- local reset
  logic rst_n_local;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  assign reset = ~rst_n_local;

  // ---------------------------------------------------------------- wake registers
  // bc_wake and cu_wake come a clock ahead of the valids that they stand for
  // (the trunk's first stage and the fine controller's command), so that
  // wake_bc equals bc_tri_valid | bc_param_valid, and wake_cu equals
  // cu_valid, in every clock after reset. Registered on the free clock, they
  // open the clock gates, and no input reaches a gate's enable through logic:
  // taken from the valid inputs, the enables had the period less the tile's
  // insertion delay, which flat timing missed by up to 88 ps.
  logic wake_bc;
  logic wake_cu;

  always_ff @(posedge clk) begin
    wake_bc <= bc_wake;
    wake_cu <= cu_wake;
  end

  // ---------------------------------------------------------------- root gate
  // The tree stops when no input is offered and nothing is in flight.
  logic busy;
  logic root_clk;

  zcull_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (wake_bc | wake_cu | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // ---------------------------------------------------------------- edge registers
  logic                tri_valid_edge;
  logic                param_valid_edge;
  logic                cu_valid_edge;
  logic [BC_WIDTH-1:0] data_edge;
  logic                nonfinite_edge;
  logic                cull_enable_edge;
  logic                cu_all_edge;
  logic [3:0]          cu_index_edge;
  logic [15:0]         cu_value_edge;
  logic [63:0]         fine_word_edge;
  logic                broadcast_clk;
  logic                update_clk;
  logic                fine_clk;
  logic                fine_due;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      tri_valid_edge   <= 1'b0;
      param_valid_edge <= 1'b0;
      cu_valid_edge    <= 1'b0;
    end
    else begin
      tri_valid_edge   <= bc_tri_valid;
      param_valid_edge <= bc_param_valid;
      cu_valid_edge    <= cu_valid;
    end
  end

  zcull_clock_gate u_broadcast_gate (
    .clk         (root_clk),
    .enable      (wake_bc | reset),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    data_edge <= bc_data;
  end

  always_ff @(posedge broadcast_clk) begin
    if (reset) begin
      nonfinite_edge   <= 1'b0;
      cull_enable_edge <= 1'b0;
    end
    else begin
      nonfinite_edge   <= bc_nonfinite;
      cull_enable_edge <= bc_cull_enable;
    end
  end

  zcull_clock_gate u_update_gate (
    .clk         (root_clk),
    .enable      (wake_cu | reset),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    cu_all_edge   <= cu_all;
    cu_index_edge <= cu_index;
    cu_value_edge <= cu_value;
  end

  zcull_clock_gate u_fine_gate (
    .clk         (root_clk),
    .enable      (fine_due | reset),
    .test_enable (scan_en),
    .gated_clk   (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine_word_edge <= fine_rsp_data;
  end

  // ---------------------------------------------------------------- parameters
  logic [23:0] ramp_x;
  logic [23:0] ramp_y;
  logic [23:0] scale_x;
  logic [22:0] scale_x_up;
  logic [23:0] scale_y;
  logic [22:0] scale_y_up;
  logic [23:0] offset_x_low;
  logic [23:0] offset_x_high;
  logic [23:0] offset_y_low;
  logic [23:0] offset_y_high;
  logic        params_nonfinite;

  zcull_tile_param u_param (
    .clk              (root_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .load             (param_valid_edge),
    .data             (data_edge[143:0]),
    .nonfinite        (nonfinite_edge),
    .ramp_x           (ramp_x),
    .ramp_y           (ramp_y),
    .scale_x          (scale_x),
    .scale_x_up       (scale_x_up),
    .scale_y          (scale_y),
    .scale_y_up       (scale_y_up),
    .offset_x_low     (offset_x_low),
    .offset_x_high    (offset_x_high),
    .offset_y_low     (offset_y_low),
    .offset_y_high    (offset_y_high),
    .params_nonfinite (params_nonfinite)
  );

  // ---------------------------------------------------------------- vertex sequencing
  // One lane takes v0, v1 and v2 in consecutive clocks. Two lanes take v0
  // and v1 together, then v2 in lane 0.
  logic [2:1]  sequence_valid;
  logic [95:0] vertex [3];

  assign vertex[0] = data_edge[95:0];
  assign vertex[1] = data_edge[191:96];
  assign vertex[2] = data_edge[287:192];

  always_ff @(posedge root_clk) begin
    if (reset) begin
      sequence_valid <= '0;
    end
    else begin
      sequence_valid <= {sequence_valid[1], tri_valid_edge};
    end
  end

  // ---------------------------------------------------------------- vertex select copies
  // Each 24-bit component of the lane input has its own copy of the
  // sequence flops, to avoid one flop driving the whole vertex mux. The keep
  // attribute stops synthesis from merging the copies again.
  logic [3:0] select_second;

  for (genvar part = 0; part < 4; part++) begin : g_select
    (* keep *)
    always_ff @(posedge root_clk) begin
      if (reset) begin
        select_second[part] <= 1'b0;
      end
      else begin
        select_second[part] <= tri_valid_edge;
      end
    end
  end

  // The zero flags of x and y are formed before the select, so the lane's
  // ramp tree sees no exponent detect behind it.
  logic [2:0][1:0] vertex_zero;

  for (genvar index = 0; index < 3; index++) begin : g_zero
    assign vertex_zero[index] = {vertex[index][46:39] == 8'd0, vertex[index][22:15] == 8'd0};
  end

  logic [LANES-1:0]       lane_in_valid;
  logic [3:0]             lane_in_tag;
  logic [LANES-1:0][95:0] lane_in_vertex;
  logic [LANES-1:0][1:0]  lane_in_zero;
  logic                   vertex_last;

  if (LANES == 2) begin : g_two_lanes
    for (genvar part = 0; part < 4; part++) begin : g_part
      assign lane_in_vertex[0][24 * part +: 24] = select_second[part] ? vertex[2][24 * part +: 24] : vertex[0][24 * part +: 24];
    end

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      assign lane_in_zero[0][axis] = select_second[axis] ? vertex_zero[2][axis] : vertex_zero[0][axis];
    end

    assign lane_in_valid[0]  = tri_valid_edge | sequence_valid[1];
    assign lane_in_valid[1]  = tri_valid_edge;
    assign lane_in_vertex[1] = vertex[1];
    assign lane_in_zero[1]   = vertex_zero[1];
    assign vertex_last       = sequence_valid[1];
  end
  else begin : g_one_lane
    logic [3:0] select_third;

    for (genvar part = 0; part < 4; part++) begin : g_select
      (* keep *)
      always_ff @(posedge root_clk) begin
        if (reset) begin
          select_third[part] <= 1'b0;
        end
        else begin
          select_third[part] <= sequence_valid[1];
        end
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign lane_in_vertex[0][24 * part +: 24] = select_second[part] ? vertex[1][24 * part +: 24]
                                                : (select_third[part] ? vertex[2][24 * part +: 24] : vertex[0][24 * part +: 24]);
    end

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      assign lane_in_zero[0][axis] = select_second[axis] ? vertex_zero[1][axis]
                                   : (select_third[axis] ? vertex_zero[2][axis] : vertex_zero[0][axis]);
    end

    assign lane_in_valid[0] = tri_valid_edge | sequence_valid[1] | sequence_valid[2];
    assign vertex_last      = sequence_valid[2];
  end

  assign lane_in_tag = {cull_enable_edge, nonfinite_edge, vertex_last, tri_valid_edge};

  // ---------------------------------------------------------------- vertex lanes
  logic [LANES-1:0]      lane_valid;
  logic [3:0]            lane_tag   [LANES];
  logic [6:0]            bin_x_low  [LANES];
  logic [6:0]            bin_x_high [LANES];
  logic [6:0]            bin_y_low  [LANES];
  logic [6:0]            bin_y_high [LANES];
  logic [15:0]           depth      [LANES];
  logic [LANES-1:0]      whole;
  logic [LANES-1:0]      lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zcull_tile_lane u_lane (
      .clk            (root_clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .in_valid       (lane_in_valid[lane]),
      .in_tag         (lane_in_tag),
      .in_vertex      (lane_in_vertex[lane]),
      .in_zero        (lane_in_zero[lane]),
      .ramp_x         (ramp_x),
      .ramp_y         (ramp_y),
      .scale_x        (scale_x),
      .scale_x_up     (scale_x_up),
      .scale_y        (scale_y),
      .scale_y_up     (scale_y_up),
      .offset_x_low   (offset_x_low),
      .offset_x_high  (offset_x_high),
      .offset_y_low   (offset_y_low),
      .offset_y_high  (offset_y_high),
      .out_valid      (lane_valid[lane]),
      .out_tag        (lane_tag[lane]),
      .out_bin_x_low  (bin_x_low[lane]),
      .out_bin_x_high (bin_x_high[lane]),
      .out_bin_y_low  (bin_y_low[lane]),
      .out_bin_y_high (bin_y_high[lane]),
      .out_depth      (depth[lane]),
      .out_whole      (whole[lane]),
      .busy           (lane_busy[lane])
    );
  end

  // ---------------------------------------------------------------- bound
  localparam int SECOND = LANES - 1;

  logic        bound_valid;
  logic [19:0] bound_rect;
  logic [15:0] bound_nearest;
  logic        bound_whole;
  logic        bound_empty;
  logic        bound_cull_enable;
  logic        bound_fine;
  logic        bound_busy;

  zcull_tile_bound #(
    .LANES (LANES)
  ) u_bound (
    .clk               (root_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid[0]),
    .lane_tag          (lane_tag[0]),
    .lane_bin_x_low    (bin_x_low[0]),
    .lane_bin_x_high   (bin_x_high[0]),
    .lane_bin_y_low    (bin_y_low[0]),
    .lane_bin_y_high   (bin_y_high[0]),
    .lane_depth        (depth[0]),
    .lane_whole        (whole[0]),
    .second_bin_x_low  (bin_x_low[SECOND]),
    .second_bin_x_high (bin_x_high[SECOND]),
    .second_bin_y_low  (bin_y_low[SECOND]),
    .second_bin_y_high (bin_y_high[SECOND]),
    .second_depth      (depth[SECOND]),
    .second_whole      (whole[SECOND]),
    .params_nonfinite  (params_nonfinite),
    .fine_req_valid    (fine_req_valid),
    .fine_req_addr     (fine_req_addr),
    .bound_valid       (bound_valid),
    .bound_rect        (bound_rect),
    .bound_nearest     (bound_nearest),
    .bound_whole       (bound_whole),
    .bound_empty       (bound_empty),
    .bound_cull_enable (bound_cull_enable),
    .bound_fine        (bound_fine),
    .busy              (bound_busy)
  );

  // ---------------------------------------------------------------- coarse level and result
  logic [19:0] coarse_rect;
  logic [15:0] coarse_nearest;
  logic        coarse_cull;
  logic        result_busy;

  zcull_tile_coarse u_coarse (
    .clk          (root_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (cu_valid_edge),
    .write_all    (cu_all_edge),
    .write_index  (cu_index_edge),
    .write_value  (cu_value_edge),
    .test_rect    (coarse_rect),
    .test_nearest (coarse_nearest),
    .test_cull    (coarse_cull)
  );

  zcull_tile_result #(
    .PAD (PAD)
  ) u_result (
    .clk               (root_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .bound_valid       (bound_valid),
    .bound_rect        (bound_rect),
    .bound_nearest     (bound_nearest),
    .bound_whole       (bound_whole),
    .bound_empty       (bound_empty),
    .bound_cull_enable (bound_cull_enable),
    .bound_fine        (bound_fine),
    .coarse_rect       (coarse_rect),
    .coarse_nearest    (coarse_nearest),
    .coarse_cull       (coarse_cull),
    .fine_due          (fine_due),
    .fine_word         (fine_word_edge),
    .res_wake          (res_wake),
    .res_valid         (res_valid),
    .res_keep          (res_keep),
    .res_rect          (res_rect),
    .busy              (result_busy)
  );

  // ---------------------------------------------------------------- work in flight
  assign busy = tri_valid_edge | param_valid_edge | cu_valid_edge | (|sequence_valid)
              | (|lane_busy) | bound_busy | result_busy;

endmodule
