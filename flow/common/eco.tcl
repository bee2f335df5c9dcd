# ============================================================================
# eco.tcl
# Threshold swaps on a routed block
# ============================================================================

source flow/$::env(FLOW_BLOCK)/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir route $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_dont_use $dont_use_repair

# ---------------------------------------------------------------- extracted parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $block_dir/route.spef
}
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- threshold swaps
# The flavours of a cell share one layout, so a swap to SLVT leaves every
# pin and wire in place and needs no routing. The resizer's own swap move
# crashed here (signal 11), so the cells of the failing paths are swapped
# by name, in rounds, until setup at SS meets with 5 ps to spare.
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 4 -slack_max 5]
  if {![llength $paths]} {
    break
  }
  set swapped 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour]} {
        continue
      }
      if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
        continue
      }
      # The clock tree keeps its cells, or hold on the short scan hops moves.
      if {[regexp {^(clkbuf|delaybuf|clkload)} [get_name $inst]]} {
        continue
      }
      set output [[sta::sta_to_db_inst $inst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set target [get_lib_cells -quiet */${base}SL]
      if {[llength $target]} {
        replace_cell $inst [lindex $target 0]
        incr swapped
      }
    }
  }
  utl::info FLW 51 "round $round: $swapped cells swapped to SLVT"
  if {!$swapped} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- hold by slower flavours
# A hold miss left by routing is mended the same way, the other way round:
# the data cells of each failing path at FF go one flavour slower (SLVT to
# LVT, LVT to RVT). A swap that takes setup at SS below 5 ps, or lower
# where it was already below, is undone. The routed tile of run 13 missed hold at FF on one
# input, bc_data[138], whose port buffer had met the margin at global route.
set slower {SL L L R}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  if {![llength $paths]} {
    break
  }
  # The candidates are collected first: a timing update after a swap
  # invalidates the paths found before it (an STA assertion on the routed
  # top of run 13).
  set candidates {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
        continue
      }
      if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
        continue
      }
      if {[regexp {^(clkbuf|delaybuf|clkload)} [get_name $inst]]} {
        continue
      }
      set output [[sta::sta_to_db_inst $inst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      if {![dict exists $candidates [get_full_name $inst]]} {
        dict set candidates [get_full_name $inst] [list $master $base$flavour $base [dict get $slower $flavour]]
      }
    }
  }
  set swapped 0
  dict for {name entry} $candidates {
    lassign $entry master - base flavour
    set target [get_lib_cells -quiet */${base}$flavour]
    if {![llength $target]} {
      continue
    }
    set inst [get_cells $name]
    set setup_before [sta::worst_slack -corner SS -max]
    replace_cell $inst [lindex $target 0]
    set setup_after [sta::worst_slack -corner SS -max]
    if {$setup_after < 5.0 && $setup_after < $setup_before} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      incr swapped
    }
  }
  utl::info FLW 52 "hold round $round: $swapped cells swapped to a slower flavour"
  if {!$swapped} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $block_dir eco
