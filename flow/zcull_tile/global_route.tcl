# ============================================================================
# global_route.tcl
# Tile global route and repair on routed parasitics
# ============================================================================

source flow/zcull_tile/backend.tcl
source flow/common/scan_enable.tcl
# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
load_stage $block_dir cts $sdc_func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers 0.25
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- scan enable
# The functional SDC holds scan_en at 0, which hides its net of 4,000 loads
# from repair_design and the shift paths from hold repair. It is left free
# until the reports (free_scan_enable, flow/common/scan_enable.tcl), so the net
# gets its buffer tree, and shift hold (the SI hops, the registers behind
# the clock gates, and scan_en into every SE pin and test enable) is
# repaired with functional hold.
free_scan_enable
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------- global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

# Setup repair is capped as after the tree, and hold is repaired last so
# that the setup moves do not undo it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt
check_placement -verbose
global_connect
save_stage $block_dir groute

# ---------------------------------------------------------------- reports
hold_scan_enable
estimate_parasitics -global_routing
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $reports/groute_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $reports/groute_hold_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_metrics $reports/groute_metrics.txt

