// ============================================================================
// zcull_tile_tb.sv
// Self-checking testbench of the quadrant tile
// ============================================================================

`timescale 1ns/1ps

module zcull_tile_tb #(
  parameter int LANES = 1
);

  import zcull_pkg::BC_WIDTH;
  import zcull_pkg::RECT_WIDTH;
  import zcull_pkg::TILE_LATENCY;
  import zcull_pkg::RESET_MIN_CYCLES;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MAX_EVENTS     = 4096;
  localparam int MAX_TRIANGLES  = 2048;
  localparam int MAX_CYCLES     = 16384;
  localparam int FINE_WORDS     = 256;
  localparam int LENGTH_LINES   = 5;
  localparam int EVENT_WIDTH    = 32 + 4 + 4 + BC_WIDTH;
  localparam int ERROR_LIMIT    = 20;
  localparam int WATCHDOG_SLACK = 500;

  // fine_req_valid leaves in cycle 19 after bc_tri_valid, a cycle earlier
  // at two lanes. The outputs are defined from cycle 2 of the first reset,
  // once the edge register of rst_n has cleared them.
  localparam int INTERVAL       = (LANES == 2) ? 2 : 3;
  localparam int REQUEST_DELAY  = (LANES == 2) ? 18 : 19;
  localparam int RESPONSE_DELAY = 3;
  localparam int IDLE_CYCLES    = TILE_LATENCY + 1;
  localparam int OUTPUT_START   = 2;

  localparam logic [3:0] EVENT_TRIANGLE   = 4'd1;
  localparam logic [3:0] EVENT_PARAMETERS = 4'd2;
  localparam logic [3:0] EVENT_COARSE     = 4'd3;
  localparam logic [3:0] EVENT_RESET      = 4'd4;

  localparam int FLAG_NONFINITE   = 0;
  localparam int FLAG_CULL_ENABLE = 1;
  localparam int FLAG_ALL         = 2;
  localparam int FLAG_DROPPED     = 3;

  // expected line: rect, fine address, keep, fine request
  localparam int EXPECT_ADDRESS = 20;
  localparam int EXPECT_KEEP    = 28;
  localparam int EXPECT_REQUEST = 29;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic [1:0]            scan_in;
  logic [1:0]            scan_out;
  logic                  bc_tri_valid;
  logic                  bc_param_valid;
  logic                  bc_wake;
  logic                  bc_nonfinite;
  logic                  bc_cull_enable;
  logic [BC_WIDTH-1:0]   bc_data;
  logic                  fine_req_valid;
  logic [7:0]            fine_req_addr;
  logic [63:0]           fine_rsp_data;
  logic                  cu_wake;
  logic                  cu_valid;
  logic                  cu_all;
  logic [3:0]            cu_index;
  logic [15:0]           cu_value;
  logic                  res_wake;
  logic                  res_valid;
  logic                  res_keep;
  logic [RECT_WIDTH-1:0] res_rect;

  zcull_tile #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bc_tri_valid   (bc_tri_valid),
    .bc_param_valid (bc_param_valid),
    .bc_wake        (bc_wake),
    .bc_nonfinite   (bc_nonfinite),
    .bc_cull_enable (bc_cull_enable),
    .bc_data        (bc_data),
    .fine_req_valid (fine_req_valid),
    .fine_req_addr  (fine_req_addr),
    .fine_rsp_data  (fine_rsp_data),
    .cu_wake        (cu_wake),
    .cu_valid       (cu_valid),
    .cu_all         (cu_all),
    .cu_index       (cu_index),
    .cu_value       (cu_value),
    .res_wake       (res_wake),
    .res_valid      (res_valid),
    .res_keep       (res_keep),
    .res_rect       (res_rect)
  );

  initial begin
    clk = 1'b1;
    forever #0.5 clk = ~clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // case files
  string                  case_name;
  logic [EVENT_WIDTH-1:0] events   [MAX_EVENTS];
  logic [31:0]            expected [MAX_TRIANGLES];
  logic [63:0]            fine     [FINE_WORDS];
  logic [31:0]            lengths  [LENGTH_LINES];
  int                     event_count;
  int                     triangle_count;
  int                     request_count;
  int                     end_cycle;

  // timeline by cycle
  int         broadcast_at     [MAX_CYCLES];
  int         write_at         [MAX_CYCLES];
  bit         reset_low        [MAX_CYCLES];
  int         result_at        [MAX_CYCLES];
  int         request_at       [MAX_CYCLES];
  bit         response_due     [MAX_CYCLES];
  logic [7:0] response_address [MAX_CYCLES];

  // run
  longint unsigned random_state;
  int              cycle;
  int              watchdog_cycles;
  int              errors;
  bit              finished;
  int              results_seen;
  int              results_kept;
  int              requests_seen;
  int              writes_driven;

  // ==========================================================================
  // Reporting and noise
  // ==========================================================================

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0) begin
        $display("TILE BENCH PASS");
      end
      else begin
        $display("TILE BENCH FAIL");
      end
      $finish(0);
    end
  endtask

  // triangle is -1 for a check of no particular triangle
  task automatic mismatch(int triangle, string what);
    errors++;
    if (triangle >= 0) begin
      $display("mismatch cycle %0d triangle %0d: %s", cycle, triangle, what);
    end
    else begin
      $display("mismatch cycle %0d: %s", cycle, what);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("note: stopped after %0d mismatches", errors);
      finish_run();
    end
  endtask

  // a case that cannot run is a failure
  task automatic case_error(string what);
    errors++;
    $display("error: case %s: %s", case_name, what);
    finish_run();
  endtask

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic [BC_WIDTH-1:0] noise_data();
    logic [BC_WIDTH-1:0] value;
    for (int word = 0; word < BC_WIDTH / 32; word++) begin
      value[32 * word +: 32] = random32();
    end
    return value;
  endfunction

  // ==========================================================================
  // Event fields
  // ==========================================================================

  // Icarus 13 returns a wrong $isunknown for an array word at a computed
  // index, so the test is an XOR reduction.
  function automatic bit unknown(logic [EVENT_WIDTH-1:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic int event_cycle(int index);
    return int'(events[index][EVENT_WIDTH-1 -: 32]);
  endfunction

  function automatic logic [3:0] event_kind(int index);
    return events[index][BC_WIDTH + 4 +: 4];
  endfunction

  function automatic bit event_flag(int index, int flag);
    return events[index][BC_WIDTH + flag];
  endfunction

  function automatic logic [BC_WIDTH-1:0] event_data(int index);
    return events[index][BC_WIDTH-1:0];
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case();
    string path;
    int    lanes;
    int    triangle;
    int    requests;
    int    last_broadcast;
    int    last_triangle;

    path = {"tests/cases/", case_name};
    $readmemh({path, ".len.hex"}, lengths);
    for (int line = 0; line < LENGTH_LINES; line++) begin
      if (unknown(lengths[line])) begin
        case_error({"missing or short file ", path, ".len.hex"});
        return;
      end
    end
    event_count    = int'(lengths[0]);
    triangle_count = int'(lengths[1]);
    request_count  = int'(lengths[2]);
    end_cycle      = int'(lengths[3]);
    lanes          = int'(lengths[4]);
    if (lanes != LANES) begin
      case_error($sformatf("written for LANES = %0d, the bench runs LANES = %0d", lanes, LANES));
      return;
    end
    if (event_count < 1 || event_count >= MAX_EVENTS || triangle_count >= MAX_TRIANGLES
        || end_cycle + TILE_LATENCY + 2 >= MAX_CYCLES) begin
      case_error("larger than the bench holds");
      return;
    end

    // every line present, none extra
    $readmemh({path, ".stim.hex"}, events);
    $readmemh({path, ".exp.hex"}, expected);
    $readmemh({path, ".fine.hex"}, fine);
    if (unknown(events[event_count - 1]) || !unknown(events[event_count])) begin
      case_error({"line count of ", path, ".stim.hex differs from its .len.hex"});
      return;
    end
    if ((triangle_count > 0 && unknown(expected[triangle_count - 1]))
        || !unknown(expected[triangle_count])) begin
      case_error({"line count of ", path, ".exp.hex differs from its .len.hex"});
      return;
    end
    for (int word = 0; word < FINE_WORDS; word++) begin
      if (unknown(fine[word])) begin
        case_error({"missing lines in ", path, ".fine.hex"});
        return;
      end
    end

    for (int c = 0; c < MAX_CYCLES; c++) begin
      broadcast_at[c] = -1;
      write_at[c]     = -1;
      reset_low[c]    = 0;
      result_at[c]    = -1;
      request_at[c]   = -1;
      response_due[c] = 0;
    end

    // resets first, since a dropped input may precede its reset in the file
    for (int index = 0; index < event_count; index++) begin
      if (index > 0 && event_cycle(index) < event_cycle(index - 1)) begin
        case_error($sformatf("line %0d is out of cycle order", index + 1));
        return;
      end
      if (event_kind(index) == EVENT_RESET) begin
        if (event_data(index) < RESET_MIN_CYCLES
            || event_cycle(index) + event_data(index) > end_cycle) begin
          case_error($sformatf("reset of line %0d is too short or too late", index + 1));
          return;
        end
        for (int c = event_cycle(index); c < event_cycle(index) + int'(event_data(index)); c++) begin
          reset_low[c] = 1;
        end
      end
    end
    if (!reset_low[0] || !reset_low[RESET_MIN_CYCLES - 1]) begin
      case_error("the case does not start with a reset");
      return;
    end

    // legal timeline, and the cycles of results and fine requests
    triangle       = 0;
    requests       = 0;
    last_broadcast = -INTERVAL;
    last_triangle  = -IDLE_CYCLES;
    for (int index = 0; index < event_count; index++) begin
      int         at;
      logic [3:0] kind;
      bit         dropped;
      bit         in_reset;
      at       = event_cycle(index);
      kind     = event_kind(index);
      dropped  = event_flag(index, FLAG_DROPPED);
      in_reset = reset_low[at] || (at > 0 && reset_low[at - 1]);
      if (at >= end_cycle || (kind != EVENT_RESET && dropped != in_reset)) begin
        case_error($sformatf("line %0d lies outside the run or its reset", index + 1));
        return;
      end
      case (kind)
        EVENT_TRIANGLE, EVENT_PARAMETERS: begin
          if (at - last_broadcast < INTERVAL) begin
            case_error($sformatf("broadcast of line %0d is closer than %0d clocks", index + 1, INTERVAL));
            return;
          end
          if (kind == EVENT_PARAMETERS && at - last_triangle < IDLE_CYCLES) begin
            case_error($sformatf("parameters of line %0d meet a triangle in the tile", index + 1));
            return;
          end
          broadcast_at[at] = index;
          last_broadcast   = at;
          if (kind == EVENT_TRIANGLE && !dropped) begin
            if (triangle >= triangle_count) begin
              case_error("more triangles than lines of .exp.hex");
              return;
            end
            if (expected[triangle][31:30] != 2'b00
                || (!expected[triangle][EXPECT_KEEP] && expected[triangle][19:0] != '0)) begin
              case_error($sformatf("line %0d of .exp.hex is malformed", triangle + 1));
              return;
            end
            result_at[at + TILE_LATENCY] = triangle;
            if (expected[triangle][EXPECT_REQUEST]) begin
              request_at[at + REQUEST_DELAY] = triangle;
              requests++;
            end
            last_triangle = at;
            triangle++;
          end
        end
        EVENT_COARSE: begin
          if (write_at[at] >= 0) begin
            case_error($sformatf("two coarse writes in cycle %0d", at));
            return;
          end
          write_at[at] = index;
        end
        EVENT_RESET: begin
          if (at - last_triangle < IDLE_CYCLES) begin
            case_error($sformatf("reset of line %0d meets a triangle in the tile", index + 1));
            return;
          end
        end
        default: begin
          case_error($sformatf("line %0d has no known kind", index + 1));
          return;
        end
      endcase
    end
    if (triangle != triangle_count || requests != request_count) begin
      case_error("triangle or fine request count differs from .len.hex");
      return;
    end
    $display("note: case %s, LANES %0d: %0d events, %0d triangles, %0d fine requests, %0d cycles",
             case_name, LANES, event_count, triangle_count, request_count, end_cycle);
  endtask

  // ==========================================================================
  // Inputs of one cycle
  // ==========================================================================

  // Data inputs carry noise in every clock without their valid.
  task automatic drive(int at);
    int broadcast;
    int write;
    broadcast = broadcast_at[at];
    write     = write_at[at];

    rst_n   <= !reset_low[at];
    scan_en <= 1'b0;
    scan_in <= 2'b00;

    bc_wake        <= broadcast_at[at + 1] >= 0;
    bc_tri_valid   <= broadcast >= 0 && event_kind(broadcast) == EVENT_TRIANGLE;
    bc_param_valid <= broadcast >= 0 && event_kind(broadcast) == EVENT_PARAMETERS;
    if (broadcast >= 0) begin
      bc_data        <= event_data(broadcast);
      bc_nonfinite   <= event_flag(broadcast, FLAG_NONFINITE);
      bc_cull_enable <= event_flag(broadcast, FLAG_CULL_ENABLE);
    end
    else begin
      bc_data        <= noise_data();
      bc_nonfinite   <= random32() & 1;
      bc_cull_enable <= random32() & 1;
    end

    cu_wake  <= write_at[at + 1] >= 0;
    cu_valid <= write >= 0;
    if (write >= 0) begin
      cu_all   <= event_flag(write, FLAG_ALL);
      cu_index <= events[write][19:16];
      cu_value <= events[write][15:0];
      writes_driven++;
    end
    else begin
      cu_all   <= random32() & 1;
      cu_index <= random32() & 15;
      cu_value <= random32() & 16'hFFFF;
    end

    if (response_due[at]) begin
      fine_rsp_data <= fine[response_address[at]];
    end
    else begin
      fine_rsp_data <= {random32(), random32()};
    end
  endtask

  // ==========================================================================
  // Outputs of one cycle
  // ==========================================================================

  task automatic check(int at);
    int triangle;
    int asked;
    bit wake_due;
    triangle = result_at[at];
    asked    = request_at[at];
    wake_due = result_at[at + 1] >= 0;
    if (at < OUTPUT_START) begin
      return;
    end

    // result port
    if (res_wake !== wake_due) begin
      mismatch(-1, $sformatf("res_wake %b, expected %0d", res_wake, wake_due));
    end
    if (triangle >= 0) begin
      if (res_valid !== 1'b1) begin
        mismatch(triangle, $sformatf("res_valid %b, expected 1", res_valid));
      end
      else begin
        results_seen++;
        results_kept += res_keep === 1'b1;
        if (res_keep !== expected[triangle][EXPECT_KEEP]) begin
          mismatch(triangle, $sformatf("res_keep expected %0d got %b",
                                       expected[triangle][EXPECT_KEEP], res_keep));
        end
        if (res_rect !== expected[triangle][19:0]) begin
          mismatch(triangle, $sformatf("res_rect expected %05h got %05h",
                                       expected[triangle][19:0], res_rect));
        end
      end
    end
    else if (res_valid !== 1'b0) begin
      mismatch(-1, $sformatf("res_valid %b with no triangle due", res_valid));
    end
    else if (res_keep !== 1'b0 || res_rect !== '0) begin
      mismatch(-1, $sformatf("res_keep %b res_rect %05h without res_valid", res_keep, res_rect));
    end

    // fine port, answered from the table three clocks on
    if (fine_req_valid === 1'b1) begin
      requests_seen++;
      if (unknown(fine_req_addr)) begin
        mismatch(-1, $sformatf("fine_req_addr %02h is unknown", fine_req_addr));
      end
      else begin
        response_due[at + RESPONSE_DELAY]     = 1;
        response_address[at + RESPONSE_DELAY] = fine_req_addr;
      end
    end
    if (asked >= 0) begin
      if (fine_req_valid !== 1'b1) begin
        mismatch(asked, $sformatf("fine_req_valid %b, expected 1", fine_req_valid));
      end
      else if (fine_req_addr !== expected[asked][EXPECT_ADDRESS +: 8]) begin
        mismatch(asked, $sformatf("fine_req_addr expected %02h got %02h",
                                  expected[asked][EXPECT_ADDRESS +: 8], fine_req_addr));
      end
    end
    else if (fine_req_valid !== 1'b0) begin
      mismatch(-1, $sformatf("fine_req_valid %b with no request due", fine_req_valid));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    watchdog_cycles = MAX_CYCLES;
    random_state    = 64'h9E37_79B9_7F4A_7C15;
    void'($value$plusargs("seed=%d", random_state));
    case_name = (LANES == 2) ? "tile_two" : "tile_one";
    void'($value$plusargs("case=%s", case_name));

    // idle inputs until the case is loaded
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 2'b00;
    bc_wake        = 1'b0;
    bc_tri_valid   = 1'b0;
    bc_param_valid = 1'b0;
    bc_nonfinite   = 1'b0;
    bc_cull_enable = 1'b0;
    bc_data        = '0;
    cu_wake        = 1'b0;
    cu_valid       = 1'b0;
    cu_all         = 1'b0;
    cu_index       = '0;
    cu_value       = '0;
    fine_rsp_data  = '0;

    load_case();
    watchdog_cycles = end_cycle + WATCHDOG_SLACK;

    // Outputs are read at the falling edge, clear of the flops' updates.
    for (cycle = 0; cycle < end_cycle; cycle++) begin
      drive(cycle);
      @(negedge clk);
      check(cycle);
      @(posedge clk);
    end

    // totals
    if (results_seen != triangle_count) begin
      mismatch(-1, $sformatf("%0d results for %0d triangles", results_seen, triangle_count));
    end
    if (requests_seen != request_count) begin
      mismatch(-1, $sformatf("%0d fine requests, expected %0d", requests_seen, request_count));
    end
    $display("note: %0d results, %0d kept, %0d fine requests, %0d coarse writes, %0d mismatches",
             results_seen, results_kept, requests_seen, writes_driven, errors);
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int clocks;

  always @(posedge clk) begin
    clocks++;
    if (clocks > watchdog_cycles && !finished) begin
      errors++;
      $display("error: watchdog, the run did not end by cycle %0d", watchdog_cycles);
      finish_run();
    end
  end

endmodule
