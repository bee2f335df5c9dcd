# ============================================================================
# grid.tcl
# Top supply grid from the rails to the M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
dict for {layer strap} $grid_layers {
  set extend [expr {[dict get $strap extend] ? {-extend_to_boundary} : {}}]
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] {*}$extend
}

# pdngen's default via arrays on M6 to M7 and M8 to M9 break the cut
# spacing of the deck, so those cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- tiles
# A tile's M5 straps are its supply pins, joined by the M6 straps above.
define_pdn_grid -name tiles -macro -cells zcull_tile -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

# ---------------------------------------------------------------- memories
# The SRAM supply pins are M4 strips across the macro, joined by the M5
# straps that pass over it.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
