# ============================================================================
# handoff_scan_enable_held.sdc
# Bad input: the tile's shift constraints with scan_en held at 1
# ============================================================================

# A clock gate whose test enable is constant passes no clock edge in the
# timer, so every register behind a clock gate has no clock, and the
# constraints writer must stop (make handoff-clocks-bad).
source constraints/zcull_tile.shift.sdc
set_case_analysis 1 [get_ports scan_en]
