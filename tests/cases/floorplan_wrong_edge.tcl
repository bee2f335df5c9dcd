# ============================================================================
# floorplan_wrong_edge.tcl
# Bad input: one broadcast pin on the south edge
# ============================================================================

# Written for the floorplan check, which must fail on pin_sides here.
source flow/$::env(FLOW_BLOCK)/setup.tcl
read_db $block_dir/gplace.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set bterm [$block findBTerm "bc_data\[0\]"]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]
set x     [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $depth}]

file mkdir $block_dir/checks
write_db $block_dir/checks/wrong_edge.odb
