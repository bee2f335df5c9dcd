// ============================================================================
// zcull_pipe.sv
// Gated valid and data register stages
// ============================================================================

module zcull_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               in_valid,
  input  logic [(WIDTH > 0 ? WIDTH : 1)-1:0] in_data,
  output logic                               out_valid,
  output logic [(WIDTH > 0 ? WIDTH : 1)-1:0] out_data
);

  localparam int PORT_WIDTH = (WIDTH > 0) ? WIDTH : 1;

  logic [STAGES-1:0] valid;
  logic              valid_clk;

  // ---------------------------------------------------------------- valids
  zcull_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else begin
      valid <= (valid << 1) | STAGES'(in_valid);
    end
  end

  assign out_valid = valid[STAGES-1];

  // ---------------------------------------------------------------- data
  // A pipe of WIDTH 0 carries pulses only, and its data ports are unused.
  if (WIDTH > 0) begin : g_data
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic                  stage_clk;
      logic                  stage_load;
      logic [PORT_WIDTH-1:0] stage_in;
      logic [PORT_WIDTH-1:0] stage_data;

      if (stage == 0) begin : g_first
        assign stage_load = in_valid;
        assign stage_in   = in_data;
      end
      else begin : g_next
        assign stage_load = valid[stage - 1];
        assign stage_in   = g_stage[stage - 1].stage_data;
      end

      zcull_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (stage_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_data <= stage_in;
      end
    end

    assign out_data = g_stage[STAGES-1].stage_data;
  end
  else begin : g_pulse
    assign out_data = 1'b0;
  end

endmodule
