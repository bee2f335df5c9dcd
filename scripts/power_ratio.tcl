# ============================================================================
# power_ratio.tcl
# Standard-cell power of the block from one activity file
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Standard cells are the total less the macro and pad groups, in watts.
proc cell_power {} {
  with_output_to_variable report {
    report_power -digits 6
  }
  puts $report
  foreach group {Total Macro Pad} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value($group)] ||
        ![string is double -strict $value($group)]} {
      error "no $group line in the power report"
    }
  }
  expr {$value(Total) - $value(Macro) - $value(Pad)}
}

# Each level is linked and annotated alone, because the SAIF reader does not
# descend into the tile copies of the linked top: every tile pin was left to
# propagated activity there, which gave six times the tile's own power.
set status [catch {
  set top_netlist  [setting TOP_NETLIST]
  set tile_netlist [setting TILE_NETLIST]
  set top_spef     [setting TOP_SPEF]
  set tile_spef    [setting TILE_SPEF]
  set activity     [setting POWER_ACTIVITY]
  set scope        [setting POWER_SCOPE]
  set tile_copies  {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
  foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $activity] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  source flow/common/kit.tcl
  suppress_msg 1212 198
  foreach lib [concat [kit_liberty TT $vt_repair] $macro_libs] {
    read_liberty $lib
  }

  # ---------------------------------------------------------------- tile copies
  # Each copy's own activity on the tile netlist and its parasitics
  read_verilog $tile_netlist
  link_design zcull_tile
  read_spef $tile_spef
  set ::clock_tree_built 1
  read_sdc constraints/zcull_tile.func.sdc
  set_propagated_clock [all_clocks]
  set handle [open [setting POWER_TILES] w]
  set tiles_watts 0.0
  foreach copy $tile_copies {
    read_saif -scope $scope/$copy $activity
    set watts [cell_power]
    set tiles_watts [expr {$tiles_watts + $watts}]
    puts $handle "$copy $watts"
    puts [format "POWER %-8s %10.4f mW" $copy [expr {1e3 * $watts}]]
  }
  close $handle

  # ---------------------------------------------------------------- top alone
  # The tiles are left as black boxes, so only the top's own cells count.
  read_verilog $top_netlist
  link_design zcull
  if {[llength [get_cells -filter "ref_name == zcull_tile" *]] != [llength $tile_copies]} {
    error "the top does not hold [llength $tile_copies] tiles"
  }
  read_spef $top_spef
  read_sdc constraints/zcull.func.sdc
  set_propagated_clock [all_clocks]
  read_saif -scope $scope $activity
  set top_watts [cell_power]
  puts [format "POWER %-8s %10.4f mW" top [expr {1e3 * $top_watts}]]
  puts [format "POWER standard_cells_mw %.4f" [expr {1e3 * ($top_watts + $tiles_watts)}]]
} message]

if {$status} {
  puts "power_ratio: $message"
  exit 1
}
exit 0
