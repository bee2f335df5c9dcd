// ============================================================================
// zcull.sv
// Johor-ZCULL top level
// ============================================================================

module zcull
  import zcull_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tri_valid,
  input  logic [TRI_WIDTH-1:0]   tri_data,
  output logic                   tri_ready,
  output logic                   bin_valid,
  output logic [BIN_WIDTH-1:0]   bin_data,
  input  logic                   bin_ready,
  input  logic                   upd_valid,
  input  logic [UPD_WIDTH-1:0]   upd_data,
  output logic                   upd_credit,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TAG_WIDTH = 30;

  // ---------------------------------------------------------------- reset
  logic       rst_pin_n;
  logic       rst_north_n;
  logic       rst_south_n;
  logic [7:0] rst_fine_n;
  logic [7:0] rst_tile_n;

  zcull_reset_pipe u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_pin_n   (rst_pin_n),
    .rst_north_n (rst_north_n),
    .rst_south_n (rst_south_n),
    .rst_fine_n  (rst_fine_n),
    .rst_tile_n  (rst_tile_n)
  );

  // ---------------------------------------------------------------- input and FIFO
  logic                 sweep_ready;
  logic [6:0]           fifo_level;
  logic                 record_valid;
  logic [TRI_WIDTH-1:0] record_data;
  logic                 head_valid;
  logic [TRI_WIDTH-1:0] head_data;
  logic                 head_pop;

  zcull_input u_input (
    .clk          (clk),
    .rst_n        (rst_north_n),
    .rst_pin_n    (rst_pin_n),
    .scan_en      (scan_en),
    .tri_valid    (tri_valid),
    .tri_data     (tri_data),
    .tri_ready    (tri_ready),
    .sweep_ready  (sweep_ready),
    .fifo_level   (fifo_level),
    .record_valid (record_valid),
    .record_data  (record_data)
  );

  zcull_tri_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_north_n),
    .scan_en     (scan_en),
    .write_valid (record_valid),
    .write_data  (record_data),
    .level       (fifo_level),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  // ---------------------------------------------------------------- feeder
  logic                 view_credit_0;
  logic                 view_credit_1;
  logic                 clear_valid;
  logic                 clear_view;
  logic [15:0]          clear_value;
  logic [1:0]           epoch_0;
  logic [1:0]           epoch_1;
  logic                 clear_done;
  logic                 tag_valid_0;
  logic                 tag_valid_1;
  logic [TAG_WIDTH-1:0] tag_data;
  logic                 trunk_load_0;
  logic                 trunk_load_1;
  logic [3:0]           trunk_tri_valid_0;
  logic [3:0]           trunk_tri_valid_1;
  logic [3:0]           trunk_param_valid_0;
  logic [3:0]           trunk_param_valid_1;
  logic                 trunk_nonfinite;
  logic                 trunk_cull_enable;
  logic [BC_WIDTH-1:0]  trunk_data;

  zcull_feeder u_feeder (
    .clk                 (clk),
    .rst_n               (rst_north_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_pop            (head_pop),
    .view_credit_0       (view_credit_0),
    .view_credit_1       (view_credit_1),
    .clear_valid         (clear_valid),
    .clear_view          (clear_view),
    .clear_value         (clear_value),
    .epoch_0             (epoch_0),
    .epoch_1             (epoch_1),
    .clear_done          (clear_done),
    .tag_valid_0         (tag_valid_0),
    .tag_valid_1         (tag_valid_1),
    .tag_data            (tag_data),
    .trunk_load_0        (trunk_load_0),
    .trunk_load_1        (trunk_load_1),
    .trunk_tri_valid_0   (trunk_tri_valid_0),
    .trunk_tri_valid_1   (trunk_tri_valid_1),
    .trunk_param_valid_0 (trunk_param_valid_0),
    .trunk_param_valid_1 (trunk_param_valid_1),
    .trunk_nonfinite     (trunk_nonfinite),
    .trunk_cull_enable   (trunk_cull_enable),
    .trunk_data          (trunk_data)
  );

  // ---------------------------------------------------------------- broadcast trunks
  logic [3:0]          bc_tri_valid_0;
  logic [3:0]          bc_tri_valid_1;
  logic [3:0]          bc_param_valid_0;
  logic [3:0]          bc_param_valid_1;
  logic [3:0]          bc_wake_0;
  logic [3:0]          bc_wake_1;
  logic                bc_nonfinite_0;
  logic                bc_nonfinite_1;
  logic                bc_cull_enable_0;
  logic                bc_cull_enable_1;
  logic [BC_WIDTH-1:0] bc_data_0;
  logic [BC_WIDTH-1:0] bc_data_1;

  zcull_trunk u_trunk_0 (
    .clk            (clk),
    .rst_n          (rst_north_n),
    .scan_en        (scan_en),
    .in_load        (trunk_load_0),
    .in_tri_valid   (trunk_tri_valid_0),
    .in_param_valid (trunk_param_valid_0),
    .in_nonfinite   (trunk_nonfinite),
    .in_cull_enable (trunk_cull_enable),
    .in_data        (trunk_data),
    .bc_tri_valid   (bc_tri_valid_0),
    .bc_param_valid (bc_param_valid_0),
    .bc_wake        (bc_wake_0),
    .bc_nonfinite   (bc_nonfinite_0),
    .bc_cull_enable (bc_cull_enable_0),
    .bc_data        (bc_data_0)
  );

  zcull_trunk u_trunk_1 (
    .clk            (clk),
    .rst_n          (rst_north_n),
    .scan_en        (scan_en),
    .in_load        (trunk_load_1),
    .in_tri_valid   (trunk_tri_valid_1),
    .in_param_valid (trunk_param_valid_1),
    .in_nonfinite   (trunk_nonfinite),
    .in_cull_enable (trunk_cull_enable),
    .in_data        (trunk_data),
    .bc_tri_valid   (bc_tri_valid_1),
    .bc_param_valid (bc_param_valid_1),
    .bc_wake        (bc_wake_1),
    .bc_nonfinite   (bc_nonfinite_1),
    .bc_cull_enable (bc_cull_enable_1),
    .bc_data        (bc_data_1)
  );

  // ---------------------------------------------------------------- tag and credit pipes
  logic                 merger_tag_valid_0;
  logic                 merger_tag_valid_1;
  logic [TAG_WIDTH-1:0] merger_tag_data_0;
  logic [TAG_WIDTH-1:0] merger_tag_data_1;
  logic                 merger_credit_0;
  logic                 merger_credit_1;

  zcull_pipe #(
    .WIDTH  (TAG_WIDTH),
    .STAGES (2)
  ) u_tag_pipe_0 (
    .clk       (clk),
    .rst_n     (rst_north_n),
    .scan_en   (scan_en),
    .in_valid  (tag_valid_0),
    .in_data   (tag_data),
    .out_valid (merger_tag_valid_0),
    .out_data  (merger_tag_data_0)
  );

  zcull_pipe #(
    .WIDTH  (TAG_WIDTH),
    .STAGES (2)
  ) u_tag_pipe_1 (
    .clk       (clk),
    .rst_n     (rst_north_n),
    .scan_en   (scan_en),
    .in_valid  (tag_valid_1),
    .in_data   (tag_data),
    .out_valid (merger_tag_valid_1),
    .out_data  (merger_tag_data_1)
  );

  zcull_pipe #(
    .WIDTH  (0),
    .STAGES (2)
  ) u_credit_pipe_0 (
    .clk       (clk),
    .rst_n     (rst_south_n),
    .scan_en   (scan_en),
    .in_valid  (merger_credit_0),
    .in_data   (1'b0),
    .out_valid (view_credit_0),
    .out_data  ()
  );

  zcull_pipe #(
    .WIDTH  (0),
    .STAGES (2)
  ) u_credit_pipe_1 (
    .clk       (clk),
    .rst_n     (rst_south_n),
    .scan_en   (scan_en),
    .in_valid  (merger_credit_1),
    .in_data   (1'b0),
    .out_valid (view_credit_1),
    .out_data  ()
  );

  // ---------------------------------------------------------------- tiles
  logic [7:0]            fine_req_valid;
  logic [7:0]            fine_req_addr [8];
  logic [63:0]           fine_rsp_data [8];
  logic [7:0]            cu_wake;
  logic [7:0]            cu_valid;
  logic [7:0]            cu_all;
  logic [3:0]            cu_index [8];
  logic [15:0]           cu_value [8];
  logic [7:0]            res_wake;
  logic [7:0]            res_valid;
  logic [7:0]            res_keep;
  logic [RECT_WIDTH-1:0] res_rect [8];
  logic [SCAN_CHAINS-1:0] tile_scan_in;
  logic [SCAN_CHAINS-1:0] tile_scan_out;

  // ---------------------------------------------------------------- scan outputs
  // Each chain ends in a tile, up to 750 um from the west edge. The outputs
  // are held low while scan_en is low, so that the long hop is timed only in
  // shift mode and the pins do not toggle in functional mode.
  assign scan_out = tile_scan_out & {SCAN_CHAINS{scan_en}};

  // ---------------------------------------------------------------- scan inputs
  // The tile inputs are gated by scan_en in the same way. The layout stitch
  // moves each gate's data input from scan_in[k] to the end of the top
  // segment of chain k, so in functional mode the tile pin stays low on both
  // sides of that rewire and never sees the chain hop.
  assign tile_scan_in = scan_in & {SCAN_CHAINS{scan_en}};

  zcull_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (rst_tile_n[0]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[1:0]),
    .scan_out       (tile_scan_out[1:0]),
    .bc_tri_valid   (bc_tri_valid_0[0]),
    .bc_param_valid (bc_param_valid_0[0]),
    .bc_wake        (bc_wake_0[0]),
    .bc_nonfinite   (bc_nonfinite_0),
    .bc_cull_enable (bc_cull_enable_0),
    .bc_data        (bc_data_0),
    .fine_req_valid (fine_req_valid[0]),
    .fine_req_addr  (fine_req_addr[0]),
    .fine_rsp_data  (fine_rsp_data[0]),
    .cu_wake        (cu_wake[0]),
    .cu_valid       (cu_valid[0]),
    .cu_all         (cu_all[0]),
    .cu_index       (cu_index[0]),
    .cu_value       (cu_value[0]),
    .res_wake       (res_wake[0]),
    .res_valid      (res_valid[0]),
    .res_keep       (res_keep[0]),
    .res_rect       (res_rect[0])
  );

  zcull_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (rst_tile_n[1]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[3:2]),
    .scan_out       (tile_scan_out[3:2]),
    .bc_tri_valid   (bc_tri_valid_0[1]),
    .bc_param_valid (bc_param_valid_0[1]),
    .bc_wake        (bc_wake_0[1]),
    .bc_nonfinite   (bc_nonfinite_0),
    .bc_cull_enable (bc_cull_enable_0),
    .bc_data        (bc_data_0),
    .fine_req_valid (fine_req_valid[1]),
    .fine_req_addr  (fine_req_addr[1]),
    .fine_rsp_data  (fine_rsp_data[1]),
    .cu_wake        (cu_wake[1]),
    .cu_valid       (cu_valid[1]),
    .cu_all         (cu_all[1]),
    .cu_index       (cu_index[1]),
    .cu_value       (cu_value[1]),
    .res_wake       (res_wake[1]),
    .res_valid      (res_valid[1]),
    .res_keep       (res_keep[1]),
    .res_rect       (res_rect[1])
  );

  zcull_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (rst_tile_n[2]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[5:4]),
    .scan_out       (tile_scan_out[5:4]),
    .bc_tri_valid   (bc_tri_valid_0[2]),
    .bc_param_valid (bc_param_valid_0[2]),
    .bc_wake        (bc_wake_0[2]),
    .bc_nonfinite   (bc_nonfinite_0),
    .bc_cull_enable (bc_cull_enable_0),
    .bc_data        (bc_data_0),
    .fine_req_valid (fine_req_valid[2]),
    .fine_req_addr  (fine_req_addr[2]),
    .fine_rsp_data  (fine_rsp_data[2]),
    .cu_wake        (cu_wake[2]),
    .cu_valid       (cu_valid[2]),
    .cu_all         (cu_all[2]),
    .cu_index       (cu_index[2]),
    .cu_value       (cu_value[2]),
    .res_wake       (res_wake[2]),
    .res_valid      (res_valid[2]),
    .res_keep       (res_keep[2]),
    .res_rect       (res_rect[2])
  );

  zcull_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (rst_tile_n[3]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[7:6]),
    .scan_out       (tile_scan_out[7:6]),
    .bc_tri_valid   (bc_tri_valid_0[3]),
    .bc_param_valid (bc_param_valid_0[3]),
    .bc_wake        (bc_wake_0[3]),
    .bc_nonfinite   (bc_nonfinite_0),
    .bc_cull_enable (bc_cull_enable_0),
    .bc_data        (bc_data_0),
    .fine_req_valid (fine_req_valid[3]),
    .fine_req_addr  (fine_req_addr[3]),
    .fine_rsp_data  (fine_rsp_data[3]),
    .cu_wake        (cu_wake[3]),
    .cu_valid       (cu_valid[3]),
    .cu_all         (cu_all[3]),
    .cu_index       (cu_index[3]),
    .cu_value       (cu_value[3]),
    .res_wake       (res_wake[3]),
    .res_valid      (res_valid[3]),
    .res_keep       (res_keep[3]),
    .res_rect       (res_rect[3])
  );

  zcull_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (rst_tile_n[4]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[9:8]),
    .scan_out       (tile_scan_out[9:8]),
    .bc_tri_valid   (bc_tri_valid_1[0]),
    .bc_param_valid (bc_param_valid_1[0]),
    .bc_wake        (bc_wake_1[0]),
    .bc_nonfinite   (bc_nonfinite_1),
    .bc_cull_enable (bc_cull_enable_1),
    .bc_data        (bc_data_1),
    .fine_req_valid (fine_req_valid[4]),
    .fine_req_addr  (fine_req_addr[4]),
    .fine_rsp_data  (fine_rsp_data[4]),
    .cu_wake        (cu_wake[4]),
    .cu_valid       (cu_valid[4]),
    .cu_all         (cu_all[4]),
    .cu_index       (cu_index[4]),
    .cu_value       (cu_value[4]),
    .res_wake       (res_wake[4]),
    .res_valid      (res_valid[4]),
    .res_keep       (res_keep[4]),
    .res_rect       (res_rect[4])
  );

  zcull_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (rst_tile_n[5]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[11:10]),
    .scan_out       (tile_scan_out[11:10]),
    .bc_tri_valid   (bc_tri_valid_1[1]),
    .bc_param_valid (bc_param_valid_1[1]),
    .bc_wake        (bc_wake_1[1]),
    .bc_nonfinite   (bc_nonfinite_1),
    .bc_cull_enable (bc_cull_enable_1),
    .bc_data        (bc_data_1),
    .fine_req_valid (fine_req_valid[5]),
    .fine_req_addr  (fine_req_addr[5]),
    .fine_rsp_data  (fine_rsp_data[5]),
    .cu_wake        (cu_wake[5]),
    .cu_valid       (cu_valid[5]),
    .cu_all         (cu_all[5]),
    .cu_index       (cu_index[5]),
    .cu_value       (cu_value[5]),
    .res_wake       (res_wake[5]),
    .res_valid      (res_valid[5]),
    .res_keep       (res_keep[5]),
    .res_rect       (res_rect[5])
  );

  zcull_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (rst_tile_n[6]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[13:12]),
    .scan_out       (tile_scan_out[13:12]),
    .bc_tri_valid   (bc_tri_valid_1[2]),
    .bc_param_valid (bc_param_valid_1[2]),
    .bc_wake        (bc_wake_1[2]),
    .bc_nonfinite   (bc_nonfinite_1),
    .bc_cull_enable (bc_cull_enable_1),
    .bc_data        (bc_data_1),
    .fine_req_valid (fine_req_valid[6]),
    .fine_req_addr  (fine_req_addr[6]),
    .fine_rsp_data  (fine_rsp_data[6]),
    .cu_wake        (cu_wake[6]),
    .cu_valid       (cu_valid[6]),
    .cu_all         (cu_all[6]),
    .cu_index       (cu_index[6]),
    .cu_value       (cu_value[6]),
    .res_wake       (res_wake[6]),
    .res_valid      (res_valid[6]),
    .res_keep       (res_keep[6]),
    .res_rect       (res_rect[6])
  );

  zcull_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (rst_tile_n[7]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[15:14]),
    .scan_out       (tile_scan_out[15:14]),
    .bc_tri_valid   (bc_tri_valid_1[3]),
    .bc_param_valid (bc_param_valid_1[3]),
    .bc_wake        (bc_wake_1[3]),
    .bc_nonfinite   (bc_nonfinite_1),
    .bc_cull_enable (bc_cull_enable_1),
    .bc_data        (bc_data_1),
    .fine_req_valid (fine_req_valid[7]),
    .fine_req_addr  (fine_req_addr[7]),
    .fine_rsp_data  (fine_rsp_data[7]),
    .cu_wake        (cu_wake[7]),
    .cu_valid       (cu_valid[7]),
    .cu_all         (cu_all[7]),
    .cu_index       (cu_index[7]),
    .cu_value       (cu_value[7]),
    .res_wake       (res_wake[7]),
    .res_valid      (res_valid[7]),
    .res_keep       (res_keep[7]),
    .res_rect       (res_rect[7])
  );

  // ---------------------------------------------------------------- update distributor
  logic [7:0]  cmd_update;
  logic [7:0]  cmd_sweep;
  logic [7:0]  cmd_addr;
  logic [1:0]  cmd_entry;
  logic [15:0] cmd_fine_value;
  logic [3:0]  cmd_coarse_index;
  logic [15:0] cmd_coarse_value;
  logic [7:0]  cmd_done;

  zcull_update_dist u_distributor (
    .clk              (clk),
    .rst_n            (rst_south_n),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_data         (upd_data),
    .upd_credit       (upd_credit),
    .clear_valid      (clear_valid),
    .clear_view       (clear_view),
    .clear_value      (clear_value),
    .epoch_0          (epoch_0),
    .epoch_1          (epoch_1),
    .clear_done       (clear_done),
    .sweep_ready      (sweep_ready),
    .cmd_update       (cmd_update),
    .cmd_sweep        (cmd_sweep),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done)
  );

  // ---------------------------------------------------------------- fine controllers
  zcull_fine_ctl u_fine_0 (
    .clk              (clk),
    .rst_n            (rst_fine_n[0]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[0]),
    .fine_req_addr    (fine_req_addr[0]),
    .fine_rsp_data    (fine_rsp_data[0]),
    .cmd_update       (cmd_update[0]),
    .cmd_sweep        (cmd_sweep[0]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[0]),
    .cu_wake          (cu_wake[0]),
    .cu_valid         (cu_valid[0]),
    .cu_all           (cu_all[0]),
    .cu_index         (cu_index[0]),
    .cu_value         (cu_value[0])
  );

  zcull_fine_ctl u_fine_1 (
    .clk              (clk),
    .rst_n            (rst_fine_n[1]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[1]),
    .fine_req_addr    (fine_req_addr[1]),
    .fine_rsp_data    (fine_rsp_data[1]),
    .cmd_update       (cmd_update[1]),
    .cmd_sweep        (cmd_sweep[1]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[1]),
    .cu_wake          (cu_wake[1]),
    .cu_valid         (cu_valid[1]),
    .cu_all           (cu_all[1]),
    .cu_index         (cu_index[1]),
    .cu_value         (cu_value[1])
  );

  zcull_fine_ctl u_fine_2 (
    .clk              (clk),
    .rst_n            (rst_fine_n[2]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[2]),
    .fine_req_addr    (fine_req_addr[2]),
    .fine_rsp_data    (fine_rsp_data[2]),
    .cmd_update       (cmd_update[2]),
    .cmd_sweep        (cmd_sweep[2]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[2]),
    .cu_wake          (cu_wake[2]),
    .cu_valid         (cu_valid[2]),
    .cu_all           (cu_all[2]),
    .cu_index         (cu_index[2]),
    .cu_value         (cu_value[2])
  );

  zcull_fine_ctl u_fine_3 (
    .clk              (clk),
    .rst_n            (rst_fine_n[3]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[3]),
    .fine_req_addr    (fine_req_addr[3]),
    .fine_rsp_data    (fine_rsp_data[3]),
    .cmd_update       (cmd_update[3]),
    .cmd_sweep        (cmd_sweep[3]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[3]),
    .cu_wake          (cu_wake[3]),
    .cu_valid         (cu_valid[3]),
    .cu_all           (cu_all[3]),
    .cu_index         (cu_index[3]),
    .cu_value         (cu_value[3])
  );

  zcull_fine_ctl u_fine_4 (
    .clk              (clk),
    .rst_n            (rst_fine_n[4]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[4]),
    .fine_req_addr    (fine_req_addr[4]),
    .fine_rsp_data    (fine_rsp_data[4]),
    .cmd_update       (cmd_update[4]),
    .cmd_sweep        (cmd_sweep[4]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[4]),
    .cu_wake          (cu_wake[4]),
    .cu_valid         (cu_valid[4]),
    .cu_all           (cu_all[4]),
    .cu_index         (cu_index[4]),
    .cu_value         (cu_value[4])
  );

  zcull_fine_ctl u_fine_5 (
    .clk              (clk),
    .rst_n            (rst_fine_n[5]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[5]),
    .fine_req_addr    (fine_req_addr[5]),
    .fine_rsp_data    (fine_rsp_data[5]),
    .cmd_update       (cmd_update[5]),
    .cmd_sweep        (cmd_sweep[5]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[5]),
    .cu_wake          (cu_wake[5]),
    .cu_valid         (cu_valid[5]),
    .cu_all           (cu_all[5]),
    .cu_index         (cu_index[5]),
    .cu_value         (cu_value[5])
  );

  zcull_fine_ctl u_fine_6 (
    .clk              (clk),
    .rst_n            (rst_fine_n[6]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[6]),
    .fine_req_addr    (fine_req_addr[6]),
    .fine_rsp_data    (fine_rsp_data[6]),
    .cmd_update       (cmd_update[6]),
    .cmd_sweep        (cmd_sweep[6]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[6]),
    .cu_wake          (cu_wake[6]),
    .cu_valid         (cu_valid[6]),
    .cu_all           (cu_all[6]),
    .cu_index         (cu_index[6]),
    .cu_value         (cu_value[6])
  );

  zcull_fine_ctl u_fine_7 (
    .clk              (clk),
    .rst_n            (rst_fine_n[7]),
    .scan_en          (scan_en),
    .fine_req_valid   (fine_req_valid[7]),
    .fine_req_addr    (fine_req_addr[7]),
    .fine_rsp_data    (fine_rsp_data[7]),
    .cmd_update       (cmd_update[7]),
    .cmd_sweep        (cmd_sweep[7]),
    .cmd_addr         (cmd_addr),
    .cmd_entry        (cmd_entry),
    .cmd_fine_value   (cmd_fine_value),
    .cmd_coarse_index (cmd_coarse_index),
    .cmd_coarse_value (cmd_coarse_value),
    .cmd_done         (cmd_done[7]),
    .cu_wake          (cu_wake[7]),
    .cu_valid         (cu_valid[7]),
    .cu_all           (cu_all[7]),
    .cu_index         (cu_index[7]),
    .cu_value         (cu_value[7])
  );

  // ---------------------------------------------------------------- mergers
  logic                 merger_valid_0;
  logic                 merger_valid_1;
  logic [BIN_WIDTH-1:0] merger_data_0;
  logic [BIN_WIDTH-1:0] merger_data_1;
  logic                 merger_ready_0;
  logic                 merger_ready_1;

  zcull_merger #(
    .VIEW (1'b0)
  ) u_merger_0 (
    .clk         (clk),
    .rst_n       (rst_south_n),
    .scan_en     (scan_en),
    .tag_valid   (merger_tag_valid_0),
    .tag_data    (merger_tag_data_0),
    .res_wake    (res_wake[3:0]),
    .res_valid   (res_valid[3:0]),
    .res_keep    (res_keep[3:0]),
    .res_rect    ({res_rect[3], res_rect[2], res_rect[1], res_rect[0]}),
    .out_valid   (merger_valid_0),
    .out_data    (merger_data_0),
    .out_ready   (merger_ready_0),
    .view_credit (merger_credit_0)
  );

  zcull_merger #(
    .VIEW (1'b1)
  ) u_merger_1 (
    .clk         (clk),
    .rst_n       (rst_south_n),
    .scan_en     (scan_en),
    .tag_valid   (merger_tag_valid_1),
    .tag_data    (merger_tag_data_1),
    .res_wake    (res_wake[7:4]),
    .res_valid   (res_valid[7:4]),
    .res_keep    (res_keep[7:4]),
    .res_rect    ({res_rect[7], res_rect[6], res_rect[5], res_rect[4]}),
    .out_valid   (merger_valid_1),
    .out_data    (merger_data_1),
    .out_ready   (merger_ready_1),
    .view_credit (merger_credit_1)
  );

  // ---------------------------------------------------------------- output
  zcull_output u_output (
    .clk        (clk),
    .rst_n      (rst_south_n),
    .scan_en    (scan_en),
    .in_valid_0 (merger_valid_0),
    .in_data_0  (merger_data_0),
    .in_ready_0 (merger_ready_0),
    .in_valid_1 (merger_valid_1),
    .in_data_1  (merger_data_1),
    .in_ready_1 (merger_ready_1),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .bin_ready  (bin_ready)
  );

endmodule
