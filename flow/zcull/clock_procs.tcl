# ============================================================================
# clock_procs.tcl
# Top clock tree helpers by band
# ============================================================================

# ---------------------------------------------------------------- clock bands
# The tile row's lower and upper edge, in DBU, into ::band_limits.
proc find_band_limits {} {
  set bottom {}
  set top {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "zcull_tile"} {
      set box [$inst getBBox]
      lappend bottom [$box yMin]
      lappend top [$box yMax]
    }
  }
  set ::band_limits [list [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::max {*}$top]]
}

# The band of a clock pin: north above the tile row, south below it.
# ::band_limits holds the row's lower and upper edge in DBU.
proc clock_band {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$y > [lindex $::band_limits 1]} {
    return north
  } elseif {$y < [lindex $::band_limits 0]} {
    return south
  }
  return row
}

# The number of clock gates between a gate and the clock root.
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && $depth < 16} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    incr depth
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $depth
}

# ---------------------------------------------------------------- tree report by band
# Register clock arrival and clock pin slew by band at the loaded corners'
# worst, and the clock nets whose sinks lie in both bands or far from
# their driver.
proc report_clock_bands {file slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set stats [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set band [clock_band $iterm]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    dict lappend stats $band [list $arrival $slew $name]
  }
  set handle [open $file w]
  puts $handle [format "%-6s %6s %9s %9s %9s %9s %9s %6s  %s" band pins "min ps" "mean ps" "max ps" "sigma ps" "slew ps" over "worst slew pin"]
  dict for {band entries} $stats {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set square 0.0
    foreach arrival $arrivals {
      set square [expr {$square + ($arrival - $mean) ** 2}]
    }
    set worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
    set over 0
    foreach entry $entries {
      if {[lindex $entry 1] > $slew_limit} {
        incr over
      }
    }
    puts $handle [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %6d  %s" $band $count \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
      [expr {sqrt($square / $count)}] [lindex $worst 1] $over [lindex $worst 2]]
  }

  set straddling 0
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set bands {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lappend bands [clock_band $iterm]
      lassign [$iterm getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {"north" in $bands && "south" in $bands} {
      incr straddling
    }
    lappend far [list [expr {$reach / double($dbu)}] [$net getName]]
  }
  puts $handle "clock nets with sinks in both bands: $straddling"
  puts $handle "farthest sinks from their driver:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
    puts $handle [format "  %7.1f um  %s" {*}$entry]
  }
  close $handle
}

# ---------------------------------------------------------------- register mean
# The mean clock arrival at the worst loaded corner over the clock pins of
# all the top's flops (the tiles, SRAMs and clock gates not among them): the
# mean that the port budgets and sign-off's port skew count from.
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins */CLK] {
    set master [get_property [$pin instance] ref_name]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

# ---------------------------------------------------------------- port registers
# The registers that take an input port or drive an output port, with
# their clock pins' arrival at the worst loaded corner.
proc port_register_arrivals {} {
  set pins {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {clk scan_en}} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {![$end is_top_level_port]} {
        lappend pins {*}[get_pins -quiet -of_objects [$end instance] -filter "is_clock == 1"]
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {![$start is_top_level_port] && [get_property $start is_clock]} {
        lappend pins $start
      }
    }
  }
  # Sorted by name: a pin object's handle spells its address, which differs
  # from one session to the next, and sorted on handles the registers were
  # balanced in another order in each build (clean-15 left run 17's tree at
  # the second round).
  set arrivals {}
  foreach name [lsort -unique [lmap pin $pins {get_full_name $pin}]] {
    if {[string match u_tile_* $name]} {
      continue
    }
    lappend arrivals [list $name [get_property [get_pins $name] arrival_max_rise]]
  }
  return $arrivals
}

