// ============================================================================
// four_state_cells.sv
// Clock gate and fine macro models for four-state simulation
// ============================================================================

// ---------------------------------------------------------------- clock gate
// The enable latch is open while CLK is low (latch_posedge_precontrol).
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// ---------------------------------------------------------------- fine macro
// Read-first, one port. The output is unknown after an edge without a read,
// and an unknown enable or address spoils what it could have written.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
