// ============================================================================
// zcull_update_dist.sv
// Depth update queue, dispatch, clear and credits
// ============================================================================

module zcull_update_dist
  import zcull_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // depth update port
  input  logic        upd_valid,
  input  logic [47:0] upd_data,
  output logic        upd_credit,

  // clear and start-up with the feeder
  input  logic        clear_valid,
  input  logic        clear_view,
  input  logic [15:0] clear_value,
  input  logic [1:0]  epoch_0,
  input  logic [1:0]  epoch_1,
  output logic        clear_done,
  output logic        sweep_ready,

  // commands to the fine controllers, tile t on bit t
  output logic [7:0]  cmd_update,
  output logic [7:0]  cmd_sweep,
  output logic [7:0]  cmd_addr,
  output logic [1:0]  cmd_entry,
  output logic [15:0] cmd_fine_value,
  output logic [3:0]  cmd_coarse_index,
  output logic [15:0] cmd_coarse_value,
  input  logic [7:0]  cmd_done
);

  localparam int ENTRIES      = UPDATE_CREDITS;
  localparam int RECORD_WIDTH = UPD_EPOCH_LSB + 2;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_SWEEP
  } clear_state_t;

  logic                    port_valid;
  logic [RECORD_WIDTH-1:0] port_data;

  logic [ENTRIES-1:0][RECORD_WIDTH-1:0] queue;
  logic [ENTRIES-1:0]      occupied;
  logic [ENTRIES-1:0]      issued;
  logic [ENTRIES-1:0]      done;
  logic [ENTRIES-1:0]      stale;
  logic [2:0]              write_pointer;
  logic [2:0]              dispatch_pointer;
  logic [2:0]              retire_pointer;
  logic [ENTRIES-1:0]      entry_write;
  logic [ENTRIES-1:0]      done_set;
  logic [ENTRIES-1:0]      clear_hit;
  logic                    port_stale;

  logic [7:0]              busy;
  clear_state_t            clear_state;
  logic [7:0]              sweep_mask;
  logic [15:0]             sweep_value;
  logic [3:0]              startup_left;

  logic [RECORD_WIDTH-1:0] head;
  logic                    head_view;
  logic [2:0]              head_tile;
  logic [4:0]              head_x;
  logic [4:0]              head_y;
  logic                    head_pending;
  logic                    head_stale;
  logic                    head_blocked;
  logic                    drop;
  logic                    dispatch;
  logic                    sweep_issue;
  logic                    sweep_finished;
  logic                    retire;

  // ---------------------------------------------------------------- clock gates
  logic root_enable;
  logic root_clk;
  logic command_clk;
  logic value_clk;
  logic stale_clk;
  logic [ENTRIES-1:0] entry_clk;

  assign root_enable = port_valid
                     | (|occupied)
                     | (|busy)
                     | (|cmd_update)
                     | (|cmd_sweep)
                     | (clear_state != CLEAR_IDLE)
                     | clear_valid
                     | (startup_left != 4'd0)
                     | upd_credit
                     | clear_done
                     | ~rst_n;

  zcull_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  zcull_clock_gate u_gate_command (
    .clk         (root_clk),
    .enable      (dispatch | sweep_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  zcull_clock_gate u_gate_value (
    .clk         (root_clk),
    .enable      (clear_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  zcull_clock_gate u_gate_stale (
    .clk         (root_clk),
    .enable      (port_valid | clear_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  // ---------------------------------------------------------------- port register
  // The valid flop runs on the free clock, so the root gate never waits on
  // the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= upd_valid;
    end
  end

  // The port register runs on the free clock. A gate enabled straight from
  // upd_valid would be clocked ahead of the band's registers and leave the
  // enable short of the port budget.
  always_ff @(posedge clk) begin
    port_data <= upd_data[RECORD_WIDTH-1:0];
  end

  // ---------------------------------------------------------------- queue entries
  // One update is in flight a tile, so a done pulse matches exactly one
  // issued entry of that tile. Sweeps start only when none is in flight.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [RECORD_WIDTH-1:0] record;
    logic [2:0]              tile;

    assign entry_write[e] = port_valid & (write_pointer == 3'(e));

    zcull_clock_gate u_gate_entry (
      .clk         (root_clk),
      .enable      (entry_write[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      record <= port_data;
    end

    assign queue[e] = record;

    assign tile         = {record[UPD_VIEW_BIT], record[UPD_QUAD_LSB +: 2]};
    assign done_set[e]  = issued[e] & ~done[e] & cmd_done[tile];
    assign clear_hit[e] = clear_valid & occupied[e] & (record[UPD_VIEW_BIT] == clear_view);
  end

  // ---------------------------------------------------------------- stale flags
  // The epoch repeats after four clears, so an update is judged when it
  // enters and again when a clear of its view starts, never at the head.
  // An entry written in the clear's first cycle already sees the advanced
  // epoch, and the clear does not mark it.
  assign port_stale = port_data[UPD_EPOCH_LSB +: 2] != (port_data[UPD_VIEW_BIT] ? epoch_1 : epoch_0);

  always_ff @(posedge stale_clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      stale <= (entry_write & {ENTRIES{port_stale}})
             | (~entry_write & (stale | clear_hit));
    end
  end

  // ---------------------------------------------------------------- dispatch
  assign head         = queue[dispatch_pointer];
  assign head_view    = head[UPD_VIEW_BIT];
  assign head_tile    = {head[UPD_VIEW_BIT], head[UPD_QUAD_LSB +: 2]};
  assign head_x       = head[UPD_X_LSB +: 5];
  assign head_y       = head[UPD_Y_LSB +: 5];
  assign head_pending = occupied[dispatch_pointer] & ~issued[dispatch_pointer];
  assign head_stale   = stale[dispatch_pointer];

  // A clear blocks its view from the cycle of clear_valid until clear_done.
  assign head_blocked = ((clear_state != CLEAR_IDLE) & sweep_mask[head_tile])
                      | (clear_valid & (clear_view == head_view));

  // Stale updates write nothing, so they leave even while their view clears.
  assign drop     = head_pending & head_stale;
  assign dispatch = head_pending
                  & ~head_stale
                  & ~head_blocked
                  & ~busy[head_tile]
                  & ~sweep_issue;

  // ---------------------------------------------------------------- clear and start-up
  assign sweep_issue    = (clear_state == CLEAR_DRAIN) & ((busy & sweep_mask) == 8'd0);
  assign sweep_finished = (clear_state == CLEAR_SWEEP) & ((busy & sweep_mask) == 8'd0);

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      clear_state  <= CLEAR_DRAIN;
      sweep_mask   <= 8'hFF;
      sweep_ready  <= 1'b0;
      clear_done   <= 1'b0;
      startup_left <= 4'd0;
    end else begin
      clear_done <= 1'b0;

      if (startup_left != 4'd0) begin
        startup_left <= startup_left - 4'd1;
      end

      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_valid) begin
            clear_state <= CLEAR_DRAIN;
            sweep_mask  <= clear_view ? 8'hF0 : 8'h0F;
          end
        end

        CLEAR_DRAIN: begin
          if (sweep_issue) begin
            clear_state <= CLEAR_SWEEP;
          end
        end

        CLEAR_SWEEP: begin
          if (sweep_finished) begin
            clear_state <= CLEAR_IDLE;
            if (sweep_ready) begin
              clear_done <= 1'b1;
            end else begin
              sweep_ready  <= 1'b1;
              startup_left <= 4'(UPDATE_CREDITS);
            end
          end
        end

        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge value_clk) begin
    if (!rst_n) begin
      sweep_value <= 16'hFFFF;
    end else begin
      sweep_value <= clear_value;
    end
  end

  // ---------------------------------------------------------------- commands
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      cmd_update <= 8'd0;
      cmd_sweep  <= 8'd0;
      busy       <= 8'd0;
    end else begin
      cmd_update <= dispatch ? (8'd1 << head_tile) : 8'd0;
      cmd_sweep  <= sweep_issue ? sweep_mask : 8'd0;
      busy       <= (busy & ~cmd_done)
                  | (dispatch ? (8'd1 << head_tile) : 8'd0)
                  | (sweep_issue ? sweep_mask : 8'd0);
    end
  end

  always_ff @(posedge command_clk) begin
    if (sweep_issue) begin
      cmd_addr         <= 8'd0;
      cmd_entry        <= 2'd0;
      cmd_fine_value   <= sweep_value;
      cmd_coarse_index <= 4'd0;
      cmd_coarse_value <= sweep_value;
    end else begin
      cmd_addr         <= {head_y[4:1], head_x[4:1]};
      cmd_entry        <= {head_y[0], head_x[0]};
      cmd_fine_value   <= head[UPD_FINE_LSB +: 16];
      cmd_coarse_index <= {head_y[4:3], head_x[4:3]};
      cmd_coarse_value <= head[UPD_COARSE_LSB +: 16];
    end
  end

  // ---------------------------------------------------------------- completion and credits
  // Start-up credits go first. No update can be queued before them.
  assign retire = occupied[retire_pointer] & done[retire_pointer] & (startup_left == 4'd0);

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      occupied         <= '0;
      issued           <= '0;
      done             <= '0;
      write_pointer    <= 3'd0;
      dispatch_pointer <= 3'd0;
      retire_pointer   <= 3'd0;
      upd_credit       <= 1'b0;
    end else begin
      done <= done | done_set;

      if (port_valid) begin
        occupied[write_pointer] <= 1'b1;
        write_pointer           <= write_pointer + 3'd1;
      end

      if (drop | dispatch) begin
        issued[dispatch_pointer] <= 1'b1;
        dispatch_pointer         <= dispatch_pointer + 3'd1;
      end

      if (drop) begin
        done[dispatch_pointer] <= 1'b1;
      end

      if (retire) begin
        occupied[retire_pointer] <= 1'b0;
        issued[retire_pointer]   <= 1'b0;
        done[retire_pointer]     <= 1'b0;
        retire_pointer           <= retire_pointer + 3'd1;
      end

      upd_credit <= retire | (startup_left != 4'd0);
    end
  end

endmodule
