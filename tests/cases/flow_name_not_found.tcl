# ============================================================================
# flow_name_not_found.tcl
# Bad input: an SDC that names a missing port
# ============================================================================

# Written for the flow's SDC read, which must stop with FLW-0001 here.
source flow/$::env(FLOW_BLOCK)/setup.tcl
file mkdir $block_dir/checks
set bad_sdc $block_dir/checks/name_not_found.sdc
set handle [open $bad_sdc w]
puts $handle [read [open $sdc_func]]
puts $handle {set_input_delay -clock clk -max 500 [get_ports no_such_port]}
close $handle
load_stage $block_dir floorplan $bad_sdc