# Against the mean of all registers, as sign-off counts port skew; each
# register more than 30 ps off it is listed.
proc report_port_registers {file} {
  set arrivals [port_register_arrivals]
  set values [lmap entry $arrivals {lindex $entry 1}]
  set port_mean [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
  set mean [register_mean_arrival]
  set handle [open $file w]
  puts $handle [format "%d port registers, mean %.1f ps, min %.1f ps, max %.1f ps; all registers' mean %.1f ps" \
    [llength $values] $port_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  foreach entry [lsort -real -decreasing -index 1 $arrivals] {
    if {abs([lindex $entry 1] - $mean) > 30.0} {
      puts $handle [format "  %+7.1f ps  %s" [expr {[lindex $entry 1] - $mean}] [lindex $entry 0]]
    }
  }
  close $handle
}

# ---------------------------------------------------------------- wide leaves
# Splits the sinks of each clock net that spread wider than the diameter
# into groups no wider than it, ordered along x, each behind a buffer of
# its own at the group's centre. Buffers of the tree stay where they are.
# Returns the number of buffers added.
proc split_wide_leaves {diameter master} {
  set block [ord::get_db_block]
  set limit [expr {int($diameter * [$block getDefUnits])}]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $limit &&
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit} {
      continue
    }
    set groups {}
    set group {}
    set start 0
    foreach sink [lsort -integer -index 1 $sinks] {
      if {[llength $group] && [lindex $sink 1] - $start > $limit} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start [lindex $sink 1]
      }
      lappend group $sink
    }
    lappend groups $group
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set buffer [clock_buffer [$net getName]_split_$index $master $x $y $net]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      incr index
      incr added
    }
  }
  return $added
}

# The mean clock arrival of each band's registers, in ps.
proc band_means {} {
  set sums [dict create north 0.0 south 0.0 row 0.0]
  set counts [dict create north 0 south 0 row 0]
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set band [clock_band $iterm]
    dict set sums $band [expr {[dict get $sums $band] + [get_property $pin arrival_max_rise]}]
    dict incr counts $band
  }
  set means [dict create]
  foreach band {north south} {
    dict set means $band [expr {[dict get $sums $band] / max(1, [dict get $counts $band])}]
  }
  return $means
}

# ---------------------------------------------------------------- free registers
# Groups the registers on a band root's net into cells of the diameter on a
# grid, at most size registers a group, each group behind a buffer of its
# own at its centre. The builder then takes each buffer as a sink with a
# tree of its own, as it takes a clock gate. Returns the number of buffers.
proc group_free_registers {net diameter size master prefix} {
  set block [ord::get_db_block]
  set pitch [expr {int($diameter * [$block getDefUnits])}]
  set cells [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(ICG|BUF|INV|HB)} $name]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend cells [list [expr {$x / $pitch}] [expr {$y / $pitch}]] [list $iterm $x $y]
  }
  set added 0
  foreach key [lsort [dict keys $cells]] {
    set members [lsort -integer -index 1 [dict get $cells $key]]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      set buffer [clock_buffer ${prefix}_$added $master $x $y $net]
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      incr added
    }
  }
  return $added
}

