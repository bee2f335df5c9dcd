// ============================================================================
// zcull_input.sv
// Triangle port register, tri_ready and record preparation
// ============================================================================

module zcull_input
  import zcull_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_pin_n,
  input  logic                 scan_en,
  input  logic                 tri_valid,
  input  logic [TRI_WIDTH-1:0] tri_data,
  output logic                 tri_ready,
  input  logic                 sweep_ready,
  input  logic [6:0]           fifo_level,
  output logic                 record_valid,
  output logic [TRI_WIDTH-1:0] record_data
);

  logic                 take;
  logic [7:0]           pending;
  logic                 space;
  logic                 record_clk;
  logic [TRI_WIDTH-1:0] port_data;

  assign take = tri_valid & tri_ready;

  // ---------------------------------------------------------------- ready
  // tri_ready is one clock late, so a slot is held for the record in the
  // port register, the one that may arrive now and the one that may arrive
  // at the next edge. tri_ready falls one clock after the pin reset.
  assign pending = 8'(fifo_level) + 8'(record_valid) + 8'(tri_ready);
  assign space   = pending < 8'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_ready    <= 1'b0;
      record_valid <= 1'b0;
    end
    else begin
      tri_ready    <= rst_pin_n & sweep_ready & space;
      record_valid <= take;
    end
  end

  // ---------------------------------------------------------------- port register
  zcull_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    port_data <= tri_data;
  end

  // ---------------------------------------------------------------- record preparation
  // The feeder decides from the FIFO bank outputs in the same clock, so the
  // record is prepared on its way into the FIFO. The reserved bits 30:28
  // carry the decoded kind, and parameter words 1 to 6 move down to words 0
  // to 5 with the quadrant in word 6, so that every kind uses one mapping.
  logic [2:0] kind;
  logic       is_params;
  logic       waits_credit;
  logic       waits_drain;
  logic       sends;

  assign kind         = port_data[TRI_KIND_LSB +: 3];
  assign is_params    = kind == KIND_PARAMS;
  assign waits_credit = kind == KIND_TRIANGLE;
  assign waits_drain  = is_params | (kind == KIND_CONTROL) | (kind == KIND_CLEAR);
  assign sends        = waits_credit | is_params | (kind == KIND_CONTROL);

  always_comb begin
    record_data        = port_data;
    record_data[30:28] = {sends, waits_drain, waits_credit};
    if (is_params) begin
      record_data[TRI_WORD_LSB +: 6 * 32]     = port_data[TRI_WORD_LSB + 32 +: 6 * 32];
      record_data[TRI_WORD_LSB + 6 * 32 +: 2] = port_data[TRI_WORD_LSB +: 2];
    end
  end

endmodule
