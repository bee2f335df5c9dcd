// ============================================================================
// zcull_tb.sv
// Self-checking top-level testbench of zcull
// ============================================================================

`timescale 1ns/1ps

module zcull_tb;

  import zcull_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int          MAX_RECORDS   = 16384;
  localparam int          RESET_GRACE   = 4;
  localparam int          READY_SLACK   = 2 * RESET_MIN_CYCLES;
  localparam int          LATENCY_BOUND = 40;
  localparam int          WINDOW_START  = 64;
  localparam int          IDLE_START    = 640;
  localparam int          WINDOW_LENGTH = 1000;
  localparam int          DRAIN_LIMIT   = 2000;
  localparam int          RANDOM_SLICE  = 160;
  localparam int          CLEAR_RECORDS = 230;
  localparam int          OUTPUT_AHEAD  = 3;
  localparam int          ARBITER_DEPTH = 10;
  localparam int          OFFSET_FIRST  = 0;
  localparam int          OFFSET_LAST   = 2;
  localparam int          ERROR_LIMIT   = 20;
  localparam logic [15:0] FAR_DEPTH     = 16'hFFFF;
  localparam logic [TRI_WIDTH-1:0] UNREAD_LINE = {13{32'hDEAD_BEEF}};

  typedef enum int {
    BIN_ALWAYS,
    BIN_RANDOM,
    BIN_HOLD
  } bin_mode_t;

  // ==========================================================================
  // Types
  // ==========================================================================

  // record waiting to be offered on tri_
  typedef struct {
    logic [TRI_WIDTH-1:0] data;
    int                   triangle;
    int                   prime;
  } item_t;

  // triangle accepted and not yet seen on bin_
  typedef struct {
    logic [23:0] tag;
    int          triangle;
    logic [1:0]  epoch;
    int          clears;
    bit          cull_enable;
    logic [3:0]  must_cull;
    longint      accept_cycle;
  } flight_t;

  // bin record as it left, in port order
  typedef struct {
    bit     view;
    longint first_cycle;
  } departure_t;

  // depth update of the back-end model
  typedef struct {
    bit          view;
    logic [1:0]  quadrant;
    logic [4:0]  x;
    logic [4:0]  y;
    logic [15:0] fine;
    logic [15:0] coarse;
    logic [1:0]  epoch;
    logic        reserved;
    int          generation;
    longint      due_cycle;
    longint      accept_cycle;
  } update_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run control
  string  test_name;
  longint cycle;
  longint watchdog_cycles;
  int     errors;
  bit     finished;

  // case files
  logic [TRI_WIDTH-1:0] case_tri [MAX_RECORDS];
  logic [255:0]         case_exp [MAX_RECORDS];
  logic [BIN_WIDTH-1:0] case_bin [MAX_RECORDS];
  logic [31:0]          case_len [2];
  int                   record_count;
  int                   triangle_count;
  int                   triangle_of [MAX_RECORDS];

  // stimulus settings
  int        gap_percent;
  int        gap_max;
  bin_mode_t bin_mode;
  int        bin_ready_percent;
  int        stall_per_mille;
  int        stall_min;
  int        stall_span;
  int        stall_left;
  int        update_percent;
  int        update_burst;
  int        update_delay;
  int        send_percent;
  int        backlog_limit;
  bit        hold_updates;
  bit        reserved_noise;
  bit        input_noise;
  bit        ignore_epoch_rule;

  // reset and start-up
  bit     powered;
  int     reset_edges;
  longint release_cycle;
  bit     awaiting_ready;
  longint ready_cycle;
  longint first_ready_cycle;
  longint first_record_cycle;
  bit     window_at_ready;
  int     initial_credits;
  bit     credit_start_failed;

  // triangle port
  item_t       send_queue [$];
  bit          presenting;
  item_t       presented;
  int          gap_left;
  bit          head_primed;
  bit          prime_pending;
  logic [23:0] tag_sequence;
  logic [23:0] tag_offset;

  // view state as sent
  int      clear_count [2];
  int      reached_count [2];
  bit      cull_enable [2];
  flight_t flight [2][$];

  // bin port
  bit                   bin_hold;
  logic [BIN_WIDTH-1:0] bin_held;
  bit                   bin_seen;
  longint               bin_first_cycle;
  departure_t           departures [$];

  // update port and back-end model
  update_t backend_queue [$];
  update_t outstanding [$];
  bit      update_in_air;
  update_t air_update;
  int      credits_held;

  // depth levels: what must be seen, what may be seen, what the back-end holds
  logic [15:0] must_fine   [2][4][4][1024];
  logic [15:0] must_coarse [2][4][4][16];
  logic [15:0] may_fine    [2][4][4][1024];
  logic [15:0] may_coarse  [2][4][4][16];
  logic [15:0] true_fine   [2][4][4][1024];
  int          generation  [2][4];

  // figures and counts
  longint window_from;
  longint window_to;
  int     window_count [2];
  bit     window_starved;
  bit     window_filled;
  int     max_latency;
  int     records_checked;
  int     records_accepted;
  int     quadrants_kept;
  int     quadrants_culled;
  int     quadrants_open;
  int     updates_sent;
  int     credits_returned;
  int     rule_waits;
  int     primes_done;
  int     credit_empty_cycles;
  int     tri_stall_cycles;
  int     bin_stall_cycles;
  int     resets_applied;
  int     first_cycle_records;
  int     first_cycle_updates;
  longint first_credit_cycle;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("BENCH FAIL: error limit reached in test=%s", test_name);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Record fields
  // ==========================================================================

  function automatic logic [55:0] exp_quadrant(int triangle, int quadrant);
    return case_exp[triangle][32 + 56 * quadrant +: 56];
  endfunction

  function automatic logic [19:0] exp_rect(int triangle, int quadrant);
    logic [55:0] fields;
    fields = exp_quadrant(triangle, quadrant);
    return fields[19:0];
  endfunction

  function automatic logic [15:0] exp_depth(int triangle, int quadrant);
    logic [55:0] fields;
    fields = exp_quadrant(triangle, quadrant);
    return fields[35:20];
  endfunction

  function automatic bit exp_whole(int triangle, int quadrant);
    logic [55:0] fields;
    fields = exp_quadrant(triangle, quadrant);
    return fields[36];
  endfunction

  function automatic bit exp_empty(int triangle, int quadrant);
    logic [55:0] fields;
    fields = exp_quadrant(triangle, quadrant);
    return fields[37];
  endfunction

  function automatic bit exp_fine(int triangle, int quadrant);
    logic [55:0] fields;
    fields = exp_quadrant(triangle, quadrant);
    return fields[38];
  endfunction

  function automatic bit exp_reached(int triangle, int quadrant);
    return case_exp[triangle][27 + quadrant];
  endfunction

  function automatic logic [BIN_WIDTH-1:0] make_record(logic [23:0] tag, bit view, logic [1:0] epoch,
                                                       logic [3:0] keep, int triangle);
    logic [BIN_WIDTH-1:0] record;
    record = '0;
    record[BIN_TAG_LSB +: 24]   = tag;
    record[BIN_VIEW_BIT]        = view;
    record[BIN_CULL_BIT]        = (keep == 4'd0);
    record[BIN_MASK_LSB +: 4]   = keep;
    record[BIN_EPOCH_LSB +: 2]  = epoch;
    for (int q = 0; q < 4; q++) begin
      if (keep[q]) begin
        record[BIN_RECT_LSB + 20 * q +: 20] = exp_rect(triangle, q);
      end
    end
    return record;
  endfunction

  function automatic logic [UPD_WIDTH-1:0] pack_update(update_t update);
    logic [UPD_WIDTH-1:0] record;
    record = '0;
    record[UPD_VIEW_BIT]         = update.view;
    record[UPD_QUAD_LSB +: 2]    = update.quadrant;
    record[UPD_X_LSB +: 5]       = update.x;
    record[UPD_Y_LSB +: 5]       = update.y;
    record[UPD_FINE_LSB +: 16]   = update.fine;
    record[UPD_COARSE_LSB +: 16] = update.coarse;
    record[UPD_EPOCH_LSB +: 2]   = update.epoch;
    record[47]                   = update.reserved;
    return record;
  endfunction

  function automatic logic [TRI_WIDTH-1:0] control_record(bit view, bit enable);
    logic [TRI_WIDTH-1:0] record;
    record = '0;
    record[2:0]                   = KIND_CONTROL;
    record[TRI_VIEW_BIT]          = view;
    record[TRI_WORD_LSB]          = enable;
    return record;
  endfunction

  // Values away from the reset state in every parameter register: ramps of
  // 0.25, scales of 1,280 and offsets of 300.
  function automatic logic [TRI_WIDTH-1:0] parameter_record(bit view, int quadrant);
    logic [TRI_WIDTH-1:0] record;
    record = '0;
    record[2:0]                      = KIND_PARAMS;
    record[TRI_VIEW_BIT]             = view;
    record[TRI_WORD_LSB +: 2]        = 2'(quadrant);
    record[TRI_WORD_LSB + 32 +: 32]  = 32'h3E80_0000;
    record[TRI_WORD_LSB + 64 +: 32]  = 32'h3E80_0000;
    record[TRI_WORD_LSB + 96 +: 32]  = 32'h44A0_0000;
    record[TRI_WORD_LSB + 128 +: 32] = 32'h4396_0000;
    record[TRI_WORD_LSB + 160 +: 32] = 32'h44A0_0000;
    record[TRI_WORD_LSB + 192 +: 32] = 32'h4396_0000;
    return record;
  endfunction

  function automatic logic [TRI_WIDTH-1:0] clear_record(bit view, logic [15:0] value);
    logic [TRI_WIDTH-1:0] record;
    record = '0;
    record[2:0]                   = KIND_CLEAR;
    record[TRI_VIEW_BIT]          = view;
    record[TRI_WORD_LSB +: 16]    = value;
    return record;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic void clear_cases();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      case_tri[i] = UNREAD_LINE;
      case_exp[i] = UNREAD_LINE[255:0];
      case_bin[i] = UNREAD_LINE[BIN_WIDTH-1:0];
    end
    record_count   = 0;
    triangle_count = 0;
  endfunction

  // Appends a case to the records already held and returns its record range.
  task automatic load_case(string name, output int first, output int last);
    string path;
    int    records;
    int    triangles;
    int    counted;
    path = {"tests/cases/", name};
    case_len[0] = 32'hFFFF_FFFF;
    case_len[1] = 32'hFFFF_FFFF;
    $readmemh({path, ".len.hex"}, case_len);
    if (case_len[0] == 32'hFFFF_FFFF || case_len[1] == 32'hFFFF_FFFF) begin
      fail({"missing or short case file ", path, ".len.hex"});
      finish_run_now();
    end
    records   = int'(case_len[0]);
    triangles = int'(case_len[1]);
    if (record_count + records > MAX_RECORDS - 1 || triangles > records) begin
      fail({"case ", name, " is larger than the bench holds"});
      finish_run_now();
    end
    first = record_count;
    last  = record_count + records;
    $readmemh({path, ".tri.hex"}, case_tri, first);
    if (triangles > 0) begin
      $readmemh({path, ".exp.hex"}, case_exp, triangle_count);
      $readmemh({path, ".bin.hex"}, case_bin, triangle_count);
    end

    // every line present, none extra
    if ((records > 0 && case_tri[last - 1] == UNREAD_LINE) || case_tri[last] != UNREAD_LINE) begin
      fail({"line count of ", path, ".tri.hex differs from its .len.hex"});
    end
    if (triangles > 0 && (case_exp[triangle_count + triangles - 1] == UNREAD_LINE[255:0]
                          || case_bin[triangle_count + triangles - 1] == UNREAD_LINE[BIN_WIDTH-1:0])) begin
      fail({"missing lines in ", path, ".exp.hex or .bin.hex"});
    end
    if (case_exp[triangle_count + triangles] != UNREAD_LINE[255:0]
        || case_bin[triangle_count + triangles] != UNREAD_LINE[BIN_WIDTH-1:0]) begin
      fail({"extra lines in ", path, ".exp.hex or .bin.hex"});
    end

    // triangle numbering
    counted = 0;
    for (int i = first; i < last; i++) begin
      if (case_tri[i][2:0] == KIND_TRIANGLE) begin
        triangle_of[i] = triangle_count + counted;
        counted++;
      end else begin
        triangle_of[i] = -1;
      end
    end
    if (counted != triangles) begin
      fail({"triangle count of ", path, ".len.hex differs from the stream"});
      finish_run_now();
    end
    record_count   = last;
    triangle_count = triangle_count + triangles;
    check_case(name, first, last);
    $display("note: case %s has %0d records, %0d triangles", name, records, triangles);
  endtask

  // The bench's own cull rule, applied with no update, must give the bin
  // records of the case. This holds the reading of the expected fields to
  // the reference model before the unit is judged.
  function automatic void check_case(string name, int first, int last);
    bit          enable [2];
    int          clears [2];
    logic [15:0] level [2];
    int          mismatches;
    mismatches = 0;
    for (int v = 0; v < 2; v++) begin
      enable[v] = 0;
      clears[v] = 0;
      level[v]  = FAR_DEPTH;
    end
    for (int i = first; i < last; i++) begin
      logic [TRI_WIDTH-1:0] record;
      bit                   view;
      record = case_tri[i];
      view   = record[TRI_VIEW_BIT];
      case (record[2:0])
        KIND_CONTROL: begin
          enable[view] = record[TRI_WORD_LSB];
        end
        KIND_CLEAR: begin
          clears[view]++;
          level[view] = record[TRI_WORD_LSB +: 16];
        end
        KIND_TRIANGLE: begin
          int                   t;
          logic [3:0]           keep;
          logic [BIN_WIDTH-1:0] expected;
          t = triangle_of[i];
          if (case_exp[t][23:0] != record[TRI_TAG_LSB +: 24] || case_exp[t][24] != view
              || case_exp[t][26:25] != clears[view][1:0] || case_exp[t][31] != 1'b0) begin
            mismatches++;
            $display("note: triangle %0d of case %s: tag, view or epoch of .exp.hex differs from the stream", t, name);
          end
          keep = '0;
          for (int q = 0; q < 4; q++) begin
            logic [55:0] fields;
            bit          culled;
            fields = exp_quadrant(t, q);
            if (fields[39] != enable[view] || fields[55:40] != '0) begin
              mismatches++;
              $display("note: triangle %0d quadrant %0d of case %s: cull enable or padding differs", t, q, name);
            end
            culled = enable[view] && exp_depth(t, q) > level[view];
            if (exp_reached(t, q) && (exp_whole(t, q) || (!exp_empty(t, q) && !culled))) begin
              keep[q] = 1'b1;
            end
          end
          expected = make_record(case_exp[t][23:0], view, clears[view][1:0], keep, t);
          if (expected != case_bin[t]) begin
            mismatches++;
            $display("note: triangle %0d of case %s: bench gives %h, .bin.hex holds %h", t, name, expected, case_bin[t]);
          end
        end
        default: ;
      endcase
    end
    if (mismatches != 0) begin
      fail({"case ", name, ": the bench's cull rule disagrees with the case files"});
    end
  endfunction

  // ==========================================================================
  // Depth levels
  // ==========================================================================

  // Each epoch's levels belong to the clear that last filled them, counted
  // from reset, and an update applies only to the clear it was sent after.
  function automatic void fill_levels(bit view, logic [1:0] epoch, int clears, logic [15:0] value);
    generation[view][epoch] = clears;
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 1024; b++) begin
        must_fine[view][epoch][q][b] = value;
        may_fine[view][epoch][q][b]  = value;
        true_fine[view][epoch][q][b] = value;
      end
      for (int c = 0; c < 16; c++) begin
        must_coarse[view][epoch][q][c] = value;
        may_coarse[view][epoch][q][c]  = value;
      end
    end
  endfunction

  function automatic logic [15:0] block_far(bit view, logic [1:0] epoch, int quadrant, int block_y, int block_x);
    logic [15:0] far;
    far = '0;
    for (int y = 8 * block_y; y < 8 * block_y + 8; y++) begin
      for (int x = 8 * block_x; x < 8 * block_x + 8; x++) begin
        if (true_fine[view][epoch][quadrant][32 * y + x] > far) begin
          far = true_fine[view][epoch][quadrant][32 * y + x];
        end
      end
    end
    return far;
  endfunction

  // cull by the levels alone, for a quadrant that is reached, not whole, not empty
  function automatic bit level_culled(bit use_may, bit view, logic [1:0] epoch, int triangle, int quadrant);
    logic [19:0] rect;
    logic [15:0] depth;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    bit          coarse_cull;
    bit          fine_cull;
    rect  = exp_rect(triangle, quadrant);
    depth = exp_depth(triangle, quadrant);
    x0 = rect[4:0];
    x1 = rect[9:5];
    y0 = rect[14:10];
    y1 = rect[19:15];

    coarse_cull = 1;
    for (int cy = y0 / 8; cy <= y1 / 8; cy++) begin
      for (int cx = x0 / 8; cx <= x1 / 8; cx++) begin
        logic [15:0] far;
        far = use_may ? may_coarse[view][epoch][quadrant][4 * cy + cx] : must_coarse[view][epoch][quadrant][4 * cy + cx];
        if (depth <= far) begin
          coarse_cull = 0;
        end
      end
    end

    fine_cull = exp_fine(triangle, quadrant);
    if (fine_cull) begin
      for (int y = y0; y <= y1; y++) begin
        for (int x = x0; x <= x1; x++) begin
          logic [15:0] far;
          far = use_may ? may_fine[view][epoch][quadrant][32 * y + x] : must_fine[view][epoch][quadrant][32 * y + x];
          if (depth <= far) begin
            fine_cull = 0;
          end
        end
      end
    end
    return coarse_cull || fine_cull;
  endfunction

  function automatic bit open_quadrant(int triangle, int quadrant);
    return exp_reached(triangle, quadrant) && !exp_whole(triangle, quadrant) && !exp_empty(triangle, quadrant);
  endfunction

  function automatic int coarse_blocks(int triangle, int quadrant);
    logic [19:0] rect;
    rect = exp_rect(triangle, quadrant);
    return (int'(rect[9:8]) - int'(rect[4:3]) + 1) * (int'(rect[19:18]) - int'(rect[14:13]) + 1);
  endfunction

  function automatic bit fine_primable(int triangle);
    for (int q = 0; q < 4; q++) begin
      if (open_quadrant(triangle, q) && exp_fine(triangle, q) && exp_depth(triangle, q) != 16'd0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit coarse_primable(int triangle);
    for (int q = 0; q < 4; q++) begin
      if (open_quadrant(triangle, q) && coarse_blocks(triangle, q) <= 2 && exp_depth(triangle, q) != 16'd0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Depth back-end model
  // ==========================================================================

  // An update is queued only when it moves the entry nearer, so every entry
  // and every coarse value the back-end sends falls within an epoch.
  function automatic bit queue_update(bit view, logic [1:0] epoch, int quadrant, int x, int y,
                                      logic [15:0] value, int delay);
    update_t update;
    if (value >= true_fine[view][epoch][quadrant][32 * y + x]) begin
      return 0;
    end
    true_fine[view][epoch][quadrant][32 * y + x] = value;
    update.view         = view;
    update.quadrant     = 2'(quadrant);
    update.x            = 5'(x);
    update.y            = 5'(y);
    update.fine         = value;
    update.coarse       = block_far(view, epoch, quadrant, y / 8, x / 8);
    update.epoch        = epoch;
    update.reserved     = reserved_noise ? random32() % 2 == 1 : 1'b0;
    update.generation   = 0;
    update.due_cycle    = cycle + delay;
    update.accept_cycle = 0;
    backend_queue.push_back(update);
    return 1;
  endfunction

  function automatic logic [15:0] nearer_value(logic [15:0] current, logic [15:0] depth);
    int pick;
    pick = random_below(100);
    if (pick < 60 && depth < current) begin
      return depth + 16'(random_below(int'(current) - int'(depth)));
    end
    if (pick < 85) begin
      return current - 16'd1 - 16'(random_below(current < 64 ? int'(current) : 64));
    end
    return 16'(random_below(int'(current)));
  endfunction

  // updates for the kept quadrants of a bin record
  function automatic void respond(bit view, logic [1:0] epoch, logic [3:0] keep, int triangle);
    for (int q = 0; q < 4; q++) begin
      logic [19:0] rect;
      int          count;
      if (!keep[q] || update_percent == 0 || backend_queue.size() >= backlog_limit || !chance(update_percent)) begin
        continue;
      end
      rect  = exp_rect(triangle, q);
      count = 1 + random_below(update_burst);
      for (int k = 0; k < count; k++) begin
        int x;
        int y;
        logic [15:0] current;
        x = int'(rect[4:0]) + random_below(int'(rect[9:5]) - int'(rect[4:0]) + 1);
        y = int'(rect[14:10]) + random_below(int'(rect[19:15]) - int'(rect[14:10]) + 1);
        current = true_fine[view][epoch][q][32 * y + x];
        if (current != 16'd0) begin
          void'(queue_update(view, epoch, q, x, y, nearer_value(current, exp_depth(triangle, q)), random_below(update_delay + 1)));
        end
      end
    end
  endfunction

  // Move the levels under a triangle nearer than its depth and wait for the
  // credits, so that the unit must cull it. Only an epoch that the unit is
  // known to have reached is primed, because an update of an epoch still
  // behind a clear in the unit is dropped.
  function automatic bit prime_triangle(item_t item);
    bit         view;
    logic [1:0] epoch;
    bit         queued;
    view   = item.data[TRI_VIEW_BIT];
    epoch  = clear_count[view][1:0];
    queued = 0;
    if (reached_count[view] != clear_count[view]) begin
      return 0;
    end
    for (int q = 0; q < 4; q++) begin
      logic [19:0] rect;
      logic [15:0] depth;
      int          x0;
      int          x1;
      int          y0;
      int          y1;
      if (!open_quadrant(item.triangle, q)) begin
        continue;
      end
      rect  = exp_rect(item.triangle, q);
      depth = exp_depth(item.triangle, q);
      x0 = rect[4:0];
      x1 = rect[9:5];
      y0 = rect[14:10];
      y1 = rect[19:15];
      if (depth == 16'd0) begin
        continue;
      end
      if (item.prime == 1 && exp_fine(item.triangle, q)) begin
        for (int y = y0; y <= y1; y++) begin
          for (int x = x0; x <= x1; x++) begin
            queued |= queue_update(view, epoch, q, x, y, depth - 16'd1 - 16'(random_below(depth < 16 ? int'(depth) : 16)), 0);
          end
        end
      end
      if (item.prime == 2 && coarse_blocks(item.triangle, q) <= 2) begin
        for (int y = 8 * (y0 / 8); y < 8 * (y1 / 8) + 8; y++) begin
          for (int x = 8 * (x0 / 8); x < 8 * (x1 / 8) + 8; x++) begin
            queued |= queue_update(view, epoch, q, x, y, depth - 16'd1 - 16'(random_below(depth < 16 ? int'(depth) : 16)), 0);
          end
        end
      end
    end
    if (queued) begin
      primes_done++;
    end
    return queued;
  endfunction

  // A clear that brings a view back to an epoch is allowed only when the
  // back-end holds no update of that epoch and none is still to come from a
  // triangle in flight. Updates already taken by the unit are dropped there.
  function automatic bit epoch_free(bit view, logic [1:0] epoch);
    foreach (backend_queue[i]) begin
      if (backend_queue[i].view == view && backend_queue[i].epoch == epoch) begin
        return 0;
      end
    end
    foreach (flight[view][i]) begin
      if (flight[view][i].epoch == epoch) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Reset of the bench model
  // ==========================================================================

  function automatic void reset_model();
    for (int v = 0; v < 2; v++) begin
      for (int e = 0; e < 4; e++) begin
        fill_levels(v[0], e[1:0], e == 0 ? 0 : -1000, FAR_DEPTH);
      end
      clear_count[v]   = 0;
      reached_count[v] = 0;
      cull_enable[v]   = 0;
      flight[v].delete();
    end
    backend_queue.delete();
    outstanding.delete();
    update_in_air       = 0;
    credits_held        = 0;
    initial_credits     = 0;
    credit_start_failed = 0;
    presenting          = 0;
    gap_left            = 0;
    head_primed         = 0;
    prime_pending       = 0;
    bin_hold            = 0;
    bin_seen            = 0;
    awaiting_ready      = 0;
    send_queue.delete();
  endfunction

  // ==========================================================================
  // Port events
  // ==========================================================================

  function automatic void accept_update();
    update_t     update;
    int          bin;
    int          block;
    update = air_update;
    bin    = 32 * int'(update.y) + int'(update.x);
    block  = 4 * int'(update.y[4:3]) + int'(update.x[4:3]);
    update.generation = clear_count[update.view] - ((clear_count[update.view] - int'(update.epoch)) & 3);
    outstanding[outstanding.size() - 1].generation = update.generation;
    if (generation[update.view][update.epoch] == update.generation) begin
      may_fine[update.view][update.epoch][update.quadrant][bin]     = update.fine;
      may_coarse[update.view][update.epoch][update.quadrant][block] = update.coarse;
    end
    updates_sent++;
  endfunction

  function automatic void return_credit();
    update_t update;
    int      bin;
    int      block;
    if (outstanding.size() == 0 || outstanding[0].accept_cycle >= cycle) begin
      fail("upd_credit is high with no update outstanding (credit count above eight)");
      return;
    end
    update = outstanding.pop_front();
    bin    = 32 * int'(update.y) + int'(update.x);
    block  = 4 * int'(update.y[4:3]) + int'(update.x[4:3]);
    if (generation[update.view][update.epoch] == update.generation) begin
      must_fine[update.view][update.epoch][update.quadrant][bin]     = update.fine;
      must_coarse[update.view][update.epoch][update.quadrant][block] = update.coarse;
    end
    credits_held++;
    credits_returned++;
  endfunction

  function automatic void accept_record();
    logic [TRI_WIDTH-1:0] record;
    bit                   view;
    record = presented.data;
    view   = record[TRI_VIEW_BIT];
    records_accepted++;
    if (cycle == ready_cycle) begin
      first_cycle_records++;
    end
    case (record[2:0])
      KIND_TRIANGLE: begin
        flight_t entry;
        entry.tag          = record[TRI_TAG_LSB +: 24];
        entry.triangle     = presented.triangle;
        entry.clears       = clear_count[view];
        entry.epoch        = clear_count[view][1:0];
        entry.cull_enable  = cull_enable[view];
        entry.accept_cycle = cycle;
        entry.must_cull    = '0;
        for (int q = 0; q < 4; q++) begin
          if (entry.cull_enable && open_quadrant(entry.triangle, q)) begin
            entry.must_cull[q] = level_culled(0, view, entry.epoch, entry.triangle, q);
          end
        end
        flight[view].push_back(entry);
        if (cycle >= window_from && cycle < window_to) begin
          window_count[view]++;
        end
      end
      KIND_CONTROL: begin
        cull_enable[view] = record[TRI_WORD_LSB];
      end
      KIND_CLEAR: begin
        logic [1:0] epoch;
        epoch = 2'(clear_count[view] + 1);
        assert (epoch_free(view, epoch))
        else fail("epoch rule broken: a clear reuses an epoch while the back-end may still send updates of it");
        clear_count[view]++;
        fill_levels(view, epoch, clear_count[view], record[TRI_WORD_LSB +: 16]);
      end
      default: ;
    endcase
  endfunction

  function automatic void take_record(logic [BIN_WIDTH-1:0] record);
    flight_t              entry;
    bit                   view;
    logic [3:0]           keep;
    logic [3:0]           keep_least;
    logic [3:0]           keep_most;
    logic [BIN_WIDTH-1:0] expected;
    int                   latency;
    view = record[BIN_VIEW_BIT];
    if (flight[view].size() == 0) begin
      fail("bin record with no triangle of its view in flight");
      $display("  record %h", record);
      return;
    end
    entry = flight[view].pop_front();

    // window of each open quadrant
    keep_least = '0;
    keep_most  = '0;
    for (int q = 0; q < 4; q++) begin
      if (!exp_reached(entry.triangle, q) || (exp_empty(entry.triangle, q) && !exp_whole(entry.triangle, q))) begin
        continue;
      end
      if (exp_whole(entry.triangle, q) || !entry.cull_enable) begin
        keep_least[q] = 1'b1;
        keep_most[q]  = 1'b1;
      end else begin
        bit may_cull;
        may_cull = level_culled(1, view, entry.epoch, entry.triangle, q);
        if (entry.must_cull[q] && !may_cull) begin
          fail("bench: a cull that must be seen is missing from what may be seen");
        end
        keep_least[q] = !may_cull;
        keep_most[q]  = !entry.must_cull[q];
      end
    end

    // the mask against the window, then every field against that mask
    keep = record[BIN_MASK_LSB +: 4];
    if ((keep & ~keep_most) != '0 || (keep_least & ~keep) != '0) begin
      fail("quadrant mask outside the update window");
      $display("  triangle %0d tag %h view %0d: mask %b, at least %b, at most %b", entry.triangle, entry.tag, view,
               keep, keep_least, keep_most);
    end
    expected = make_record(entry.tag, view, entry.epoch, keep, entry.triangle);
    if (record != expected) begin
      fail("bin record differs");
      $display("  triangle %0d, accepted at cycle %0d", entry.triangle, entry.accept_cycle);
      $display("  expected %h", expected);
      $display("  received %h", record);
    end
    records_checked++;
    reached_count[view] = entry.clears;
    for (int q = 0; q < 4; q++) begin
      if (keep_least[q] != keep_most[q]) begin
        quadrants_open++;
      end
      if (keep[q]) begin
        quadrants_kept++;
      end else if (open_quadrant(entry.triangle, q)) begin
        quadrants_culled++;
      end
    end

    if (first_record_cycle < 0) begin
      first_record_cycle = cycle;
      if (!window_at_ready) begin
        window_from = cycle + WINDOW_START;
        window_to   = window_from + WINDOW_LENGTH;
      end
    end
    latency = int'(bin_first_cycle - entry.accept_cycle);
    if (latency > max_latency) begin
      max_latency = latency;
    end
    departures.push_back('{view: view, first_cycle: bin_first_cycle});
    respond(view, entry.epoch, keep & keep_most, entry.triangle);
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  function automatic void drive_update();
    update_t update;
    upd_valid <= 1'b0;
    if (backend_queue.size() == 0) begin
      return;
    end
    if (credits_held == 0) begin
      credit_empty_cycles++;
      return;
    end
    if (hold_updates || backend_queue[0].due_cycle > cycle || !chance(send_percent)) begin
      return;
    end
    update = backend_queue.pop_front();
    update.accept_cycle = cycle + 1;
    if (cycle == first_credit_cycle) begin
      first_cycle_updates++;
    end
    outstanding.push_back(update);
    credits_held--;
    air_update    = update;
    update_in_air = 1;
    upd_valid <= 1'b1;
    upd_data  <= pack_update(update);
  endfunction

  function automatic void drive_triangle();
    item_t item;
    if (presenting) begin
      return;
    end
    tri_valid <= 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (send_queue.size() == 0) begin
      return;
    end
    item = send_queue[0];

    // clears wait for the epoch rule
    if (item.data[2:0] == KIND_CLEAR && !ignore_epoch_rule) begin
      logic [1:0] epoch;
      epoch = 2'(clear_count[item.data[TRI_VIEW_BIT]] + 1);
      if (!epoch_free(item.data[TRI_VIEW_BIT], epoch)) begin
        rule_waits++;
        return;
      end
    end

    // primed triangles wait for their credits
    if (item.prime != 0 && !head_primed) begin
      head_primed   = 1;
      prime_pending = prime_triangle(item);
    end
    if (prime_pending) begin
      if (backend_queue.size() != 0 || outstanding.size() != 0) begin
        return;
      end
      prime_pending = 0;
    end

    item = send_queue.pop_front();
    head_primed = 0;
    if (item.data[2:0] == KIND_TRIANGLE) begin
      tag_sequence++;
      item.data[TRI_TAG_LSB +: 24] = tag_sequence * 24'h9E3779 + tag_offset;
    end
    if (reserved_noise) begin
      item.data[31:28] = 4'(random32());
      case (item.data[2:0])
        KIND_PARAMS: begin
          item.data[TRI_WORD_LSB + 2 +: 30]   = 30'(random32());
          item.data[TRI_WORD_LSB + 224 +: 32] = random32();
          item.data[TRI_WORD_LSB + 352 +: 32] = random32();
        end
        KIND_CONTROL: begin
          item.data[TRI_WORD_LSB + 1 +: 31]   = 31'(random32());
          item.data[TRI_WORD_LSB + 64 +: 32]  = random32();
        end
        KIND_CLEAR: begin
          item.data[TRI_WORD_LSB + 16 +: 16]  = 16'(random32());
          item.data[TRI_WORD_LSB + 160 +: 32] = random32();
        end
        default: ;
      endcase
    end
    presented  = item;
    presenting = 1;
    tri_valid <= 1'b1;
    tri_data  <= item.data;
  endfunction

  function automatic void drive_bin_ready();
    case (bin_mode)
      BIN_ALWAYS: begin
        bin_ready <= 1'b1;
      end
      BIN_HOLD: begin
        bin_ready <= 1'b0;
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          bin_ready <= 1'b0;
        end else if (random_below(1000) < stall_per_mille) begin
          stall_left = stall_min + random_below(stall_span);
          bin_ready <= 1'b0;
        end else begin
          bin_ready <= chance(bin_ready_percent);
        end
      end
    endcase
  endfunction

  // random inputs into a unit that has not been reset
  function automatic void drive_noise();
    logic [TRI_WIDTH-1:0] record;
    for (int k = 0; k < TRI_WIDTH / 32; k++) begin
      record[32 * k +: 32] = random32();
    end
    tri_valid <= chance(50);
    tri_data  <= record;
    upd_valid <= chance(30);
    upd_data  <= UPD_WIDTH'({random32(), random32()});
    bin_ready <= chance(50);
  endfunction

  // ==========================================================================
  // Port process
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles && !finished) begin
      fail("watchdog: the run did not finish in time");
      $display("  send queue %0d, in flight %0d and %0d, back-end %0d, outstanding %0d, credits %0d",
               send_queue.size(), flight[0].size(), flight[1].size(), backend_queue.size(),
               outstanding.size(), credits_held);
      $display("  offering %0d kind %0d view %0d, clears %0d and %0d, updates held %0d, tri_ready %0d",
               presenting, presented.data[2:0], presented.data[TRI_VIEW_BIT], clear_count[0], clear_count[1],
               hold_updates, tri_ready);
      finish_run_now();
    end

    if (!powered) begin
      if (!rst_n) begin
        powered = 1;
      end else if (input_noise) begin
        drive_noise();
      end
    end

    if (powered && !rst_n) begin
      // in reset
      if (reset_edges == 0) begin
        reset_model();
        resets_applied++;
      end
      reset_edges++;
      if (reset_edges > RESET_GRACE) begin
        if (tri_ready) begin
          fail("tri_ready is high in reset");
        end
        if (bin_valid) begin
          fail("bin_valid is high in reset");
        end
        if (upd_credit) begin
          fail("upd_credit is high in reset");
        end
      end
      upd_valid <= 1'b0;
      drive_triangle();
      drive_bin_ready();
    end else if (powered) begin
      // reset released
      if (reset_edges != 0) begin
        if (reset_edges < RESET_MIN_CYCLES) begin
          fail("bench: reset shorter than the minimum");
        end
        reset_edges    = 0;
        release_cycle  = cycle;
        awaiting_ready = 1;
      end

      // start-up sweep
      if (awaiting_ready) begin
        if (tri_ready) begin
          awaiting_ready = 0;
          ready_cycle    = cycle;
          if (first_ready_cycle < 0) begin
            first_ready_cycle = cycle;
            if (window_at_ready) begin
              window_from = cycle + IDLE_START;
              window_to   = window_from + WINDOW_LENGTH;
            end
          end
          if (cycle - release_cycle < SWEEP_WORDS || cycle - release_cycle > SWEEP_WORDS + READY_SLACK) begin
            fail("tri_ready rose outside the sweep after reset");
            $display("  %0d clocks after rst_n rose, expected %0d to %0d", cycle - release_cycle, SWEEP_WORDS,
                     SWEEP_WORDS + READY_SLACK);
          end
        end else begin
          if (bin_valid) begin
            fail("bin_valid is high during the sweep after reset");
          end
          if (upd_credit) begin
            fail("upd_credit is high during the sweep after reset");
          end
          if (cycle - release_cycle == SWEEP_WORDS + READY_SLACK + 1) begin
            fail("tri_ready did not rise after the sweep");
          end
        end
      end

      // bin record held
      if (bin_hold) begin
        if (!bin_valid) begin
          fail("bin_valid fell before the record was taken");
        end else if (bin_data != bin_held) begin
          fail("bin_data changed while bin_valid waited for bin_ready");
          $display("  was %h, now %h", bin_held, bin_data);
        end
      end
      bin_hold = bin_valid && !bin_ready;
      bin_held = bin_data;

      // update taken
      if (update_in_air != upd_valid) begin
        fail("bench: update state out of step");
      end
      if (update_in_air) begin
        update_in_air = 0;
        accept_update();
      end

      // triangle taken
      if (tri_valid && tri_ready && !awaiting_ready) begin
        accept_record();
        presenting = 0;
        if (gap_percent > 0 && chance(gap_percent)) begin
          gap_left = 1 + random_below(gap_max);
        end
      end
      if (tri_valid && !tri_ready) begin
        tri_stall_cycles++;
      end

      // bin record
      if (bin_valid) begin
        if (!awaiting_ready && flight[bin_data[BIN_VIEW_BIT]].size() == 0) begin
          fail("bin_valid is high with no triangle of its view in flight");
          $display("  record %h", bin_data);
        end
        if (!bin_seen) begin
          bin_seen        = 1;
          bin_first_cycle = cycle;
        end
        if (!bin_ready) begin
          bin_stall_cycles++;
        end
      end
      if (bin_valid && bin_ready && !awaiting_ready) begin
        take_record(bin_data);
        bin_seen = 0;
      end

      // credits
      if (!awaiting_ready && initial_credits < UPDATE_CREDITS) begin
        if (upd_credit) begin
          initial_credits++;
          credits_held++;
          if (initial_credits == 1) begin
            first_credit_cycle = cycle;
          end
        end else if (initial_credits != 0 && !credit_start_failed) begin
          credit_start_failed = 1;
          fail("the eight credits after reset are not on consecutive clocks");
        end else if (cycle - ready_cycle > UPDATE_CREDITS && !credit_start_failed) begin
          credit_start_failed = 1;
          fail("no update credit within eight clocks of tri_ready rising");
        end
      end else if (upd_credit) begin
        return_credit();
      end

      // workload window
      if (cycle >= window_from && cycle < window_to) begin
        if (!tri_valid) begin
          window_starved = 1;
        end
        if (tri_valid && !tri_ready) begin
          window_filled = 1;
        end
      end

      drive_update();
      drive_triangle();
      drive_bin_ready();
    end
  end

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic wait_clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (rst_n == 1'b0 || reset_edges != 0 || awaiting_ready) begin
      @(negedge clk);
      waited++;
      if (waited > SWEEP_WORDS + 4 * READY_SLACK) begin
        fail("tri_ready never rose after reset");
        finish_run_now();
      end
    end
  endtask

  function automatic bit drained();
    return send_queue.size() == 0 && !presenting && flight[0].size() == 0 && flight[1].size() == 0
           && backend_queue.size() == 0 && outstanding.size() == 0 && credits_held == UPDATE_CREDITS;
  endfunction

  function automatic longint progress();
    return longint'(records_checked) + longint'(credits_returned) + longint'(records_accepted);
  endfunction

  // waits while records or credits still move
  task automatic wait_drained();
    int     waited;
    longint last;
    waited = 0;
    last   = progress();
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (progress() != last) begin
        waited = 0;
        last   = progress();
      end
      if (waited > DRAIN_LIMIT) begin
        fail("the unit did not drain: records lost or credits not returned");
        $display("  send queue %0d, in flight %0d and %0d, back-end %0d, outstanding %0d, credits %0d",
                 send_queue.size(), flight[0].size(), flight[1].size(), backend_queue.size(),
                 outstanding.size(), credits_held);
        finish_run_now();
      end
    end
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || presenting) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_flight_empty();
    while (flight[0].size() != 0 || flight[1].size() != 0 || send_queue.size() != 0 || presenting) begin
      @(negedge clk);
    end
  endtask

  task automatic queue_item(logic [TRI_WIDTH-1:0] data, int triangle, int prime);
    item_t item;
    item.data     = data;
    item.triangle = triangle;
    item.prime    = prime;
    send_queue.push_back(item);
  endtask

  // records first to last - 1 of the case
  task automatic queue_case(int first, int last, int fine_prime_percent, int coarse_prime_percent, bit skip_control);
    for (int i = first; i < last; i++) begin
      int prime;
      prime = 0;
      if (skip_control && case_tri[i][2:0] == KIND_CONTROL) begin
        continue;
      end
      if (triangle_of[i] >= 0) begin
        if (fine_primable(triangle_of[i]) && chance(fine_prime_percent)) begin
          prime = 1;
        end else if (coarse_primable(triangle_of[i]) && chance(coarse_prime_percent)) begin
          prime = 2;
        end
      end
      queue_item(case_tri[i], triangle_of[i], prime);
    end
  endtask

  function automatic int triangles_queued();
    int count;
    count = 0;
    foreach (send_queue[i]) begin
      if (send_queue[i].triangle >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic default_settings();
    gap_percent       = 0;
    gap_max           = 1;
    bin_mode          = BIN_ALWAYS;
    bin_ready_percent = 100;
    stall_per_mille   = 0;
    stall_min         = 1;
    stall_span        = 1;
    update_percent    = 0;
    update_burst      = 1;
    update_delay      = 0;
    send_percent      = 100;
    backlog_limit     = 32;
    hold_updates      = 0;
    reserved_noise    = 0;
    input_noise       = 0;
  endtask

  // ==========================================================================
  // Ending a run
  // ==========================================================================

  task automatic finish_run_now();
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $finish;
    end
  endtask

  task automatic finish_run();
    wait_drained();
    wait_clocks(64);
    if (credits_held != UPDATE_CREDITS) begin
      fail("credit count changed with no update outstanding");
    end
    $display("note: %0d records checked, quadrants kept %0d, culled %0d, inside an update window %0d",
             records_checked, quadrants_kept, quadrants_culled, quadrants_open);
    $display("note: updates %0d, credits back %0d, primed triangles %0d, clears held by the epoch rule %0d cycles",
             updates_sent, credits_returned, primes_done, rule_waits);
    $display("note: tri_ready low %0d cycles, bin_ready low %0d cycles, no update credit %0d cycles, resets %0d",
             tri_stall_cycles, bin_stall_cycles, credit_empty_cycles, resets_applied);
    $display("FIGURE cycles %0d", cycle);
    if (!finished) begin
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      end
      $finish;
    end
  endtask

  task automatic print_window();
    $display("FIGURE workload_from_ns %0d", longint'(real'(window_from - 1) * period_ns));
    $display("FIGURE workload_to_ns %0d", longint'(real'(window_to - 1) * period_ns));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Both views at full rate with a live update stream. The clears at the head
  // of the case hold the stream while the FIFO fills, so the window opens
  // shortly after the first bin record. From then on the FIFO stays full and
  // the triangles taken at tri_ follow the rate at which the unit sends them
  // to the tiles.
  task automatic test_workload(string name, bit throughput);
    int first;
    int last;
    int needed;
    load_case(name, first, last);
    update_percent = 60;
    update_burst   = 1;
    update_delay   = 24;
    backlog_limit  = 24;
    apply_reset(2 * RESET_MIN_CYCLES);
    needed = (IDLE_START + WINDOW_LENGTH) * 2 / TRIANGLE_INTERVAL + 2 * FIFO_DEPTH;
    queue_case(first, last, 0, 0, 0);
    if (triangles_queued() < needed) begin
      fail({"case ", name, " is too short for the measured window"});
    end
    wait_ready();
    while (cycle < window_to) begin
      wait_clocks(1);
    end
    if (window_starved) begin
      fail("tri_valid fell inside the measured window");
    end
    if (!window_filled) begin
      $display("note: tri_ready never fell inside the window, the unit took every record offered");
    end
    send_queue.delete();
    print_window();
    if (throughput) begin
      int lower;
      lower = window_count[0] < window_count[1] ? window_count[0] : window_count[1];
      $display("note: triangles in the window, view 0 %0d, view 1 %0d, over %0d clocks", window_count[0],
               window_count[1], WINDOW_LENGTH);
      $display("FIGURE view_triangles_per_kcycle %0d", lower * 1000 / WINDOW_LENGTH);
      if (lower * 1000 / WINDOW_LENGTH < 320) begin
        fail("view rate below 320 triangles per 1,000 clocks");
      end
    end
    finish_run();
  endtask

  // configuration alone for the length of the workload
  task automatic test_idle();
    int first;
    int last;
    load_case("idle", first, last);
    window_at_ready = 1;
    apply_reset(2 * RESET_MIN_CYCLES);
    queue_case(first, last, 0, 0, 0);
    wait_ready();
    while (cycle < window_to) begin
      wait_clocks(1);
    end
    print_window();
    finish_run();
  endtask

  // one triangle at a time into an idle unit
  task automatic test_latency();
    int first;
    int last;
    load_case("latency", first, last);
    apply_reset(2 * RESET_MIN_CYCLES);
    wait_ready();
    wait_clocks(UPDATE_CREDITS + 4);
    for (int i = first; i < last; i++) begin
      queue_item(case_tri[i], triangle_of[i], 0);
      if (triangle_of[i] >= 0 || i == last - 1 || triangle_of[i + 1] >= 0) begin
        wait_sent();
        wait_flight_empty();
        wait_clocks(32);
      end
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_BOUND) begin
      fail("latency above 40 clocks");
    end
    finish_run();
  endtask

  // special values, with primed fine and coarse culls, then the rounding
  // corners
  task automatic test_special();
    int first;
    int last;
    int rounding_first;
    int rounding_last;
    load_case("special", first, last);
    load_case("rounding", rounding_first, rounding_last);
    gap_percent       = 5;
    gap_max           = 3;
    bin_mode          = BIN_RANDOM;
    bin_ready_percent = 85;
    update_percent    = 20;
    update_burst      = 1;
    update_delay      = 40;
    apply_reset(RESET_MIN_CYCLES + random_below(8));
    queue_case(first, last, 6, 1, 0);
    wait_ready();

    // The rounding case goes in once the special case is sent, so the
    // special stimulus stays as it was.
    wait_sent();
    queue_case(rounding_first, rounding_last, 0, 0, 0);
    finish_run();
  endtask

  // random bin_ready with long stalls, credits spent on both sides
  task automatic test_backpressure();
    int first;
    int last;
    int half;
    load_case("backpressure", first, last);
    bin_mode          = BIN_RANDOM;
    bin_ready_percent = 50;
    stall_per_mille   = 2;
    stall_min         = 40;
    stall_span        = 300;
    update_percent    = 100;
    update_burst      = 4;
    update_delay      = 0;
    backlog_limit     = 96;
    apply_reset(RESET_MIN_CYCLES + random_below(8));
    last = first + (last - first) * 3 / 4;
    half = (first + last) / 2;
    queue_case(first, half, 0, 0, 0);
    wait_ready();
    wait_sent();

    // the binner waits for the back-end to drain
    bin_mode = BIN_HOLD;
    begin
      int waited;
      waited = 0;
      while (backend_queue.size() != 0 || outstanding.size() != 0) begin
        wait_clocks(1);
        waited++;
        if (waited > DRAIN_LIMIT) begin
          fail("updates did not drain while bin_ready was low");
          break;
        end
      end
    end
    wait_clocks(32);
    bin_mode = BIN_RANDOM;
    queue_case(half, last, 0, 0, 0);
    wait_drained();
    if (credit_empty_cycles == 0 || tri_stall_cycles == 0) begin
      fail("the run never spent every update credit or never filled the FIFO");
    end
    finish_run();
  endtask

  // Clears in mid-stream with stale updates queued and arriving
  task automatic test_clear();
    int first;
    int last;
    int target;
    load_case("clear", first, last);
    gap_percent       = 10;
    gap_max           = 3;
    bin_mode          = BIN_RANDOM;
    bin_ready_percent = 85;
    update_percent    = 50;
    update_burst      = 2;
    update_delay      = 80;
    backlog_limit     = 40;
    apply_reset(RESET_MIN_CYCLES);
    queue_case(first, first + CLEAR_RECORDS, 10, 0, 0);
    wait_ready();
    wait_sent();

    // Four clears of view 0 in a row behind held updates. The fourth brings
    // back the epoch of the held updates, so it waits for the epoch rule
    // until they have been sent, dropped and credited.
    wait_flight_empty();
    while (backend_queue.size() != 0 || outstanding.size() != 0) begin
      wait_clocks(1);
    end
    target       = clear_count[0] + 3;
    hold_updates = 1;
    queue_case(first, first + 36, 0, 0, 1);
    wait_sent();
    queue_item(clear_record(0, 16'hC000 + 16'(random_below(16'h3FFF))), -1, 0);
    queue_item(control_record(1, 0), -1, 0);
    queue_item(clear_record(0, 16'h0800), -1, 0);
    queue_item(clear_record(1, 16'hFFFF - 16'(random_below(256))), -1, 0);
    queue_item(clear_record(0, 16'hFFFF), -1, 0);
    queue_item(clear_record(0, 16'hE000 + 16'(random_below(16'h1FFF))), -1, 0);
    wait_clears(0, target);
    wait_clocks(20);
    hold_updates = 0;
    wait_clears(0, target + 1);
    stale_updates(0, first, last);
    queue_item(control_record(1, 1), -1, 0);
    queue_case(first, first + 48, 15, 0, 0);
    wait_sent();
    finish_run();
  endtask

  task automatic wait_clears(bit view, int target);
    while (clear_count[view] < target) begin
      @(negedge clk);
    end
  endtask

  // Old-epoch updates made very near on the bins of triangles still to come,
  // so that a unit that writes them culls what it must keep.
  task automatic stale_updates(bit view, int first, int last);
    logic [1:0] epoch;
    int         queued;
    epoch  = 2'(clear_count[view] - 1);
    queued = 0;
    if (clear_count[view] == 0) begin
      return;
    end
    for (int i = first; i < last && queued < 48; i++) begin
      int t;
      t = triangle_of[i];
      if (t < 0 || case_exp[t][24] != view) begin
        continue;
      end
      for (int q = 0; q < 4; q++) begin
        logic [19:0] rect;
        if (!open_quadrant(t, q) || !exp_fine(t, q)) begin
          continue;
        end
        rect = exp_rect(t, q);
        for (int y = rect[14:10]; y <= rect[19:15]; y++) begin
          for (int x = rect[4:0]; x <= rect[9:5]; x++) begin
            if (queued < 48 && queue_update(view, epoch, q, x, y, 16'd0, random_below(64))) begin
              queued++;
            end
          end
        end
      end
    end
  endtask

  // Resets from a random start, in mid-traffic, at the minimum length and
  // during the sweep. The last one is followed by triangles that the special
  // case sends before any parameter packet, which hold the parameters to +0.
  task automatic test_reset();
    int first;
    int last;
    int special_first;
    int special_last;
    int special_end;
    load_case("reset", first, last);
    load_case("special", special_first, special_last);
    special_end = special_first;
    while (special_end < special_last && case_tri[special_end][2:0] != KIND_PARAMS) begin
      special_end++;
    end
    special_end = special_end > special_first + 40 ? special_first + 40 : special_end;
    bin_mode          = BIN_RANDOM;
    bin_ready_percent = 70;
    update_percent    = 50;
    update_burst      = 2;
    update_delay      = 30;

    // random inputs before the first reset, which is of minimum length
    input_noise = 1;
    wait_clocks(20 + random_below(40));
    input_noise = 0;
    apply_reset(RESET_MIN_CYCLES);
    first_cycle_traffic();
    queue_case(first, first + 70, 30, 4, 0);
    queue_item(clear_record(0, 16'h0400), -1, 0);
    queue_case(first + 10, first + 50, 0, 0, 1);
    wait_ready();

    // reset with records and updates in flight, after the clear
    wait_clears(0, 1);
    wait_clocks(40 + random_below(40));
    apply_reset(RESET_MIN_CYCLES + random_below(24));
    first_cycle_traffic();
    queue_case(first, first + 50, 20, 0, 0);
    wait_ready();
    wait_clocks(60 + random_below(60));

    // minimum reset in mid-transfer, then a reset during the sweep
    bin_mode = BIN_HOLD;
    wait_clocks(40);
    apply_reset(RESET_MIN_CYCLES);
    first_cycle_traffic();
    queue_case(first, first + 20, 0, 0, 0);
    bin_mode = BIN_RANDOM;
    wait_clocks(100 + random_below(100));
    apply_reset(RESET_MIN_CYCLES);

    // parameters at +0 and cull off after reset, then the case again
    first_cycle_traffic();
    queue_case(special_first, special_end, 0, 0, 0);
    queue_case(first, first + 40, 100, 0, 1);
    queue_item(control_record(0, 1), -1, 0);
    queue_item(control_record(1, 1), -1, 0);
    queue_case(first + 8, first + 48, 30, 0, 1);
    wait_ready();
    wait_drained();
    $display("note: records taken in the first cycle of tri_ready %0d, updates sent on the first credit %0d",
             first_cycle_records, first_cycle_updates);
    if (first_cycle_records < 3 || first_cycle_updates < 3) begin
      fail("a reset was not followed by a transfer in the first cycle allowed");
    end

    // The bench's own parameters in every tile, then a reset. The special
    // case's first triangles must see the parameters at +0 again.
    $display("note: parameters before a reset from cycle %0d", cycle);
    for (int v = 0; v < 2; v++) begin
      for (int q = 0; q < 4; q++) begin
        queue_item(parameter_record(v[0], q), -1, 0);
      end
    end
    wait_drained();
    wait_clocks(2 * LATENCY_BOUND);
    apply_reset(RESET_MIN_CYCLES);
    queue_case(special_first, special_end, 0, 0, 0);
    wait_ready();
    finish_run();
  endtask

  // A triangle is offered through the reset and an update is sent as soon as
  // the first credit is in.
  task automatic first_cycle_traffic();
    void'(queue_update(random32() % 2 == 1, 2'd0, random_below(4), random_below(32), random_below(32),
                       16'(random_below(16'hF000)), 0));
  endtask

  // everything at random
  task automatic test_random();
    int first;
    int last;
    int position;
    load_case("random", first, last);
    gap_percent       = 10 + random_below(30);
    gap_max           = 1 + random_below(4);
    bin_mode          = BIN_RANDOM;
    bin_ready_percent = 50 + random_below(50);
    stall_per_mille   = random_below(3);
    stall_min         = 10;
    stall_span        = 150;
    update_percent    = 20 + random_below(40);
    update_burst      = 1 + random_below(2);
    update_delay      = random_below(80);
    send_percent      = 50 + random_below(51);
    backlog_limit     = 32;
    reserved_noise    = 1;
    apply_reset(RESET_MIN_CYCLES + random_below(16));

    // a slice of the case behind the parameter packets that precede it
    position = first + random_below(last - first - RANDOM_SLICE);
    for (int i = first; i < position; i++) begin
      if (case_tri[i][2:0] == KIND_PARAMS) begin
        queue_item(case_tri[i], -1, 0);
      end
    end
    last = position + RANDOM_SLICE;
    while (position < last) begin
      int step;
      step = 1 + random_below(40);
      queue_case(position, position + step < last ? position + step : last, 12, 1, 0);
      position += step;
      case (random_below(10))
        0: queue_item(control_record(random32() % 2 == 1, random32() % 4 != 0), -1, 0);
        1: queue_item(clear_record(random32() % 2 == 1, 16'(random32())), -1, 0);
        2: begin
          logic [TRI_WIDTH-1:0] record;
          for (int k = 0; k < TRI_WIDTH / 32; k++) begin
            record[32 * k +: 32] = random32();
          end
          record[2] = 1'b1;
          queue_item(record, -1, 0);
        end
        default: ;
      endcase
    end
    wait_ready();
    finish_run();
  endtask

  // The protocol model's counterexamples at the ports, with a probe triangle
  // of the workload case in place of the model's T1. The probe is a view-0
  // triangle whose quadrant q takes a fine test, and U0 moves the probe's
  // bins to depth 0 in one epoch.
  task automatic test_protocol();
    int          first;
    int          last;
    int          probe;
    int          probe_record;
    int          quadrant;
    logic [19:0] rect;
    int          gap;
    int          base_latency;
    longint      base_clears;
    load_case("workload", first, last);

    // probe
    probe_record = -1;
    quadrant     = 0;
    for (int i = first; i < last && probe_record < 0; i++) begin
      int t;
      t = triangle_of[i];
      if (t < 0 || case_exp[t][24] != 1'b0) begin
        continue;
      end
      for (int q = 0; q < 4; q++) begin
        if (probe_record < 0 && open_quadrant(t, q) && exp_fine(t, q) && exp_depth(t, q) > 16'h0100) begin
          probe_record = i;
          probe        = t;
          quadrant     = q;
        end
      end
    end
    if (probe_record < 0) begin
      fail("the workload case holds no probe triangle for the protocol cases");
      finish_run_now();
    end
    rect = exp_rect(probe, quadrant);

    // setup: parameters, cull enable, one clear of each view
    apply_reset(RESET_MIN_CYCLES);
    for (int i = first; i < last && triangle_of[i] < 0; i++) begin
      queue_item(case_tri[i], -1, 0);
    end
    wait_ready();
    wait_drained();

    $display("note: counterexample case 5 from cycle %0d", cycle);
    // Case 5. Probes one every three clocks with U0 among them. Every record
    // leaves at the latency of a probe into an idle unit, and the probes
    // behind U0's credit are culled.
    queue_item(case_tri[probe_record], probe, 0);
    wait_drained();
    base_latency = max_latency;
    for (int k = 0; k < 24; k++) begin
      queue_item(case_tri[probe_record], probe, 0);
    end
    wait_clocks(20);
    probe_updates(quadrant, rect, clear_count[0][1:0], 16'd0);
    wait_drained();
    if (max_latency != base_latency) begin
      fail("a probe record left later than the uncontended latency");
      $display("  %0d clocks against %0d", max_latency, base_latency);
    end

    $display("note: counterexample case 4 from cycle %0d", cycle);
    // Case 4. Seven updates to the probe's quadrant and U0 queued behind them,
    // then four clears G clocks after U0. U0 must not survive the clears.
    gap = random_below(41);
    $display("note: gap %0d clocks", gap);
    queue_item(case_tri[probe_record], probe, 0);
    wait_drained();
    side_updates(quadrant, rect, clear_count[0][1:0]);
    probe_updates(quadrant, rect, clear_count[0][1:0], 16'd0);
    wait_backend_empty();
    wait_clocks(gap);
    for (int k = 0; k < 4; k++) begin
      queue_item(clear_record(0, FAR_DEPTH), -1, 0);
    end
    queue_item(case_tri[probe_record], probe, 0);
    wait_drained();

    $display("note: counterexample case 3 from cycle %0d", cycle);
    // Case 3. Three clears, then seven updates of the new epoch and U0 of the
    // epoch before the clears, then the fourth clear G clocks after U0.
    base_clears = clear_count[0];
    for (int k = 0; k < 3; k++) begin
      queue_item(clear_record(0, FAR_DEPTH), -1, 0);
    end
    queue_item(case_tri[probe_record], probe, 0);
    wait_drained();
    gap = random_below(41);
    $display("note: gap %0d clocks", gap);
    side_updates(quadrant, rect, clear_count[0][1:0]);
    probe_updates(quadrant, rect, base_clears[1:0], 16'd0);
    wait_backend_empty();
    wait_clocks(gap);
    queue_item(clear_record(0, FAR_DEPTH), -1, 0);
    queue_item(case_tri[probe_record], probe, 0);
    wait_drained();

    $display("note: counterexample case 2 from cycle %0d", cycle);
    // Case 2. U0 held through the four clears and sent after them. Its epoch
    // is current again, so it is written and the probe is culled.
    wait_clocks(300);
    probe_updates(quadrant, rect, clear_count[0][1:0], 16'd0);
    wait_drained();
    queue_item(case_tri[probe_record], probe, 0);
    wait_drained();
    if (quadrants_culled == 0) begin
      fail("no probe was culled");
    end
    finish_run();
  endtask

  // U0: the probe's bins of one epoch moved to a value
  task automatic probe_updates(int quadrant, logic [19:0] rect, logic [1:0] epoch, logic [15:0] value);
    for (int y = rect[14:10]; y <= rect[19:15]; y++) begin
      for (int x = rect[4:0]; x <= rect[9:5]; x++) begin
        void'(queue_update(0, epoch, quadrant, x, y, value, 0));
      end
    end
  endtask

  // seven updates to bins of the probe's quadrant away from the probe
  task automatic side_updates(int quadrant, logic [19:0] rect, logic [1:0] epoch);
    for (int x = 0; x < 7; x++) begin
      void'(queue_update(0, epoch, quadrant, x, int'(rect[14:10]) ^ 16, 16'hF000 - 16'(x), 0));
    end
  endtask

  task automatic wait_backend_empty();
    while (backend_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_updates_done();
    while (backend_queue.size() != 0 || outstanding.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // first record from a position with an open, fine-eligible quadrant
  function automatic int fine_probe(int first, int last, bit view, output int quadrant);
    quadrant = 0;
    for (int i = first; i < last; i++) begin
      int t;
      t = triangle_of[i];
      if (t < 0 || case_exp[t][24] != view) begin
        continue;
      end
      for (int q = 0; q < 4; q++) begin
        if (open_quadrant(t, q) && exp_fine(t, q) && exp_depth(t, q) > 16'h0100) begin
          quadrant = q;
          return i;
        end
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Control paths
  // ==========================================================================

  // View arbitration, the drain ahead of a view control packet, updates that
  // meet a clear of their view, and updates behind a busy fine controller,
  // on triangles of the workload case.
  task automatic test_control();
    int first;
    int last;
    int body;
    load_case("workload", first, last);
    apply_reset(RESET_MIN_CYCLES);
    body = first;
    while (body < last && triangle_of[body] < 0) begin
      queue_item(case_tri[body], -1, 0);
      body++;
    end
    wait_ready();
    wait_drained();

    $display("note: view arbitration from cycle %0d", cycle);
    control_arbiter(body, last);
    $display("note: update bursts to one word from cycle %0d", cycle);
    control_busy_word(body, last);
    $display("note: updates meeting a clear from cycle %0d", cycle);
    control_clear_update(body, last);
    $display("note: drain ahead of view control from cycle %0d", cycle);
    control_drain(body, last);
    finish_run();
  endtask

  // Both mergers fill behind a stalled bins port and then drain with random
  // bin_ready. The output register and its skid buffer may hold records
  // taken before the stall, and after those the views must take turns while
  // both have records left.
  task automatic control_arbiter(int first, int last);
    int left [2];
    left[0] = 0;
    left[1] = 0;
    bin_mode = BIN_HOLD;
    for (int i = first; i < last && (left[0] < ARBITER_DEPTH || left[1] < ARBITER_DEPTH); i++) begin
      bit view;
      if (triangle_of[i] < 0) begin
        continue;
      end
      view = case_tri[i][TRI_VIEW_BIT];
      if (left[view] < ARBITER_DEPTH) begin
        queue_item(case_tri[i], triangle_of[i], 0);
        left[view]++;
      end
    end
    wait_sent();
    wait_clocks(2 * LATENCY_BOUND);
    departures.delete();
    bin_mode          = BIN_RANDOM;
    bin_ready_percent = 30;
    wait_flight_empty();
    bin_mode = BIN_ALWAYS;

    for (int k = 0; k < departures.size(); k++) begin
      bit view;
      view = departures[k].view;
      if (k >= OUTPUT_AHEAD && view == departures[k - 1].view && left[!view] > 0) begin
        fail("the output arbiter took two records of one view while the other view had one waiting");
        $display("  record %0d after the stall, view %0d, %0d records of view %0d left", k, view, left[!view],
                 !view);
        break;
      end
      left[view]--;
    end
  endtask

  // Bursts of updates to the bins of one word queue behind the update in
  // flight at their controller, and the triangle behind their credits is
  // culled by every one of them.
  task automatic control_busy_word(int first, int last);
    for (int v = 0; v < 2; v++) begin
      int          probe_record;
      int          probe;
      int          quadrant;
      logic [19:0] rect;
      logic [15:0] depth;
      probe_record = fine_probe(first, last, v[0], quadrant);
      if (probe_record < 0) begin
        fail("the workload case holds no fine-tested triangle for the update bursts");
        return;
      end
      probe = triangle_of[probe_record];
      rect  = exp_rect(probe, quadrant);
      depth = exp_depth(probe, quadrant);
      for (int step = 1; step <= 4; step++) begin
        for (int y = rect[14:10]; y <= rect[19:15]; y++) begin
          for (int x = rect[4:0]; x <= rect[9:5]; x++) begin
            void'(queue_update(v[0], clear_count[v][1:0], quadrant, x, y, depth - 16'(step * int'(depth) / 8), 0));
          end
        end
      end
      wait_updates_done();
      queue_item(case_tri[probe_record], probe, 0);
    end
    wait_drained();
  endtask

  // An update of the epoch that a clear of its view has just opened must
  // wait for the sweep and be written after it. Old-epoch updates to the
  // view's other quadrants hold the clear while it waits for the updates in
  // flight, and the new update arrives in that time, at one of several
  // offsets from the clear's acceptance. The probe behind the clear is
  // culled by the new update alone.
  task automatic control_clear_update(int first, int last);
    int          probe_record;
    int          probe;
    int          quadrant;
    logic [19:0] rect;
    probe_record = fine_probe(first, last, 1'b0, quadrant);
    if (probe_record < 0) begin
      fail("the workload case holds no fine-tested triangle for the clear probe");
      return;
    end
    probe = triangle_of[probe_record];
    rect  = exp_rect(probe, quadrant);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      int         clears;
      logic [1:0] old_epoch;
      clears    = clear_count[0];
      old_epoch = clear_count[0][1:0];
      queue_item(clear_record(0, FAR_DEPTH), -1, 0);
      wait_clears(0, clears + 1);
      for (int q = 0; q < 4; q++) begin
        if (q != quadrant) begin
          void'(queue_update(0, old_epoch, q, random_below(32), random_below(32), 16'h8000, offset));
        end
      end
      for (int y = rect[14:10]; y <= rect[19:15]; y++) begin
        for (int x = rect[4:0]; x <= rect[9:5]; x++) begin
          void'(queue_update(0, clear_count[0][1:0], quadrant, x, y, 16'd0, offset + 1));
        end
      end
      wait_updates_done();
      queue_item(case_tri[probe_record], probe, 0);
      wait_drained();
    end
  endtask

  // A view control packet waits until the view's triangles have left the
  // tiles. Two triangles that a clear to zero culls go ahead of a packet
  // that turns cull off and two go behind it, so the first one behind leaves
  // at least a tile latency after the last one ahead.
  task automatic control_drain(int first, int last);
    for (int v = 0; v < 2; v++) begin
      int picked [4];
      int count;
      count = 0;
      for (int i = first; i < last && count < 4; i++) begin
        if (triangle_of[i] >= 0 && case_tri[i][TRI_VIEW_BIT] == v[0]) begin
          picked[count] = i;
          count++;
        end
      end
      departures.delete();
      queue_item(clear_record(v[0], 16'h0000), -1, 0);
      queue_item(case_tri[picked[0]], triangle_of[picked[0]], 0);
      queue_item(case_tri[picked[1]], triangle_of[picked[1]], 0);
      queue_item(control_record(v[0], 0), -1, 0);
      queue_item(case_tri[picked[2]], triangle_of[picked[2]], 0);
      queue_item(case_tri[picked[3]], triangle_of[picked[3]], 0);
      queue_item(control_record(v[0], 1), -1, 0);
      wait_drained();
      if (departures.size() != 4) begin
        fail("bench: the drain check did not see its four records");
      end else if (departures[2].first_cycle - departures[1].first_cycle < TILE_LATENCY) begin
        fail("a triangle behind a view control packet left before the triangle ahead of it could leave the tiles");
        $display("  view %0d, records %0d clocks apart", v, departures[2].first_cycle - departures[1].first_cycle);
      end
    end
  endtask

  // ==========================================================================
  // Edges
  // ==========================================================================

  // The edges case as the special one, with fewer primed triangles, none of
  // them coarse, and shorter update delays to keep the run short. Then one or
  // two coarse regions of every tile are moved near and some of the case's
  // triangles are sent again, so that a coarse write landing in a second
  // entry culls a quadrant that must be kept.
  task automatic test_edges();
    int first;
    int last;
    load_case("edges", first, last);
    gap_percent       = 5;
    gap_max           = 3;
    bin_mode          = BIN_RANDOM;
    bin_ready_percent = 85;
    update_percent    = 20;
    update_burst      = 1;
    update_delay      = 8;
    apply_reset(RESET_MIN_CYCLES + random_below(8));
    queue_case(first, last, 4, 0, 0);
    wait_ready();
    wait_drained();
    $display("note: coarse regions from cycle %0d", cycle);
    lower_regions(first, last);
    finish_run();
  endtask

  // coarse entries that a quadrant's rectangle covers
  function automatic logic [15:0] covered_entries(int triangle, int quadrant);
    logic [19:0] rect;
    logic [15:0] entries;
    rect    = exp_rect(triangle, quadrant);
    entries = '0;
    for (int cy = rect[14:13]; cy <= rect[19:18]; cy++) begin
      for (int cx = rect[4:3]; cx <= rect[9:8]; cx++) begin
        entries[4 * cy + cx] = 1'b1;
      end
    end
    return entries;
  endfunction

  // The coarse entry that a quadrant tests once the lowered entries are near,
  // or -1. A quadrant within the lowered entries tests that they cull. One
  // that covers a single other entry, which is not nearer than its depth,
  // tests that no write to a lowered entry reached that one.
  function automatic int probe_target(logic [15:0] covered, logic [15:0] far, logic [15:0] lowered);
    logic [15:0] others;
    others = covered & ~lowered;
    if (others == '0) begin
      return $clog2(int'(covered & -covered));
    end
    if ($onehot(others) && (others & far) != '0) begin
      return $clog2(int'(others));
    end
    return -1;
  endfunction

  // Every update of a region carries the region's own far depth, so the last
  // of its 64 updates moves the coarse entry. Each tile lowers the region that
  // lets the case's triangles test the most coarse entries, and a second one
  // when that adds an entry.
  task automatic lower_regions(int first, int last);
    logic [15:0] near;
    logic [15:0] lowered [8];
    int          regions [8][$];
    int          lowering [$];
    int          entry_order [$];
    int          source [8][$];
    logic [15:0] covered [8][$];
    logic [15:0] far [8][$];
    bit          chosen [int];
    int          resent;
    update_percent = 0;
    gap_percent    = 0;
    for (int v = 0; v < 2; v++) begin
      if (reached_count[v] != clear_count[v]) begin
        fail("bench: a clear of the edges case was not reached before the coarse regions");
        return;
      end
    end
    near = 16'h0040 + 16'(random_below(16'h00C0));

    // quadrants that can test an entry, with the entries they cover and
    // those not nearer than their depth
    for (int i = first; i < last; i++) begin
      int t;
      t = triangle_of[i];
      if (t < 0) begin
        continue;
      end
      for (int q = 0; q < 4; q++) begin
        int          tile;
        bit          view;
        logic [15:0] beyond;
        view = case_exp[t][24];
        tile = 4 * int'(view) + q;
        if (!open_quadrant(t, q) || exp_depth(t, q) <= near) begin
          continue;
        end
        beyond = '0;
        for (int k = 0; k < 16; k++) begin
          beyond[k] = must_coarse[view][clear_count[view][1:0]][q][k] >= exp_depth(t, q);
        end
        source[tile].push_back(i);
        covered[tile].push_back(covered_entries(t, q));
        far[tile].push_back(beyond);
      end
    end

    // Regions to lower. The loops over queues keep Verilator from unrolling
    // them, which would multiply the bench's compile time.
    for (int k = 0; k < 16; k++) begin
      entry_order.push_back(k);
    end
    for (int tile = 0; tile < 8; tile++) begin
      int best_count;
      lowered[tile] = '0;
      best_count    = 0;
      for (int round = 0; round < 2; round++) begin
        int best;
        best = -1;
        foreach (entry_order[r]) begin
          logic [15:0] targets;
          logic [15:0] trial;
          trial   = lowered[tile] | (16'(1) << r);
          targets = '0;
          foreach (covered[tile][j]) begin
            int target;
            target = probe_target(covered[tile][j], far[tile][j], trial);
            if (target >= 0) begin
              targets[target] = 1'b1;
            end
          end
          if ($countones(targets) > best_count) begin
            best       = r;
            best_count = $countones(targets);
          end
        end
        if (best >= 0) begin
          lowered[tile][best] = 1'b1;
          regions[tile].push_back(best);
        end
      end
    end

    // the updates, spread over the tiles
    for (int pass = 0; pass < 2; pass++) begin
      for (int tile = 0; tile < 8; tile++) begin
        if (pass < regions[tile].size()) begin
          lowering.push_back(8 * regions[tile][pass] + tile);
        end
      end
    end
    for (int n = 0; n < 64 * lowering.size(); n++) begin
      int tile;
      int region;
      int position;
      tile     = lowering[n % lowering.size()] % 8;
      region   = lowering[n % lowering.size()] / 8;
      position = n / lowering.size();
      void'(queue_update(tile / 4 == 1, clear_count[tile / 4][1:0], tile % 4, 8 * (region % 4) + position % 8,
                         8 * (region / 4) + position / 8, near, 0));
    end
    wait_updates_done();
    $display("note: coarse regions written by cycle %0d", cycle);

    // one triangle for each entry a tile can test, sent behind the parameter
    // packets that it was generated with
    for (int tile = 0; tile < 8; tile++) begin
      logic [15:0] probed;
      probed = '0;
      foreach (covered[tile][j]) begin
        int target;
        target = probe_target(covered[tile][j], far[tile][j], lowered[tile]);
        if (target >= 0 && !probed[target]) begin
          probed[target]          = 1'b1;
          chosen[source[tile][j]] = 1;
        end
      end
      $display("note: tile %0d lowers entries %b to %h, tests entries %b", tile, lowered[tile], near, probed);
    end
    resent = 0;
    for (int i = first; i < last; i++) begin
      if (case_tri[i][2:0] == KIND_PARAMS) begin
        queue_item(case_tri[i], -1, 0);
      end else if (chosen.exists(i)) begin
        queue_item(case_tri[i], triangle_of[i], 0);
        resent++;
      end
    end
    $display("note: %0d triangles sent again", resent);
    wait_drained();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int    seed;
    string inject_name;
    cycle             = 0;
    errors            = 0;
    finished          = 0;
    powered           = 0;
    reset_edges       = 0;
    first_ready_cycle = -1;
    first_record_cycle = -1;
    window_at_ready   = 0;
    window_from       = 64'h7FFF_FFFF_FFFF_FFFF;
    window_to         = 64'h7FFF_FFFF_FFFF_FFFF;
    window_count[0]   = 0;
    window_count[1]   = 0;
    window_starved    = 0;
    window_filled     = 0;
    max_latency       = 0;
    stall_left        = 0;
    tag_sequence      = '0;
    ignore_epoch_rule = 0;
    records_checked   = 0;
    records_accepted  = 0;
    quadrants_kept    = 0;
    quadrants_culled  = 0;
    quadrants_open    = 0;
    updates_sent      = 0;
    credits_returned  = 0;
    rule_waits        = 0;
    primes_done       = 0;
    credit_empty_cycles = 0;
    tri_stall_cycles  = 0;
    bin_stall_cycles  = 0;
    resets_applied    = 0;
    first_cycle_records = 0;
    first_cycle_updates = 0;
    first_credit_cycle  = -1;
    ready_cycle         = -1;
    reset_model();
    clear_cases();
    default_settings();

    // inputs before the first edge
    rst_n     = 1'b1;
    tri_valid = 1'b0;
    tri_data  = '0;
    bin_ready = 1'b0;
    upd_valid = 1'b0;
    upd_data  = '0;
    scan_en   = 1'b0;
    scan_in   = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 64'd1099511628211 + longint'(test_name[i]);
    end
    void'(random32());
    tag_offset = 24'(random32());
    if ($value$plusargs("inject=%s", inject_name) && inject_name == "epoch_rule") begin
      ignore_epoch_rule = 1;
    end

    case (test_name)
      "workload":     watchdog_cycles = 5000;
      "idle":         watchdog_cycles = 4000;
      "onequad":      watchdog_cycles = 5000;
      "latency":      watchdog_cycles = 2000;
      "reset":        watchdog_cycles = 7000;
      "clear":        watchdog_cycles = 9000;
      "special":      watchdog_cycles = 6000;
      "backpressure": watchdog_cycles = 8000;
      "protocol":     watchdog_cycles = 7000;
      "control":      watchdog_cycles = 8000;
      "edges":        watchdog_cycles = 10000;
      default:        watchdog_cycles = 12000;
    endcase

    // the first reset of every run but the reset test
    if (test_name != "reset") begin
      rst_n = 1'b0;
    end

    case (test_name)
      "workload":     test_workload("workload", 1);
      "onequad":      test_workload("onequad", 0);
      "idle":         test_idle();
      "latency":      test_latency();
      "reset":        test_reset();
      "clear":        test_clear();
      "special":      test_special();
      "backpressure": test_backpressure();
      "random":       test_random();
      "protocol":     test_protocol();
      "control":      test_control();
      "edges":        test_edges();
      default: begin
        fail({"unknown test ", test_name});
        finish_run_now();
      end
    endcase
  end

endmodule
