# ============================================================================
# place.tcl
# Top scan enable tree, repair, legalization and placed timing
# ============================================================================

source flow/zcull/setup.tcl
load_stage $block_dir gplace $sdc_func
source $kit_dir/setRC.tcl
set_dont_use $dont_use_repair
set block [ord::get_db_block]

# ---------------------------------------------------------------- tie cells
# Synthesis leaves one tie cell of each kind for the whole design, whose net
# then spans the die (the FIFO write masks among its loads). Each load gets
# a tie cell of its own beside it.
foreach {cell port} [list $tie_high_cell H $tie_low_cell L] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
estimate_parasitics -placement

# ---------------------------------------------------------------- port buffers
# Every other port meets one register of the RTL. The scan outputs leave an
# AND gate beside their tile, up to 750 um from their pins, bin_ready
# fans out to three gates, and tri_valid meets the input's take gate.
# Each of these gets a buffer beside its pin. The resizer does not buffer a
# net that reaches a port, and without these buffers scan_out[15] slewed
# 986 ps at placement (top-place-9) and sign-off found 17 ports with no
# buffer (top-signoff-1).
set core [$block getCoreArea]
set inset [expr {round($port_buffer_inset * [$block getDefUnits])}]
foreach name [port_names $port_buffer_ports] {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_buffer_cell \
    -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]] \
    -buffer_name port_buffer
}
utl::info FLW 50 "[llength [port_names $port_buffer_ports]] ports buffered beside their pins"
estimate_parasitics -placement

# ---------------------------------------------------------------- scan enable tree
# scan_en reaches about 8,000 SE pins and clock gate test enables. Its tree
# is built by location (flow/zcull/scan_tree.tcl): groups of at most 24
# loads within 30 um, then 12 leaf buffers within 120 um, then 8 within
# 400 um, and a root buffer beside the pin. scan_en is a constant of the
# functional SDC, so repair skips its nets: it is freed for the repair,
# which mends the upper levels' long nets, and held again afterwards.
source flow/zcull/scan_tree.tcl
build_scan_enable_tree scan_en {
  {24  30 BUFx4_ASAP7_75t_R}
  {12 120 BUFx8_ASAP7_75t_R}
  { 8 400 BUFx12_ASAP7_75t_R}
} BUFx12_ASAP7_75t_R $port_buffer_inset
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin 0 -repair_tns 100

# ---------------------------------------------------------------- legalization
# Legalizing moves cells off their repaired spots, so timing is repaired once
# more on the legal placement and legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# ---------------------------------------------------------------- placed timing
estimate_parasitics -placement
set reports $block_dir/reports
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $reports/place_worst.txt
report_worst_paths $reports/place_paths.txt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_metrics $reports/place_metrics.txt

save_stage $block_dir place
