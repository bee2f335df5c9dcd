# ============================================================================
# global_route.tcl
# Top global route and repair on routed parasitics
# ============================================================================

source flow/zcull/backend.tcl

# ---------------------------------------------------------------- clock wires by layer
# set_routing_layers -clock (M4 to M7, backend.tcl) held all but one of the
# tree builder's branch nets in run 18's global route within 5 um of wire
# on M2 and M3 (clknet_leaf_0_u_trunk_1.second_clk took 28.5 um); leaf
# nets, which drive register, gate or macro clock pins, take the signal
# layers from M2 by the router's rule.
# The hand-built tile trunk (tile_clock_root_net), a branch net, lay on M4
# and M6 after the first two global routes of run 18's stage and took
# 180.7 um of M2 in the third, after the second lift pass; its west branch
# buffer's input slewed 449.7 ps at SS on the estimate. That route gave the
# same layers in four repeats, with the timing updated or the layers set
# again just before it, so the cause lies inside the router and was not
# found. The guides are therefore corrected after the last route.
#
# report_clock_layers lists every branch clock net with more than limit_um
# of wire guides on M2 and M3 (the via stacks at its pins left out), and
# returns their number.
proc branch_clock_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

proc report_clock_layers {file limit_um} {
  set out [open $file w]
  puts $out [format "%-60s %10s %10s" "branch clock net" "guides um" "M2+M3 um"]
  set count 0
  set worst 0.0
  set worst_net "none"
  set dbu [[ord::get_db_block] getDefUnits]
  foreach net [[ord::get_db_block] getNets] {
    if {![branch_clock_net $net]} {
      continue
    }
    set total 0.0
    set low 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      set total [expr {$total + $length}]
      if {[[$guide getLayer] getName] in {M2 M3} && [[$guide getViaLayer] getName] eq [[$guide getLayer] getName]} {
        set low [expr {$low + $length}]
      }
    }
    if {$low > $limit_um} {
      puts $out [format "%-60s %10.1f %10.1f" [$net getName] $total $low]
      incr count
      if {$low > $worst} {
        set worst $low
        set worst_net [$net getName]
      }
    }
  }
  close $out
  utl::info FLW 100 [format "%d branch clock nets with more than %.0f um on M2 and M3; worst %s, %.1f um" \
    $count $limit_um $worst_net $worst]
  return $count
}

# Each global route of a branch clock net longer than limit_um on M2 or M3
# moves two layers up, to M4 or M5, the same gcells, with a via stack at
# each end down to the layer that it left, so that the detailed router
# takes the wire on the layers of the tree's estimate (M5's RC, backend.tcl).
# Only the routing guides change: the global router's own routes, which the
# estimates of this stage read, keep the lower layer, and the tiles' branch
# is estimated later there than it routes. Returns the number of segments
# moved.
proc lift_clock_guides {limit_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set up [dict create M2 {M3 M4} M3 {M4 M5}]
  set moved 0
  set nets 0
  foreach net [$block getNets] {
    if {![branch_clock_net $net]} {
      continue
    }
    set lifted 0
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      if {![dict exists $up $layer] || [[$guide getViaLayer] getName] ne $layer} {
        continue
      }
      if {max([$box dx], [$box dy]) <= $limit_um * $dbu} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$box dx] >= [$box dy]} {
        set ends [list [list $x0 $y0 [expr {$x0 + [$box dy]}] $y1] [list [expr {$x1 - [$box dy]}] $y0 $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + [$box dx]}]] [list $x0 [expr {$y1 - [$box dx]}] $x1 $y1]]
      }
      lassign [dict get $up $layer] middle top
      set lower [$tech findLayer $layer]
      set middle_layer [$tech findLayer $middle]
      set top_layer [$tech findLayer $top]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $top_layer $top_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      foreach end $ends {
        odb::dbGuide_create $net $lower $middle_layer [odb::new_Rect {*}$end] 0
        odb::dbGuide_create $net $middle_layer $top_layer [odb::new_Rect {*}$end] 0
        odb::dbGuide_create $net $top_layer $top_layer [odb::new_Rect {*}$end] 0
      }
      incr moved
      set lifted 1
    }
    incr nets $lifted
  }
  utl::info FLW 101 "$moved clock guide segments on M2 and M3 moved up two layers, on $nets branch nets"
  return $moved
}

