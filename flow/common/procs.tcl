# ============================================================================
# procs.tcl
# Shared OpenROAD procedures for both levels
# ============================================================================

# ---------------------------------------------------------------- views
# The kit's output-pin timing groups (STA-1212) are known and harmless.
proc read_views {corners} {
  global tech_lef cell_lefs vt_repair
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [kit_liberty $corner $vt_repair] {
      read_liberty $lib
    }
  }
}

# ---------------------------------------------------------------- constraints
# Every STA warning while the SDC is read is an error, so a name that matches
# nothing stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $text]
  if {[llength $warnings]} {
    utl::error FLW 1 "[llength $warnings] warnings while reading $sdc"
  }
}

# ---------------------------------------------------------------- stage database
proc load_stage {block_dir stage sdc} {
  read_db $block_dir/$stage.odb
  read_constraints $sdc
}

proc save_stage {block_dir stage} {
  write_db $block_dir/$stage.odb
}

# ---------------------------------------------------------------- queries
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ---------------------------------------------------------------- scan
# SDFHx1 has the pins of DFFHQNx1 plus SE and SI, so each flop is replaced in
# place under its own name. SI is tied by the stitch after placement.
proc scan_swap {flop_pattern scan_master_name scan_enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_master_name]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $flop_pattern [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  utl::info FLW 2 "$count flops swapped to $scan_master_name"
  return $count
}

# Flops are split by height into one band for each chain, and each band is
# walked in strips, east and west in turn, so that a chain starts and ends
# near the west edge where its pins are.
proc scan_stitch {scan_master_pattern chain_count strip_height} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  set strip [expr {int($strip_height * $dbu)}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    set strips [dict create]
    foreach flop $members {
      dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
    }
    set eastward 1
    foreach key [lsort -integer [dict keys $strips]] {
      set row [lsort -integer -index 1 [dict get $strips $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set eastward [expr {!$eastward}]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 3 "scan chain $chain holds [llength $ordered] flops"
  }
}

# ---------------------------------------------------------------- reports
# The data path starts at the launching register's clock pin, or at the
# input port, and its depth counts the cells after that register.
proc report_worst_paths {file count} {
  set handle [open $file w]
  puts $handle [format "%-8s  %-5s  %-48s  %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set start [lindex $pins 0]
    set index 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[string match */CLK $name] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
        set start $pin
        break
      }
      incr index
    }
    if {$index == [llength $pins]} {
      set index 0
    }
    set cells {}
    foreach pin [lrange $pins $index end] {
      dict set cells [get_full_name [$pin instance]] 1
    }
    set depth [expr {max([dict size $cells] - 2, 0)}]
    puts $handle [format "%-8.1f  %-5d  %-48s  %s" [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $handle
}

# ---------------------------------------------------------------- clock tree
# Latest rising arrival at a clock pin at one corner, in ps.
proc clock_pin_latency {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latency 0.0
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock key_corner edge
    if {$key_corner eq $corner && $edge eq "rise"} {
      set latency [expr {max($latency, [sta::time_sta_ui $time])}]
    }
  }
  return $latency
}

# The clock pins of the registers that feed an instance's inputs or take
# its outputs.
proc neighbour_clock_pins {inst} {
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {![$start is_top_level_port] && [get_property $start is_clock]} {
        lappend clock_pins [get_full_name $start]
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {![$end is_top_level_port]} {
        set clock_pin [get_pins -quiet -of_objects [$end instance] -filter "is_clock == 1"]
        if {[llength $clock_pin]} {
          lappend clock_pins [get_full_name [lindex $clock_pin 0]]
        }
      }
    }
  }
  return [lsort -unique $clock_pins]
}

# The mean clock arrival, in ps, of the registers that feed an instance's
# inputs or take its outputs, with their count.
proc neighbour_arrival {inst corner} {
  set total 0.0
  set count 0
  foreach name [neighbour_clock_pins $inst] {
    set latency [clock_pin_latency $name $corner]
    if {$latency > 0.0} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  return [list $count [expr {$total / max($count, 1)}]]
}

# The ungated clock net ahead of a register: the clock input net of the
# first clock gate on the way back from its clock pin to the root, or the
# register's own clock net when no gate is on the way.
# Returns NULL for an instance that the database does not hold.
proc ungated_clock_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set net [[$inst findITerm $pin_name] getNet]
  set found $net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      set found $net
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $found
}

# A block view's rising clock tree path, the largest in the file.
proc liberty_tree_path {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set path 0.0
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {timing_type : max_clock_tree_path;} $line]} {
      set inside 1
    } elseif {$inside && [regexp {values\("([0-9.eE+-]+)"\)} $line -> value]} {
      set path [expr {max($path, $value)}]
      set inside 0
    }
  }
  if {$path == 0.0} {
    utl::error FLW 42 "no clock tree path in $file"
  }
  return $path
}

# A placed clock buffer driven from a net, with a new net on its output.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# A clock buffer that takes the given loads of a net behind it.
proc insert_clock_delay {net loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - 2 * [$block getDefUnits]}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

# ---------------------------------------------------------------- stage checks
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    utl::error FLW 20 "timing setup is not clean, see $report"
  }
}

# Before legalization the cells are off their rows, so the grid check then
# takes the grid alone (-floorplanning).
proc check_supplies {nets {grid_only 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 21 "$open supply pins are not connected"
  }
  foreach net $nets {
    if {$grid_only} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Every macro is placed, fixed, inside the core, on the placement grid, in a
# legal orientation and clear of every other macro.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[lindex [$block getRows] 0] getSite]
  set site_width [$grid getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::warn FLW 22 "$name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 23 "$name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      utl::warn FLW 24 "$name is off the site grid"
      incr faults
    }
    if {[$inst getOrient] ni $orientations} {
      utl::warn FLW 25 "$name has orientation [$inst getOrient]"
      incr faults
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
          [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        utl::warn FLW 26 "$name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 27 "$faults macro faults"
  }
  utl::info FLW 28 "[llength $macros] macros legal"
}

# Cells exclude taps and fill. A flop is gated when its clock net is driven
# by a clock gate, which before the tree is the only driver it can have.
proc report_design_metrics {file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set slvt 0
  set flops 0
  set gated 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getArea]) / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    incr flops
    set net [$clock_pin getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        incr gated
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set handle [open $file w]
  puts $handle [format "%-22s %12.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "%-22s %12.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-22s %12d" cells $cells]
  puts $handle [format "%-22s %12.1f" cell_area_um2 $cell_area]
  puts $handle [format "%-22s %12.1f" core_area_um2 $core_area]
  puts $handle [format "%-22s %12.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
  puts $handle [format "%-22s %12.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $handle [format "%-22s %12d" flops $flops]
  puts $handle [format "%-22s %12.2f" gated_flops_pct [expr {100.0 * $gated / max($flops, 1)}]]
  close $handle
}
