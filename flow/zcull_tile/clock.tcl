# ============================================================================
# clock.tcl
# Tile clock tree, post-tree repair and legalization
# ============================================================================

source flow/zcull_tile/backend.tcl
load_stage $block_dir place $sdc_func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_repair

# ---------------------------------------------------------------- clock tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# ---------------------------------------------------------------- port budgets on the built tree
# The port delays count from the mean register arrival, which the SDC
# measures only once the tree exists, so it is read again here.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
set reports $block_dir/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
# The root gate's enable comes straight from the wake inputs, so its setup
# miss is set by the port budget and the tree below the gate, and no cell
# change can close it. Setup repair is capped to keep it from spending the
# run there.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}
save_stage $block_dir cts

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_min_period
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $reports/cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $reports/cts_hold_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_metrics $reports/cts_metrics.txt

