// ============================================================================
// zcull_tri_fifo.sv
// 64-entry triangle FIFO in seven register file banks
// ============================================================================

module zcull_tri_fifo
  import zcull_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [TRI_WIDTH-1:0] write_data,
  output logic [6:0]           level,
  output logic                 head_valid,
  output logic [TRI_WIDTH-1:0] head_data,
  input  logic                 head_pop
);

  localparam int BANKS      = 7;
  localparam int BANK_WIDTH = 64;
  localparam int LAST_WIDTH = TRI_WIDTH - (BANKS - 1) * BANK_WIDTH;

  logic       band_clk;
  logic [5:0] write_address;
  logic [5:0] head_address;
  logic [5:0] read_address;
  logic       read_enable;

  // ---------------------------------------------------------------- band gate
  // head_valid implies a nonzero level, so the level covers the read side.
  zcull_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (~rst_n | write_valid | (level != 7'd0)),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge band_clk) begin
    if (!rst_n) begin
      write_address <= '0;
      head_address  <= '0;
      level         <= '0;
      head_valid    <= 1'b0;
    end
    else begin
      if (write_valid) begin
        write_address <= write_address + 6'd1;
      end
      if (head_pop) begin
        head_address <= head_address + 6'd1;
      end
      level      <= level + 7'(write_valid) - 7'(head_pop);
      head_valid <= read_enable;
    end
  end

  // ---------------------------------------------------------------- head read
  // The banks do not hold their outputs, so the head entry is read again in
  // every cycle until it is popped. The popped head moves the read to the
  // next entry in the same cycle, which keeps one record a clock.
  assign read_enable  = (level > 7'd1) | ((level == 7'd1) & ~head_pop);
  assign read_address = head_pop ? head_address + 6'd1 : head_address;

  // ---------------------------------------------------------------- banks
  zcull_fifo_ram #(
    .WIDTH (BANK_WIDTH)
  ) u_bank_0 (
    .clk           (band_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[0 +: BANK_WIDTH]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[0 +: BANK_WIDTH])
  );

  zcull_fifo_ram #(
    .WIDTH (BANK_WIDTH)
  ) u_bank_1 (
    .clk           (band_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[64 +: BANK_WIDTH]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[64 +: BANK_WIDTH])
  );

  zcull_fifo_ram #(
    .WIDTH (BANK_WIDTH)
  ) u_bank_2 (
    .clk           (band_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[128 +: BANK_WIDTH]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[128 +: BANK_WIDTH])
  );

  zcull_fifo_ram #(
    .WIDTH (BANK_WIDTH)
  ) u_bank_3 (
    .clk           (band_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[192 +: BANK_WIDTH]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[192 +: BANK_WIDTH])
  );

  zcull_fifo_ram #(
    .WIDTH (BANK_WIDTH)
  ) u_bank_4 (
    .clk           (band_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[256 +: BANK_WIDTH]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[256 +: BANK_WIDTH])
  );

  zcull_fifo_ram #(
    .WIDTH (BANK_WIDTH)
  ) u_bank_5 (
    .clk           (band_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[320 +: BANK_WIDTH]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[320 +: BANK_WIDTH])
  );

  zcull_fifo_ram #(
    .WIDTH (LAST_WIDTH)
  ) u_bank_6 (
    .clk           (band_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[384 +: LAST_WIDTH]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (head_data[384 +: LAST_WIDTH])
  );

endmodule
