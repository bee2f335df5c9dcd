# ============================================================================
# floorplan.tcl
# Tile outline, pins, taps, grid and scan swap
# ============================================================================

source flow/zcull_tile/setup.tcl

read_verilog $block_dir/synth.v
link_design $design_top
read_constraints $sdc_func

# ---------------------------------------------------------------- outline
# The core is sized from the synthesized cell area, the scan swap and the
# growth allowance, for the target utilization at the end of the flow.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set flop_master [[ord::get_db] findMaster $flop_cell]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + double([[$inst getMaster] getArea]) / ($dbu * $dbu)}]
  if {[$inst getMaster] eq $flop_master} {
    incr flop_count
  }
}
set scan_area [expr {$flop_count * double([$scan_master getArea] - [$flop_master getArea]) / ($dbu * $dbu)}]
set core_area [expr {($cell_area + $scan_area) * $growth_allowance / $target_utilization}]

# Height h solves R h^2 + (R (2 m + N + S) - 2 T m - (T - 1) c) h - T A = 0,
# which is W = R H for the top with T tiles of core area A in a row.
set quadratic_b [expr {$top_aspect * (2 * $core_margin + $north_band_height + $south_band_height)
  - 2 * $tiles_in_row * $core_margin - ($tiles_in_row - 1) * $channel_width}]
set quadratic_c [expr {-$tiles_in_row * $core_area}]
set height      [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $top_aspect * $quadratic_c)) / (2 * $top_aspect)}]
set rows        [expr {int(ceil($height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
utl::info FLW 10 [format "cells %.1f um2, scan %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $scan_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell

# ---------------------------------------------------------------- power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins M5
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
# The straps stop at the core edge. Taken to the die edge, they left the
# router's last M4 track and its vias 12 nm from them (M5.S.1).
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# ---------------------------------------------------------------- pins
set centre_x [expr {$die_width / 2}]
set pin_step 0.480
foreach name $pins_centre {
  place_pin -pin_name $name -layer $pin_layer_vertical \
    -location [list $centre_x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
  set centre_x [expr {$centre_x + $pin_step}]
}

set_io_pin_constraint -region top:*    -pin_names [port_names $pins_north]
set_io_pin_constraint -region bottom:* -pin_names [port_names $pins_south]
set_io_pin_constraint -region left:*   -pin_names [port_names $pins_west]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ---------------------------------------------------------------- scan swap
scan_swap $flop_cell $scan_flop_cell scan_en
global_connect

save_stage $block_dir floorplan
