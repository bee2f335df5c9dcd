# ============================================================================
# synth.tcl
# Top-level synthesis with the tiles and macros kept
# ============================================================================

source flow/common/kit.tcl

# The tile is a hardened partition and the SRAMs are kit macros, so all three
# stay as instances and the rest of the top is flattened around them.
set design_top   zcull
set blackboxes   [list zcull_tile {*}$macro_names]
set slang_params {}

source flow/common/synth.tcl
