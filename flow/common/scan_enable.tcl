# ============================================================================
# scan_enable.tcl
# scan_en freed for repair and for the stages' shift-mode figures
# ============================================================================

# The functional SDC holds scan_en at 0. Repair and the stages' hold
# figures free it, so that the shift paths are timed: the SI hops, the
# registers behind every clock gate (a clock gate whose test enable is
# held at 1 passes no clock edge in the timer), and scan_en itself into
# every SE pin and clock-gate test enable. scan_en then takes the shift
# mode's hold budget, 0 ps from the mean clock arrival (zcull.shift.sdc,
# zcull_tile.shift.sdc). Its setup, with 6 ns of the shift period, is left
# to sign-off.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  if {![info exists ::scan_enable_budget]} {
    set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports scan_en]
    set ::scan_enable_budget 1
  }
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}
