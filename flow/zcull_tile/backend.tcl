# ============================================================================
# backend.tcl
# Tile settings for clock tree, routing and finish
# ============================================================================

source flow/common/kit.tcl
source flow/common/procs.tcl
source flow/common/corners.tcl

set design_top zcull_tile
set block_dir  $::env(BLOCK_DIR)
set sdc_func   constraints/zcull_tile.func.sdc

set_thread_count $::env(FLOW_THREADS)
read_corner_views {SS FF}

# ---------------------------------------------------------------- layers
set route_layers     M2-M5
set clock_wire_layer M5

# ---------------------------------------------------------------- clock tree
# BUFx12 on M5 keeps the clock-pin slew under the kit's 60 ps at TT.
set clock_buffers    {BUFx12_ASAP7_75t_L}
set clock_root       BUFx12_ASAP7_75t_L

# ---------------------------------------------------------------- repair
set hold_margin      10
set setup_iterations 300
set fill_cells       {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
