# ============================================================================
# measure_flat_missing_spef.tcl
# Flat timing with one tile copy left unannotated
# ============================================================================

set tile_copies [lrange $tile_copies 0 6]
