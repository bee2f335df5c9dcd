# ============================================================================
# trim.tcl
# Tile clock lag trimmed by flavour swaps on the routed repair stage's
# database
# ============================================================================

# The repair stage (repair.tcl) sets each tile's clock later at FF with
# delay buffers, judged on estimates that leave out the new nets' wires.
# Routed, the lag came out larger than estimated, and the inputs of tile 3
# missed hold at FF by up to 12.0 ps (run 17, 46 endpoints, all into tile
# 3). A tile whose inputs miss hold here gets its leaf, delay and lag
# buffers one flavour faster (RVT to LVT, LVT to SLVT); the flavours share
# one layout, so every wire stays. A swap is undone if it takes setup at SS
# below zero. At most four rounds.

source flow/zcull/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir repair $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $block_dir/repair.spef
}
set hold_target 3.0

# Worst hold at FF in both modes
proc trim_hold {} {
  free_scan_enable
  set shift [sta::worst_slack -corner FF -min]
  hold_scan_enable
  return [expr {min($shift, [sta::worst_slack -corner FF -min])}]
}

# Tiles with an input that misses hold at FF, in either mode
proc late_tiles {target} {
  set tiles {}
  foreach mode {shift func} {
    if {$mode eq "shift"} {
      free_scan_enable
    } else {
      hold_scan_enable
    }
    foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 500 -endpoint_path_count 1 -slack_max $target] {
      set end [get_property $path endpoint]
      if {![$end is_top_level_port] && [get_property [$end instance] ref_name] eq "zcull_tile"} {
        lappend tiles [get_full_name [$end instance]]
      }
    }
  }
  hold_scan_enable
  return [lsort -unique $tiles]
}

utl::info FLW 93 [format "before: setup %.2f ps at SS, hold %.2f ps at FF" [sta::worst_slack -corner SS -max] [trim_hold]]
for {set round 0} {$round < 4} {incr round} {
  set tiles [late_tiles $hold_target]
  if {![llength $tiles]} {
    break
  }
  set changed 0
  foreach tile $tiles {
    set undo {}
    foreach inst [get_cells -quiet [list ${tile}_clock ${tile}_clock_delay_* ${tile}_clock_lag_*]] {
      set target [next_flavour [get_property $inst ref_name] {R L SL}]
      if {$target ne ""} {
        lappend undo [list $inst [lindex [get_lib_cells */[get_property $inst ref_name]] 0]]
        replace_cell $inst $target
      }
    }
    if {![llength $undo]} {
      continue
    }
    if {[sta::worst_slack -corner SS -max] < 0.0} {
      foreach entry $undo {
        replace_cell [lindex $entry 0] [lindex $entry 1]
      }
      utl::info FLW 94 "round $round: $tile's clock buffers kept, setup at SS would fall below zero"
      continue
    }
    incr changed
    utl::info FLW 95 [format "round %d: %s's clock buffers one flavour faster (%d cells), hold %.2f ps at FF" \
      $round $tile [llength $undo] [trim_hold]]
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 96 [format "after: setup %.2f ps at SS, hold %.2f ps at FF" [sta::worst_slack -corner SS -max] [trim_hold]]
report_worst_slack -max
report_worst_slack -min
save_stage $block_dir trim