# ---------------------------------------------------------------- port registers' gates
# For each clock gate ahead of port registers, and each group buffer of a
# band's free registers (clock_BAND_free_N, clock.tcl), their mean arrival
# against the mean of all registers; while that exceeds the threshold, the
# gate's clock pin moves to the input net of the buffer that drives it, if
# the stage skipped (the gate pin's arrival less that buffer's input's)
# brings the mean nearer. Returns the number of moves.
proc lift_port_gates {threshold} {
  set block [ord::get_db_block]
  set mean [register_mean_arrival]
  set groups [dict create]
  foreach entry [port_register_arrivals] {
    lassign $entry name arrival
    set pin [get_pins $name]
    if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
      continue
    }
    for {set level 0} {$level < 16} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set master [get_property [$driver instance] ref_name]
      if {[string match ICG* $master] || [string match clock_*_free_* [get_full_name [$driver instance]]]} {
        dict lappend groups [get_full_name [$driver instance]] $arrival
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
    }
  }
  set moves 0
  dict for {gate arrivals} $groups {
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    utl::info FLW 77 [format "%s: %d port registers, %.1f ps after the mean" $gate [llength $arrivals] $late]
    set input_name [expr {[string match ICG* [[[$block findInst $gate] getMaster] getName]] ? "CLK" : "A"}]
    set clock_iterm [[$block findInst $gate] findITerm $input_name]
    set gate_arrival [get_property [get_pins $gate/$input_name] arrival_max_rise]
    while {$late > $threshold} {
      set driver [[$clock_iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set input_arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
      set stage [expr {$gate_arrival - $input_arrival}]
      if {abs($late - $stage) >= abs($late)} {
        break
      }
      set upper [$input getNet]
      $clock_iterm disconnect
      $clock_iterm connect $upper
      utl::info FLW 78 [format "%s: clock pin moved ahead of %s, %.1f ps earlier" $gate \
        [[$driver getInst] getName] $stage]
      set late [expr {$late - $stage}]
      set gate_arrival $input_arrival
      incr moves
    }
  }
  return $moves
}

set ::clock_tree_built 1
load_stage $block_dir cts $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
# The hold buffers at the SRAMs' M4 pins overflowed the incremental route
# at 0.25, and the router asked for 0.22.
set_global_routing_layer_adjustment $route_layers 0.22
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- port registers
estimate_parasitics -placement
find_band_limits
report_port_registers $reports/groute_port_registers.txt

# ---------------------------------------------------------------- global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- port registers' gates on the routes
# The tree balances the port registers on wires estimated from the
# placement, and there u_input's record gate and its 413 port registers
# lay within 15 ps of the mean. On the extracted routes of run 14 the mean
# of all registers came 27 ps earlier and that group did not: 33 ps after
# the mean on average and 57 ps at worst (52.9 ps at sign-off, limit 50).
# The global routes show the group late likewise. Balancing each register
# again on them (balance_port_registers with global_routing) was tried on
# run 14's tree: after three rounds and 51 buffers, 326 of the 600 were
# still over 15 ps after the mean, and the resizer then stopped on the
# edited nets (EST-0104), so it is not run. The cause lies at the gate, so
# the gate is moved instead (lift_port_gates): its clock pin goes up its
# chain of buffers, one level at a time, while that brings its port
# registers' mean nearer the mean of all registers; the gate's other
# registers move with it.
# A connection changed by odb after the routed estimate left the resizer
# stopped on EST-0104 at its next repair, whether the change was made
# inside an incremental route or before a new global route (trials on run
# 14's tree). An estimate from the placement first, then the new global
# route and its estimate, let the repair run (third trial).
# Each move's gain is read before the pin moves, and the new connection
# adds wire: in run 16 two moves of the record gate were to take its group
# from 72.3 ps after the mean to 4.4 ps, and the routes then put 189 of its
# registers 30.9 to 56.5 ps after it (sign-off's limit is 50 ps). The lift
# is therefore read again on the new routes and repeated, up to three
# passes, while a move is left to make.
report_port_registers $reports/groute_port_registers_routed.txt
for {set pass 0} {$pass < 3} {incr pass} {
  set lifted [lift_port_gates 15.0]
  utl::info FLW 73 "pass $pass: $lifted clock gate pins moved up their buffer chains"
  if {!$lifted} {
    break
  }
  estimate_parasitics -placement
  global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion_lifted.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_port_registers $reports/groute_port_registers_lifted_$pass.txt
}
report_port_registers $reports/groute_port_registers_lifted.txt

# ---------------------------------------------------------------- repair
# Setup is repaired in functional mode alone. scan_en is then freed for
# a hold pass at the shift margin, so that the shift paths (SI pins, the
# hops into the tiles, and scan_en into every SE pin and clock-gate test
# enable) are repaired too, and held again for the functional pass at the
# full margin.
# Buffers are not removed here: in the first run the remover took the four
# buffers off an update input on routed parasitics of the old nets, and
# the bare net, routed afterwards, took 403 ps.
# Slew with scan_en free, as at the tree (clock.tcl).
free_scan_enable
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
hold_scan_enable
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal
free_scan_enable
repair_timing -hold -hold_margin $shift_hold_margin
hold_scan_enable
repair_timing -hold -hold_margin $groute_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ---------------------------------------------------------------- setup on the new routes
# On the placement of top-groute-6 with this tree, setup went from +0.9 ps
# after repair to -71.6 ps once the hold buffers were in and their nets and
# the moved cells routed again. One more setup pass, by sizing and VT
# alone so that no net is added, runs on the new routes.
# Slew is repaired again first: the hold buffers are weak drivers, and
# the nets that they and the moved cells took were not in the first pass.
# Run 12, with one pass before the hold buffers, left 18 data pins over the
# 200 ps limit at SS (top-signoff-4), wire buffer inputs and tag_data D
# pins among them.
estimate_parasitics -global_routing
report_worst_slack -max
free_scan_enable
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
hold_scan_enable
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_resize.rpt

# ---------------------------------------------------------------- hold on the final routes
# In run 14 hold met the margin inside the repair above (+18.8 ps at worst),
# and was -13.0 ps at FF at the end of this stage, after the moves, the slew
# buffers and the swaps that followed it; routed, -32.7 ps, at the tiles'
# outputs into the mergers' gather registers. Hold is repaired again here,
# on the routes of the finished stage, and its new cells legalised and
# routed; at most two rounds while hold misses the margin at FF by more
# than 5 ps. A round that takes setup below zero gets the sizing pass again.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  set hold_ws [sta::worst_slack -corner FF -min]
  utl::info FLW 74 [format "hold round %d: worst hold %.1f ps at FF, setup %.1f ps at SS" $round $hold_ws \
    [sta::worst_slack -corner SS -max]]
  if {$hold_ws >= $groute_hold_margin - 5.0} {
    break
  }
  free_scan_enable
  repair_timing -hold -hold_margin $shift_hold_margin
  hold_scan_enable
  repair_timing -hold -hold_margin $groute_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {[sta::worst_slack -corner SS -max] < 0.0} {
    repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -max_iterations $setup_iterations \
      -skip_buffer_removal -skip_buffering -skip_gate_cloning
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  }
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------- clock wires on the clock layers
# Branch clock nets keep off M2 and M3 (lift_clock_guides, above):
# run 18's tile trunk took 180.7 um of M2 here.
report_clock_layers $reports/groute_clock_layers_global.txt 5.0
lift_clock_guides 5.0
report_clock_layers $reports/groute_clock_layers.txt 5.0
save_stage $block_dir groute

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $reports/groute_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $reports/groute_hold_$corner.txt
}
report_worst_paths $reports/groute_paths.txt 20
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_metrics $reports/groute_metrics.txt
