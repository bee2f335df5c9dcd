# ============================================================================
# view_derate.tcl
# Derates carried into a timing view's setup and hold arcs
# ============================================================================

# write_timing_model measures a block's setup and hold arcs without the
# SDC's derates, and a derate read at the level above applies to delay
# arcs, never to checks. Inside the block, the data path of an input takes
# the late derate and the capturing clock the early one (setup), or the
# other way round (hold), so a view read at the level above was kinder than
# the flat layout on every input: by 37.2 ps at SS on the tile's setup and
# by 29.2 ps on its hold, and by 3.4 and 1.8 ps with the derates taken off
# both sides (handoff-compare-2 and the same comparison without derates).
#
# In the session that wrote the view, with the design, its parasitics and
# its SDC loaded, each input's worst setup and hold slack is read with the
# derates and again without them, and the difference is added to that
# input's constraint arcs in the view. Returns the number of pins edited.

proc view_port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports [all_inputs -no_clocks]] {
    set name [get_full_name $port]
    foreach side {max min} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      if {[llength $paths]} {
        dict set slacks $name $side [sta::time_sta_ui [[lindex $paths 0] slack]]
      }
    }
  }
  return $slacks
}

proc derate_view_constraints {view} {
  set derated [view_port_slacks]
  unset_timing_derate
  set nominal [view_port_slacks]

  # The correction of each pin and check, in the view's time unit (ps).
  set corrections [dict create]
  dict for {name sides} $derated {
    foreach side {max min} check {setup hold} {
      if {![dict exists $sides $side]} {
        continue
      }
      if {![dict exists $nominal $name $side]} {
        utl::error FLW 70 "$name has a derated $check path but no nominal one"
      }
      set difference [expr {[dict get $nominal $name $side] - [dict get $sides $side]}]
      dict set corrections $name $check [expr {max(0.0, $difference)}]
    }
  }

  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set check ""
  set edited [dict create]
  set expected 0
  set done 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
      set check $type
      if {[dict exists $corrections $pin $check]} {
        incr expected 2
      }
    } elseif {[regexp {timing_type :} $line]} {
      set check ""
    } elseif {$check ne "" && [dict exists $corrections $pin $check] && [string match *values(* $line]} {
      # Each constraint table of the view is one line, a scalar or a row.
      if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
        utl::error FLW 72 "unparsed constraint table in $view: $line"
      }
      incr done
      set shift [dict get $corrections $pin $check]
      set values {}
      foreach value [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $value] + $shift}]]
      }
      set line "$head[join $values {,}]$tail"
      dict set edited $pin 1
    }
    lappend out $line
  }
  if {$done != $expected} {
    utl::error FLW 73 "$view: $done constraint tables edited, $expected expected"
  }
  set handle [open $view w]
  puts -nonewline $handle [join $out \n]
  close $handle

  set worst 0.0
  dict for {name checks} $corrections {
    dict for {check shift} $checks {
      set worst [expr {max($worst, $shift)}]
    }
  }
  utl::info FLW 71 [format "view derates: %d input pins edited, largest shift %.1f ps" \
    [dict size $edited] $worst]
  return [dict size $edited]
}
