# ============================================================================
# scan_tree.tcl
# The top's scan enable tree, built by location
# ============================================================================

# scan_en reaches about 8,000 SE pins and clock-gate test enables across the
# top, and the eight tiles' scan_en pins. Left to repair_design, the net
# became buffer chains over 100 deep, and in shift mode scan_en took 5.5 ns
# at SS to its farthest pin before any wire was counted, which misses the
# shift period through the AND gates at scan_out. Here the loads are
# grouped by location, level by level, and each group gets a buffer of its
# own, placed on the member nearest the group's centroid, so that the tree
# is a few levels deep. repair_design then mends what slew or load the
# upper levels' long nets still miss.

# Groups of items {x y name object} no larger than count and no wider than
# span (in database units), by halving the longer side at the median. Ties
# in place are broken by name, never by object handle, which spells an
# address and changes from run to run.
proc scan_tree_groups {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && max($width, $height) <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -dictionary -index 2 $items]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [scan_tree_groups [lrange $sorted $half end] $count $span]]
}

# Location of an input pin: the pin's own for a block (a tile), the cell's
# centre otherwise.
proc scan_tree_item {iterm} {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {int($x)}] [expr {int($y)}] $name $iterm]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name $iterm]
}

# One level: each group of the net's loads moves behind a new buffer.
# Returns the new buffers' input pins, which are the next level's loads.
proc scan_tree_level {net level count span master} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [scan_tree_item $iterm]
    }
  }
  set inputs {}
  set index 0
  foreach group [scan_tree_groups $items [expr {$count}] [expr {round($span * $units)}]] {
    set cx 0.0
    set cy 0.0
    foreach item $group {
      set cx [expr {$cx + [lindex $item 0]}]
      set cy [expr {$cy + [lindex $item 1]}]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set nearest [lindex [lsort -real -index 0 [lsort -dictionary -index 3 [lmap item $group {
      list [expr {hypot([lindex $item 0] - $cx, [lindex $item 1] - $cy)}] {*}$item
    }]]] 0]
    lassign $nearest distance x y
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# The tree, from the leaves up. levels: {count span_um master} for each
# level, the leaves first. A root buffer beside the port then takes the
# last level's buffers, since repair does not buffer a net that reaches a
# port. inset_um keeps it inside the core.
proc build_scan_enable_tree {port levels root_master inset_um} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set figures {}
  set level 0
  foreach entry $levels {
    lassign $entry count span master
    lappend figures [llength [scan_tree_level $net $level $count $span $master]]
    incr level
  }
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [expr {round($inset_um * $units)}]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] scan_en_tree_root]
  set output [odb::dbNet_create $block scan_en_tree_root_net]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $output
  utl::info FLW 104 "$port tree: $loads loads, buffers by level from the leaves [join $figures {, }], and a root buffer"
  return $figures
}
