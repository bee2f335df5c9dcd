# ============================================================================
# backend.tcl
# Top settings for clock tree, routing and finish
# ============================================================================

source flow/common/corners.tcl
set top_corners {SS FF}
source flow/zcull/setup.tcl

# ---------------------------------------------------------------- layers
set route_layers     M2-M7
set clock_wire_layer M5

# ---------------------------------------------------------------- clock tree
set clock_buffers    {BUFx12_ASAP7_75t_L}
set clock_root       BUFx12_ASAP7_75t_L
set clock_gate_cell  ICGx4_ASAP7_75t_R

# ---------------------------------------------------------------- repair
set hold_margin        10
set repair_hold_margin 5
set setup_iterations   200
