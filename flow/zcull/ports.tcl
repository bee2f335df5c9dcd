# ============================================================================
# ports.tcl
# Port registers' clock lag trimmed by flavour swaps on the routed database
# ============================================================================

# Sign-off holds every register on a port path within 50 ps (5% of the
# period) of the mean clock arrival at all registers, at every corner
# (port_skew; the tree's balance is balance_port_registers in
# flow/zcull/clock_procs.tcl). The clock-flavour swaps of the skew stage
# (flow/zcull/skew.tcl) take whole branches, up to the nearest clock gate,
# and may be undone for hold. In run 20 they undid the swap of
# record_valid's branch, since it also held u_input's record gate and
# u_feeder's band gate, so record_valid, tri_ready and rst_pin_n stood
# 67 ps after the mean at SS (66.6 ps in sign-off's timing group).
# Here each port register later than the target is taken alone: the
# buffers between its clock pin and the nearest clock gate go one flavour
# faster one at a time, nearest first, until it is within the target. A
# swap is undone if it takes the worst setup at SS, or the worst hold at FF
# in either mode or at SS in functional mode, below zero and below its
# figure before the swap, or the earliest port register further than the
# target before the mean. The flavours share one layout, so every wire
# stays and the parasitics of the stage before still hold.

source flow/zcull/backend.tcl
set ::clock_tree_built 1
load_stage $block_dir $::env(PORTS_STAGE) $sdc_func
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(PORTS_SPEF)
}
set reports $block_dir/reports
file mkdir $reports

# In ps at SS, the corner with the widest spread; 15 ps under the limit,
# for the TT and FF corners and sign-off's own extraction (run 20: the
# flow read 67.3 ps where sign-off read 66.6).
set port_target 35.0

# The port registers' offsets from the mean of all registers, latest first
proc port_offsets {} {
  set mean [register_mean_arrival]
  set offsets {}
  foreach entry [port_register_arrivals] {
    lassign $entry name arrival
    set master [get_property [[get_pins $name] instance] ref_name]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend offsets [list $name [expr {$arrival - $mean}]]
    }
  }
  return [lsort -real -decreasing -index 1 $offsets]
}

proc port_hold {} {
  free_scan_enable
  set shift [sta::worst_slack -corner FF -min]
  hold_scan_enable
  return [expr {min($shift, [sta::worst_slack -corner FF -min], [sta::worst_slack -corner SS -min])}]
}

proc port_figures {} {
  set offsets [port_offsets]
  return [list [sta::worst_slack -corner SS -max] [port_hold] \
    [lindex $offsets 0 1] [lindex $offsets end 1] [lindex $offsets 0 0]]
}

proc report_port_figures {tag} {
  lassign [port_figures] setup hold latest earliest name
  utl::info FLW 105 [format "%s: setup %.2f ps at SS, hold %.2f ps (FF both modes, SS functional), port registers %+.1f to %+.1f ps of the mean at SS (latest %s)" \
    $tag $setup $hold $earliest $latest $name]
}

# The buffers from a register's clock pin up to the nearest clock gate,
# nearest first
proc clock_buffers_above {clock_pin} {
  set cells {}
  set pin $clock_pin
  for {set level 0} {$level < 16} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
      break
    }
    set inst [$driver instance]
    if {![string match BUF* [get_property $inst ref_name]]} {
      break
    }
    lappend cells $inst
    set pin [get_pins [get_full_name $inst]/A]
  }
  return $cells
}

report_port_figures before
set swaps 0
set done {}
for {set round 0} {$round < 8} {incr round} {
  set late [lindex [port_offsets] 0]
  lassign $late name offset
  if {$offset <= $port_target || $name in $done} {
    break
  }
  lappend done $name
  foreach inst [clock_buffers_above [get_pins $name]] {
    set target [next_flavour [get_property $inst ref_name] {R L SL}]
    if {$target eq ""} {
      continue
    }
    lassign [port_figures] setup_before hold_before latest_before earliest_before
    set original [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
    replace_cell $inst $target
    lassign [port_figures] setup hold latest earliest
    set own [expr {[get_property [get_pins $name] arrival_max_rise] - [register_mean_arrival]}]
    if {($setup < 0.0 && $setup < $setup_before) || ($hold < 0.0 && $hold < $hold_before) ||
        ($earliest < -$port_target && $earliest < $earliest_before)} {
      replace_cell $inst $original
      utl::info FLW 106 [format "%s: %s undone (setup %.2f ps, hold %.2f ps, earliest port register %+.1f ps)" \
        $name [get_full_name $inst] $setup $hold $earliest]
      continue
    }
    incr swaps
    utl::info FLW 107 [format "%s: %s one flavour faster, %+.1f ps of the mean" $name [get_full_name $inst] $own]
    if {$own <= $port_target} {
      break
    }
  }
}
report_port_figures after
utl::info FLW 108 "$swaps clock buffers one flavour faster"
report_port_registers $reports/ports_registers.txt
report_worst_slack -max
report_worst_slack -min
save_stage $block_dir ports
