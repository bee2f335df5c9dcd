// ============================================================================
// scan_shift_tb.sv
// Scan shift stimulus for a gate-level netlist
// ============================================================================

module scan_shift_tb;

  logic                      clk;
  logic                      rst_n;
  logic                      scan_en;
  logic [`SCAN_CHAINS-1:0]   scan_in;
  wire  [`SCAN_CHAINS-1:0]   scan_out;
  integer                    seed;
  integer                    trace;
  string                     trace_name;

  // Every functional input is left open, so it floats at Z and only
  // reaches the flops' D pins, which the shift never selects.
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------- shift
  // scan_in is set and scan_out sampled before each rising edge, so a chain
  // of n flops shows an input bit n cycles later.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "shift.txt";
    end
    trace = $fopen(trace_name, "w");
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < `SCAN_CYCLES; cycle++) begin
      for (int chain = 0; chain < `SCAN_CHAINS; chain++) begin
        scan_in[chain] = $random(seed);
      end
      #4;
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
