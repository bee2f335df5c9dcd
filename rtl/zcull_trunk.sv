// ============================================================================
// zcull_trunk.sv
// Broadcast stage registers of one view
// ============================================================================

module zcull_trunk
  import zcull_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_load,
  input  logic [3:0]          in_tri_valid,
  input  logic [3:0]          in_param_valid,
  input  logic                in_nonfinite,
  input  logic                in_cull_enable,
  input  logic [BC_WIDTH-1:0] in_data,

  output logic [3:0]          bc_tri_valid,
  output logic [3:0]          bc_param_valid,
  output logic [3:0]          bc_wake,
  output logic                bc_nonfinite,
  output logic                bc_cull_enable,
  output logic [BC_WIDTH-1:0] bc_data
);

  logic                band_clk;
  logic                first_clk;
  logic                second_clk;
  logic                first_load;
  logic                bc_any_valid;
  logic [3:0]          first_tri_valid;
  logic [3:0]          first_param_valid;
  logic                first_nonfinite;
  logic                first_cull_enable;
  logic [BC_WIDTH-1:0] first_data;

  // ---------------------------------------------------------------- band gate
  // bc_any_valid is the OR of the broadcast valids, kept in a register of its
  // own. Taken from the valids themselves, the gate's enable held each tile's
  // valid register at the centre, 400 um from tile 7 (top-signoff-1).
  zcull_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (in_load | first_load | bc_any_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // ---------------------------------------------------------------- valids
  always_ff @(posedge band_clk) begin
    if (!rst_n) begin
      first_load        <= 1'b0;
      first_tri_valid   <= '0;
      first_param_valid <= '0;
      bc_tri_valid      <= '0;
      bc_param_valid    <= '0;
      bc_any_valid      <= 1'b0;
    end
    else begin
      first_load        <= in_load;
      first_tri_valid   <= in_tri_valid;
      first_param_valid <= in_param_valid;
      bc_tri_valid      <= first_tri_valid;
      bc_param_valid    <= first_param_valid;
      bc_any_valid      <= (|first_tri_valid) | (|first_param_valid);
    end
  end

  // Each tile registers its wake on its free clock, a clock ahead of its
  // valids, to open its clock gates.
  assign bc_wake = first_tri_valid | first_param_valid;

  // ---------------------------------------------------------------- first stage
  zcull_clock_gate u_first_gate (
    .clk         (band_clk),
    .enable      (in_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      first_cull_enable <= 1'b0;
    end
    else begin
      first_cull_enable <= in_cull_enable;
    end
  end

  always_ff @(posedge first_clk) begin
    first_nonfinite <= in_nonfinite;
    first_data      <= in_data;
  end

  // ---------------------------------------------------------------- second stage
  zcull_clock_gate u_second_gate (
    .clk         (band_clk),
    .enable      (first_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      bc_cull_enable <= 1'b0;
    end
    else begin
      bc_cull_enable <= first_cull_enable;
    end
  end

  always_ff @(posedge second_clk) begin
    bc_nonfinite <= first_nonfinite;
    bc_data      <= first_data;
  end

endmodule
