# ============================================================================
# repair.tcl
# Top timing repair on the routed database
# ============================================================================

source flow/zcull/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir eco $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers 0.22
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- extracted parasitics
# The threshold swaps of the previous stage kept every wire, so the routed
# extraction still holds.
foreach corner {SS FF} {
  read_spef -corner $corner $block_dir/route.spef
}
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- cells before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- repair
# Detailed routing moved the register tree's clock arrivals by up to 60 ps
# from their global-route estimate, which left the chain hops 80 ps short of
# hold at SS and a tile's valid input 60 ps short of setup (top-signoff-1).
# Setup is repaired first, then hold with scan_en freed as at global route,
# then setup once more by sizing alone. In the first trial, hold first took
# setup from -60 to -92 ps.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
detailed_placement -incremental
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- wires of changed cells
# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set changed_nets {}
set new_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr moved_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 60 "$new_cells cells added, $moved_cells changed or moved, [llength $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
check_placement -verbose
global_connect

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc $reports/repair_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $reports/repair_antennas.txt

save_stage $block_dir repair
