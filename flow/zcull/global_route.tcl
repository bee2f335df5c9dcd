# ============================================================================
# global_route.tcl
# Top global route and repair on routed parasitics
# ============================================================================

source flow/zcull/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir cts $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
# The hold buffers at the SRAMs' M4 pins overflowed the incremental route
# at 0.25, and the router asked for 0.22.
set_global_routing_layer_adjustment $route_layers 0.22
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- port registers
estimate_parasitics -placement
find_band_limits
report_port_registers $reports/groute_port_registers.txt

# ---------------------------------------------------------------- global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
# Setup is repaired in functional mode alone. scan_en is then freed for
# a hold pass at the shift margin, so that the shift paths (SI pins and the
# hops into the tiles) are repaired too, and held again for the functional
# pass at the full margin.
# Buffers are not removed here: in the first run the remover took the four
# buffers off an update input on routed parasitics of the old nets, and
# the bare net, routed afterwards, took 403 ps.
# Slew with scan_en free, as at the tree (clock.tcl).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $groute_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ---------------------------------------------------------------- setup on the new routes
# On the placement of top-groute-6 with this tree, setup went from +0.9 ps
# after repair to -71.6 ps once the hold buffers were in and their nets and
# the moved cells routed again. One more setup pass, by sizing and VT
# alone so that no net is added, runs on the new routes.
# Slew is repaired again first: the hold buffers are weak drivers, and
# the nets that they and the moved cells took were not in the first pass.
# Run 12, with one pass before the hold buffers, left 18 data pins over the
# 200 ps limit at SS (top-signoff-4), wire buffer inputs and tag_data D
# pins among them.
estimate_parasitics -global_routing
report_worst_slack -max
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_resize.rpt
check_placement -verbose
global_connect
save_stage $block_dir groute

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $reports/groute_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $reports/groute_hold_$corner.txt
}
report_worst_paths $reports/groute_paths.txt 20
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_metrics $reports/groute_metrics.txt
