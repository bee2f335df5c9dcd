# ============================================================================
# clock.tcl
# Top clock tree, post-tree repair and legalization
# ============================================================================

source flow/zcull/backend.tcl
load_stage $block_dir place $sdc_func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $route_layers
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

# ---------------------------------------------------------------- register tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# ---------------------------------------------------------------- tile tree
# The tiles form a row, so their tree is drawn by hand: a root buffer at the
# clock pin, one branch buffer at the middle of each half of the row, and a
# leaf buffer at each tile's clock pin. The builder stopped on this net
# (CTS-0065), whose sinks carry 350 ps of insertion each.
set dbu [$block getDefUnits]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2 * $dbu}]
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
set balance_buffer BUFx4_ASAP7_75t_L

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
# A gated domain's SRAMs hang on a buffer of their own beside the gate,
# because the ICGx1 already drives the domain's tree.
set sram_lead 120.0
set sram_feeds [dict create]
foreach entry $sram_pins {
  lassign $entry iterm root
  set inst [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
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
    lassign [[$root getFirstOutput] getAvgXY] found gate_x gate_y
    set feed [clock_buffer [$root getName]_sram_clock $clock_root $gate_x $gate_y $root]
    dict set sram_feeds [$root getName] [[$feed findITerm Y] getNet]
    set root [[$feed findITerm Y] getNet]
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
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal
# Hold repair stops at its buffer cap (RSZ-0060) while the top's tree is
# this uneven. The stage goes on, says so, and the hold misses left stand
# in the reports.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  utl::warn FLW 43 "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}
save_stage $block_dir cts

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $reports/cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $reports/cts_hold_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_metrics $reports/cts_metrics.txt
