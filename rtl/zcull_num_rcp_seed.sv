// ============================================================================
// zcull_num_rcp_seed.sv
// Reciprocal seed table, ten bits
// ============================================================================

// Entry i is 2^25 / m rounded, for m the midpoint of the significands
// 2^15 + 128 i to 2^15 + 128 i + 128. One Newton step from it leaves the
// quotient at most one below the floor, checked for every significand.
module zcull_num_rcp_seed (
  input  logic [7:0] index,
  output logic [9:0] seed
);

  function automatic logic [2559:0] seed_table();
    logic [2559:0] table_bits;
    int            middle;
    for (int entry = 0; entry < 256; entry++) begin
      middle = 32768 + 128 * entry + 64;
      table_bits[10 * entry +: 10] = 10'((67108864 + middle) / (2 * middle));
    end
    return table_bits;
  endfunction

  localparam logic [2559:0] SEEDS = seed_table();

  assign seed = SEEDS[10 * index +: 10];

endmodule
