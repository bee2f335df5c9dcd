// ============================================================================
// fakeregfile_64x64.sv
// Simulation model of the 64x64 two-port register file
// ============================================================================

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        rclk,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // ---------------------------------------------------------------- write port
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int entry = 0; entry < 64; entry++) begin
        memory[entry] <= 'x;
      end
    end
  end

  // ---------------------------------------------------------------- read port
  // Data leaves on the rclk edge (218 ps in the Liberty). The outputs are
  // unknown after an edge without a read, and after a read of the word that
  // the write port writes at the same edge, so the design may rely on neither.
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
      rdata_out <= 'x;
    end
    else if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end
    else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
