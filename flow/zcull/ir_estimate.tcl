# ============================================================================
# ir_estimate.tcl
# Static drop of the top grid before sign-off
# ============================================================================

# An estimate counted as the sign-off ir check counts. Cell power comes from
# a 10% activity on the inputs at TT, and the nets are fed only at the bump
# points of the sign-off configuration.
source flow/common/kit.tcl
source flow/common/procs.tcl

set block_dir $::env(BLOCK_DIR)
set tile_dir  $::env(TILE_DIR)
set config    signoff/zcull.toml
set_thread_count 4

# ---------------------------------------------------------------- design at TT
read_db $block_dir/place.odb
suppress_message STA 1212
foreach lib [concat [kit_liberty TT $vt_repair] $macro_libs [list $tile_dir/zcull_tile_TT.lib]] {
  read_liberty $lib
}
read_constraints constraints/zcull.func.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1
set_power_activity -input_ports scan_en -activity 0


# ---------------------------------------------------------------- macro and tile power
# Each tile and SRAM draws what top-signoff-3 read for it: a tile its own
# sign-off's 11.58 mW (tile-signoff-4), an SRAM its Liberty power on the
# testbench's activity plus the specification's figure (4.47 + 1.0 mW for a
# FIFO bank, 2.84 + 1.5 mW for a fine macro). At placement the SRAM clocks
# are not yet built, and their Liberty power reads about half of that.
set fixed_power_mw {zcull_tile 11.58 fakeregfile_64x64 5.47 fakeram_256x64 4.34}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $fixed_power_mw $master]} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {[dict get $fixed_power_mw $master] * 1e-3}]
  }
}

# ---------------------------------------------------------------- grid resistance
# Sheet resistance in ohms a square and via resistance in ohms a cut, as the
# sign-off check reads them: the kit's RC values times each layer's minimum
# width, and M8 and M9 at M7's value, which the kit leaves out (PSM-0021).
set tech [ord::get_db_tech]
set resistance {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# ---------------------------------------------------------------- bump feed points
# The configuration's points become each net's only pin, 1.6 um square on
# its M9 strap, in memory alone.
set handle [open $config]
set text [read $handle]
close $handle
set block [ord::get_db_block]
set half [ord::microns_to_dbu 0.8]
foreach net {VDD VSS} {
  set start [string first "sources.$net = \[" $text]
  set end   [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 57 "no sources.$net in $config"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $text $start $end]]
  set db_net [$block findNet $net]
  set wire [odb::dbSWire_create $db_net ROUTED]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach {match x y} $points {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 58 "$net fed at [expr {[llength $points] / 3}] points"
}

# ---------------------------------------------------------------- analysis
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $block_dir/reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $block_dir/reports/ir_$net.csv
}
report_power > $block_dir/reports/ir_power.txt
