# ============================================================================
# extract.tcl
# Parasitics of a routed block for the ECO
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that saves nothing but the SPEF.
source flow/$::env(FLOW_BLOCK)/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir route $sdc_func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/route.spef
