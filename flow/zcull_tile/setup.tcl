# ============================================================================
# setup.tcl
# Quadrant tile settings and views
# ============================================================================

source flow/common/kit.tcl
source flow/common/procs.tcl

set design_top zcull_tile
set block_dir  $::env(BLOCK_DIR)
set sdc_func   constraints/zcull_tile.func.sdc

set_thread_count 4
read_views SS

# ---------------------------------------------------------------- floorplan
set target_utilization 0.60
# Area that repair, the clock tree and hold buffers add after the scan swap.
set growth_allowance   1.20
set core_margin        0.540

# The tile's shape follows from the top: eight tiles and seven channels in a
# row between the north and south bands, in a die of about 4.5:1.
set top_aspect         4.5
set tiles_in_row       8
set channel_width      10.0
set north_band_height  36.0
set south_band_height  50.0
set tap_distance       25
set macro_orientations {}

# ---------------------------------------------------------------- pins by edge
set pins_north   {bc_*}
set pins_south   {fine_* cu_* res_*}
set pins_west    {scan_*}
set pins_east    {}
set pins_centre  {clk rst_n}
set centre_pin_span      2.0
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ---------------------------------------------------------------- power grid
# The M5 straps are the tile's supply pins, joined from M6 at the top.
set rail_width   0.018
set strap_width  0.120
set strap_gap    0.072
set strap_pitch  5.400
set strap_offset 1.500

# ---------------------------------------------------------------- scan
set scan_chains       2
set scan_strip_height 5.4

proc stitch_chains {} {
  global scan_flop_cell scan_chains scan_strip_height
  scan_stitch $scan_flop_cell $scan_chains $scan_strip_height
}

# ---------------------------------------------------------------- placement and routing
set place_density    0.68
set signal_layers    {M2 M5}
set top_signal_layer M5
