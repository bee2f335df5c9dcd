# ============================================================================
# setup.tcl
# Top-level settings and views
# ============================================================================

source flow/common/kit.tcl
source flow/common/procs.tcl
source flow/zcull/scan.tcl

set design_top zcull
set block_dir  $::env(BLOCK_DIR)
set tile_dir   $::env(TILE_DIR)
set sdc_func   constraints/zcull.func.sdc

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------- macros and tile views
# Up to placement the top is timed at SS alone. From the clock tree on, the
# SS and FF corners are loaded together, each tile by the view of its corner.
# The SRAM views are typical only and serve both corners.
if {[info exists ::top_corners]} {
  read_corner_views $::top_corners
} else {
  read_views SS
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_lef $tile_dir/zcull_tile.lef
if {[info exists ::top_corners]} {
  foreach corner $::top_corners {
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $tile_dir/zcull_tile_$corner.lib
  }
} else {
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_liberty $tile_dir/zcull_tile_SS.lib
}

# ---------------------------------------------------------------- floorplan
# Tiles sit on a grid of 0.432 um in x and 2.16 um in y, the least common
# multiples of the site and M5 pitch and of the row and M4 pitch, so that
# every tile pin lands on a track of the top. SRAMs, whose pins are on M4,
# sit on the M4 pitch in y.
set tile_grid_x       0.432
set tile_grid_y       2.160
set pitch_m4          0.048
set channel_target    10.0
set channel_limit     12.0

# Tiles 0 and 7 stand this far in from the west and east die edges. Flush
# with the edges, tile 0's scan pins on its west edge could be reached only
# over the tile, and the router left a short on M4 and one on M5 there
# (top-signoff-1). A multiple of the tile grid.
set tile_edge_margin  2.160

# Bands: the macro height plus the rows that the logic and pin access need
# beside it.
set north_strip       4.0
set south_corridor    7.0

# The core spans the die in x, so that tiles 0 and 7 can be flush with its
# edges, and keeps two rows from the north and south edges, because rows on
# the die edge lose their outer rail.
set core_margin_y     0.540
set control_channel   18.0
set memory_column     18.0

# Keep-out around every macro and tile, a wider one on each SRAM's pin edge,
# and the shortest row that keeps its taps.
set macro_halo        1.0
set macro_pin_keepout 3.0
set row_min_width     14.0
set tap_distance      25
set macro_orientations {R0 MY}

# ---------------------------------------------------------------- pins by edge
set pins_north       {tri_*}
set pins_south       {bin_*}
set pins_east        {upd_*}
set pins_west        {scan_*}
set pins_west_north  {scan_out*}
set pins_centre      {clk rst_n}
set centre_pin_span  2.0
set north_pin_span   130.0
set south_pin_span   40.0
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Ports that meet more than one gate, or a gate far from their pin, get a
# buffer this far inside the core from the pin. tri_valid meets an AND
# gate (the input's take) beside its register; without a buffer sign-off
# found its port net on a hold buffer and an AO21 (top-signoff-5).
set port_buffer_ports {scan_out* bin_ready tri_valid}
set port_buffer_cell  BUFx4_ASAP7_75t_R
set port_buffer_inset 2.0

# ---------------------------------------------------------------- power grid
# M5 pairs stand every 2.7 um in the bands, so that a row that ends at a
# macro's halo reaches a strap within about 4 um of rail. The M5 straps stop at the core
# edge, as the tile's do: taken to the die edge, they crossed the M5 port
# pins of the north and south edges (twelve shorts, nine M5.AUX.3 markers
# and two LVS shorts, top-signoff-1). The other layers reach the die edge,
# where the pins are on M4 and M5 only. M7 is dense because the top routes
# almost nothing on it (under 1% of its tracks in run 10), while M6 keeps
# its pitch for the north band's trunk. M8 and M9 are at the deck's widest
# strap and its spacing for that width.
set rail_width   0.018
set grid_layers {
  M5 {width 0.120 spacing 0.072 pitch  2.700 offset 1.500 extend 0}
  M6 {width 0.288 spacing 0.096 pitch  8.640 offset 2.000 extend 1}
  M7 {width 0.544 spacing 0.160 pitch  4.080 offset 1.000 extend 1}
  M8 {width 2.000 spacing 1.000 pitch  6.000 offset 2.000 extend 1}
  M9 {width 2.000 spacing 1.000 pitch  6.000 offset 2.000 extend 1}
}

# Over the tiles, which the top does not route over, M6 and M7 are wide and
# dense for the tiles' 16.5 mA each.
set tile_grid_layers {
  M6 {width 0.544 spacing 0.160 pitch 4.320 offset 1.000}
  M7 {width 0.544 spacing 0.160 pitch 5.440 offset 1.000}
}

# Over each SRAM, M5 pairs on a 1.08 um pitch meet every M4 supply strip of
# a net seven or more times. The offset of each kind keeps its last strap
# 0.2 um clear of its pin column in either orientation.
set memory_grid_layers {
  fakeregfile_64x64 {M5 {width 0.216 spacing 0.312 pitch 1.080 offset 0.400}}
  fakeram_256x64    {M5 {width 0.216 spacing 0.312 pitch 1.080 offset 0.700}}
}

# Port pins on M5, and SRAM pin columns, keep this far from an M5 strap.
set strap_pin_clearance 0.200

# ---------------------------------------------------------------- bumps
# One VDD and one VSS bump in every 50 um cell, on opposite corners of the
# cell's diagonal, each over a 16 um pad. The array is registered so that a
# VDD row (y = 155.5 um) and a VSS row (y = 180.5 um) both cross the FIFO
# banks in the north band.
set bump_pitch    50.0
set bump_pad      16.0
set bump_vdd      {12.5 5.5}
set bump_vss      {37.5 30.5}

# ---------------------------------------------------------------- scan
# Sixteen chains, each a top segment that ends in one of the two chains of
# its tile.
set scan_chains       16
set scan_strip_height 5.4

proc stitch_chains {} {
  global scan_flop_cell scan_chains scan_strip_height
  stitch_top_chains $scan_flop_cell $scan_chains $scan_strip_height
}

# ---------------------------------------------------------------- placement and routing
set place_density    0.60
set signal_layers    {M2 M7}
set top_signal_layer M7
