# ============================================================================
# repair.tcl
# Top repeaters on the data nets over their slew limit, and the tile
# clocks' lag at FF, on the routed database
# ============================================================================

# Run 16 signed off with one pin over its limit: u_tile_0/bc_data[165] at
# 81.1 ps at SS against the 80 ps that the tile's views state on their data
# inputs (top-signoff-8). Its driver, a BUFx24 already at SLVT, stands 81 um
# from the pin, and the routed wire (22 fF) sets the edge, so neither a
# flavour swap (skew.tcl) nor a larger cell mends it. This stage reads the
# routed extraction after the clock-flavour swaps and puts one repeater on
# each data net whose slew at SS lies over its limit less the margin below,
# halfway between the driver and the loads that are over. repair_design is
# not used here: it judges a net by its placement estimate, by which this
# net meets its limit. The stage then sets each tile's clock later at FF
# (see tile clocks at FF below), and routes the changed nets again.

# The sign-off judges hold at TT as well as at SS and FF, so this stage loads
# all three corners itself. backend.tcl fixes SS and FF, so its layer
# settings are repeated here.
set top_corners {SS TT FF}
source flow/common/corners.tcl
source flow/zcull/setup.tcl
source flow/common/scan_enable.tcl
set route_layers     M2-M7
set clock_layers     M4-M7
set clock_wire_layer M5
# Delay buffer of the tile clocks' balance, as in backend.tcl
set balance_buffer   BUFx4_ASAP7_75t_L

set ::clock_tree_built 1

