// ============================================================================
// zcull_fine_ctl.sv
// Fine level port, update merge and sweep
// ============================================================================

module zcull_fine_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fine test from the tile
  input  logic        fine_req_valid,
  input  logic [7:0]  fine_req_addr,
  output logic [63:0] fine_rsp_data,

  // commands from the update distributor
  input  logic        cmd_update,
  input  logic        cmd_sweep,
  input  logic [7:0]  cmd_addr,
  input  logic [1:0]  cmd_entry,
  input  logic [15:0] cmd_fine_value,
  input  logic [3:0]  cmd_coarse_index,
  input  logic [15:0] cmd_coarse_value,
  output logic        cmd_done,

  // coarse write to the tile, with its wake a clock ahead
  output logic        cu_wake,
  output logic        cu_valid,
  output logic        cu_all,
  output logic [3:0]  cu_index,
  output logic [15:0] cu_value
);

  typedef enum logic [2:0] {
    IDLE,
    UPDATE_READ,
    UPDATE_WAIT,
    UPDATE_WRITE,
    SWEEP_LOAD,
    SWEEP_WRITE
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [7:0]  addr;
  logic [1:0]  entry;
  logic [15:0] value;

  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic        port_fine;
  logic        port_update_read;
  logic        port_last;

  logic        port_ce_next;
  logic        port_we_next;
  logic [7:0]  port_addr_next;
  logic        port_fine_next;
  logic        port_update_read_next;
  logic        port_last_next;

  logic        read_fine;
  logic        read_update;
  logic [63:0] read_word;
  logic [63:0] write_word;
  logic [63:0] merged_word;
  logic        sweep_advance;

  // cu_valid is registered from the same commands, so the tile's register
  // of cu_wake equals cu_valid.
  assign cu_wake = cmd_update | cmd_sweep;

  // ---------------------------------------------------------------- clock gates
  logic root_enable;
  logic root_clk;
  logic addr_clk;
  logic request_clk;
  logic write_clk;
  logic response_clk;

  assign root_enable = fine_req_valid
                     | cmd_update
                     | cmd_sweep
                     | (state != IDLE)
                     | port_ce
                     | read_fine
                     | read_update
                     | cmd_done
                     | cu_valid
                     | ~rst_n;

  zcull_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  zcull_clock_gate u_gate_addr (
    .clk         (root_clk),
    .enable      (cmd_update | cmd_sweep | sweep_advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  zcull_clock_gate u_gate_request (
    .clk         (root_clk),
    .enable      (cmd_update | cmd_sweep | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  zcull_clock_gate u_gate_write (
    .clk         (root_clk),
    .enable      (read_update | (state == SWEEP_LOAD) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  zcull_clock_gate u_gate_response (
    .clk         (root_clk),
    .enable      (read_fine | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // ---------------------------------------------------------------- port arbitration
  // A fine test read always takes the port, so its round trip stays fixed.
  always_comb begin
    state_next            = state;
    port_ce_next          = 1'b0;
    port_we_next          = 1'b0;
    port_addr_next        = addr;
    port_fine_next        = 1'b0;
    port_update_read_next = 1'b0;
    port_last_next        = 1'b0;
    sweep_advance         = 1'b0;

    if (fine_req_valid) begin
      port_ce_next   = 1'b1;
      port_addr_next = fine_req_addr;
      port_fine_next = 1'b1;
    end

    case (state)
      IDLE: begin
        if (cmd_update) begin
          state_next = UPDATE_READ;
        end else if (cmd_sweep) begin
          state_next = SWEEP_LOAD;
        end
      end

      UPDATE_READ: begin
        if (!fine_req_valid) begin
          port_ce_next          = 1'b1;
          port_update_read_next = 1'b1;
          state_next            = UPDATE_WAIT;
        end
      end

      UPDATE_WAIT: begin
        state_next = UPDATE_WRITE;
      end

      UPDATE_WRITE: begin
        if (!fine_req_valid) begin
          port_ce_next   = 1'b1;
          port_we_next   = 1'b1;
          port_last_next = 1'b1;
          state_next     = IDLE;
        end
      end

      SWEEP_LOAD: begin
        state_next = SWEEP_WRITE;
      end

      SWEEP_WRITE: begin
        if (!fine_req_valid) begin
          port_ce_next   = 1'b1;
          port_we_next   = 1'b1;
          port_last_next = (addr == 8'hFF);
          sweep_advance  = 1'b1;
          if (addr == 8'hFF) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // ---------------------------------------------------------------- control registers
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      port_ce          <= 1'b0;
      port_we          <= 1'b0;
      port_fine        <= 1'b0;
      port_update_read <= 1'b0;
      port_last        <= 1'b0;
      read_fine        <= 1'b0;
      read_update      <= 1'b0;
      cmd_done         <= 1'b0;
      cu_valid         <= 1'b0;
      cu_all           <= 1'b0;
    end else begin
      state            <= state_next;
      port_ce          <= port_ce_next;
      port_we          <= port_we_next;
      port_fine        <= port_fine_next;
      port_update_read <= port_update_read_next;
      port_last        <= port_last_next;
      read_fine        <= port_fine;
      read_update      <= port_update_read;
      cmd_done         <= port_last;
      cu_valid         <= cmd_update | cmd_sweep;
      cu_all           <= cmd_sweep;
    end
  end

  always_ff @(posedge root_clk) begin
    port_addr <= port_addr_next;
  end

  // ---------------------------------------------------------------- request registers
  always_ff @(posedge addr_clk) begin
    if (cmd_update) begin
      addr <= cmd_addr;
    end else if (cmd_sweep) begin
      addr <= 8'd0;
    end else begin
      addr <= addr + 8'd1;
    end
  end

  always_ff @(posedge request_clk) begin
    entry    <= cmd_entry;
    value    <= cmd_fine_value;
    cu_index <= cmd_coarse_index;
    cu_value <= cmd_coarse_value;
  end

  // ---------------------------------------------------------------- macro
  zcull_fine_ram u_fine_ram (
    .clk     (clk),
    .ce_in   (port_ce),
    .we_in   (port_we),
    .addr_in (port_addr),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

  // ---------------------------------------------------------------- merge and response
  // During SWEEP_LOAD every lane takes the sweep value, so the macro output,
  // which is unknown after an idle cycle, is never used.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign merged_word[16*lane +: 16] = ((state == SWEEP_LOAD) || (entry == 2'(lane)))
                                      ? value
                                      : read_word[16*lane +: 16];
  end

  always_ff @(posedge write_clk) begin
    write_word <= merged_word;
  end

  always_ff @(posedge response_clk) begin
    fine_rsp_data <= read_word;
  end

endmodule
