# ============================================================================
# shares.tcl
# SLVT and gated-flop shares of each level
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

# Fill, decap and tap cells carry no logic and are not counted. Every other
# standard cell is: logic, buffers, inverters, flops, clock gates, clock
# buffers and tie cells.
proc counted {master} {
  expr {![regexp {^(FILLER|DECAP|TAPCELL)} $master]}
}

# The clock pin's driver is followed back through buffers and inverters. The
# flop is gated when an ICG is reached, and not when a port or any other
# cell is.
proc gated {clock_pin} {
  set pin $clock_pin
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

# Cells of the current design's own level, without hardened tiles or macros
proc level_counts {} {
  global macro_names
  set cells 0
  set slvt 0
  set flops 0
  set gated_flops 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "zcull_tile" || $master in $macro_names || ![counted $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      incr flops
      incr gated_flops [gated [get_pins [get_full_name $cell]/CLK]]
    }
  }
  return [list $cells $slvt $flops $gated_flops]
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

set checks {}
set status [catch {
  set top_netlist     [setting TOP_NETLIST]
  set tile_netlist    [setting TILE_NETLIST]
  set slvt_max_pct    28.0
  set gated_min_pct   90.0
  set tile_count      8
  if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
    source $::env(MEASURE_CASE)
  }
  foreach file [list $top_netlist $tile_netlist] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # ---------------------------------------------------------------- netlists
  source flow/common/kit.tcl
  suppress_msg 1212 198
  foreach lib [concat [kit_liberty TT $vt_repair] $macro_libs] {
    read_liberty $lib
  }

  # ---------------------------------------------------------------- levels
  # Linking takes the netlists that were read, so the tile is read twice.
  read_verilog $tile_netlist
  link_design zcull_tile
  set figures(tile) [level_counts]
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design zcull
  set figures(top) [level_counts]
  set copies [llength [get_cells -filter "ref_name == zcull_tile" *]]
  if {$copies != $tile_count} {
    error "the top holds $copies tiles, not $tile_count"
  }
  set figures(block) {}
  foreach tile $figures(tile) top $figures(top) {
    lappend figures(block) [expr {$top + $tile_count * $tile}]
  }

  # ---------------------------------------------------------------- figures
  puts [format "%-6s %10s %10s %8s %10s %10s %8s" level cells slvt slvt_pct flops gated gated_pct]
  foreach level {tile top block} {
    lassign $figures($level) cells slvt flops gated_flops
    set slvt_pct  [percent $slvt $cells]
    set gated_pct [percent $gated_flops $flops]
    puts [format "%-6s %10d %10d %8.2f %10d %10d %8.2f" $level $cells $slvt $slvt_pct $flops $gated_flops $gated_pct]
    check slvt_$level [format %.2f $slvt_pct] "<= $slvt_max_pct" [expr {$cells > 0 && $slvt_pct <= $slvt_max_pct}]
    check gated_$level [format %.2f $gated_pct] ">= $gated_min_pct" [expr {$flops > 0 && $gated_pct >= $gated_min_pct}]
  }
  puts "block = top + $tile_count x tile; fill, decap and tap cells are not counted"
} message]

# ---------------------------------------------------------------- verdict
if {$status} {
  puts "shares: $message"
  check run error "" 0
}
set failed 0
foreach item $checks {
  lassign $item name figure limit passed
  puts [format "MEASURE %-4s  %-16s %8s  limit %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  incr failed [expr {!$passed}]
}
exit [expr {$failed > 0}]
