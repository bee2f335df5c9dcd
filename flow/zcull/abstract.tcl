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
# The SDC drives every input from a buffer, clk among them, and
# write_timing_model would count that buffer into every arc of the view. The
# view is written from a copy that leaves the clock undriven.
set handle [open constraints/zcull.func.sdc]
set text [read $handle]
close $handle
set edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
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

# ---------------------------------------------------------------- parasitics
# The hand-off SPEF of this corner. Extraction in the session leaves every
# driver unannotated here, so the arcs would have no wire delay.
read_spef $view_dir/zcull_$corner.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
write_timing_model -library_name zcull_$corner -cell_name zcull $view_dir/zcull_$corner.lib
source flow/common/view_derate.tcl
derate_view_constraints $view_dir/zcull_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/zcull.lef
}
