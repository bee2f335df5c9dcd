# ============================================================================
# flow_open_supply.tcl
# Bad input: one cell with its VDD pin open
# ============================================================================

# Written for the flow's supply check, which must stop with FLW-0021.
source flow/$::env(FLOW_BLOCK)/setup.tcl
load_stage $block_dir gplace $sdc_func
set inst [lindex [[ord::get_db_block] getInsts] 0]
[$inst findITerm VDD] disconnect
check_supplies {VDD VSS} 1
