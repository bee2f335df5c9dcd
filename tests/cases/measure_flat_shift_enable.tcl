# ============================================================================
# measure_flat_shift_enable.tcl
# Bad input: scan_en held at the port in shift mode
# ============================================================================

# Holding scan_en at 1 by case analysis stops every clock gate's edge in
# OpenSTA, so the gated registers go unclocked and the check must fail.
set shift_enable_at_port 1
