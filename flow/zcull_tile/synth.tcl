# ============================================================================
# synth.tcl
# Flat synthesis of the quadrant tile
# ============================================================================

source flow/common/kit.tcl

set design_top   zcull_tile
set blackboxes   {}
set slang_params {}
if {[info exists ::env(TILE_LANES)] && $::env(TILE_LANES) ne ""} {
  lappend slang_params LANES=$::env(TILE_LANES)
}

source flow/common/synth.tcl
