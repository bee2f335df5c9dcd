// ============================================================================
// zcull_merger.sv
// View result join in triangle order
// ============================================================================

module zcull_merger
  import zcull_pkg::*;
#(
  parameter logic VIEW = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // tag queue input, {reach, epoch, tag}
  input  logic                    tag_valid,
  input  logic [29:0]             tag_data,

  // tile results, quadrant q on bit q and at rect bits 20 q + 19 to 20 q,
  // each valid with its wake a clock ahead
  input  logic [3:0]              res_wake,
  input  logic [3:0]              res_valid,
  input  logic [3:0]              res_keep,
  input  logic [4*RECT_WIDTH-1:0] res_rect,

  // record to the output arbiter
  output logic                    out_valid,
  output logic [BIN_WIDTH-1:0]    out_data,
  input  logic                    out_ready,
  output logic                    view_credit
);

  localparam int DEPTH        = VIEW_CREDITS;
  localparam int TAG_WIDTH    = 30;
  localparam int RESULT_WIDTH = RECT_WIDTH + 1;

  // ---------------------------------------------------------------- tag queue
  logic [DEPTH-1:0][TAG_WIDTH-1:0] tag_entry;
  logic [DEPTH-1:0]                tag_occupied;
  logic [DEPTH-1:0]                tag_write;
  logic [DEPTH-1:0]                tag_read;
  logic [TAG_WIDTH-1:0]            tag_head;
  logic                            tag_ready;
  logic [3:0]                      reach;

  // ---------------------------------------------------------------- join signals
  logic [3:0]              gathered;
  logic [3:0]              result_busy;
  logic [3:0]              head_ready;
  logic [3:0]              mask;
  logic [4*RECT_WIDTH-1:0] rect_out;
  logic                    join_fire;
  logic [BIN_WIDTH-1:0]    record;

  // ---------------------------------------------------------------- wake registers
  // Each tile sends res_wake a clock ahead of res_valid, so that this register
  // on the free clock equals res_valid in every clock after reset. The clock
  // gates open from it: taken from res_valid itself, which comes from tiles up
  // to 384 um away, the root gate's enable missed by 26 ps in flat timing.
  logic [3:0] wake_res;

  always_ff @(posedge clk) begin
    wake_res <= res_wake;
  end

  // ---------------------------------------------------------------- clock gates
  logic root_enable;
  logic root_clk;
  logic out_clk;
  logic [DEPTH-1:0] tag_clk;

  assign root_enable = tag_valid
                     | (|wake_res)
                     | (|gathered)
                     | (|tag_occupied)
                     | (|result_busy)
                     | out_valid
                     | view_credit
                     | ~rst_n;

  zcull_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  zcull_clock_gate u_gate_out (
    .clk         (root_clk),
    .enable      (join_fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  for (genvar e = 0; e < DEPTH; e++) begin : g_tag_entry
    logic [TAG_WIDTH-1:0] tag;

    zcull_clock_gate u_gate_tag (
      .clk         (root_clk),
      .enable      ((tag_valid & tag_write[e]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[e])
    );

    always_ff @(posedge tag_clk[e]) begin
      tag <= tag_data;
    end

    assign tag_entry[e] = tag;
  end

  // ---------------------------------------------------------------- tag head
  always_comb begin
    tag_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      tag_head = tag_head | (tag_entry[e] & {TAG_WIDTH{tag_read[e]}});
    end
  end

  assign tag_ready = |(tag_occupied & tag_read);
  assign reach     = tag_head[29:26];

  // ---------------------------------------------------------------- join
  assign join_fire = tag_ready
                   & (&(head_ready | ~reach))
                   & (~out_valid | out_ready);

  // ---------------------------------------------------------------- result queues
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic                                gather_valid;
    logic [RESULT_WIDTH-1:0]             gather_result;
    logic [DEPTH-1:0][RESULT_WIDTH-1:0]  entry;
    logic [DEPTH-1:0]                    occupied;
    logic [DEPTH-1:0]                    write;
    logic [DEPTH-1:0]                    read;
    logic [DEPTH-1:0]                    head_select;
    logic                                queue_ready;
    logic [RESULT_WIDTH-1:0]             head_result;
    logic                                bypass;
    logic                                push;
    logic                                pop;
    logic                                gather_clk;
    logic [DEPTH-1:0]                    entry_clk;

    // gather register
    zcull_clock_gate u_gate_gather (
      .clk         (root_clk),
      .enable      (wake_res[q] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge root_clk) begin
      if (!rst_n) begin
        gather_valid <= 1'b0;
      end else begin
        gather_valid <= res_valid[q];
      end
    end

    assign gathered[q] = gather_valid;

    always_ff @(posedge gather_clk) begin
      gather_result <= {res_keep[q], res_rect[RECT_WIDTH*q +: RECT_WIDTH]};
    end

    // entries
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [RESULT_WIDTH-1:0] result;

      zcull_clock_gate u_gate_result (
        .clk         (root_clk),
        .enable      ((push & write[e]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        result <= gather_result;
      end

      assign entry[e] = result;
    end

    // head, a result goes straight from the gather register to the join
    // when its queue is empty, which saves a clock on the credit round trip.
    // Results arrive in triangle order, so it belongs to the head tag.
    assign head_select = occupied & read;
    assign queue_ready = |head_select;

    always_comb begin
      head_result = gather_result & {RESULT_WIDTH{~queue_ready}};
      for (int e = 0; e < DEPTH; e++) begin
        head_result = head_result | (entry[e] & {RESULT_WIDTH{head_select[e]}});
      end
    end

    assign head_ready[q]  = queue_ready | gather_valid;
    assign result_busy[q] = |occupied;

    assign bypass  = join_fire & reach[q] & ~queue_ready;
    assign pop     = join_fire & reach[q] & queue_ready;
    assign push    = gather_valid & ~bypass;
    assign mask[q] = reach[q] & head_result[RECT_WIDTH];

    assign rect_out[RECT_WIDTH*q +: RECT_WIDTH] = head_result[RECT_WIDTH-1:0] & {RECT_WIDTH{mask[q]}};

    // pointers
    always_ff @(posedge root_clk) begin
      if (!rst_n) begin
        occupied <= '0;
        write    <= DEPTH'(1);
        read     <= DEPTH'(1);
      end else begin
        occupied <= (occupied | (push ? write : '0)) & ~(pop ? read : '0);
        if (push) begin
          write <= {write[DEPTH-2:0], write[DEPTH-1]};
        end
        if (pop) begin
          read <= {read[DEPTH-2:0], read[DEPTH-1]};
        end
      end
    end
  end

  // ---------------------------------------------------------------- record
  assign record = {rect_out, tag_head[25:24], mask, (mask == 4'd0), VIEW, tag_head[23:0]};

  // ---------------------------------------------------------------- tag pointers
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      tag_occupied <= '0;
      tag_write    <= DEPTH'(1);
      tag_read     <= DEPTH'(1);
    end else begin
      tag_occupied <= (tag_occupied | (tag_valid ? tag_write : '0)) & ~(join_fire ? tag_read : '0);
      if (tag_valid) begin
        tag_write <= {tag_write[DEPTH-2:0], tag_write[DEPTH-1]};
      end
      if (join_fire) begin
        tag_read <= {tag_read[DEPTH-2:0], tag_read[DEPTH-1]};
      end
    end
  end

  // ---------------------------------------------------------------- output register
  // The credit leaves with the join, because the record then holds no queue
  // entry. The output register is the merger's own single slot.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      view_credit <= 1'b0;
    end else begin
      out_valid   <= join_fire | (out_valid & ~out_ready);
      view_credit <= join_fire;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= record;
  end

endmodule
