# ============================================================================
# floorplan.tcl
# Top die, tiles, macros, keep-outs, grid and pins
# ============================================================================

source flow/zcull/setup.tcl

read_verilog $block_dir/synth.v
link_design $design_top
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

# ---------------------------------------------------------------- instances by query
set tiles     [dict create]
set fine_rams [dict create]
set fifo_rams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "zcull_tile" && [regexp {^u_tile_(\d+)$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_fine_(\d+)\.} $name -> index]} {
    dict set fine_rams $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {u_bank_(\d+)\.} $name -> index]} {
    dict set fifo_rams $index $inst
  }
}
foreach {group count} [list tiles 8 fine_rams 8 fifo_rams 7] {
  if {[dict size [set $group]] != $count} {
    utl::error FLW 41 "found [dict size [set $group]] $group, expected $count"
  }
}

# ---------------------------------------------------------------- sizes
# All sizes are in database units from here on.
set grid_x [expr {round($tile_grid_x * $dbu)}]
set grid_y [expr {round($tile_grid_y * $dbu)}]
set row    [expr {round($row_height * $dbu)}]
set halo   [expr {round($macro_halo * $dbu)}]

set tile_master  [[dict get $tiles 0] getMaster]
set tile_width   [$tile_master getWidth]
set tile_height  [$tile_master getHeight]
set fine_master  [[dict get $fine_rams 0] getMaster]
set fine_width   [$fine_master getWidth]
set fine_height  [$fine_master getHeight]
set fifo_master  [[dict get $fifo_rams 0] getMaster]
set fifo_width   [$fifo_master getWidth]
set fifo_height  [$fifo_master getHeight]

# ---------------------------------------------------------------- die
# Eight tiles on a pitch of the tile width and the channel, with tiles 0 and
# 7 a small margin in from the west and east edges. The south band holds the upright
# fine macros and a corridor of rows under the tiles, and the north band
# holds the FIFO macros with a strip of rows above and below.
set tile_pitch   [snap_up [expr {$tile_width + round($channel_target * $dbu)}] $grid_x]
set channel      [expr {$tile_pitch - $tile_width}]
if {$channel > round($channel_limit * $dbu)} {
  utl::error FLW 42 "channel of [microns $channel] um is over [format %.1f $channel_limit] um"
}
set edge_margin  [expr {round($tile_edge_margin * $dbu)}]
if {$edge_margin % $grid_x} {
  utl::error FLW 46 "tile edge margin of [microns $edge_margin] um is off the tile grid"
}
set die_width    [expr {7 * $tile_pitch + $tile_width + 2 * $edge_margin}]
set core_margin  [expr {round($core_margin_y * $dbu)}]
set fine_y       [snap_up $core_margin [expr {round($pitch_m4 * $dbu)}]]
set south_height [snap_up [expr {$fine_y + $fine_height + round($south_corridor * $dbu)}] $grid_y]
set north_height [snap_up [expr {$fifo_height + 2 * round($north_strip * $dbu)}] $row]
set tile_y       $south_height
set tile_top     [expr {$tile_y + $tile_height}]
set die_height   [expr {$tile_top + $north_height}]
set centre_x     [expr {$die_width / 2}]
utl::info FLW 43 "tile [microns $tile_width] x [microns $tile_height] um, pitch [microns $tile_pitch] um, channel [microns $channel] um"
utl::info FLW 44 "bands south [microns $south_height] um, north [microns $north_height] um"
utl::info FLW 45 [format "die %s x %s um, aspect %.2f" [microns $die_width] [microns $die_height] \
  [expr {double($die_width) / $die_height}]]

initialize_floorplan \
  -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 [microns $core_margin] [microns $die_width] [microns [expr {$die_height - $core_margin}]]] \
  -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- tiles
# Tiles 0 to 3 (view 0) west of the centre and 4 to 7 (view 1) east, in
# index order.
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

dict for {index tile} $tiles {
  place_fixed $tile [expr {$edge_margin + $index * $tile_pitch}] $tile_y R0
}

