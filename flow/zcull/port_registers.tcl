# ============================================================================
# port_registers.tcl
# Port registers moved up their clock path
# ============================================================================

# ---------------------------------------------------------------- port registers
# Moves each port register that arrives later than the port registers'
# mean by more than the tolerance up its own clock path, to the first net
# whose arrival is within the mean. Only buffers are passed, so no
# register leaves its gated domain. Returns the number moved.
proc balance_port_registers {tolerance} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry [port_register_arrivals] {
    if {![string match ICG* [get_property [get_cells -of_objects [get_pins [lindex $entry 0]]] ref_name]]} {
      lappend arrivals $entry
    }
  }
  set values [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
  set moved 0
  foreach entry $arrivals {
    lassign $entry name arrival
    if {$arrival - $mean <= $tolerance} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set target $net
    for {set depth 0} {$depth < 24} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      set target $net
      if {[get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] <= $mean} {
        break
      }
    }
    if {$target ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $target
      incr moved
      utl::info FLW 66 [format "%s %.1f ps after the port mean, moved to %s" $name \
        [expr {$arrival - $mean}] [$target getName]]
    }
  }
  return $moved
}
