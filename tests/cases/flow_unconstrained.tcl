# ============================================================================
# flow_unconstrained.tcl
# Bad input: an SDC without output delays
# ============================================================================

# Written for the flow's timing setup check, which must stop with FLW-0020.
source flow/$::env(FLOW_BLOCK)/setup.tcl
file mkdir $block_dir/checks
set bad_sdc $block_dir/checks/unconstrained.sdc
set source [open $sdc_func]
set handle [open $bad_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_output_delay* $line]} {
    puts $handle $line
  }
}
close $handle
close $source
load_stage $block_dir gplace $bad_sdc
check_constrained $block_dir/checks/unconstrained_setup.txt
