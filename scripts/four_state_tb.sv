// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset, idle and in traffic
// ============================================================================

module four_state_tb;
  import zcull_pkg::*;

  localparam int RECORDS        = 160;
  localparam int IDLE_CYCLES    = 400;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int DRAIN_CYCLES   = 4000;

  logic                   clk;
  logic                   rst_n;
  logic                   tri_valid;
  logic [TRI_WIDTH-1:0]   tri_data;
  logic                   tri_ready;
  logic                   bin_valid;
  logic [BIN_WIDTH-1:0]   bin_data;
  logic                   bin_ready;
  logic                   upd_valid;
  logic [UPD_WIDTH-1:0]   upd_data;
  logic                   upd_credit;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  zcull dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_ready  (tri_ready),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .bin_ready  (bin_ready),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_credit (upd_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------- clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------- settings
  logic [TRI_WIDTH-1:0] records [RECORDS];
  string                case_name;
  int                   reset_cycles;
  int                   seed;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = RESET_MIN_CYCLES;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // ---------------------------------------------------------------- monitor
  // Outputs are sampled at each rising edge from the first edge after reset.
  // The reduction XOR is unknown when any bit is X or Z. Icarus 13 reports
  // $isunknown of a concatenation as true for known bits.
  bit checking;
  int cycle;
  int unknown_cycles;
  int records_sent;
  int bins_taken;
  int credits;
  int updates_sent;

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      if (^{tri_ready, bin_valid, upd_credit} === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 8) begin
          $display("cycle %0d: tri_ready %b bin_valid %b upd_credit %b", cycle, tri_ready, bin_valid, upd_credit);
        end
      end
      if (tri_valid && tri_ready === 1'b1) begin
        records_sent++;
      end
      if (bin_valid === 1'b1 && bin_ready) begin
        bins_taken++;
      end
      if (upd_credit === 1'b1) begin
        credits++;
      end
    end
  end

  // ---------------------------------------------------------------- stimulus
  // Inputs change at falling edges. A record stays offered until it is taken.
  task automatic idle_inputs();
    tri_valid = 1'b0;
    tri_data  = '0;
    bin_ready = 1'b1;
    upd_valid = 1'b0;
    upd_data  = '0;
  endtask

  task automatic traffic_inputs();
    if (records_sent < RECORDS && (tri_valid || $random(seed) % 4 != 0)) begin
      tri_valid = 1'b1;
      tri_data  = records[records_sent];
    end
    else begin
      tri_valid = 1'b0;
    end
    bin_ready = $random(seed) % 5 != 0;
    upd_valid = 1'b0;
    if (credits > 0 && $random(seed) % 3 == 0) begin
      upd_valid = 1'b1;
      upd_data  = {$random(seed), $random(seed)};
      upd_data[UPD_EPOCH_LSB +: 2] = 2'd0;
      upd_data[UPD_WIDTH-1]        = 1'b0;
      credits--;
      updates_sent++;
    end
  endtask

  initial begin
    $readmemh({case_name, ".tri.hex"}, records);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n   = 1'b0;
    idle_inputs();

    // reset of the given length
    repeat (reset_cycles) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // traffic
    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      traffic_inputs();
    end

    // drain
    @(negedge clk);
    idle_inputs();
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("reset %0d cycles, checked %0d cycles, unknown in %0d", reset_cycles, cycle, unknown_cycles);
    $display("records taken %0d, bins taken %0d, updates sent %0d", records_sent, bins_taken, updates_sent);
    if ($isunknown(records[0]) || records_sent == 0 || bins_taken == 0 || updates_sent == 0) begin
      $display("no traffic moved");
      $display("FOUR STATE FAIL");
    end
    else if (unknown_cycles != 0) begin
      $display("FOUR STATE FAIL");
    end
    else begin
      $display("FOUR STATE PASS");
    end
    $finish(0);
  end

endmodule
