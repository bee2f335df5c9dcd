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
load_stage $block_dir eco $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers 0.22
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports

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

# ---------------------------------------------------------------- extracted parasitics
# The threshold swaps of the previous stage kept every wire, so the routed
# extraction still holds.
foreach corner $top_corners {
  read_spef -corner $corner $block_dir/route.spef
}
write_timing_figures $reports/repair_before.txt

# ---------------------------------------------------------------- cells before repair
set block [ord::get_db_block]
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
# Every net on a new, resized or moved cell loses its wires, and so does
# every signal net on the cells within a micron of one, whose pin access a
# new cell may block. This did not keep the router from stopping in its
# third pass on a pin of an untouched flop (DRT-1231): in the trial on run
# 10, no cell within 3 um of that flop had changed.
set neighbour_halo [expr {int(1.0 * [$block getDefUnits])}]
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

set near_cells [dict create]
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $neighbour_halo}]
  set x1 [expr {[$box xMax] + $neighbour_halo}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach entry $boxes {
    lassign $entry other xmin ymin xmax ymax
    if {$xmin <= $x1 && $xmax >= $x0 && $ymin <= $y1 && $ymax >= $y0 && ![[$other getMaster] isBlock]} {
      dict set near_cells [$other getName] $other
    }
  }
}

set reroute [dict create]
set changed_nets 0
foreach inst [concat $changed [dict values $near_cells]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set reroute [$net getName] $net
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
puts $touched [format "%-24s %10d" neighbour_cells [dict size $near_cells]]
puts $touched [format "%-24s %10d" nets_routed_again [dict size $reroute]]
close $touched
utl::info FLW 60 "$new_cells cells added, $resized_cells resized, $moved_cells moved, [dict size $near_cells] beside them, [dict size $reroute] nets to route again"

global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
global_connect

# ---------------------------------------------------------------- detailed route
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
