# ============================================================================
# finish.tcl
# Top fill, final views and extracted timing
# ============================================================================

source flow/zcull/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir $::env(FINISH_STAGE) $sdc_func
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- fill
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
save_stage $block_dir final
write_verilog $block_dir/final.v
write_def $block_dir/final.def
write_sdc $block_dir/final.sdc

# ---------------------------------------------------------------- picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png

# ---------------------------------------------------------------- extracted timing
# The kit has one extraction rule set, so one SPEF serves every corner. It
# is read back at each corner, because extraction alone leaves the timer
# without parasitics when two corners are defined.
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
report_worst_paths $reports/final_paths.txt 20
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_metrics $reports/final_metrics.txt
