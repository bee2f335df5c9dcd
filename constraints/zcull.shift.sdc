# ============================================================================
# zcull.shift.sdc
# Top-level constraints, scan shift mode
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

# Both SRAM macros have a typical view only, so their arcs carry 10% at
# every corner in place of the 5% of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# The tiles' views hold one clock-to-output table per arc, written from the
# late path, and early analysis reads the same table: the flat layout's
# early paths out of a tile were 24 to 28 ps faster at SS and 11 to 14 ps
# at FF, 5% of the arc (handoff-compare-2). The tiles' early derate is
# doubled to cover it. Flat timing loads no cell of that name, and the
# line then sets nothing.
if {[llength [get_lib_cells -quiet */zcull_tile]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */zcull_tile]
}

# ---------------------------------------------------------------- mode
# scan_en is high through the shift, so that every scan flop takes SI and
# every clock gate is open through its test enable. It is not held here by
# case analysis: an ICG whose test enable is constant passes no clock edge
# in the timer, which leaves every register behind a clock gate untimed.
# scan_en is unregistered (specification, section 9.3) and is timed as a
# data input of this mode, with the port budget below, to every scan flop's
# SE pin and every clock gate's test enable. The functional paths are timed
# here too, at the shift period.

# ---------------------------------------------------------------- design rules
# The tile views' data inputs carry a max_transition of 80 ps, the slew at
# which their setup arcs were measured, and repair holds the tiles' pins to
# it. Every other net is held to 200 ps: without a limit the broadcast nets
# reached 700 ps, and a limit of 100 ps on every net added 8,900 buffers.
# The limit is set on the design, because repair ignores one set on a
# clock's data paths.
set_max_transition 200 [current_design]

# ---------------------------------------------------------------- port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan_en among them, 40% of the shift period
set_input_delay  {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
