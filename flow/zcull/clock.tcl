# ============================================================================
# clock.tcl
# Top clock tree, post-tree repair and legalization
# ============================================================================

source flow/zcull/backend.tcl
load_stage $block_dir place $sdc_func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
set_dont_use $dont_use_repair
set reports $block_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- macro clock pins
# The builder puts every macro and every clock gate on one tree, balanced
# by their insertion delays, and the tiles carry 350 ps of their own tree.
# In the first trial the top's registers then spread over 650 ps. The tiles
# and SRAMs are taken off before the tree, and each gets a branch of its own
# afterwards.
set block [ord::get_db_block]
set sram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$master in $macro_names && $pin in {clk wclk rclk}} {
      lappend sram_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    } elseif {$master eq "zcull_tile" && $pin eq "clk"} {
      lappend tile_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 40 "[llength $sram_pins] SRAM and [llength $tile_pins] tile clock pins taken off the tree"

# ---------------------------------------------------------------- clock gates
# The RTL's clock gates are ICGx1, which drive each gated domain's tree at
# 60 to 130 ps a stage at SS. The builder balances every branch to the
# deepest domain, two gates down, so the free registers took up to 189
# delay buffers and the tree reached 900 ps (top-cts-8). Each gate is
# swapped to the ICGx4 of the same pins before the tree is built.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 49 "$swapped clock gates swapped to $clock_gate_cell"

# ---------------------------------------------------------------- clock gates by band
# A gate whose registers lie in both bands drove one leaf net across the
# tile row, 100 um from band to band (run 10). Each such gate gets a twin
# in the other band, on the same clock, enable and test inputs, and the
# other band's sinks move to the twin. Gates are split from the leaves up,
# so a twin's own clock pin is then split with its parent's sinks.
find_band_limits
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
set split 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set gate [lindex $entry 1]
  set sinks [dict create north {} south {}]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getInst] ne $gate} {
        dict lappend sinks [clock_band $iterm] $iterm
      }
    }
  }
  set north [dict get $sinks north]
  set south [dict get $sinks south]
  if {![llength $north] || ![llength $south]} {
    continue
  }
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set move [expr {$gate_y > [lindex $::band_limits 1] ? $south : $north}]
  set band [expr {$gate_y > [lindex $::band_limits 1] ? "south" : "north"}]
  set x 0.0
  set y 0.0
  foreach iterm $move {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set twin [odb::dbInst_create $block $gate_master [$gate getName]_$band]
  set twin_net [odb::dbNet_create $block [$gate getName]_${band}_clk]
  $twin_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$twin findITerm GCLK] connect $twin_net
  foreach iterm $move {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {int($x / [llength $move])}] [expr {int($y / [llength $move])}]
  $twin setPlacementStatus PLACED
  incr split
  utl::info FLW 61 "[$gate getName]: [llength $move] $band sinks moved to a twin gate"
}
utl::info FLW 62 "$split clock gates split by band"
detailed_placement

# ---------------------------------------------------------------- band roots
# The builder's H-tree over the whole die put its branch buffers on the
# tile row's centre line, which legalization moved to the first row of the
# north band, and south registers were then driven from there across the
# tile row (107 um, 260 ps of slew at SS). Each band gets a root of its
# own instead: the north one under the clock pin, and the south one at the
# south end of the centre channel, fed down the channel by a buffer at its
# north end. The builder then builds each band's tree, and each gated
# net's, from its own root.
set dbu [$block getDefUnits]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2 * $dbu}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zcull_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set middle [expr {[llength $tiles] / 2}]
set channel_x [expr {([lindex $tiles [expr {$middle - 1}] 1] + [lindex $tiles $middle 0]) / 2}]
set band_loads [dict create north {} south {}]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend band_loads [clock_band $iterm] $iterm
  }
}
set north_root [clock_buffer clock_north $clock_root $port_x $port_y $port_net]
set south_feed [clock_buffer clock_south_feed $clock_root $channel_x \
  [expr {[lindex $::band_limits 1] + $dbu}] $port_net]
set south_root [clock_buffer clock_south $clock_root $channel_x \
  [expr {[lindex $::band_limits 0] - 2 * $dbu}] [[$south_feed findITerm Y] getNet]]
