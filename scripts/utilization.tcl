# ============================================================================
# utilization.tcl
# Tile utilization and top channel widths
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

proc open_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set ::units [[[$database getChip] getBlock] getDefUnits]
  return [[$database getChip] getBlock]
}

proc microns {value} {
  expr {double($value) / $::units}
}

set checks {}
set status [catch {
  set tile_db           [setting TILE_DB]
  set top_db            [setting TOP_DB]
  set utilization_low   50.0
  set utilization_high  65.0
  set utilization_goal  60.0
  set channel_max_um    12.0
  if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
    source $::env(MEASURE_CASE)
  }
  foreach file [list $tile_db $top_db] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # ---------------------------------------------------------------- tile utilization
  # Standard cells and taps count, fill and decap cells do not.
  set block [open_block $tile_db]
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
  puts [format "%-24s %12s" tile_db $tile_db]
  puts [format "%-24s %12.1f" cell_area_um2 $cell_area]
  puts [format "%-24s %12.1f" tap_area_um2 $tap_area]
  puts [format "%-24s %12.1f" core_area_um2 $core_area]
  puts [format "%-24s %12.2f" utilization_pct $utilization]
  puts [format "%-24s %12.2f" utilization_goal_pct $utilization_goal]
  check tile_utilization [format %.2f $utilization] "$utilization_low to $utilization_high" \
    [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}]
  if {$utilization < $utilization_low} {
    puts "the tile is under-filled: $utilization% against about $utilization_goal%"
  } elseif {$utilization > $utilization_high} {
    puts "the tile is over-filled: $utilization% against about $utilization_goal%"
  }

  # ---------------------------------------------------------------- top channels
  set block [open_block $top_db]
  set tiles {}
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "zcull_tile"} {
      lappend tiles [list [$inst getName] [$inst getBBox]]
    } elseif {[$master isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach row [$block getRows] {
    lappend obstacles [$row getBBox]
  }
  if {[llength $tiles] != 8} {
    error "the top holds [llength $tiles] tiles, not 8"
  }
  set tiles [lsort -command {apply {{a b} {
    expr {[[lindex $a 1] xMin] - [[lindex $b 1] xMin]}
  }}} $tiles]

  # between neighbouring tiles
  puts [format "%-32s %10s" channel width_um]
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    lassign [lindex $tiles [expr {$index - 1}]] west_name west
    lassign [lindex $tiles $index] east_name east
    set width [microns [expr {[$east xMin] - [$west xMax]}]]
    puts [format "%-32s %10.3f" "$west_name - $east_name" $width]
    check channel_$west_name\_$east_name [format %.3f $width] "<= $channel_max_um" \
      [expr {$width >= 0 && $width <= $channel_max_um}]
  }

  # A tile's channel to a band ends at the nearest row or macro of the band
  # that faces it.
  foreach tile $tiles {
    lassign $tile name box
    set north ""
    set south ""
    foreach other $obstacles {
      if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} {
        continue
      }
      if {[$other yMin] >= [$box yMax]} {
        set gap [microns [expr {[$other yMin] - [$box yMax]}]]
        if {$north eq "" || $gap < $north} {
          set north $gap
        }
      } elseif {[$other yMax] <= [$box yMin]} {
        set gap [microns [expr {[$box yMin] - [$other yMax]}]]
        if {$south eq "" || $gap < $south} {
          set south $gap
        }
      }
    }
    foreach side {north south} {
      set width [set $side]
      if {$width eq ""} {
        error "nothing of the $side band faces $name"
      }
      puts [format "%-32s %10.3f" "$name - $side band" $width]
      check channel_$name\_$side [format %.3f $width] "<= $channel_max_um" [expr {$width <= $channel_max_um}]
    }
  }
} message]

# ---------------------------------------------------------------- verdict
if {$status} {
  puts "utilization: $message"
  check run error "" 0
}
set failed 0
foreach item $checks {
  lassign $item name figure limit passed
  puts [format "MEASURE %-4s  %-30s %8s  limit %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  incr failed [expr {!$passed}]
}
exit [expr {$failed > 0}]
