# ============================================================================
# route.tcl
# Top detailed route and antenna check
# ============================================================================

source flow/zcull/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir groute $sdc_func
set_routing_layers -signal $route_layers -clock $clock_layers
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# ---------------------------------------------------------------- antennas
check_antennas -report_file $reports/route_antennas.txt

save_stage $block_dir route
