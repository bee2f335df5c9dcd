// ============================================================================
// zcull_fifo_ram.sv
// Wrapper of one triangle FIFO register file bank
// ============================================================================

module zcull_fifo_ram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int MACRO_WIDTH = 64;

  logic [MACRO_WIDTH-1:0] macro_mask;
  logic [MACRO_WIDTH-1:0] macro_write_data;
  logic [MACRO_WIDTH-1:0] macro_read_data;

  // Bits above WIDTH are masked off and never read.
  assign macro_mask       = {MACRO_WIDTH{1'b1}} >> (MACRO_WIDTH - WIDTH);
  assign macro_write_data = MACRO_WIDTH'(write_data);
  assign read_data        = macro_read_data[WIDTH-1:0];

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (macro_mask),
    .wdata_in  (macro_write_data),
    .rclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (macro_read_data)
  );

endmodule
