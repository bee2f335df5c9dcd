# ============================================================================
# eco.tcl
# Tile timing repair on the routed database
# ============================================================================

source flow/zcull_tile/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir route $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $block_dir/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
# Cells keep their places. Only new and resized cells are legalized, and
# only their nets are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_iterations $setup_iterations
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $before $name]
    || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus PLACED
  }
  if {!$changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 50 "$touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
save_stage $block_dir eco
