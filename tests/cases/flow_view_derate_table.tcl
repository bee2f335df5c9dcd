# ============================================================================
# flow_view_derate_table.tcl
# Bad input: a timing view whose constraint table spans two lines
# ============================================================================

# Written for the view derate step in flow/common/view_derate.tcl, which
# edits each input's setup and hold tables in place and must stop with
# FLW-0072 on a table that it cannot read, rather than leave it unedited.
# The placed tile stands in for the final one. Its view is written, the
# first setup table is split over two lines, and the step runs on it.
source flow/$::env(FLOW_BLOCK)/setup.tcl
load_stage $block_dir gplace $sdc_func
source $kit_dir/setRC.tcl
estimate_parasitics -placement
set scratch $block_dir/checks/view_derate_table
file mkdir $scratch
set view $scratch/zcull_tile.lib
write_timing_model -library_name bad_view -cell_name zcull_tile $view

set handle [open $view]
set text [read $handle]
close $handle
set start [string first "timing_type : setup_rising;" $text]
if {$start < 0} {
  error "the view has no setup arc"
}
if {![regexp -start $start -indices {values\("([^"]*)"\);} $text whole numbers]} {
  error "the view's setup arc has no values"
}
set numbers [string range $text {*}$numbers]
set text [string replace $text {*}$whole "values(\"$numbers\", \\\n          \"$numbers\");"]
set handle [open $view w]
puts -nonewline $handle $text
close $handle

source flow/common/view_derate.tcl
derate_view_constraints $view
