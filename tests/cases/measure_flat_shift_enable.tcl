# ============================================================================
# measure_flat_shift_enable.tcl
# Bad input: scan_en held at the port in shift mode
# ============================================================================

# Holding scan_en at 1 by case analysis stops every clock gate's edge in
# OpenSTA, so the gated registers go unclocked and the check must fail. The
# case analysis is added after the delivered constraints are read.
set extra_constraints {set_case_analysis 1 [get_ports scan_en]}
