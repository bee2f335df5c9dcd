# ============================================================================
# check_floorplan.tcl
# Placed block against its floorplan and scan targets
# ============================================================================

# Run in OpenROAD with FLOW_BLOCK and BLOCK_DIR set. CHECK_STAGE names the
# database (default gplace), and CHECK_DB may name another file.
source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "gplace"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$block_dir/$stage.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    puts [format "FAIL  %-16s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------- utilization
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + double([[$inst getMaster] getArea])}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization <= 100.0 * $target_utilization}] \
  [format "%.1f%% of the core, target at most %.0f%%" $utilization [expr {100.0 * $target_utilization}]]

# ---------------------------------------------------------------- keep-outs
# Global placement keeps cell centres, not whole cells, inside the core, so
# centres are judged here and whole cells by check_placement after legalizing.
set outside 0
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] &&
        [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      incr blocked
    }
  }
}
result core_margin [expr {$outside == 0}] "$outside cell centres outside the core"
result blockages [expr {$blocked == 0}] \
  "$blocked cells over [llength [$block getBlockages]] placement blockages"

# ---------------------------------------------------------------- pin sides
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set edge_plan {}
foreach {edge patterns} [list north $pins_north south $pins_south west $pins_west east $pins_east north $pins_centre] {
  foreach pattern $patterns {
    lappend edge_plan $pattern $edge
  }
}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  foreach {pattern edge} $edge_plan {
    if {[string match $pattern $name]} {
      set planned $edge
      break
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
  } elseif {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $planned} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && [llength $unplanned] == 0}] \
  "[llength $misplaced] on the wrong edge [lrange $misplaced 0 4], [llength $unplanned] without a planned edge [lrange $unplanned 0 4]"

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set far {}
foreach name $pins_centre {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $centre_pin_span * $dbu} {
    lappend far $name
  }
}
result pin_centre [expr {[llength $far] == 0}] \
  "[llength $far] of $pins_centre beyond [format %.1f $centre_pin_span] um of the centre $far"

# ---------------------------------------------------------------- macros
set wrong {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni $macro_orientations} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
}
result macro_orient [expr {[llength $wrong] == 0}] "$macros macros, [llength $wrong] not in $macro_orientations $wrong"

# ---------------------------------------------------------------- routing layers
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
set flow_top [lindex $signal_layers end]
set flow_ok [expr {[[[$block getTech] findLayer $flow_top] getRoutingLevel] <= $top_level}]
result layers [expr {[llength $high] == 0 && $flow_ok}] \
  "[llength [lsort -unique $high]] pins or supply wires above $top_signal_layer, flow routes up to $flow_top"

# ---------------------------------------------------------------- scan chains
# Buffers and inverters that repair adds are followed through.
proc driver_through_buffers {net} {
  while {1} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return $net
    }
    set master [[$source getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return $source
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result scan_swap [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set enable_net [[$block findBTerm scan_en] getNet]
set stray 0
foreach name [dict keys $scan_flops] {
  set se [[$block findInst $name] findITerm SE]
  set source [driver_through_buffers [$se getNet]]
  if {$source ne $enable_net} {
    incr stray
  }
}
result scan_enable [expr {$stray == 0}] "$stray scan flops whose SE is not driven from scan_en"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      } elseif {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[dict get $scan_flops [$inst getName]]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  lappend lengths $length
}
set missing 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missing
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $chain_faults] == 0 && $missing == 0 && $spread <= 1}] \
  "lengths $lengths, $missing flops on no chain [lrange $chain_faults 0 2]"

# ---------------------------------------------------------------- verdict
puts "check_floorplan: $database, $failures failed"
if {$failures} {
  exit 1
}