foreach {band root} [list north $north_root south $south_root] {
  foreach iterm [dict get $band_loads $band] {
    $iterm disconnect
    $iterm connect [[$root findITerm Y] getNet]
  }
  utl::info FLW 63 "[llength [dict get $band_loads $band]] $band clock pins on [$root getName]"
}

# ---------------------------------------------------------------- free registers
# The few registers on a band root itself (port, reset and state flops,
# about 0.7% of the top's) lie all along the band. The builder gave them a
# register tree of their own across the band, whose long leaves took wire
# buffers at global route, and four port registers arrived 126 to 138 ps
# after the mean (top-signoff-4). They are grouped by place first, each
# group behind a buffer, and the builder balances the buffers with the
# clock gates.
foreach {band root} [list north $north_root south $south_root] {
  set grouped [group_free_registers [[$root findITerm Y] getNet] $clock_cluster_diameter \
    $clock_cluster_size $clock_root clock_${band}_free]
  utl::info FLW 66 "$grouped buffers for the $band band's free registers"
}
detailed_placement

# ---------------------------------------------------------------- register tree
# Leaf clusters, of registers and of clock gates alike, are bounded so
# that no leaf buffer drives sinks more than a cluster's diameter apart.
# Unbounded, one leaf net reached 164 um and its pins slewed 205 ps at SS
# (run 11), and a net of clock gates 197 um. Branch buffers are kept off the
# tiles, where legalization had moved them up to 110 um from their sinks.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -obstruction_aware \
  -repair_clock_nets

# ---------------------------------------------------------------- wide leaves and band balance
# The builder leaves a net of fewer sinks than a cluster unclustered, so
# a level buffer of the south band drove 19 registers over 108 um, and they
# slewed 205 ps at SS (run 12 trial). Such sinks are split into groups no
# wider than a cluster, each behind a buffer of its own.
set split_buffers [split_wide_leaves $clock_cluster_diameter $clock_root]
utl::info FLW 64 "$split_buffers leaf buffers added to wide clock nets"
detailed_placement

# The two bands' roots are balanced by the builder on their deepest sinks,
# so the band whose registers arrive earlier on average is delayed at its
# root until the two means are within one delay buffer.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
for {set step 0} {$step < 8} {incr step} {
  estimate_parasitics -placement
  set means [band_means]
  set late [expr {[dict get $means north] - [dict get $means south]}]
  utl::info FLW 65 [format "north registers %.1f ps after the south's" $late]
  if {abs($late) < 12.0} {
    break
  }
  set root [expr {$late > 0 ? $south_feed : $north_root}]
  insert_clock_delay [[$root findITerm A] getNet] [list [$root findITerm A]] $balance_buffer \
    [$root getName]_delay_$step
}

# ---------------------------------------------------------------- port registers
# The registers on port paths are brought within 15 ps of the mean of all
# registers at SS, by a delay buffer ahead of early ones and a level less
# ahead of late ones (clock_procs.tcl). The port budgets count from that
# mean; global route balances them again on its routes.
set port_buffers [balance_port_registers 15.0 5 $balance_buffer $clock_root port_clock]
utl::info FLW 68 "$port_buffers buffers added to balance the port registers"

# ---------------------------------------------------------------- tile tree
# The tiles form a row, so their tree is drawn by hand: a root buffer at the
# clock pin, one branch buffer at the middle of each half of the row, and a
# leaf buffer at each tile's clock pin. The builder stopped on this net
# (CTS-0065), whose sinks carry 350 ps of insertion each.
set tile_root [clock_buffer tile_clock_root $clock_root $port_x $port_y $port_net]
set branches {}
foreach side {west east} {
  set members {}
  foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    if {($side eq "west") == ($x < $port_x)} {
      lappend members [list $iterm $x $y]
    }
  }
  set xs {}
  foreach member $members {
    lappend xs [lindex $member 1]
  }
  set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set branch [clock_buffer tile_clock_$side $clock_root $branch_x $port_y [[$tile_root findITerm Y] getNet]]
  foreach member $members {
    lassign $member iterm x y
    set tile [[$iterm getInst] getName]
    set leaf [clock_buffer ${tile}_clock $clock_root [expr {int($x)}] [expr {int($y) + 2 * $dbu}] \
      [[$branch findITerm Y] getNet]]
    $iterm connect [[$leaf findITerm Y] getNet]
  }
}
estimate_parasitics -placement

