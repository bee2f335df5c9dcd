# ============================================================================
# skew.tcl
# Top clock-flavour swaps for the hold and setup misses that the threshold
# swaps leave at the tiles' boundary, on the routed database
# ============================================================================

# The threshold swaps (flow/common/eco.tcl) slow the data cells of a hold
# miss and speed those of a setup miss. A path from a tile's output straight
# into a top register has no data cell to slow, and a path into a tile's
# input whose cells are all SLVT has none left to speed. Run 15 routed with
# eight such hold misses at FF (-17.2 ps, tile 3's outputs into u_merger_0's
# gather registers, whose estimate at global route had been +19.9 ps: the
# global routes put the tile clock feed about 35 ps later than routing
# does) and one such setup miss at SS (-6.4 ps, bc_data[59] into tile 7, at
# the trunk's end).
# The tile tree is drawn by hand (clock.tcl): each tile's clk pin hangs on a
# leaf buffer (u_tile_N_clock) behind its delay buffers. Their flavours share
# one layout, so a swap keeps every pin and wire. Each round, in order:
# - a tile whose outputs miss hold at FF, or whose inputs miss setup at SS,
#   gets its leaf and delay buffers one flavour slower (SLVT to LVT, LVT to
#   RVT), which sets the tile's clock later;
# - a top register that still misses hold at FF gets the buffers between its
#   clock pin and the nearest clock gate, and that gate, one flavour faster;
# - a top register that launches a setup miss at SS, into a top register or
#   clock gate, gets the same cells of its own clock one flavour faster,
#   which sets the launch earlier. Run 16 reached the end of global route
#   with one such miss (-23.4 ps): fifo_level[5], behind u_fifo's band gate
#   and the port registers' delay buffers (919 ps at SS), into the enable
#   of the SRAM band gate, which hangs on the north trunk's root (182 ps),
#   on a path whose data cells were all SLVT but the register.
# Hold is taken up to a target of 5 ps, for the sign-off's own extraction.
# A swap is undone if it takes the worst setup at SS, or the worst hold at
# FF in either mode, below zero and below its figure before the swap. Shift
# mode is read with scan_en free (free_scan_enable, flow/common/scan_enable.tcl),
# since a later tile clock takes hold from the top's chain segments into
# the tile's scan_in pins; held at 1, it would stop the clock at every
# clock gate and leave the registers behind them out.

source flow/zcull/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir eco $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl

foreach corner {SS FF} {
  read_spef -corner $corner $block_dir/route.spef
}

# Hold at FF in both modes, and at SS in functional mode: run 16 routed
# with its worst functional hold at SS (-0.8 ps, a FIFO bank's write data),
# which sign-off checks as well.
proc mode_hold {} {
  free_scan_enable
  set shift [sta::worst_slack -corner FF -min]
  hold_scan_enable
  return [expr {min($shift, [sta::worst_slack -corner FF -min], [sta::worst_slack -corner SS -min])}]
}

proc figures {} {
  return [list [sta::worst_slack -corner SS -max] [mode_hold]]
}

proc report_figures {tag} {
  lassign [figures] setup hold
  utl::info FLW 80 [format "%s: setup %.2f ps at SS, hold %.2f ps (FF both modes, SS functional)" $tag $setup $hold]
}

# Swaps a set of cells along the order; undoes all of them if a figure falls
# below zero and below where it stood. Returns 1 if the swap stands.
proc try_swap {cells order} {
  lassign [figures] setup_before hold_before
  set undo {}
  foreach inst $cells {
    set target [next_flavour [get_property $inst ref_name] $order]
    if {$target eq ""} {
      continue
    }
    lappend undo [list $inst [lindex [get_lib_cells */[get_property $inst ref_name]] 0]]
    replace_cell $inst $target
  }
  if {![llength $undo]} {
    return 0
  }
  lassign [figures] setup_after hold_after
  if {($setup_after < 0.0 && $setup_after < $setup_before) || ($hold_after < 0.0 && $hold_after < $hold_before)} {
    utl::info FLW 83 [format "undone (%s): setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
      [join [lmap entry $undo {get_full_name [lindex $entry 0]}]] $setup_before $setup_after $hold_before $hold_after]
    foreach entry $undo {
      replace_cell [lindex $entry 0] [lindex $entry 1]
    }
    return 0
  }
  return 1
}

proc tile_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [$pin instance]
  return [expr {[get_property $inst ref_name] eq "zcull_tile" ? [get_full_name $inst] : ""}]
}

proc tile_clock_cells {tile} {
  return [get_cells -quiet [list ${tile}_clock ${tile}_clock_delay_*]]
}

