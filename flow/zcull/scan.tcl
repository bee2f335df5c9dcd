# ============================================================================
# scan.tcl
# Top scan segments ahead of the tile chains
# ============================================================================

# Chain k runs from scan_in[k] through a top segment into scan_in[k mod 2] of
# tile k / 2, whose chain ends at scan_out[k]. Each segment starts with the
# free flop nearest its scan_in port, so that the port path is short and the
# long run east is a flop-to-flop path. The remaining flops are cut into
# sixteen slices of equal count from west to east, so that segment k lies
# near tile k / 2. Each slice is walked in strips from the south band to the
# north band, east and west in turn, and so ends near the tile's scan pins at
# its north-west corner.
proc stitch_top_chains {scan_master_pattern chain_count strip_height} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # ---------------------------------------------------------------- tiles by index
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zcull_tile" && [regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }

  # ---------------------------------------------------------------- slices
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  # ---------------------------------------------------------------- heads
  set heads {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set port_x [$box xMin]
    set port_y [$box yMin]
    set nearest 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set nearest $index
      }
      incr index
    }
    lappend heads [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
  }

  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  set strip [expr {int($strip_height * $dbu)}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # ---------------------------------------------------------------- walk
    set strips [dict create]
    foreach flop $members {
      dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
    }
    set ordered [list [lindex $heads $chain]]
    set eastward 1
    foreach key [lsort -integer [dict keys $strips]] {
      set row [lsort -integer -index 1 [dict get $strips $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set eastward [expr {!$eastward}]
    }

    # ---------------------------------------------------------------- stitch
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tile [dict get $tiles [expr {$chain / 2}]]
    set tile_pin [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    $tile_pin disconnect

    set previous $port_net
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $qn connect $previous
      }
    }
    $tile_pin connect $previous
    utl::info FLW 40 "scan chain $chain holds [llength $ordered] top flops ahead of [$tile getName]"
  }
}
