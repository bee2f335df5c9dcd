# ============================================================================
# report.tcl
# Placed top paths by region, and a layout picture
# ============================================================================

source flow/zcull/setup.tcl
load_stage $block_dir place $sdc_func
source $kit_dir/setRC.tcl
estimate_parasitics -placement

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- band edges
set tile_bottom 1e12
set tile_top    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zcull_tile"} {
    set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
    set tile_top    [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}

# ---------------------------------------------------------------- regions
# A pin belongs to a port, a tile, a macro or the band that holds its cell.
proc pin_place {pin} {
  global tile_bottom tile_top
  if {[$pin is_top_level_port]} {
    set bterm [sta::sta_to_db_port [$pin port]]
    set box [$bterm getBBox]
    return [list "port [get_full_name $pin]" [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$master eq "zcull_tile"} {
    return [list "[$inst getName]" $x $y]
  }
  if {[[$inst getMaster] isBlock]} {
    regexp {^(u_[a-z]+_?[0-9]*)} [$inst getName] -> unit
    return [list "$unit $master" $x $y]
  }
  if {$y < $tile_bottom} {
    return [list "south band" $x $y]
  }
  if {$y > $tile_top} {
    return [list "north band" $x $y]
  }
  return [list "tile row" $x $y]
}

proc path_summary {path_end} {
  global dbu
  set regions {}
  set length 0
  set previous {}
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  foreach pin [lrange $pins [expr {max($start, 0)}] end] {
    lassign [pin_place $pin] region x y
    if {[lindex $regions end] ne $region} {
      lappend regions $region
    }
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [list [sta::time_sta_ui [$path_end slack]] [join $regions " > "] \
    [expr {double($length) / $dbu}]]
}

proc region_class {region} {
  regsub {^port .*} $region port region
  regsub {^u_tile_[0-9]+$} $region tile region
  regsub {^u_[a-z]+_?[0-9]* (fake.*)$} $region {\1} region
  return $region
}

# ---------------------------------------------------------------- worst paths
set handle [open $reports/place_crossings.txt w]
puts $handle [format "%-22s %10.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-22s %10.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle ""
puts $handle [format "%-8s  %-9s  %-44s  %-44s  %s" slack length_um startpoint endpoint regions]
set path_ends [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
  lassign [path_summary $path_end] slack regions length
  puts $handle [format "%-8.1f  %-9.1f  %-44s  %-44s  %s" $slack $length \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]] $regions]
}

# ---------------------------------------------------------------- worst slack by class
# Endpoints are grouped by the class of their first and last region.
set classes [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30000 -endpoint_path_count 1 -sort_by_slack] {
  lassign [path_summary $path_end] slack regions length
  set parts [split [string map {" > " \x01} $regions] \x01]
  set key "[region_class [lindex $parts 0]] > [region_class [lindex $parts end]]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack $length 0]
  }
  dict set classes $key [lreplace [dict get $classes $key] 2 2 [expr {[lindex [dict get $classes $key] 2] + 1}]]
}
puts $handle ""
puts $handle [format "%-48s  %-10s  %-9s  %s" "start > end" worst_ps length_um endpoints]
dict for {key value} $classes {
  lassign $value slack length count
  puts $handle [format "%-48s  %-10.1f  %-9.1f  %d" $key $slack $length $count]
}
close $handle

# ---------------------------------------------------------------- picture
# Cells are drawn one pixel each in the colour of their unit, over the
# outlines of the tiles and macros and the channel blockages.
set scale   1.2
set die     [$block getDieArea]
set width   [expr {int(ceil([$die dx] * $scale / $dbu))}]
set height  [expr {int(ceil([$die dy] * $scale / $dbu))}]
set colours {
  background {250 250 250}  channel {215 215 215}  tile {120 140 170}
  fakeram    {230 140  40}  fakereg {200  60  60}  tap     {235 235 235}
  u_input    {150  40 150}  u_fifo  {200  60  60}  u_feeder {40 120 200}
  u_trunk    { 40 170 170}  u_fine  {230 140  40}  u_distributor {110 170 40}
  u_merger   { 40 150  70}  u_output {20  90  40}  other   { 90  90  90}
}
set row [lrepeat $width {*}[dict get $colours background]]
set pixels [lrepeat $height $row]

proc paint {x_min y_min x_max y_max colour} {
  global pixels scale dbu width height
  set column_first [expr {max(int($x_min * $scale / $dbu), 0)}]
  set column_last  [expr {min(int($x_max * $scale / $dbu), $width - 1)}]
  set line_first   [expr {max($height - 1 - int($y_max * $scale / $dbu), 0)}]
  set line_last    [expr {min($height - 1 - int($y_min * $scale / $dbu), $height - 1)}]
  if {$column_last < $column_first || $line_last < $line_first} {
    return
  }
  set span [lrepeat [expr {$column_last - $column_first + 1}] {*}$colour]
  for {set line $line_first} {$line <= $line_last} {incr line} {
    lset pixels $line [lreplace [lindex $pixels $line] [expr {3 * $column_first}] \
      [expr {3 * $column_last + 2}] {*}$span]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] < [$box getDY] / 4} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours channel]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "zcull_tile"} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours tile]
  } elseif {[string match fakeram* $master]} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours fakeram]
  } elseif {[string match fakeregfile* $master]} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours fakereg]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set unit other
  regexp {^(u_[a-z]+)} [$inst getName] -> unit
  if {![dict exists $colours $unit]} {
    set unit other
  }
  set box [$inst getBBox]
  paint [$box xMin] [$box yMin] [$box xMin] [$box yMin] [dict get $colours $unit]
}

# PNG by hand, because the GUI's image export is not available without a
# display: 8-bit RGB, one filter byte a line, a single deflate stream.
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach pixel_row $pixels {
  append raw [binary format c 0][binary format c* $pixel_row]
}
set image [binary format H* 89504e470d0a1a0a]
append image [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append image [png_chunk IDAT [zlib compress $raw 9]]
append image [png_chunk IEND ""]
set handle [open $reports/place.png wb]
puts -nonewline $handle $image
close $handle
utl::info FLW 60 "layout picture $width x $height pixels in $reports/place.png"
