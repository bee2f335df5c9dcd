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

# broadcast, coarse writes and fine responses
set_input_delay  {*}$outside -max 500 [get_ports {bc_nonfinite bc_cull_enable bc_data* cu_all cu_index* cu_value* fine_rsp_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {bc_nonfinite bc_cull_enable bc_data* cu_all cu_index* cu_value* fine_rsp_data*}]

# The valid inputs also open the root clock gate, which is clocked about
# 300 ps ahead of the registers, so they get 350 ps outside and 650 inside.
set_input_delay  {*}$outside -max 350 [get_ports {bc_tri_valid bc_param_valid cu_valid}]
set_input_delay  {*}$outside -min 0   [get_ports {bc_tri_valid bc_param_valid cu_valid}]

# pipelined reset and unused scan inputs
set_input_delay  {*}$outside -max 500 [get_ports {rst_n scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_in*}]

# fine requests and results
set_output_delay {*}$outside -max 500 [get_ports {fine_req_* res_* scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {fine_req_* res_* scan_out*}]
