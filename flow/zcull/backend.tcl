# ============================================================================
# backend.tcl
# Top settings for clock tree, routing and finish
# ============================================================================

source flow/common/corners.tcl
set top_corners {SS FF}
source flow/zcull/setup.tcl
source flow/zcull/clock_procs.tcl
source flow/common/scan_enable.tcl

# ---------------------------------------------------------------- layers
# Clock nets are given M4 to M7, whose RC is close to the M5 figure that
# the tree is estimated with. From M2 up, the router took clock wires on
# M2 and M3 at twice the resistance. The global router can still put a
# hand-built branch clock net on M2 and M3 (the tile trunk, run 18); the
# global route stage moves such guides up (lift_clock_guides in
# flow/zcull/global_route.tcl), and the tree's own nets keep the layers.
set route_layers     M2-M7
set clock_layers     M4-M7
set clock_wire_layer M5

# ---------------------------------------------------------------- clock tree
set clock_buffers    {BUFx12_ASAP7_75t_L}
set clock_root       BUFx12_ASAP7_75t_L
set clock_gate_cell  ICGx4_ASAP7_75t_R
set clock_cluster_size     16
set clock_cluster_diameter 30
set clock_gate_cluster_size 4
# At SS, so that clock pins stay within the 60 ps limit at TT
set clock_slew_limit       60
# Delay buffer of the band, tile and port-register balances
set balance_buffer         BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------- repair
# Margins in ps, and in percent for slew, from run 10's figures at each
# stage against its routed extraction (floorplan document, section 6.2):
# setup fell 11.6 ps from the tree and 10.5 ps from global route to
# routing, hold at routing was 12.7 ps worse than at global route, and 107
# pins were over the slew limit once extracted, the worst by 29%.
set cts_setup_margin   20
set cts_hold_margin    25
set groute_setup_margin 15
set groute_hold_margin  20
set groute_slew_margin  25
# Shift hops are a few micrometres of wire between neighbouring flops, so
# their estimate should lie closer to the extraction than a long path's;
# the shift passes of hold repair take this smaller margin, which run 13's
# sign-off checks in shift mode.
set shift_hold_margin  10
set hold_margin        $groute_hold_margin
set repair_hold_margin 5
set setup_iterations   200
