# ============================================================================
# compare.tcl
# Boundary slack by port, flat layout or timing view
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
}

# Worst slack in ps and the endpoint's master, or "none" for a port that no
# constrained path reaches.
proc worst_path {direction port side} {
  set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return {none none}
  }
  set path [lindex $paths 0]
  set slack [format %.1f [sta::time_sta_ui [$path slack]]]
  set endpoint [$path pin]
  set master port
  if {![$endpoint is_top_level_port]} {
    set master [get_property [$endpoint instance] ref_name]
  }
  return [list $slack $master]
}

proc path_class {direction master} {
  if {$direction eq "-to"} {
    return register_output
  } elseif {[string match ICG* $master]} {
    return input_gate
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    return input_register
  }
  return input_other
}

set status [catch {
  set level      [setting HANDOFF_LEVEL]
  set side_name  [setting COMPARE_SIDE]
  set corner     [setting COMPARE_CORNER]
  set figures    [setting COMPARE_FIGURES]
  set netlist    [setting COMPARE_NETLIST]
  set view_lib   [setting COMPARE_VIEW_LIB]
  if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
    source $::env(HANDOFF_CASE)
  }

  # ---------------------------------------------------------------- cells
  # The SRAM views are typical only, and the SDC derates their arcs by 10%.
  source flow/common/kit.tcl
  suppress_msg 1212 198
  foreach lib [concat [kit_liberty $corner $vt_repair] $macro_libs] {
    read_liberty $lib
  }

  # ---------------------------------------------------------------- design
  # The flat side links the level's final netlists and reads their SPEF, a
  # tile's into each copy. The view side links a wrapper that holds the view
  # alone, with the ports of the level's netlist.
  if {$side_name eq "flat"} {
    set spef [setting COMPARE_SPEF]
    readable [list $netlist $spef]
    if {$level eq "zcull"} {
      set tile_netlist [setting COMPARE_TILE_NETLIST]
      set tile_spef    [setting COMPARE_TILE_SPEF]
      readable [list $tile_netlist $tile_spef]
      read_verilog $tile_netlist
    }
    read_verilog $netlist
    link_design $level
    read_spef $spef
    if {$level eq "zcull"} {
      set copies [get_cells -filter "ref_name == zcull_tile" *]
      if {[llength $copies] != 8} {
        error "the top holds [llength $copies] tiles, not 8"
      }
      foreach copy $copies {
        read_spef -path [get_full_name $copy] $tile_spef
      }
    }
  } elseif {$side_name eq "view"} {
    readable [list $netlist $view_lib]
    read_liberty $view_lib
    set handle [open $netlist]
    set declarations {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
      } elseif {[llength $declarations] && ![regexp {^\s*(wire|inout)\s} $line]} {
        break
      }
    }
    close $handle
    if {![llength $declarations]} {
      error "no port declarations in $netlist"
    }
    set wrapper [file rootname $figures].v
    set handle [open $wrapper w]
    puts $handle "module ${level}_view ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $level u_view ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${level}_view
  } else {
    error "COMPARE_SIDE is $side_name, not flat or view"
  }

  # ---------------------------------------------------------------- constraints
  # Both sides read the level's functional SDC before the clock is
  # propagated, so every port budget counts from the clock at the port and
  # the flat side's tree latency stays inside its paths, as the view's arcs
  # hold it. The views are written with no driving cell on clk, so none is
  # set here either: on the flat side it would drive the whole clock net,
  # on the view side only the clock pin.
  # A view whose data inputs carry a max_transition has its setup arcs
  # measured at that slew and its hold arcs at an ideal edge (the tile's).
  # Both sides then drive those inputs so, in place of the driving cell, so
  # that the view is judged at the slew it states and the flat side's paths
  # start from the same edges.
  set handle [open $view_lib]
  set limits [regexp -all -inline {max_transition : ([0-9.]+);} [read $handle]]
  close $handle
  set input_slews [lsort -unique [lmap {all value} $limits {set value}]]
  if {[llength $input_slews] > 1} {
    error "$view_lib states more than one input max_transition: $input_slews"
  }
  set handle [open constraints/$level.func.sdc]
  set text [read $handle]
  close $handle
  set edits [regsub -all -line {^(\s*set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
  if {$edits != 1} {
    error "expected one set_driving_cell on all inputs in constraints/$level.func.sdc, found $edits"
  }
  if {[llength $input_slews]} {
    regsub -all -line {^(\s*set_driving_cell .*)$} $text {# \1} text
  }
  set sdc [file rootname $figures].sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $sdc
  if {[llength $input_slews]} {
    set data_inputs [all_inputs -no_clocks]
    set_input_transition -max [lindex $input_slews 0] $data_inputs
    set_input_transition -min 0 $data_inputs
    puts "compare: data inputs at [lindex $input_slews 0] ps (max) and 0 ps (min), from $view_lib"
  }
  # A view holds one clock-to-output table per arc, from the late path, and
  # early analysis reads the same table. Its user derates the view's early
  # delays in place of the cells' 5% (integration notes, timing views), as
  # the top does for its tiles, and so does this side: by 10% on the tile,
  # whose early paths out were 5% below the flat early derate
  # (handoff-compare-2), and by 8.5% on the top, whose flat early paths out
  # came at 0.917 to 0.929 of its views' tables at SS and 0.921 to 0.931 at
  # FF (handoff-compare-7, rounded down so that no output reads kinder).
  if {$side_name eq "view"} {
    set early [dict get {zcull_tile 0.90 zcull 0.915} $level]
    set_timing_derate -early $early -cell_delay [get_lib_cells */$level]
  }
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- ports
  set handle [open $figures.part w]
  puts $handle "# level $level side $side_name corner $corner"
  foreach side {max min} {
    foreach port [get_ports [all_inputs -no_clocks]] {
      if {[get_property $port name] eq "scan_en"} {
        continue
      }
      lassign [worst_path -from $port $side] slack master
      puts $handle [list [get_full_name $port] $side $slack [path_class -from $master] $master]
    }
    foreach port [get_ports [all_outputs]] {
      lassign [worst_path -to $port $side] slack master
      puts $handle [list [get_full_name $port] $side $slack [path_class -to $master] $master]
    }
  }
  close $handle
  file rename -force $figures.part $figures
  puts "compare $level $side_name $corner: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
} message]

if {$status} {
  puts "compare: $message"
  exit 1
}
exit 0