# ---------------------------------------------------------------- port registers' skew
# Sign-off holds the registers on port paths within 5% of the period
# (50 ps) of the mean clock arrival at all the registers, at every corner,
# and the port budgets count from that same mean ('at_mean_arrival' in the
# SDC). In run 13 the output registers behind u_output's gates came 39 ps
# before the mean at SS and a leaf of u_input's record gate 74 ps after it
# (top-signoff-5), which also set the input ports' hold miss at FF. Each
# round estimates the arrivals at SS; the early registers of each clock net
# get a delay buffer of their own, and the late ones of each net are taken
# up the tree, behind a new buffer on the net whose arrival plus their leaf
# stage lies nearest the mean (a leaf split by split_wide_leaves is a level
# deeper than its neighbours: u_input's split leaves came 35 to 44 ps after
# the mean at the tree, the others within 18). Clock gates' pins are left
# alone, since sign-off counts registers.
# Until run 14 the target was the port registers' own mean, which lay 17 ps
# after the mean of all registers at sign-off (top-signoff-6c: 694.3 against
# 677.2 ps at SS), so u_input's leaves, 36 ps after the first, were 53 ps
# after the second. The target is now the mean of all registers.
# With source placement, each round estimates the wires from the placement
# (at the tree); with global_routing, from the global routes, and each
# round's buffers are legalised and their nets routed again before the next.
# Returns the number of buffers added.
proc balance_port_registers {threshold rounds delay_master fast_master prefix {source placement}} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$source
    set entries {}
    foreach entry [port_register_arrivals] {
      lassign $entry name arrival
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || ![string match DFF* [[[$iterm getInst] getMaster] getName]] &&
          ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend entries [list $iterm $arrival [get_pins $name]]
    }
    set values [lmap entry $entries {lindex $entry 1}]
    set mean [register_mean_arrival]
    set early [dict create]
    set late [dict create]
    foreach entry $entries {
      lassign $entry iterm arrival pin
      set net [$iterm getNet]
      if {$arrival < $mean - $threshold} {
        dict lappend early [$net getName] $iterm
      } elseif {$arrival > $mean + $threshold} {
        dict lappend late [$net getName] [list $iterm $arrival $pin]
      }
    }
    utl::info FLW 67 [format "port registers round %d: %d at mean %.1f ps, %.1f to %.1f ps; %d early, %d late" \
      $round [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength [concat {*}[dict values $early]]] [llength [concat {*}[dict values $late]]]]
    if {![dict size $early] && ![dict size $late]} {
      break
    }
    if {$source eq "global_routing"} {
      global_route -start_incremental
    }
    dict for {name members} $late {
      # The leaf stage is the registers' arrival less their driver's input.
      # Each level up the tree would give its buffer's input arrival plus
      # that stage; the level nearest the mean is taken.
      set arrival [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set iterms [lmap member $members {lindex $member 0}]
      set pin [lindex $members 0 2]
      set feed ""
      set best [expr {abs($arrival - $mean)}]
      set stage ""
      while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1 || ![string match BUF* [get_property [$driver instance] ref_name]]} {
          break
        }
        set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
        set input_arrival [get_property $pin arrival_max_rise]
        if {$stage eq ""} {
          set stage [expr {$arrival - $input_arrival}]
        } elseif {abs($input_arrival + $stage - $mean) < $best - 5.0} {
          set best [expr {abs($input_arrival + $stage - $mean)}]
          set feed [sta::sta_to_db_net [get_nets -of_objects $pin]]
        }
      }
      if {$feed eq ""} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set count [llength $iterms]
      set buffer [clock_buffer ${prefix}_$added $fast_master [expr {$x / $count}] [expr {$y / $count}] $feed]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      incr added
    }
    dict for {name iterms} $early {
      insert_clock_delay [$block findNet $name] $iterms $delay_master ${prefix}_$added
      incr added
    }
    if {$source eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
  }
  return $added
}

# ---------------------------------------------------------------- flavours
# One flavour along the order (for example {R L SL}, faster; {SL L R},
# slower), or "" at its end. The skew and trim stages swap by it; the
# flavours share one layout.
proc next_flavour {master order} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set index [lsearch $order $flavour]
  if {$index < 0 || $index + 1 >= [llength $order]} {
    return ""
  }
  set target [get_lib_cells -quiet */$base[lindex $order [expr {$index + 1}]]]
  return [expr {[llength $target] ? [lindex $target 0] : ""}]
}

# ---------------------------------------------------------------- mirroring
# optimize_mirroring with every placed cell that drives a clock net held
# FIRM, and released after. Two builds of run 18's tree from the same
# inputs differed in one delay buffer's orientation and nothing else
# (delaybuf_191_clk, MX in one and R180 in the other): a flip inside a
# chain of delay buffers is a tie on wire length, which the mirroring broke
# differently in each session. Returns the number of cells held.
proc mirror_except_clock_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend held $inst
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  optimize_mirroring
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 99 "mirroring: [llength $held] clock-net drivers held"
  return [llength $held]
}
