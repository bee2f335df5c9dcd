# ============================================================================
# measure_shares_gated.tcl
# Gated-flop limit raised past the tile's free flop
# ============================================================================

set gated_min_pct 100.0
