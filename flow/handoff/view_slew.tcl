# ============================================================================
# view_slew.tcl
# Slew limit on a timing view's data inputs
# ============================================================================

# A view's setup arcs are scalars, measured at one input slew. Every data
# input of the view (every input pin or bus group but clk) gets that slew as
# its max_transition, so that the level above is held to it. The tile's
# abstract (flow/zcull_tile/abstract.tcl) holds the same edit inline: its
# script is an input of the tile views that the top was laid out on.
proc view_input_limit {view slew} {
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set group ""
  set limited 0
  set edited {}
  foreach line $lines {
    lappend edited $line
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
      set group $name
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $group ne "clk"} {
      lappend edited "${indent}max_transition : [format %.1f $slew];"
      incr limited
    }
  }
  if {$limited == 0} {
    utl::error FLW 97 "$view: no input pin found for max_transition"
  }
  set handle [open $view w]
  puts -nonewline $handle [join $edited \n]
  close $handle
  utl::info FLW 98 "view input slew: max_transition $slew ps on $limited input pin and bus groups"
  return $limited
}
