# ============================================================================
# zcull_tile.shift.sdc
# Quadrant tile constraints, scan shift mode
# ============================================================================

# Units are ps and fF, from the kit's Liberty.

# ---------------------------------------------------------------- clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- mode
# scan_en is high through the shift, so that every scan flop takes SI and
# every clock gate is open through its test enable. It is not held here by
# case analysis: an ICG whose test enable is constant passes no clock edge
# in the timer, which leaves every register behind a clock gate untimed.
# scan_en is unregistered (specification, section 9.3) and is timed as a
# data input of this mode, with the port budget below, to every scan flop's
# SE pin and every clock gate's test enable. The functional paths are timed
# here too, at the shift period.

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

# every port, scan_en among them, 40% of the shift period
set_input_delay  {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
