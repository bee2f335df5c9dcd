# ============================================================================
# global_place.tcl
# Global placement, final pins and scan chains
# ============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
load_stage $block_dir floorplan $sdc_func
source $kit_dir/setRC.tcl
set_dont_use $dont_use_repair

# ---------------------------------------------------------------- pins from a first placement
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ---------------------------------------------------------------- scan chains
stitch_chains

# ---------------------------------------------------------------- timing-driven placement
global_placement -timing_driven -density $place_density
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- checks
file mkdir $block_dir/reports
check_constrained $block_dir/reports/gplace_setup.txt
check_supplies {VDD VSS} 1
check_macros $macro_orientations
report_worst_slack -max
report_tns

save_stage $block_dir gplace
