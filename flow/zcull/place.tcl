# ============================================================================
# place.tcl
# Top scan enable tree, repair, legalization and placed timing
# ============================================================================

source flow/zcull/setup.tcl
load_stage $block_dir gplace $sdc_func
source $kit_dir/setRC.tcl
set_dont_use $dont_use_repair

# ---------------------------------------------------------------- tie cells
# Synthesis leaves one tie cell of each kind for the whole design, whose net
# then spans the die (the FIFO write masks among its loads). Each load gets
# a tie cell of its own beside it.
foreach {cell port} [list $tie_high_cell H $tie_low_cell L] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
estimate_parasitics -placement

# ---------------------------------------------------------------- scan enable tree
# scan_en is a constant in both modes, so repair skips its net, which
# reaches about 8,000 SE pins and clock gate test enables. It is freed for
# the repair and held again afterwards.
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
