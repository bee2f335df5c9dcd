# ============================================================================
# grid.tcl
# Top supply grid from the rails to the M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc add_straps {grid layers} {
  dict for {layer strap} $layers {
    set extend {}
    if {[dict exists $strap extend] && [dict get $strap extend]} {
      set extend -extend_to_boundary
    }
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
      -offset [dict get $strap offset] {*}$extend
  }
}

# ---------------------------------------------------------------- core grid
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_straps top $grid_layers

# pdngen's default via arrays on M6 to M7 and M8 to M9 break the cut
# spacing of the deck, so those cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- tiles
# A tile's M5 straps are its supply pins, joined by M6 and M7 straps of
# the tile grid, which the core's M8 straps cross.
define_pdn_grid -name tiles -macro -cells zcull_tile -halo [lrepeat 4 $macro_halo]
add_straps tiles $tile_grid_layers
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# ---------------------------------------------------------------- memories
# The SRAM supply pins are M4 strips across the macro, joined by M5 straps
# of their own over it.
dict for {master layers} $memory_grid_layers {
  define_pdn_grid -name $master -macro -cells $master -halo [lrepeat 4 $macro_halo]
  add_straps $master $layers
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen
