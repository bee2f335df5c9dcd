// ============================================================================
// scan_shift.vlt
// Simulator settings for scan simulation
// ============================================================================

`verilator_config

// One copy of the tile model serves all eight instances. Inlined, the top
// gives about 400 MB of C++ that takes far longer to compile than to run.
no_inline -module "zcull_tile"
