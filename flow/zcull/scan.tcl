# ============================================================================
# scan.tcl
# Top scan segments ahead of the tile chains
# ============================================================================

# Chain k runs from scan_in[k] through a top segment into scan_in[k mod 2] of
# tile k / 2, whose chain ends at scan_out[k]. Each segment starts with the
# free flop nearest its scan_in port, so that the port path is short and the
# long run east is a flop-to-flop path. The remaining flops are cut into
# sixteen slices of equal count from west to east, so that segment k lies
# near tile k / 2. Each slice is walked in strips from the south band to the
# north band, east and west in turn, and so ends near the tile's scan pins at
# its north-west corner.
# The tile pin is fed by an AND gate with scan_en. The stitch moves the
# gate's data input, not the tile pin, from the port to the end of the
# segment, so the tile pin stays low in functional mode and the netlist
# matches the RTL there.
# With by_clock set, after the clock tree, the chains are first taken apart
# and each slice is walked by clock net instead: the flops of one leaf net
# in a row, the nets in strips by their centre. A hop inside one leaf net
# meets hold at FF without a buffer (skew of a few ps against 25 ps from
# clock to QN); a hop between nets may not.
proc stitch_top_chains {scan_master_pattern chain_count strip_height {by_clock 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  if {$by_clock} {
    unstitch_top_chains $scan_master_pattern
  }

  # ---------------------------------------------------------------- tiles by index
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zcull_tile" && [regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }

  # ---------------------------------------------------------------- slices
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  # ---------------------------------------------------------------- heads
  set heads {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set port_x [$box xMin]
    set port_y [$box yMin]
    set nearest 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set nearest $index
      }
      incr index
    }
    lappend heads [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
  }

  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  set strip [expr {int($strip_height * $dbu)}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # ---------------------------------------------------------------- walk
    set strips [dict create]
    foreach flop $members {
      dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
    }
    set ordered [list [lindex $heads $chain]]
    if {$by_clock} {
      lappend ordered {*}[walk_by_clock $members $strip [lindex $heads $chain]]
    } else {
      set eastward 1
      foreach key [lsort -integer [dict keys $strips]] {
        set row [lsort -integer -index 1 [dict get $strips $key]]
        if {!$eastward} {
          set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
      }
    }

    # ---------------------------------------------------------------- stitch
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tile [dict get $tiles [expr {$chain / 2}]]
    set tile_pin [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set gate_input [scan_gate_input $tile_pin]
    if {!$by_clock} {
      set loads [$port_net getITerms]
      if {[llength $loads] != 1 || [lindex $loads 0] ne $gate_input} {
        utl::error FLW 53 "scan_in\[$chain\] does not feed the data input of the scan gate of [$tile getName] alone"
      }
    }
    $gate_input disconnect

    set previous $port_net
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $qn connect $previous
      }
    }
    $gate_input connect $previous
    utl::info FLW 40 "scan chain $chain holds [llength $ordered] top flops ahead of [$tile getName]"
  }
}

# Every SI pin of the top's flops and the data input of every tile's scan
# gate is cut from its net, and the buffers left without a load are removed.
proc unstitch_top_chains {scan_master_pattern} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $scan_master_pattern $master]} {
      set iterms [list [$inst findITerm SI]]
    } elseif {$master eq "zcull_tile"} {
      set iterms {}
      foreach iterm [$inst getITerms] {
        if {[string match "scan_in*" [[$iterm getMTerm] getName]]} {
          lappend iterms [scan_gate_input $iterm]
        }
      }
    } else {
      continue
    }
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets $net
        $iterm disconnect
      }
    }
  }
  # By name, not by handle: a handle spells the net's address, which differs
  # between sessions, and a net that an earlier prune destroyed is then
  # looked up as NULL rather than through a stale handle.
  set removed 0
  foreach name [lsort -unique [lmap net $nets {$net getName}]] {
    incr removed [prune_unloaded_buffers [$block findNet $name]]
  }
  utl::info FLW 48 "[llength $nets] scan nets cut, $removed buffers without a load removed"
}

# ---------------------------------------------------------------- scan gates
# The signal inputs of a cell
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Walks back from a net through cells of one input and returns the first
# cell of more inputs, or NULL at a port, an undriven net or a loop.
proc driving_gate {net} {
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# True when the net is scan_en or a buffered copy of it. The tree built at
# placement (flow/zcull/scan_tree.tcl) takes repair's buffers on top, so the
# walk has no depth limit.
proc on_scan_enable {net} {
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# The data input of the AND gate with scan_en that feeds a tile's scan_in
# pin. Repair may have put buffers on either side of the gate, and the data
# input may already be cut.
proc scan_gate_input {tile_pin} {
  set pin_name "[[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName]"
  set gate [driving_gate [$tile_pin getNet]]
  if {$gate eq "NULL"} {
    utl::error FLW 54 "no scan gate found ahead of $pin_name"
  }
  set inputs [signal_inputs $gate]
  set data {}
  set enables 0
  foreach iterm $inputs {
    if {[on_scan_enable [$iterm getNet]]} {
      incr enables
    } else {
      lappend data $iterm
    }
  }
  if {[llength $inputs] != 2 || $enables != 1} {
    utl::error FLW 54 "[$gate getName] ahead of $pin_name is not a two-input gate with scan_en"
  }
  return [lindex $data 0]
}

# Removes the buffer that drives a net without loads, and so on back
# towards the source. Returns the count removed.
proc prune_unloaded_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
      break
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

# A slice's flops in chain order by clock net: the nets in strips by their
# centre, east and west in turn, and inside a net from each flop to the
# nearest one left.
proc walk_by_clock {members strip head} {
  set groups [dict create]
  foreach flop $members {
    dict lappend groups [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {name flops} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $flops]
    lappend centres [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set strips [dict create]
  foreach centre $centres {
    dict lappend strips [expr {int([lindex $centre 2]) / $strip}] $centre
  }
  set ordered {}
  set at_x [lindex $head 1]
  set at_y [lindex $head 2]
  set eastward 1
  foreach key [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach centre $row {
      set left [dict get $groups [lindex $centre 0]]
      while {[llength $left]} {
        set nearest 0
        set best {}
        set index 0
        foreach flop $left {
          set distance [expr {abs([lindex $flop 1] - $at_x) + abs([lindex $flop 2] - $at_y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
          }
          incr index
        }
        set flop [lindex $left $nearest]
        lappend ordered $flop
        set at_x [lindex $flop 1]
        set at_y [lindex $flop 2]
        set left [lreplace $left $nearest $nearest]
      }
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}
