# ============================================================================
# repair.tcl
# Top hold, setup and slew repair on the routed database
# ============================================================================

# The sign-off judges hold at TT as well as at SS and FF, so this stage loads
# all three corners itself. backend.tcl fixes SS and FF, so its layer
# settings are repeated here.
set top_corners {SS TT FF}
source flow/common/corners.tcl
source flow/zcull/setup.tcl
set route_layers     M2-M7
set clock_layers     M4-M7
set clock_wire_layer M5

set ::clock_tree_built 1

# Each attempt of the detailed route runs in a session of its own from the
# unrouted database (see detailed route below).
set route_attempt [expr {[info exists ::env(REPAIR_ROUTE_ATTEMPT)] ? $::env(REPAIR_ROUTE_ATTEMPT) : 0}]
if {$route_attempt > 0} {
  load_stage $block_dir repair_unrouted $sdc_func
} else {
  load_stage $block_dir eco $sdc_func
}
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers 0.22
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------- figures
# Worst setup and hold, hold TNS and slew violators at each corner
proc write_timing_figures {file} {
  global top_corners reports
  set handle [open $file w]
  foreach corner $top_corners {
    set slew_report $reports/[file rootname [file tail $file]]_slew_$corner.txt
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $slew_report
    set slew_handle [open $slew_report]
    set text [read $slew_handle]
    close $slew_handle
    puts $handle [format "%-24s %10.1f" setup_ws_${corner}_ps [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%-24s %10.1f" hold_ws_${corner}_ps [sta::worst_slack -corner $corner -min]]
    puts $handle [format "%-24s %10.1f" hold_tns_${corner}_ps [sta::total_negative_slack -corner $corner -min]]
    puts $handle [format "%-24s %10d" electrical_${corner} [regexp -all {VIOLATED} $text]]
  }
  close $handle
}

if {$route_attempt == 0} {
  # ---------------------------------------------------------------- extracted parasitics
  # The threshold swaps of the previous stage kept every wire, so the routed
  # extraction still holds.
  foreach corner $top_corners {
    read_spef -corner $corner $block_dir/route.spef
  }
  write_timing_figures $reports/repair_before.txt

  # ---------------------------------------------------------------- cells before repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # ---------------------------------------------------------------- repair
  # Margins: slew to 10% under the 200 ps limit and hold to 10 ps, because
  # the new buffers' nets are timed on estimates until they are routed, and
  # the closing notes of the sign-off command (asap7) saw an ECO's reroute
  # move slack by up to 7 ps. Setup has no margin: the flow's extraction gave
  # the sign-off's +7.1 ps exactly (top-signoff-3).
  # Setup goes ahead of hold, because hold first took setup from -60 to
  # -92 ps in the trial on run 9; scan_en is freed for hold, as at global
  # route, so that the shift paths are repaired too.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 200 \
    -skip_buffer_removal -skip_gate_cloning
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 200 \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning

  # ---------------------------------------------------------------- placement of new cells
  # Every cell that kept its master is locked, so that only new and resized
  # cells move, and gets its own status back afterwards.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  check_placement -verbose
  write_timing_figures $reports/repair_after.txt

  # ---------------------------------------------------------------- nets to route again
  # Every net on a new, resized or moved cell loses its wires. Clearing the
  # nets of the cells within a micron of one as well took 378 changed cells
  # to 5,207 nets, and the router's first pass to 13,421 violations, without
  # avoiding DRT-1231 (trial on run 10).
  set changed {}
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr new_cells
    } else {
      lassign [dict get $before $name] location master
      if {$master ne [[$inst getMaster] getName]} {
        incr resized_cells
      } elseif {$location ne [$inst getLocation]} {
        incr moved_cells
      } else {
        continue
      }
    }
    lappend changed $inst
  }

  set reroute [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }

  # ---------------------------------------------------------------- pins on worker edges
  # The router stopped twice in its third pass (DRT-1231) on a pin of an
  # untouched flop whose shapes reached across the left edge of one of that
  # pass's worker windows by 2 and 26 nm, while its access point lay on the
  # other side (fine_rsp_data[288]/SI in make-signoff-2, fine_rsp_data[384]/SE
  # in the trial on run 10). That pass's windows are 7 gcells wide and offset
  # by -5 gcells. A routed net with a pin that crosses such an edge by less
  # than the sliver below, with its access point on the other side, loses
  # its wires too.
  set window_gcells 7
  set window_offset -5
  set sliver        [expr {int(0.030 * [$block getDefUnits])}]
  set grid_x [[$block getGCellGrid] getGridX]
  set edges {}
  for {set index [expr {$window_gcells + $window_offset}]} {$index < [llength $grid_x]} {incr index $window_gcells} {
    lappend edges [lindex $grid_x $index]
  }

  proc sliver_edge {low high point edges sliver} {
    foreach edge $edges {
      if {$edge <= $low} {
        continue
      }
      if {$edge >= $high} {
        return 0
      }
      if {($edge - $low < $sliver && $point >= $edge) || ($high - $edge < $sliver && $point < $edge)} {
        return 1
      }
    }
    return 0
  }

  set edge_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]]} {
        continue
      }
      set points [$iterm getPrefAccessPoints]
      if {[llength $points] != 1} {
        continue
      }
      set point_x [lindex [[lindex $points 0] getPoint] 0]
      set cell [$inst getBBox]
      if {[$inst getOrient] in {MY R180}} {
        set point_x [expr {[$cell xMax] - $point_x}]
      } else {
        set point_x [expr {[$cell xMin] + $point_x}]
      }
      set box [$iterm getBBox]
      if {[sliver_edge [$box xMin] [$box xMax] $point_x $edges $sliver]} {
        dict set reroute [$net getName] $net
        incr edge_pins
      }
    }
  }

  foreach name [lsort [dict keys $reroute]] {
    set wire [[dict get $reroute $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set touched [open $reports/repair_touched.txt w]
  puts $touched [format "%-24s %10d" new_cells $new_cells]
  puts $touched [format "%-24s %10d" resized_cells $resized_cells]
  puts $touched [format "%-24s %10d" moved_cells $moved_cells]
  puts $touched [format "%-24s %10d" edge_pins $edge_pins]
  puts $touched [format "%-24s %10d" nets_routed_again [dict size $reroute]]
  close $touched
  utl::info FLW 60 "$new_cells cells added, $resized_cells resized, $moved_cells moved, $edge_pins pins on worker edges, [dict size $reroute] nets to route again"

  global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
  global_connect
  save_stage $block_dir repair_unrouted
}

# ---------------------------------------------------------------- detailed route
# The router can stop on a pin without access point (DRT-1231) and keeps its
# own copy of the design after that error, so each attempt routes in a
# session of its own from the unrouted database, and this session only
# repeats them. After a stop, every net on the failing cell and on the cells
# within two microns of it loses its wires too, as the closing notes of the
# sign-off command (asap7) advise, and the route starts again, at most four
# times. The cells found so far are passed on in a file.
set clear_file $block_dir/repair_clear.txt
set route_attempts 4
if {$route_attempt == 0} {
  set handle [open $clear_file w]
  close $handle
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    set attempt_log $block_dir/logs/repair_route_$attempt.log
    utl::info FLW 61 "route attempt $attempt, logged in $attempt_log"
    set failed [catch {
      exec env REPAIR_ROUTE_ATTEMPT=$attempt openroad -no_init -exit [info script] >& $attempt_log
    }]
    set handle [open $attempt_log]
    set text [read $handle]
    close $handle
    puts $text
    if {!$failed} {
      exit
    }
    if {![regexp {Pin (\S+)/\S+ does not have access point} $text -> failed_cell]} {
      utl::error FLW 62 "route attempt $attempt failed, see $attempt_log"
    }
    set handle [open $clear_file a]
    puts $handle $failed_cell
    close $handle
  }
  utl::error FLW 63 "detailed route stopped on a pin without access point $route_attempts times"
}

set handle [open $clear_file]
set clear_cells [split [string trim [read $handle]] "\n"]
close $handle
set halo [expr {int(2.0 * [$block getDefUnits])}]
set reroute [dict create]
foreach name $clear_cells {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMin] > $x1 || [$other xMax] < $x0 || [$other yMin] > $y1 || [$other yMax] < $y0 || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 64 "[llength $clear_cells] cells without pin access, [dict size $reroute] more nets to route again"

detailed_route \
  -output_drc $reports/repair_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set antenna_nets [check_antennas -report_file $reports/repair_antennas.txt]
save_stage $block_dir repair

# ---------------------------------------------------------------- routed figures
# Extraction drops the router's patches from the database, so it follows
# the save. The SPEF is read back at each corner, as in the finish.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/repair.spef
foreach corner $top_corners {
  read_spef -corner $corner $block_dir/repair.spef
}
write_timing_figures $reports/repair_routed.txt
set handle [open $reports/repair_drc.rpt]
set router_violations [regexp -all {violation type:} [read $handle]]
close $handle
set routed [open $reports/repair_routed.txt a]
puts $routed [format "%-24s %10d" router_violations $router_violations]
puts $routed [format "%-24s %10d" antenna_nets $antenna_nets]
close $routed