# Each attempt of the detailed route runs in a session of its own from the
# unrouted database (see detailed route below).
set route_attempt [expr {[info exists ::env(REPAIR_ROUTE_ATTEMPT)] ? $::env(REPAIR_ROUTE_ATTEMPT) : 0}]
if {$route_attempt > 0} {
  load_stage $block_dir repair_unrouted $sdc_func
} else {
  load_stage $block_dir skew $sdc_func
}
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers 0.22
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------- figures
# Worst setup and hold, hold TNS and slew violators at each corner
proc write_timing_figures {file} {
  global top_corners reports
  set handle [open $file w]
  foreach corner $top_corners {
    set slew_report $reports/[file rootname [file tail $file]]_slew_$corner.txt
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $slew_report
    set slew_handle [open $slew_report]
    set text [read $slew_handle]
    close $slew_handle
    puts $handle [format "%-24s %10.1f" setup_ws_${corner}_ps [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%-24s %10.1f" hold_ws_${corner}_ps [sta::worst_slack -corner $corner -min]]
    free_scan_enable
    puts $handle [format "%-24s %10.1f" shift_hold_ws_${corner}_ps [sta::worst_slack -corner $corner -min]]
    hold_scan_enable
    puts $handle [format "%-24s %10.1f" hold_tns_${corner}_ps [sta::total_negative_slack -corner $corner -min]]
    puts $handle [format "%-24s %10d" electrical_${corner} [regexp -all {VIOLATED} $text]]
  }
  close $handle
}

if {$route_attempt == 0} {
  # ---------------------------------------------------------------- extracted parasitics
  # The threshold and clock-flavour swaps of the previous stages kept every
  # wire, so the routed extraction still holds.
  foreach corner $top_corners {
    read_spef -corner $corner $block_dir/route.spef
  }
  write_timing_figures $reports/repair_before.txt

  # ---------------------------------------------------------------- cells before repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # ---------------------------------------------------------------- repeaters
  # The limit of a tile input is the max_transition that the tile's SS view
  # states on its data inputs; every other pin's is the sign-off's, which
  # report_check_types lists. The margin of 5% covers a new repeater's
  # neighbours: the flow's extraction gave the sign-off's 81.12 ps on run 16.
  set slew_margin 0.05
  set handle [open $::env(TILE_DIR)/zcull_tile_SS.lib]
  set view [read $handle]
  close $handle
  if {![regexp {\n\s*max_transition : ([0-9.]+);} $view -> tile_slew_limit]} {
    utl::error FLW 88 "no max_transition on a data input of the tile's SS view"
  }
  set loads [dict create]
  foreach tile [get_cells -filter "ref_name == zcull_tile"] {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > (1.0 - $slew_margin) * $tile_slew_limit} {
        dict lappend loads [get_full_name $net] [get_full_name $pin]
      }
    }
  }
  with_output_to_variable text {
    report_check_types -max_slew -violators -corner SS
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set net_name [get_full_name $net]
      if {![dict exists $loads $net_name] || $name ni [dict get $loads $net_name]} {
        dict lappend loads $net_name $name
      }
    }
  }

  # Each repeater stands at the midpoint between the driver and the mean of
  # the loads that are over, and drives those loads alone.
  proc pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set repeater_cell BUFx12f_ASAP7_75t_SL
  set units [$block getDefUnits]
  set repeaters 0
  set report [open $reports/repair_repeaters.txt w]
  global_route -start_incremental
  foreach name [lsort [dict keys $loads]] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::error FLW 89 "net $name has [llength $driver] drivers"
    }
    set load_pins [get_pins [lsort -unique [dict get $loads $name]]]
    lassign [pin_centre $driver] x0 y0
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $load_pins {
      lassign [pin_centre $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $load_pins]
    set x [expr {($x0 + $sum_x / $count) / 2.0 / $units}]
    set y [expr {($y0 + $sum_y / $count) / 2.0 / $units}]
    set slews [lmap pin $load_pins {format %.1f [get_property $pin slew_max]}]
    insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $load_pins \
      -location [list $x $y] -buffer_name repeater_$repeaters -net_name repeater_net_$repeaters
    puts $report [format "%-28s %-14s %3d loads at %s ps, repeater at (%.1f, %.1f) um" \
      $name [get_full_name $driver] $count [join $slews /] $x $y]
    incr repeaters
  }
  close $report
  utl::info FLW 90 "$repeaters repeaters on nets over their slew limit less [expr {int($slew_margin * 100)}]%"

  # ---------------------------------------------------------------- tile clocks at FF
  # The tree (clock.tcl) sets each tile's registers at its neighbours' mean
  # clock arrival at SS. The top's clock runs through long wires, whose
  # delay scales less from SS to FF than the tiles' cells do, so at FF the
  # tiles' 33,104 registers arrived at 354.9 ps on average against the
  # top's 7,854 at 403.7 ps (own-checks-8, run 16). The flat session counts
  # the port budgets from the mean of both, 364.3 ps, 39.4 ps ahead of the
  # top's own mean, and 382 input paths that meet hold at the top with
  # 23.4 to 50 ps missed it flat by up to 16.0 ps. Hold buffers on those
  # inputs would take their setup at SS, 32.9 ps at the least. Each tile's
  # clock therefore gets delay buffers ahead of its leaf buffer until its
  # pin arrives tile_clock_lag ps later at FF: at four fifths of the
  # registers, 35 ps moves the flat mean by 28 ps. On run 16 the tiles'
  # inputs kept 75.2 ps of hold at FF and their outputs 150.7 ps of setup at
  # SS, against about 35 and 70 ps taken.
  set tile_clock_lag 35.0
  set tile_delays 0
  set lags [open $reports/repair_tile_clocks.txt w]
  foreach tile [lsort [lmap cell [get_cells -filter "ref_name == zcull_tile"] {get_full_name $cell}]] {
    set leaf [$block findInst ${tile}_clock]
    if {$leaf eq "NULL"} {
      utl::error FLW 91 "no leaf clock buffer ${tile}_clock"
    }
    set start [clock_pin_latency $tile/clk FF]
    set start_ss [clock_pin_latency $tile/clk SS]
    for {set step 0} {$step < 4} {incr step} {
      set lag [expr {[clock_pin_latency $tile/clk FF] - $start}]
      if {$lag > $tile_clock_lag - 5.0} {
        break
      }
      insert_clock_delay [[$leaf findITerm A] getNet] [list [$leaf findITerm A]] $balance_buffer \
        ${tile}_clock_lag_$step
      # beside the leaf, so that the wire to the leaf stays on the routed
      # net ahead of the new buffer, whose extraction holds
      [$block findInst ${tile}_clock_lag_$step] setLocation {*}[$leaf getLocation]
      incr tile_delays
    }
    set lag [expr {[clock_pin_latency $tile/clk FF] - $start}]
    set lag_ss [expr {[clock_pin_latency $tile/clk SS] - $start_ss}]
    puts $lags [format "%-10s %d delay buffers, clock pin +%.1f ps at FF, +%.1f ps at SS" $tile $step $lag $lag_ss]
    utl::info FLW 92 [format "%s: clock pin %.1f ps later at FF, %.1f ps at SS, after %d delay buffers" $tile $lag $lag_ss $step]
  }
  close $lags

  # ---------------------------------------------------------------- placement of new cells
  # Every cell that kept its master is locked, so that only new and resized
  # cells move, and gets its own status back afterwards.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  check_placement -verbose
  write_timing_figures $reports/repair_after.txt

  # ---------------------------------------------------------------- nets to route again
  # Every net on a new, resized or moved cell loses its wires. Clearing the
  # nets of the cells within a micron of one as well took 378 changed cells
  # to 5,207 nets, and the router's first pass to 13,421 violations, without
  # avoiding DRT-1231 (trial on run 10).
  set changed {}
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr new_cells
    } else {
      lassign [dict get $before $name] location master
      if {$master ne [[$inst getMaster] getName]} {
        incr resized_cells
      } elseif {$location ne [$inst getLocation]} {
        incr moved_cells
      } else {
        continue
      }
    }
    lappend changed $inst
  }

  set reroute [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }

  # Until run 16 the nets of untouched pins whose shapes crossed the edge of
  # one of the router's third-pass windows by a sliver lost their wires too,
  # against the stop on a pin without access point (DRT-1231) seen in
  # make-signoff-2. On run 16 that added 1,044 nets to the 40 that the
  # changes touched; the router's first pass then left 3,430 violations
  # across the die, and its third pass still stopped with DRT-1231, on an
  # untouched flop's SE pin whose net had kept its wires. Only the changed
  # cells' nets are routed again now, so that the router has few
  # violations to repair and few untouched nets to rip up.
  foreach name [lsort [dict keys $reroute]] {
    set wire [[dict get $reroute $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set touched [open $reports/repair_touched.txt w]
  puts $touched [format "%-24s %10d" new_cells $new_cells]
  puts $touched [format "%-24s %10d" resized_cells $resized_cells]
  puts $touched [format "%-24s %10d" moved_cells $moved_cells]
  puts $touched [format "%-24s %10d" nets_routed_again [dict size $reroute]]
  close $touched
  utl::info FLW 60 "$new_cells cells added, $resized_cells resized, $moved_cells moved, [dict size $reroute] nets to route again"

  global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
  global_connect
  save_stage $block_dir repair_unrouted
}

# ---------------------------------------------------------------- detailed route
# The router can stop on a pin without access point (DRT-1231) and keeps its
# own copy of the design after that error, so each attempt routes in a
# session of its own from the unrouted database, and this session only
# repeats them. After a stop, every net on the failing cell and on the cells
# within two microns of it loses its wires too, as the closing notes of the
# sign-off command (asap7) advise, and the route starts again, at most four
# times. The cells found so far are passed on in a file.
set clear_file $block_dir/repair_clear.txt
set route_attempts 4
if {$route_attempt == 0} {
  set handle [open $clear_file w]
  close $handle
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    set attempt_log $block_dir/logs/repair_route_$attempt.log
    utl::info FLW 61 "route attempt $attempt, logged in $attempt_log"
    set failed [catch {
      exec env REPAIR_ROUTE_ATTEMPT=$attempt openroad -no_init -exit [info script] >& $attempt_log
    }]
    set handle [open $attempt_log]
    set text [read $handle]
    close $handle
    puts $text
    if {!$failed} {
      exit
    }
    if {![regexp {Pin (\S+)/\S+ does not have access point} $text -> failed_cell]} {
      utl::error FLW 62 "route attempt $attempt failed, see $attempt_log"
    }
    set handle [open $clear_file a]
    puts $handle $failed_cell
    close $handle
  }
  utl::error FLW 63 "detailed route stopped on a pin without access point $route_attempts times"
}

set handle [open $clear_file]
set clear_cells [split [string trim [read $handle]] "\n"]
close $handle
set halo [expr {int(2.0 * [$block getDefUnits])}]
set reroute [dict create]
foreach name $clear_cells {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMin] > $x1 || [$other xMax] < $x0 || [$other yMin] > $y1 || [$other yMax] < $y0 || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 64 "[llength $clear_cells] cells without pin access, [dict size $reroute] more nets to route again"

# The router, run again on run 16's finished database with nothing changed
# (run 17d), read 1,520 violations in its first pass and as many in its
# second, every one a metal spacing on M1 or M2 between a clock net of the
# tree and a neighbouring shape: the tree's non-default rule (double
# spacing) is read against the wires that the router itself had left at
# the pins. Working them off, it ripped up untouched nets, and its third
# pass stopped on a pin without access point (runs 17a and 17b). The rule
# served the first routing; for this route every net is judged by the
# layers' own rules, which the sign-off's deck checks.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 87 "$ndr_nets nets routed under the layers' own rules from here on"

detailed_route \
  -output_drc $reports/repair_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set antenna_nets [check_antennas -report_file $reports/repair_antennas.txt]
save_stage $block_dir repair

# ---------------------------------------------------------------- routed figures
# Extraction drops the router's patches from the database, so it follows
# the save. The SPEF is read back at each corner, as in the finish.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/repair.spef
foreach corner $top_corners {
  read_spef -corner $corner $block_dir/repair.spef
}
write_timing_figures $reports/repair_routed.txt
set handle [open $reports/repair_drc.rpt]
set router_violations [regexp -all {violation type:} [read $handle]]
close $handle
set routed [open $reports/repair_routed.txt a]
puts $routed [format "%-24s %10d" router_violations $router_violations]
puts $routed [format "%-24s %10d" antenna_nets $antenna_nets]
close $routed