# ---------------------------------------------------------------- fine macros
# Each fine macro stands under its tile, mirrored so that its pins face a
# channel of rows under the tile's fine, coarse-write and result pins, which
# lie at the tile's east end. The fine controller is placed in that channel.
set control_width [expr {round($control_channel * $dbu)}]
dict for {index ram} $fine_rams {
  set tile_east [expr {$edge_margin + $index * $tile_pitch + $tile_width}]
  set x [expr {(($tile_east - $control_width - $fine_width) / $grid_x) * $grid_x}]
  place_fixed $ram $x $fine_y MY
}

# ---------------------------------------------------------------- FIFO macros
# The seven banks stand in facing pairs at the centre, each pair sharing a
# column of rows between their pin edges, where the write data arrives from
# the input register above and the read data leaves for the feeder below.
# The seventh bank faces open rows to the east. Backs of a pair stand less
# than a site grid step apart, inside the halo, so no row is left between.
set column_width [expr {round($memory_column * $dbu)}]
set group_width  [expr {7 * $fifo_width + 4 * $column_width}]
set x            [expr {(($centre_x - $group_width / 2) / $grid_x) * $grid_x}]
# The FIFO banks' M4 pins lie on the M4 tracks only when the bank's origin
# is on the track pitch; off it, the router reached all 1,456 pins off the
# track (DRT-0419) and stopped at nine of them (DRT-0255).
set fifo_y       [snap_up [expr {$tile_top + [snap_up [expr {round($north_strip * $dbu)}] $grid_y]}] \
  [expr {round($pitch_m4 * $dbu)}]]
for {set index 0} {$index < 7} {incr index} {
  set ram [dict get $fifo_rams $index]
  set x [snap_up $x $grid_x]
  if {$index % 2 == 0} {
    place_fixed $ram $x $fifo_y MY
    set x [expr {$x + $fifo_width + $column_width}]
  } else {
    place_fixed $ram $x $fifo_y R0
    set x [expr {$x + $fifo_width}]
  }
}

# ---------------------------------------------------------------- pin keep-out
# Each SRAM's pin edge gets a wider keep-out than the halo: the rows are cut
# back from it before the taps go in. In the first detailed route of the
# top, cells packed to the halo beside the FIFO banks' pins left the router
# no way into nine M4 pins (DRT-0255).
set pin_keepout [expr {round($macro_pin_keepout * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend strips [list [$box xMax] [expr {[$box xMax] + $pin_keepout}] [$box yMin] [$box yMax]]
    } else {
      lappend strips [list [expr {[$box xMin] - $pin_keepout}] [$box xMin] [$box yMin] [$box yMax]]
    }
  }
}

# The first row above each tile is cut too. pdngen cuts back every strap that
# would pass within spacing of the tile's M5 pins on its north edge, so that
# row's lower rail had no via over 32 um above tile 4 (top-signoff-3), and
# the router gains room at the pins.
set tile_keepout [expr {$halo + $row}]
dict for {index tile} $tiles {
  set box [$tile getBBox]
  lappend strips [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [$box yMax] [expr {[$box yMax] + $tile_keepout}]]
}
set cut_count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set pieces [list [list [$row_box xMin] [$row_box xMax]]]
  foreach strip $strips {
    lassign $strip x0 x1 y0 y1
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $x0 || $a >= $x1} {
        lappend kept $piece
        continue
      }
      if {$a < $x0} {
        lappend kept [list $a $x0]
      }
      if {$b > $x1} {
        lappend kept [list $x1 $b]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$row_box xMin] [$row_box xMax]]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    set first [expr {($a - $origin_x + $site_width - 1) / $site_width}]
    set last [expr {($b - $origin_x) / $site_width}]
    if {$last - $first > 0} {
      odb::dbRow_create $block ${name}_keep_$index $site [expr {$origin_x + $first * $site_width}] \
        $origin_y $orient $direction [expr {$last - $first}] $site_width
      incr index
    }
  }
  incr cut_count
}
utl::info FLW 47 "[llength $strips] SRAM pin edges and tile north edges kept clear, $cut_count rows cut"

