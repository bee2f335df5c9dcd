# ============================================================================
# netlists.tcl
# Final and LVS netlists of one level
# ============================================================================

set level     $::env(HANDOFF_LEVEL)
set block_dir $::env(BLOCK_DIR)
set view_dir  $::env(VIEW_DIR)

read_db $block_dir/final.odb

# ---------------------------------------------------------------- physical cells
# Fill, decap and tap cells have no function and no timing view, so the
# final netlist leaves them out. The LVS netlist keeps them, with every
# supply pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  utl::error FLW 61 "no fill, decap or tap master in $block_dir/final.odb"
}

# ---------------------------------------------------------------- netlists
write_verilog -remove_cells $physical $view_dir/$level.v
write_verilog -include_pwr_gnd $view_dir/${level}_lvs.v
