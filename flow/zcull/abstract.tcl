# ============================================================================
# abstract.tcl
# Top LEF and timing view of one corner
# ============================================================================

source flow/common/kit.tcl
source flow/common/procs.tcl

set block_dir $::env(BLOCK_DIR)
set tile_dir  $::env(TILE_DIR)
set view_dir  $::env(VIEW_DIR)
set work_dir  $::env(HANDOFF_WORK)
set corner    $::env(VIEW_CORNER)

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- database and corner
# One corner a session. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which would hide hold in the chip.
# Each tile is read by its view of the same corner.
read_db $block_dir/final.odb
suppress_message STA 1212
foreach lib [concat [kit_liberty $corner $vt_repair] $macro_libs [list $tile_dir/zcull_tile_$corner.lib]] {
  read_liberty $lib
}

# ---------------------------------------------------------------- constraints
# The SDC drives every input from a buffer. write_timing_model counts a
# driving cell into the arcs that start at its port: on clk into every arc,
# and on a data input into that input's setup and hold arcs, which the user
# then counts again with a driver of his own (15.3 ps at scan_in[5] at SS:
# views of run 17 were 14.8 ps the more pessimistic on setup and 15.7 ps
# the kinder on hold there, handoff-compare-7). The view is written from a
# copy of the SDC without driving cells.
set handle [open constraints/zcull.func.sdc]
set text [read $handle]
close $handle
set edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {# \1} text]
if {$edits != 1} {
  utl::error FLW 60 "expected one set_driving_cell on all inputs in constraints/zcull.func.sdc, found $edits"
}
set view_sdc $work_dir/zcull_view_func_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

# The SDC is read before the clock is propagated, so no timing runs ahead of
# write_timing_model. Timing updated earlier in the session left the SDC's
# output load in every point of the delay tables, about 40 ps at the tile's
# outputs.
read_constraints $view_sdc

# The view's setup and hold arcs are scalars, measured at the input slew of
# this session. As in the tile's views, setup arcs are measured at the slew
# below and hold arcs at an ideal edge (a slower edge lowers the hold
# requirement), and each data input states the same slew as its
# max_transition. The SDC's driving cell reaches 38.6 ps at SS on the
# largest data input load (scan_in[5], 4.62 fF).
set view_input_slew 40
set_input_transition -max $view_input_slew [all_inputs -no_clocks]

# ---------------------------------------------------------------- parasitics
# The hand-off SPEF of this corner. Extraction in the session leaves every
# driver unannotated here, so the arcs would have no wire delay.
read_spef $view_dir/zcull_$corner.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
write_timing_model -library_name zcull_$corner -cell_name zcull $view_dir/zcull_$corner.lib
source flow/common/view_derate.tcl
derate_view_constraints $view_dir/zcull_$corner.lib
source flow/handoff/view_slew.tcl
view_input_limit $view_dir/zcull_$corner.lib $view_input_slew

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/zcull.lef
}
