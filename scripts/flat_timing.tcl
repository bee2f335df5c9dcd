# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its tiles
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc check {name figure limit passed} {
  lappend ::checks [list $name $figure $limit $passed]
}

# One mode and one corner per session, so that no view of another corner can
# stand in for this one
set checks {}
set status [catch {
  set mode          [setting MEASURE_MODE]
  set corner        [setting MEASURE_CORNER]
  set top_netlist   [setting TOP_NETLIST]
  set tile_netlist  [setting TILE_NETLIST]
  set top_spef      [setting TOP_SPEF]
  set tile_spef     [setting TILE_SPEF]
  set report_dir    [setting MEASURE_DIR]
  set sdc           [setting FLAT_SDC]
  set min_slack_ps  0.0
  set tile_copies   {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
  if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
    source $::env(MEASURE_CASE)
  }
  foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # ---------------------------------------------------------------- views
  # The SRAM views are typical only. The SDC derates their arcs by 10%.
  source flow/common/kit.tcl
  suppress_msg 1212 198
  foreach lib [concat [kit_liberty $corner $vt_repair] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design zcull
  set found [lsort [lmap cell [get_cells -filter "ref_name == zcull_tile" *] {get_full_name $cell}]]
  if {$found ne [lsort $tile_copies]} {
    puts "tile copies in the netlist: $found"
  }

  # Fill, decap and tap cells have no timing views and link as black boxes.
  # Any other cell without a view is an error.
  set masters {}
  foreach cell [concat [get_cells *] [get_cells [lindex $found 0]/*]] {
    dict set masters [get_property $cell ref_name] 1
  }
  foreach master [dict keys $masters] {
    if {$master ne "zcull_tile" && ![regexp {^(FILLER|DECAP|TAPCELL)} $master] &&
        [get_lib_cells -quiet */$master] eq ""} {
      error "no timing view of $master"
    }
  }

  # ---------------------------------------------------------------- parasitics
  # The tile SPEF is read once into every copy. A copy left out keeps its
  # nets unannotated, which fails the annotation check below.
  read_spef $top_spef
  foreach copy $tile_copies {
    read_spef -path $copy $tile_spef
  }
  # A driver without loads, such as a clock-tree dummy load or an unused
  # SRAM output bit, has no parasitics to read and is not counted.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "unparsed annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set own 1
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set own 0
    } else {
      error "unparsed annotation line: $line"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
      lappend unannotated $name
    }
  }
  set handle [open $report_dir/flat_${mode}_${corner}_annotation.txt w]
  puts $handle $annotation
  puts $handle "loaded and unannotated: [llength $unannotated]"
  puts $handle [join $unannotated \n]
  close $handle
  set unannotated [llength $unannotated]

  # ---------------------------------------------------------------- constraints
  # The top's delivered constraints of the mode (the hand-off view), read
  # as they are. Their derates on the tile views' cells find no such cell
  # here and set nothing (STA warning 353).
  read_sdc $sdc
  if {[info exists extra_constraints]} {
    eval $extra_constraints
  }
  set_propagated_clock [all_clocks]

  # A register clock pin that no clock edge reaches has no finite arrival.
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
    }
  }

  # ---------------------------------------------------------------- whole design
  set setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  set hold_wns  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set hold_tns  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/flat_${mode}_${corner}_setup.txt
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/flat_${mode}_${corner}_hold.txt

  # ---------------------------------------------------------------- scan enable
  # In shift mode scan_en is a data input, timed to every SE pin and
  # clock-gate test enable: its worst slacks, and its latest and earliest
  # arrival at such a pin, counted from the port's own arrival.
  # A mode that leaves scan_en untimed has no such path, and its figures
  # stay 'none', which fails.
  set scan_enable [dict create endpoints 0 max_slack none min_slack none latest none earliest none]
  if {$mode eq "shift"} {
    set port [get_ports scan_en]
    foreach side {max min} {
      report_checks -from $port -path_delay $side -format full_clock_expanded \
        > $report_dir/flat_${mode}_${corner}_scan_en_$side.txt
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set worst [lindex [lsort -real [lmap path $paths {$path slack}]] 0]
      dict set scan_enable ${side}_slack [format %.1f [sta::time_sta_ui $worst]]
      # Delay from the port to each pin: the last point's arrival less the
      # first's, in the session's units.
      set delays [lmap path $paths {
        set points [get_property $path points]
        expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
      }]
      if {$side eq "max"} {
        dict set scan_enable endpoints [llength $paths]
        dict set scan_enable latest [format %.1f [tcl::mathfunc::max {*}$delays]]
      } else {
        dict set scan_enable earliest [format %.1f [tcl::mathfunc::min {*}$delays]]
      }
    }
  }

  # ---------------------------------------------------------------- tile boundary
  set boundary {}
  foreach copy $found {
    foreach pin [get_pins $copy/*] {
      if {[get_property $pin name] ne "clk"} {
        lappend boundary $pin
      }
    }
  }
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
    set boundary_wns($side) none
    if {[llength $paths]} {
      set boundary_wns($side) [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
    report_checks -path_delay $side -through $boundary -group_path_count 20 -format end \
      > $report_dir/flat_${mode}_${corner}_boundary_$side.txt
    report_checks -path_delay $side -through $boundary -format full_clock_expanded \
      >> $report_dir/flat_${mode}_${corner}_boundary_$side.txt
  }

  # ---------------------------------------------------------------- figures
  puts [format "%-24s %s" mode $mode]
  puts [format "%-24s %s" corner $corner]
  puts [format "%-24s %s" top_netlist $top_netlist]
  puts [format "%-24s %s" top_spef $top_spef]
  puts [format "%-24s %s" tile_spef "$tile_spef on [llength $tile_copies] copies"]
  puts [format "%-24s %10d" unannotated_drivers $unannotated]
  puts [format "%-24s %s" constraints $sdc]
  puts [format "%-24s %10d" unclocked_registers $unclocked]
  puts [format "%-24s %10.1f" setup_wns_ps $setup_wns]
  puts [format "%-24s %10.1f" setup_tns_ps $setup_tns]
  puts [format "%-24s %10.1f" hold_wns_ps $hold_wns]
  puts [format "%-24s %10.1f" hold_tns_ps $hold_tns]
  puts [format "%-24s %10s" boundary_setup_wns_ps $boundary_wns(max)]
  puts [format "%-24s %10s" boundary_hold_wns_ps $boundary_wns(min)]
  if {$mode eq "shift"} {
    puts [format "%-24s %10d" scan_en_endpoints [dict get $scan_enable endpoints]]
    puts [format "%-24s %10s" scan_en_setup_wns_ps [dict get $scan_enable max_slack]]
    puts [format "%-24s %10s" scan_en_hold_wns_ps [dict get $scan_enable min_slack]]
    puts [format "%-24s %10s" scan_en_latest_ps [dict get $scan_enable latest]]
    puts [format "%-24s %10s" scan_en_earliest_ps [dict get $scan_enable earliest]]
  }
  foreach side {max min} {
    puts "worst boundary paths, $side delay"
    puts [exec head -n 15 $report_dir/flat_${mode}_${corner}_boundary_$side.txt]
  }

  check annotation $unannotated 0 [expr {$unannotated == 0 && [llength $found] == 8}]
  check clocked_$mode\_$corner $unclocked 0 [expr {$unclocked == 0}]
  check setup_$mode\_$corner $setup_wns $min_slack_ps [expr {$setup_wns >= $min_slack_ps}]
  check hold_$mode\_$corner $hold_wns $min_slack_ps [expr {$hold_wns >= $min_slack_ps}]
  if {$mode eq "shift"} {
    foreach side {max min} name {scan_en_setup scan_en_hold} {
      set slack [dict get $scan_enable ${side}_slack]
      check $name\_$corner $slack $min_slack_ps [expr {[string is double -strict $slack] && $slack >= $min_slack_ps}]
    }
  }
  foreach side {max min} name {boundary_setup boundary_hold} {
    check $name\_$mode\_$corner $boundary_wns($side) $min_slack_ps \
      [expr {[string is double -strict $boundary_wns($side)] && $boundary_wns($side) >= $min_slack_ps}]
  }
} message]

# ---------------------------------------------------------------- verdict
if {$status} {
  puts "flat_timing: $message"
  check run error "" 0
}
set failed 0
foreach item $checks {
  lassign $item name figure limit passed
  puts [format "MEASURE %-4s  %-28s %10s  limit %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  incr failed [expr {!$passed}]
}
exit [expr {$failed > 0}]
