# ============================================================================
# finish.tcl
# Fill, final views and extracted timing
# ============================================================================

source flow/zcull_tile/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir eco $sdc_func
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- fill
# The filler placer wants fillers of every threshold flavour in the rows.
set fillers {}
foreach vt $vt_repair {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${base}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# ---------------------------------------------------------------- final views
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $block_dir final
write_verilog $block_dir/final.v
write_def $block_dir/final.def

# ---------------------------------------------------------------- picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png

# ---------------------------------------------------------------- extracted timing
# Extraction alone leaves the timer without parasitics when two corners are
# defined, so the SPEF is written and read back at each corner.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $block_dir/final.spef
}
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $reports/final_hold_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_metrics $reports/final_metrics.txt
