// ============================================================================
// power_ratio.sv
// Testbench shell that records switching activity
// ============================================================================

module power_bench;

  zcull_tb tb ();

  // activity of the design alone, from time zero to the end of the run
  string file;

  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, tb.dut);
    end
  end

endmodule
