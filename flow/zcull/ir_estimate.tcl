# ============================================================================
# ir_estimate.tcl
# Static drop of the top grid before sign-off
# ============================================================================

# An estimate only: cell power comes from a 10% activity on the inputs at
# TT, each tile draws the power that its placed netlist gives at 10%, and
# the SRAMs draw the specification's figures. The bumps are modelled as a
# 50 um array for each net. Sign-off's ir check, on the testbench activity
# and the bump points of the configuration, is the measure.
source flow/common/kit.tcl
source flow/common/procs.tcl

set block_dir $::env(BLOCK_DIR)
set tile_dir  $::env(TILE_DIR)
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
set tile_power_mw     16.6
set macro_power_mw    {fakeram_256x64 1.5 fakeregfile_64x64 1.0}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "zcull_tile"} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$tile_power_mw * 1e-3}]
  } elseif {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
  }
}

# ---------------------------------------------------------------- grid resistance
# The kit gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------- analysis
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
file mkdir $block_dir/reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $block_dir/reports/ir_$net.csv
}
report_power > $block_dir/reports/ir_power.txt
