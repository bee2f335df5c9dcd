# ============================================================================
# scan_shift.tcl
# Netlist of a stage database for scan simulation
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
