# ============================================================================
# flow_view_parasitics.tcl
# Bad input: a tile view written from a SPEF that lacks one loaded net
# ============================================================================

# Written for the view's parasitics check in flow/zcull_tile/abstract.tcl,
# which must stop with FLW-0032. The placed tile stands in for the final
# one: its estimated parasitics are written as the stage's SPEF, one net
# with loads is taken out, and the view is written from that pair in a
# session of its own.
source flow/$::env(FLOW_BLOCK)/setup.tcl
load_stage $block_dir gplace $sdc_func
source $kit_dir/setRC.tcl
set scratch $block_dir/checks/view_parasitics
file mkdir $scratch
write_db $scratch/final.odb
# Clock nets are estimated only on a propagated clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $scratch/whole.spef

# The first net section whose net has a driver and a load is dropped.
set handle [open $scratch/whole.spef]
set text [read $handle]
close $handle
set start [string first "\n*D_NET " $text]
set dropped ""
while {$start >= 0} {
  set end [string first "\n*END" $text $start]
  set section [string range $text $start [expr {$end + 4}]]
  regexp {\*D_NET (\S+)} $section -> name
  set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
  if {$net ne "NULL" && [$net getITermCount] > 1} {
    set dropped $name
    set text [string replace $text $start [expr {$end + 4}]]
    break
  }
  set start [string first "\n*D_NET " $text [expr {$end + 4}]]
}
if {$dropped eq ""} {
  error "no loaded net in the estimated SPEF"
}
set handle [open $scratch/final.spef w]
puts -nonewline $handle $text
close $handle
puts "net $dropped taken out of the SPEF"

set ::env(BLOCK_DIR) $scratch
set ::env(VIEW_STAGE) final
set ::env(VIEW_CORNER) SS
if {[catch {exec openroad -no_init -exit flow/zcull_tile/abstract.tcl 2>@1} output]} {
  puts $output
  exit 1
}
puts $output
puts "the view was written"
