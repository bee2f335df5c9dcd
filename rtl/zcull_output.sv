// ============================================================================
// zcull_output.sv
// View arbitration, skid buffer and bins port
// ============================================================================

module zcull_output
  import zcull_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // records from the mergers
  input  logic                 in_valid_0,
  input  logic [BIN_WIDTH-1:0] in_data_0,
  output logic                 in_ready_0,
  input  logic                 in_valid_1,
  input  logic [BIN_WIDTH-1:0] in_data_1,
  output logic                 in_ready_1,

  // bins port
  output logic                 bin_valid,
  output logic [BIN_WIDTH-1:0] bin_data,
  input  logic                 bin_ready
);

  logic [1:0]                in_valid;
  logic [1:0]                in_ready;
  logic [1:0]                take;
  logic [1:0]                sure;
  logic [1:0]                grant;
  logic                      last;
  logic                      arrival;
  logic [BIN_WIDTH-1:0]      arrival_data;

  logic [1:0][BIN_WIDTH-1:0] skid;
  logic [1:0]                skid_count;
  logic [1:0]                skid_count_next;
  logic                      skid_head;
  logic                      skid_tail;
  logic                      skid_push;
  logic                      skid_pop;
  logic                      skid_any;

  logic                      bin_load;
  logic                      bin_fill;
  logic [BIN_WIDTH-1:0]      bin_next;

  assign in_valid   = {in_valid_1, in_valid_0};
  assign in_ready_0 = in_ready[0];
  assign in_ready_1 = in_ready[1];

  // ---------------------------------------------------------------- clock gates
  logic root_enable;
  logic root_clk;
  logic bin_clk;
  logic [1:0] skid_clk;

  assign root_enable = (|in_valid)
                     | skid_any
                     | bin_valid
                     | ~rst_n;

  zcull_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  zcull_clock_gate u_gate_bin (
    .clk         (root_clk),
    .enable      (bin_fill | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_skid_gate
    zcull_clock_gate u_gate_skid (
      .clk         (root_clk),
      .enable      ((skid_push & (skid_tail == s[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[s])
    );
  end

  // ---------------------------------------------------------------- arrival
  // in_ready is a registered one-hot grant, so at most one record arrives a
  // clock and the skid never holds more than two.
  assign take         = in_valid & in_ready;
  assign arrival      = |take;
  assign arrival_data = ({BIN_WIDTH{in_ready[0]}} & in_data_0)
                      | ({BIN_WIDTH{in_ready[1]}} & in_data_1);

  // ---------------------------------------------------------------- output register load
  // bin_ready reaches this enable from the pin without a register, so a
  // record can leave every clock.
  assign skid_any = (skid_count != 2'd0);
  assign bin_load = bin_ready | ~bin_valid;
  assign bin_fill = bin_load & (skid_any | arrival);

  assign skid_pop        = bin_load & skid_any;
  assign skid_push       = arrival & ~(bin_load & ~skid_any);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // One AND-OR level picks the skid head or the arriving record.
  assign bin_next = ({BIN_WIDTH{skid_any & ~skid_head}} & skid[0])
                  | ({BIN_WIDTH{skid_any &  skid_head}} & skid[1])
                  | ({BIN_WIDTH{~skid_any & in_ready[0]}} & in_data_0)
                  | ({BIN_WIDTH{~skid_any & in_ready[1]}} & in_data_1);

  always_ff @(posedge bin_clk) begin
    bin_data <= bin_next;
  end

  for (genvar s = 0; s < 2; s++) begin : g_skid
    logic [BIN_WIDTH-1:0] record;

    always_ff @(posedge skid_clk[s]) begin
      record <= arrival_data;
    end

    assign skid[s] = record;
  end

  // ---------------------------------------------------------------- view arbitration
  // A merger that is valid and not taken now is certain to be valid next
  // clock. Those are served in turn. With none certain, the grant stays with
  // the merger just taken, which keeps one view's burst at full rate.
  assign sure = in_valid & ~take;

  always_comb begin
    if (sure == 2'b11) begin
      grant = last ? 2'b01 : 2'b10;
    end else if (sure != 2'b00) begin
      grant = sure;
    end else if (take != 2'b00) begin
      grant = take;
    end else begin
      grant = last ? 2'b01 : 2'b10;
    end
  end

  // ---------------------------------------------------------------- control registers
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      bin_valid  <= 1'b0;
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      in_ready   <= 2'b00;
      last       <= 1'b0;
    end else begin
      if (bin_load) begin
        bin_valid <= skid_any | arrival;
      end
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      in_ready <= (skid_count_next == 2'd2) ? 2'b00 : grant;
      if (arrival) begin
        last <= take[1];
      end
    end
  end

endmodule
