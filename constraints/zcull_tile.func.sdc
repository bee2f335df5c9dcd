# ============================================================================
# zcull_tile.func.sdc
# Quadrant tile constraints, functional mode
# ============================================================================

# Units are ps and fF, from the kit's Liberty.

# ---------------------------------------------------------------- clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- mode
# Scan enable is held low in functional mode, so the SI arcs of the scan
# flops and the test enables of the clock gates are off.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- port loads and drivers
set_load 5 [all_outputs]
# The tile's timing views are written with ::tile_timing_view set, because a
# driving cell on clk would be counted into every arc of the view.
if {![info exists ::tile_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, wakes, coarse writes and fine responses. Each input goes
# straight to a register; the wakes are registered on the free clock before
# they open a clock gate, so the valids take the same budget as the data.
set_input_delay  {*}$outside -max 500 [get_ports {bc_* cu_* fine_rsp_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {bc_* cu_* fine_rsp_data*}]

# pipelined reset and unused scan inputs
set_input_delay  {*}$outside -max 500 [get_ports {rst_n scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_in*}]

# fine requests and results
set_output_delay {*}$outside -max 500 [get_ports {fine_req_* res_* scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {fine_req_* res_* scan_out*}]