# ---------------------------------------------------------------- rows and taps
# Rows are cut around every macro and tile with the halo, and a row left
# shorter than the minimum width is removed, which empties the channels.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# ---------------------------------------------------------------- placement blockages
# The channels between tiles carry routing only.
for {set index 0} {$index < 7} {incr index} {
  set x [expr {$edge_margin + $index * $tile_pitch + $tile_width}]
  odb::dbBlockage_create $block $x $tile_y [expr {$x + $channel}] $tile_top
}

# Keep-out halo around every tile and macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo, 0)}] [expr {max([$box yMin] - $halo, 0)}] \
      [expr {min([$box xMax] + $halo, $die_width)}] [expr {min([$box yMax] + $halo, $die_height)}]
  }
}

# ---------------------------------------------------------------- power grid
source flow/zcull/grid.tcl

# No M5 supply shape may stand over or beside an SRAM's pin column. In run
# 10 a VDD strap covered FIFO bank 0's pins, and the router left
# raddr_in[5] open without a violation (top-signoff-3).
set clearance [expr {round($strap_pin_clearance * $dbu)}]
set supply_m5 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend supply_m5 [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set column_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  set x0 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach shape $supply_m5 {
    lassign $shape net_name a b c d
    if {$a < $x1 + $clearance && $c > $x0 - $clearance && $b < $y1 && $d > $y0} {
      utl::error FLW 55 "$net_name M5 strap at x = [microns $a] um stands within [format %.3f $strap_pin_clearance] um of the pins of [$inst getName]"
    }
  }
  incr column_count
}
utl::info FLW 56 "$column_count SRAM pin columns clear of M5 supply straps"

# ---------------------------------------------------------------- pins
# clk and rst_n at the north centre, triangles across the north centre,
# bins at the south centre between the middle fine macros, updates on the
# east edge of the south band beside the distributor. On the west edge, the
# scan inputs and enable are in the south band, and the scan outputs in the
# north band, level with the tiles' scan pins at their north-west corners,
# so that the tile chains reach them without crossing the tile row.
set pin_x [expr {$centre_x - 240}]
foreach name $pins_centre {
  place_pin -pin_name $name -layer $pin_layer_vertical \
    -location [list [microns $pin_x] [microns $die_height]] -pin_size {0.024 0.240} -force_to_die_boundary
  set pin_x [expr {$pin_x + 480}]
}

set north_half [expr {round($north_pin_span * $dbu / 2)}]
set south_half [expr {round($south_pin_span * $dbu / 2)}]
set_io_pin_constraint -region "top:[microns [expr {$centre_x - $north_half}]]-[microns [expr {$centre_x + $north_half}]]" \
  -pin_names [port_names $pins_north]
set_io_pin_constraint -region "bottom:[microns [expr {$centre_x - $south_half}]]-[microns [expr {$centre_x + $south_half}]]" \
  -pin_names [port_names $pins_south]
set_io_pin_constraint -region "right:0-[microns $south_height]" -pin_names [port_names $pins_east]
set west_south {}
foreach name [port_names $pins_west] {
  if {$name ni [port_names $pins_west_north]} {
    lappend west_south $name
  }
}
set_io_pin_constraint -region "left:0-[microns $south_height]" -pin_names $west_south
set_io_pin_constraint -region "left:[microns $tile_top]-[microns $die_height]" \
  -pin_names [port_names $pins_west_north]
# No M5 pin of the north or south edge stands over the end of an M5 strap.
set clearance [expr {round($strap_pin_clearance * $dbu)}]
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pin_layer_vertical} {
        continue
      }
      lappend strap_spans [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
    }
  }
}
set excludes {}
foreach span [lsort -unique -integer -index 0 $strap_spans] {
  lassign $span x0 x1
  foreach edge {top bottom} {
    lappend excludes -exclude "$edge:[microns [expr {max($x0, 0)}]]-[microns [expr {min($x1, $die_width)}]]"
  }
}
utl::info FLW 48 "[llength $strap_spans] M5 strap spans kept free of north and south pins"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes

# ---------------------------------------------------------------- scan swap
scan_swap $flop_cell $scan_flop_cell scan_en
global_connect

save_stage $block_dir floorplan
