# ============================================================================
# abstract.tcl
# Tile LEF and timing view of one corner
# ============================================================================

source flow/common/kit.tcl
source flow/common/procs.tcl

set block_dir $::env(BLOCK_DIR)
set stage     $::env(VIEW_STAGE)
set corner    $::env(VIEW_CORNER)

set_thread_count 4

# ---------------------------------------------------------------- database and corner
# One corner a session. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which would hide hold at the top.
read_db $block_dir/$stage.odb
suppress_message STA 1212
foreach lib [kit_liberty $corner $vt_repair] {
  read_liberty $lib
}

# The view is written without port drivers, because a driving cell on clk
# would be counted into every arc.
set ::tile_timing_view 1
read_constraints constraints/zcull_tile.func.sdc

# The view's constraint arcs are scalars, measured at the input slew of this
# session. Written at an ideal edge, they were 38 to 57 ps kinder on setup
# than the tile met from the broadcast trunks' ends, which reach its pins at
# 124 to 160 ps at SS (run 15, flat timing). Setup arcs are therefore
# measured at the slew below, hold arcs at an ideal edge (a slower edge
# lowers the hold requirement), and each data input carries the same slew
# as its max_transition, so that the level above is held to it.
set view_input_slew 80
set_input_transition -max $view_input_slew [all_inputs -no_clocks]

# ---------------------------------------------------------------- parasitics
source $kit_dir/setRC.tcl
# Before the tree the clock is ideal, so the arcs leave out the tile's own
# insertion delay.
switch -- $stage {
  floorplan - gplace - place {
    estimate_parasitics -placement
  }
  cts - groute {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  route - final {
    # The SPEF that the stage wrote is read back. Extraction in this session
    # left the timer's nets without parasitics, and the views then lacked the
    # tile's wire delays (res_valid 100 ps early at SS).
    set_propagated_clock [all_clocks]
    read_spef $block_dir/$stage.spef
    # A driver with loads but no parasitics stops the view. Drivers without
    # loads (dummy loads, unused outputs) have nothing to read.
    with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
      utl::error FLW 31 "unparsed parasitic annotation report"
    }
    set unannotated 0
    # A driver without a net is looked up as NULL (STA-0101); it has no loads.
    suppress_message STA 101
    foreach line [lrange [split $annotation \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [get_pins -quiet $name] eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr unannotated
      }
    }
    unsuppress_message STA 101
    puts "view parasitics: $unannotated loaded drivers without parasitics"
    if {$unannotated > 0} {
      utl::error FLW 32 "$unannotated loaded drivers have no parasitics"
    }
  }
  default {
    utl::error FLW 30 "no view is written from stage $stage"
  }
}

# ---------------------------------------------------------------- views
set view $block_dir/zcull_tile_$corner.lib
write_timing_model -library_name zcull_tile_$corner -cell_name zcull_tile $view
source flow/common/view_derate.tcl
derate_view_constraints $view

# Before the tree, the arcs are measured on an ideal clock, but the clock
# tree path is traced through the unbuffered clock nets (about 1.9 ns at
# SS). The top, on an ideal clock, takes that path off every clock-to-output
# arc, which made the tile's outputs arrive 1.7 ns before the clock. The
# tree path is set to zero to match the ideal arcs.
if {$stage in {floorplan gplace place}} {
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set tree_path 0
  set edited {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set tree_path 1
    } elseif {[regexp {^\s*(timing|pin|bus)\s*\(} $line]} {
      set tree_path 0
    }
    if {$tree_path} {
      regsub {values\("[^"]*"\)} $line {values("0.00000")} line
    }
    lappend edited $line
  }
  set handle [open $view w]
  puts -nonewline $handle [join $edited \n]
  close $handle
}

# Every data input gets the slew limit that its setup arcs were measured at.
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
    lappend edited "${indent}max_transition : [format %.1f $view_input_slew];"
    incr limited
  }
}
if {$limited == 0} {
  utl::error FLW 33 "$view: no input pin found for max_transition"
}
set handle [open $view w]
puts -nonewline $handle [join $edited \n]
close $handle
puts "view input slew: max_transition $view_input_slew ps on $limited input pin and bus groups"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/zcull_tile.lef
}
