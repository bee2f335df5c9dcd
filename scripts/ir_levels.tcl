# ============================================================================
# ir_levels.tcl
# Static IR drop of the tile and the top added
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

proc read_table {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Worst drop in mV over the rows of a voltage file whose instance matches
# the pattern.
proc worst_drop {file net supply pattern} {
  set handle [open $file]
  gets $handle
  set worst ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string match $pattern $instance]} {
      continue
    }
    if {![string is double -strict $voltage]} {
      error "unparsed line in $file: $line"
    }
    set drop [expr {1e3 * ($net eq "VSS" ? $voltage : $supply - $voltage)}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
  }
  close $handle
  if {$worst eq ""} {
    error "no voltage of $pattern in $file"
  }
  return $worst
}

set checks {}
set status [catch {
  set level        [setting IR_LEVEL]
  set report_dir   [setting MEASURE_DIR]
  set tile_powers  [setting TILE_POWERS]
  set supply       0.70
  set limit_pct    2.0
  set tile_share   0.5
  set top_share    1.5
  if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
    source $::env(MEASURE_CASE)
  }
  source flow/common/kit.tcl
  suppress_message STA 1212

  # Tile power by copy, from the workload run of the power ratios
  set powers {}
  foreach {name watts} [read_table $tile_powers] {
    if {![string match u_tile_* $name] || ![string is double -strict $watts]} {
      error "unparsed line in $tile_powers: $name $watts"
    }
    dict set powers $name $watts
  }
  if {[dict size $powers] != 8} {
    error "$tile_powers holds [dict size $powers] tiles, not 8"
  }
  set hottest [lindex [lsort -real -decreasing -stride 2 -index 1 $powers] 0]

  # ---------------------------------------------------------------- tile
  # The hottest copy's activity is read onto the tile. Its M5 strap pins are
  # the sources, as the top's M6 feeds them.
  if {$level eq "tile"} {
    set tile_db   [setting TILE_DB]
    set tile_spef [setting TILE_SPEF]
    set activity  [setting POWER_ACTIVITY]
    set scope     [setting POWER_SCOPE]
    foreach file [list $tile_db $tile_spef $activity] {
      if {![file readable $file]} {
        error "cannot read $file"
      }
    }
    read_db $tile_db
    foreach lib [kit_liberty TT $vt_repair] {
      read_liberty $lib
    }
    read_spef $tile_spef
    set ::clock_tree_built 1
    read_sdc constraints/zcull_tile.func.sdc
    set_propagated_clock [all_clocks]
    read_saif -scope $scope/$hottest $activity
    report_power > $report_dir/ir_tile_power.txt
    set tile_watts [lindex [sta::design_power [sta::cmd_scene]] 3]
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    set handle [open $report_dir/ir_tile.txt w]
    foreach net {VDD VSS} {
      analyze_power_grid -net $net -voltage_file $report_dir/ir_tile_$net.csv
      puts $handle "$net [worst_drop $report_dir/ir_tile_$net.csv $net $supply *]"
    }
    puts $handle "POWER $tile_watts"
    close $handle
    puts "tile drop of $hottest activity"
    puts [read_table $report_dir/ir_tile.txt]
    exit 0
  }

  # ---------------------------------------------------------------- top
  # Every tile draws the hottest copy's power as the tile session found it,
  # and each SRAM the specification's figure. The bump feed points of the
  # sign-off configuration become the net's only pins, in memory alone.
  set top_db    [setting TOP_DB]
  set config    [setting SIGNOFF_CONFIG]
  set activity  [setting POWER_ACTIVITY]
  set scope     [setting POWER_SCOPE]
  set tile_drop [read_table $report_dir/ir_tile.txt]
  foreach file [list $top_db $config $activity] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $top_db
  foreach lib [concat [kit_liberty TT $vt_repair] $macro_libs [list [setting TILE_LIB]]] {
    read_liberty $lib
  }
  if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    set parasitics $::env(TOP_SPEF)
  } else {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set ::clock_tree_built 1
  read_sdc constraints/zcull.func.sdc
  set_propagated_clock [all_clocks]
  read_saif -scope $scope $activity

  set macro_watts {fakeram_256x64 1.5e-3 fakeregfile_64x64 1.0e-3}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "zcull_tile"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $tile_drop POWER]
    } elseif {[dict exists $macro_watts $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
  }

  # The kit gives M8 and M9 no resistance, which stops the analysis
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set tech [ord::get_db_tech]
  set text [read_table $config]
  set half [ord::microns_to_dbu 0.4]
  foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
      error "no sources.$net in $config"
    }
    set body [string range $text $start $end]
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    if {[llength $points] == 0} {
      error "no M9 feed point of $net in $config"
    }
    set db_net [$block findNet $net]
    foreach port [$db_net getBTerms] {
      odb::dbBTerm_destroy $port
    }
    set port [odb::dbBTerm_create $db_net ${net}_bump]
    $port setSigType [$db_net getSigType]
    set pin [odb::dbBPin_create $port]
    foreach {match x y} $points {
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "$net fed at [expr {[llength $points] / 3}] points"
  }

  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  report_power > $report_dir/ir_top_power.txt
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $report_dir/ir_top_$net.csv
  }

  # ---------------------------------------------------------------- levels
  puts "top database $top_db, parasitics $parasitics"
  puts [format "%-8s %-5s %10s %10s %10s %10s" tile rail tile_mv top_mv sum_mv sum_pct]
  set limit_mv [expr {10.0 * $limit_pct * $supply}]
  foreach net {VDD VSS} {
    set inside [dict get $tile_drop $net]
    set worst_sum 0.0
    set top_worst 0.0
    foreach name [lsort [dict keys $powers]] {
      set outside [worst_drop $report_dir/ir_top_$net.csv $net $supply $name]
      set sum [expr {$inside + $outside}]
      puts [format "%-8s %-5s %10.2f %10.2f %10.2f %10.3f" $name $net $inside $outside $sum \
        [expr {$sum / $supply / 10.0}]]
      set worst_sum [expr {max($worst_sum, $sum)}]
    }
    set top_worst [worst_drop $report_dir/ir_top_$net.csv $net $supply *]
    puts [format "%-8s %-5s %10.2f %10.2f   shares %.1f%% and %.1f%% of %.2f V" worst $net $inside $top_worst \
      $tile_share $top_share $supply]
    check ir_levels_$net [format %.2f $worst_sum] "<= [format %.1f $limit_mv] mV" [expr {$worst_sum <= $limit_mv}]
  }
} message]

# ---------------------------------------------------------------- verdict
if {$status} {
  puts "ir_levels: $message"
  check run error "" 0
}
set failed 0
foreach item $checks {
  lassign $item name figure limit passed
  puts [format "MEASURE %-4s  %-16s %8s  limit %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  incr failed [expr {!$passed}]
}
exit [expr {$failed > 0}]