# ---------------------------------------------------------------- each tile at its neighbours' arrival
# A tile's registers arrive at its pin's latency plus the view's tree path.
# The top's registers that feed or take the tile's ports arrive over a
# spread of 300 ps along the die, so each tile is matched to its own
# neighbours' mean. Buffers are added ahead of the tile's leaf buffer until
# the two are within about one buffer's delay.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_tree [liberty_tree_path $tile_dir/zcull_tile_SS.lib]

# The top's registers are delayed as a whole while the tiles are late on
# average, and each early tile is delayed on its own after that.
set targets [dict create]
foreach iterm $tile_pins {
  set tile [[$iterm getInst] getName]
  dict set targets $tile [lindex [neighbour_arrival $tile SS] 1]
}
for {set step 0} {$step < 12} {incr step} {
  set late 0.0
  dict for {tile target} $targets {
    set late [expr {$late + [clock_pin_latency $tile/clk SS] + $tile_tree - $target}]
  }
  set late [expr {$late / [dict size $targets]}]
  utl::info FLW 45 [format "tiles %.1f ps after their neighbours on average" $late]
  if {$late < 12.0} {
    break
  }
  set top_loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "tile_clock_root"} {
      lappend top_loads $iterm
    }
  }
  insert_clock_delay $port_net $top_loads $balance_buffer top_clock_delay_$step
  estimate_parasitics -placement
  foreach tile [dict keys $targets] {
    dict set targets $tile [lindex [neighbour_arrival $tile SS] 1]
  }
}

