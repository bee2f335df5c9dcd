// ============================================================================
// scan_shift_cells.v
// Clock gate models and macro stubs for scan simulation
// ============================================================================

// ---------------------------------------------------------------- clock gates
// The enable latch is open while CLK is low, and the gated clock is CLK
// ANDed with the latch (latch_posedge_precontrol in the Liberty).
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// The top's clock gates are swapped to ICGx4 before its tree, and some to
// other flavours after routing (flow/zcull/skew.tcl).
module ICGx4_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// ---------------------------------------------------------------- macros
// Macros hold no scan flops. Their outputs stay unknown, so no chain may
// depend on them.
module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;
  assign rd_out = 64'bx;
endmodule

module fakeregfile_64x64 (wclk, wen_in, waddr_in, wmask_in, wdata_in, rclk, ren_in, raddr_in, rdata_out);
  input         wclk;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wmask_in;
  input  [63:0] wdata_in;
  input         rclk;
  input         ren_in;
  input  [5:0]  raddr_in;
  output [63:0] rdata_out;
  assign rdata_out = 64'bx;
endmodule
