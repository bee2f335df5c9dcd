// ============================================================================
// four_state_tile_tb.sv
// Unknown tile control outputs in the final netlist
// ============================================================================

module four_state_tile_tb;

  localparam int IDLE_CYCLES    = 200;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int DRAIN_CYCLES   = 100;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         bc_tri_valid;
  logic         bc_param_valid;
  logic         bc_nonfinite;
  logic         bc_cull_enable;
  logic [287:0] bc_data;
  logic         fine_req_valid;
  logic [7:0]   fine_req_addr;
  logic [63:0]  fine_rsp_data;
  logic         cu_valid;
  logic         cu_all;
  logic [3:0]   cu_index;
  logic [15:0]  cu_value;
  logic         res_valid;
  logic         res_keep;
  logic [19:0]  res_rect;

  zcull_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bc_tri_valid   (bc_tri_valid),
    .bc_param_valid (bc_param_valid),
    .bc_nonfinite   (bc_nonfinite),
    .bc_cull_enable (bc_cull_enable),
    .bc_data        (bc_data),
    .fine_req_valid (fine_req_valid),
    .fine_req_addr  (fine_req_addr),
    .fine_rsp_data  (fine_rsp_data),
    .cu_valid       (cu_valid),
    .cu_all         (cu_all),
    .cu_index       (cu_index),
    .cu_value       (cu_value),
    .res_valid      (res_valid),
    .res_keep       (res_keep),
    .res_rect       (res_rect)
  );

  // ---------------------------------------------------------------- clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------- monitor
  bit checking;
  int cycle;
  int unknown_cycles;
  int results;
  int seed;
  int reset_cycles;

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      if ((fine_req_valid ^ res_valid) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 8) begin
          $display("cycle %0d: fine_req_valid %b res_valid %b", cycle, fine_req_valid, res_valid);
        end
      end
      if (res_valid === 1'b1) begin
        results++;
      end
    end
  end

  // ---------------------------------------------------------------- stimulus
  // The fine response is unknown except three cycles after a request, as
  // the macro gives it. Triangles come every third cycle at most.
  logic [2:0] request_pipe;

  always @(posedge clk) begin
    request_pipe <= {request_pipe[1:0], fine_req_valid === 1'b1};
  end

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end
    seed           = 1;
    scan_en        = 1'b0;
    scan_in        = '0;
    rst_n          = 1'b0;
    bc_tri_valid   = 1'b0;
    bc_param_valid = 1'b0;
    bc_nonfinite   = 1'b0;
    bc_cull_enable = 1'b0;
    bc_data        = '0;
    cu_valid       = 1'b0;
    cu_all         = 1'b0;
    cu_index       = '0;
    cu_value       = '0;
    fine_rsp_data  = 'x;

    repeat (reset_cycles) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // parameters, cull on, then triangles and coarse writes
    bc_param_valid = 1'b1;
    for (int slot = 0; slot < 6; slot++) begin
      bc_data[24 * slot +: 24] = 24'h3f8000 + 24'($random(seed) & 24'h7fff);
    end
    @(negedge clk);
    bc_param_valid = 1'b0;
    bc_cull_enable = 1'b1;
    for (int step = 0; step < TRAFFIC_CYCLES; step++) begin
      bc_tri_valid = step % 3 == 0 && $random(seed) % 2 == 0;
      for (int word = 0; word < 9; word++) begin
        bc_data[32 * word +: 32] = $random(seed);
      end
      cu_valid = $random(seed) % 4 == 0;
      cu_all   = $random(seed) % 16 == 0;
      cu_index = $random(seed);
      cu_value = $random(seed);
      fine_rsp_data = request_pipe[2] ? {$random(seed), $random(seed)} : 64'bx;
      @(negedge clk);
    end
    bc_tri_valid = 1'b0;
    cu_valid     = 1'b0;
    repeat (DRAIN_CYCLES) begin
      fine_rsp_data = request_pipe[2] ? {$random(seed), $random(seed)} : 64'bx;
      @(negedge clk);
    end

    $display("reset %0d cycles, checked %0d cycles, unknown in %0d, results %0d", reset_cycles, cycle, unknown_cycles, results);
    if (results == 0 || unknown_cycles != 0) begin
      $display("FOUR STATE FAIL");
    end
    else begin
      $display("FOUR STATE PASS");
    end
    $finish(0);
  end

endmodule