foreach iterm $tile_pins {
  set tile [[$iterm getInst] getName]
  lassign [neighbour_arrival $tile SS] count target
  set leaf [$block findInst ${tile}_clock]
  for {set step 0} {$step < 24} {incr step} {
    set arrival [expr {[clock_pin_latency $tile/clk SS] + $tile_tree}]
    if {$arrival > $target - 12.0} {
      break
    }
    insert_clock_delay [[$leaf findITerm A] getNet] [list [$leaf findITerm A]] $balance_buffer ${tile}_clock_delay_$step
    estimate_parasitics -placement
  }
  utl::info FLW 41 [format "%s: %d neighbours at %.1f ps, registers at %.1f ps after %d delay buffers" \
    $tile $count $target [expr {[clock_pin_latency $tile/clk SS] + $tile_tree}] $step]
}

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM clock pin gets a leaf buffer beside it and delay buffers ahead
# of the leaf, and is set early against the registers that it reads from
# and writes to (sram_lead at SS). The macro's hold time is 50 ps at every
# corner, so a pin that meets its writers' arrival needs a hold buffer on
# each input; an early pin needs none, and its read paths gain the lead,
# while its write paths, one register deep, have setup to spare.
# An SRAM on the free clock is fed from the ungated net nearest to it on
# its registers' way back to the root, so that its branch is made of cells
# with short wires, like theirs, and scales with them from SS to FF. Fed
# from a buffer at the clock pin across the die, the wire alone took
# 530 ps at both corners and left the pins 270 ps late at FF.
# A gated domain's SRAMs get a gate of their own beside them, a twin of
# the domain's gate on the same enable, clocked from the band's root. Hung
# on the domain's gate, the FIFO banks' pins arrived 45 ps after their
# registers, and hold repair at the tree then ran out of buffers (RSZ-0060
# after 3,452, run 12 trial).
set sram_lead 120.0
set sram_feeds [dict create]
foreach entry $sram_pins {
  lassign $entry iterm root
  set inst [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  # A gate split by band feeds the SRAM from its twin in the SRAM's band.
  if {$root ne $port_net} {
    set twin [$block findInst [[[$root getFirstOutput] getInst] getName]_[clock_band $iterm]]
    if {$twin ne "NULL"} {
      set root [[$twin findITerm GCLK] getNet]
    }
  }
  if {$root eq $port_net} {
    set best {}
    foreach name [neighbour_clock_pins $inst] {
      set cut [string last / $name]
      set tap [ungated_clock_net [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
      if {$tap eq "NULL"} {
        continue
      }
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $tap $distance]
      }
    }
    if {$best eq ""} {
      utl::error FLW 46 "$inst/$pin: no ungated clock net among its registers"
    }
    set root [lindex $best 0]
    utl::info FLW 47 [format "%s/%s fed from %s, %.1f um away" $inst $pin [$root getName] \
      [expr {[lindex $best 1] / double($dbu)}]]
  } elseif {[dict exists $sram_feeds [$root getName]]} {
    set root [dict get $sram_feeds [$root getName]]
  } else {
    set gate [[$root getFirstOutput] getInst]
    set band_root [expr {[clock_band $iterm] eq "south" ? $south_root : $north_root}]
    set sram_gate [odb::dbInst_create $block [$gate getMaster] [$gate getName]_sram]
    set sram_net [odb::dbNet_create $block [$gate getName]_sram_clk]
    $sram_net setSigType CLOCK
    [$sram_gate findITerm CLK] connect [[$band_root findITerm Y] getNet]
    foreach gate_pin {ENA SE} {
      [$sram_gate findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
    }
    [$sram_gate findITerm GCLK] connect $sram_net
    $sram_gate setLocation [expr {int($x)}] [expr {int($y)}]
    $sram_gate setPlacementStatus PLACED
    dict set sram_feeds [$root getName] $sram_net
    set root $sram_net
  }
  set leaf [clock_buffer ${inst}_${pin}_clock $clock_root $x $y $root]
  $iterm connect [[$leaf findITerm Y] getNet]
  lassign [neighbour_arrival $inst SS] count target
  set target [expr {$target - $sram_lead}]
  estimate_parasitics -placement
  for {set step 0} {$step < 24} {incr step} {
    if {[clock_pin_latency $inst/$pin SS] > $target - 12.0} {
      break
    }
    set delay [clock_buffer ${inst}_${pin}_delay_$step $balance_buffer $x $y [[$leaf findITerm A] getNet]]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[$delay findITerm Y] getNet]
    estimate_parasitics -placement
  }
  lassign [neighbour_arrival $inst FF] count target_ff
  utl::info FLW 44 [format "%s/%s: %d neighbours at %.1f ps SS, %.1f ps FF; pin at %.1f ps SS, %.1f ps FF after %d delay buffers" \
    $inst $pin $count [expr {$target + $sram_lead}] $target_ff [clock_pin_latency $inst/$pin SS] \
    [clock_pin_latency $inst/$pin FF] $step]
}
# ---------------------------------------------------------------- scan chains by clock net
# Stitched by place alone, the chains hopped between leaf nets of the
# gated domains at nearly every flop, and 3,504 of the 6,168 hold buffers
# of the first tree ended at SI pins. The chains are stitched again on the
# built tree, each slice walked one leaf net at a time.
stitch_top_chains $scan_flop_cell $scan_chains $scan_strip_height 1

estimate_parasitics -placement
detailed_placement
report_clock_latency -include_internal_latency > $reports/cts_latency.txt

# ---------------------------------------------------------------- port budgets on the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_bands $reports/cts_bands_before_repair.txt $clock_slew_limit
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
# Slew is repaired with scan_en free: the tiles' scan_in gates take it as
# an input, and with it held low their nets are constant, which repair
# skips. Run 13 left one of them unbuffered over 194 um, at 219.6 ps into
# u_tile_3/scan_in[1] (top-signoff-5).
free_scan_enable
repair_design -slew_margin $groute_slew_margin
hold_scan_enable
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal
# Hold is repaired in two passes. With scan_en freed (free_scan_enable,
# flow/common/scan_enable.tcl), the shift paths (SI pins, the hops into the
# tiles, and scan_en into every SE pin and clock-gate test enable) are
# repaired at the small shift margin:
# at the full margin they took 6,266 of run 12's 7,966 hold buffers, on
# hops of a few micrometres (backend.tcl gives the margins).
# With scan_en held, the functional paths then get the full margin.
# Hold repair can stop at its buffer cap (RSZ-0060); the stage goes on,
# says so, and the hold misses left stand in the reports.
free_scan_enable
if {[catch {repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 10} message]} {
  utl::warn FLW 43 "shift hold repair stopped: $message"
}
hold_scan_enable
if {[catch {repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 10} message]} {
  utl::warn FLW 43 "hold repair stopped: $message"
}
detailed_placement
mirror_except_clock_cells
check_placement -verbose
global_connect
check_supplies {VDD VSS}
save_stage $block_dir cts

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_bands $reports/cts_bands.txt $clock_slew_limit
report_port_registers $reports/cts_port_registers.txt
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $reports/cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $reports/cts_hold_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_metrics $reports/cts_metrics.txt
