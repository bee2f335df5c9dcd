# ============================================================================
# place.tcl
# Electrical repair, legalization and placed timing
# ============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
load_stage $block_dir gplace $sdc_func
source $kit_dir/setRC.tcl
set_dont_use $dont_use_repair
estimate_parasitics -placement

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own, so that the tile's pins see
# one known load and the root gate's enable is not driven from outside.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# ---------------------------------------------------------------- legalization
# Legalizing moves cells off their repaired spots, so timing is repaired once
# more on the legal placement and legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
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
report_design_metrics $reports/place_metrics.txt
# The picture is drawn without a display, so Qt must render off screen.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png

save_stage $block_dir place