# The buffers from a register's clock pin up to the nearest clock gate,
# and that gate.
proc capture_clock_cells {clock_pin} {
  set cells {}
  set pin $clock_pin
  for {set level 0} {$level < 8} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      break
    }
    lappend cells $inst
    if {[string match ICG* $master]} {
      break
    }
    set pin [get_pins [get_full_name $inst]/A]
  }
  return $cells
}

set hold_target 5.0
set slower {SL L R}
set faster {R L SL}
report_figures before

# ---------------------------------------------------------------- data slew
# The tiles' data inputs are held to 80 ps (their views' max_transition),
# and run 16's global routes left two of them at 83 and 86 ps at SS. The
# driver of each data net whose slew is over a limit at SS goes one
# flavour faster, which sharpens its edge and keeps its layout; the swap is
# undone as the others are. Clock nets are left to the rounds below.
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -corner SS
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      if {[get_property $inst ref_name] ne "zcull_tile" && ![regexp {^(clkbuf|delaybuf|clkload)} [get_name $inst]]} {
        lappend drivers [get_full_name $inst]
      }
    }
  }
  # All at once first; if that is undone, one at a time, at most 20, since
  # each trial retimes both corners and modes.
  set drivers [lsort -unique $drivers]
  set changed 0
  if {[llength $drivers] && [try_swap [get_cells $drivers] $faster]} {
    set changed [llength $drivers]
  } else {
    foreach name [lrange $drivers 0 19] {
      if {[try_swap [get_cells $name] $faster]} {
        incr changed
      }
    }
  }
  utl::info FLW 85 "slew round $round: [llength $drivers] drivers of nets over their slew limit, $changed one flavour faster"
  incr slew_swaps $changed
  if {!$changed} {
    break
  }
}
report_figures "after the slew swaps"
set swaps 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  # Tiles whose outputs miss hold or whose inputs miss setup
  set tiles [dict create]
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
    foreach pin [[$path path] pins] {
      set tile [tile_of $pin]
      if {$tile ne "" && [get_property $pin direction] eq "output"} {
        dict set tiles $tile hold
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set tile [tile_of [$path pin]]
    if {$tile ne ""} {
      dict set tiles $tile setup
    }
  }
  dict for {tile reason} $tiles {
    if {[try_swap [tile_clock_cells $tile] $slower]} {
      utl::info FLW 81 "round $round: $tile's clock buffers one flavour slower ($reason)"
      incr changed
    }
  }
  # Top registers that still miss hold
  set registers {}
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
    set end [$path pin]
    if {[tile_of $end] ne ""} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [$end instance] -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1} {
      lappend registers [get_full_name $clock_pin]
    }
  }
  set done {}
  foreach name [lsort -unique $registers] {
    set cells [capture_clock_cells [get_pins $name]]
    set key [join [lsort [lmap cell $cells {get_full_name $cell}]]]
    if {$key eq "" || $key in $done} {
      continue
    }
    lappend done $key
    if {[try_swap $cells $faster]} {
      utl::info FLW 82 "round $round: the clock of $name one flavour faster ([llength $cells] cells)"
      incr changed
    }
  }
  # Top registers that launch a setup miss, into the top or into a tile
  # whose clock is already at its slowest (run 16: bc_data_0 into tile 0)
  set launches {}
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    # The startpoint is the launching register's output pin.
    set start [get_property $path startpoint]
    if {[$start is_top_level_port] || [tile_of $start] ne ""} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    lappend launches [get_full_name $clock_pin]
  }
  foreach name [lsort -unique $launches] {
    set cells [capture_clock_cells [get_pins $name]]
    set key [join [lsort [lmap cell $cells {get_full_name $cell}]]]
    if {$key eq "" || $key in $done} {
      continue
    }
    lappend done $key
    if {[try_swap $cells $faster]} {
      utl::info FLW 84 "round $round: the clock of $name one flavour faster, launching earlier ([llength $cells] cells)"
      incr changed
    }
  }
  # Data cells of a functional hold miss at SS one flavour slower, as the
  # threshold swaps do at FF (flow/common/eco.tcl), the launching register
  # among them: run 16's miss into FIFO bank 0 ran from record_data[9]
  # through one inverter already at RVT.
  set cells {}
  foreach path [find_timing_paths -path_delay min -corner SS -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {[regexp {^ICG} $master] || [regexp {^(clkbuf|delaybuf|clkload)} [get_name $inst]]} {
        continue
      }
      if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
        continue
      }
      lappend cells [get_full_name $inst]
    }
  }
  foreach name [lsort -unique $cells] {
    if {[try_swap [get_cells $name] $slower]} {
      utl::info FLW 86 "round $round: $name one flavour slower (hold at SS)"
      incr changed
    }
  }
  report_figures "round $round"
  incr swaps $changed
  if {!$changed} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $block_dir skew
