# ============================================================================
# power.tcl
# Standard-cell power by level and mode
# ============================================================================

# The figures are those of the own check power-ratios: the testbench runs on
# the final netlists at 1 ns, and each run's switching activity is read back
# onto the netlists with their parasitics at TT.

proc power_figures {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set tiles {}
  foreach {line copy value} [regexp -all -inline -line {^POWER (u_tile_\d) +([0-9.eE+-]+) mW$} $text] {
    dict set tiles $copy $value
  }
  if {[dict size $tiles] != 8} {
    error "$file gives [dict size $tiles] tiles, not 8"
  }
  if {![regexp -line {^POWER top +([0-9.eE+-]+) mW$} $text -> top] ||
      ![regexp -line {^POWER standard_cells_mw ([0-9.eE+-]+)$} $text -> block]} {
    error "no top or block figure in $file"
  }
  set tiles_sum [tcl::mathop::+ {*}[dict values $tiles]]
  if {abs($tiles_sum + $top - $block) > 0.01} {
    error "$file: tiles and top add to [expr {$tiles_sum + $top}] mW, not $block"
  }
  return [list [tcl::mathfunc::max {*}[dict values $tiles]] $tiles_sum $top $block]
}

# The bench log names the run and its window, and says that it passed.
proc bench_run {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    error "$file does not end in BENCH PASS"
  }
  if {![regexp -line {^FIGURE workload_from_ns (\d+)$} $text -> from] ||
      ![regexp -line {^FIGURE workload_to_ns (\d+)$} $text -> to]} {
    error "no window in $file"
  }
  return "$from-$to"
}

set folder [lindex $argv 0]
set limits {idle 15.0 onequad 40.0}
set checks {}
set status [catch {
  foreach test {workload onequad idle} {
    dict set figures $test [power_figures $folder/power_$test.txt]
    dict set windows $test [bench_run $folder/gates/$test.log]
  }
  set full [lindex [dict get $figures workload] 3]
  if {$full <= 0} {
    error "no full-load power"
  }

  # ---------------------------------------------------------------- table
  puts "Standard-cell power at TT, gate-level bench on the final netlists with SPEF ($folder)"
  puts [format "%-13s %-15s %-10s %12s %9s %8s %9s %9s" mode "bench run" window_ns \
    tile_max_mw tiles_mw top_mw block_mw of_full]
  foreach test {workload onequad idle} mode {"full load" "one quadrant" idle} {
    lassign [dict get $figures $test] tile_max tiles top block
    set share [expr {100.0 * $block / $full}]
    puts [format "%-13s %-15s %-10s %12.3f %9.3f %8.3f %9.3f %8.2f%%" $mode +test=$test \
      [dict get $windows $test] $tile_max $tiles $top $block $share]
    if {[dict exists $limits $test]} {
      set limit [dict get $limits $test]
      lappend checks [list ${test}_ratio [format %.2f $share] "<= $limit%" [expr {$share <= $limit}]]
    }
  }
} message]

# ---------------------------------------------------------------- verdict
if {$status} {
  puts "handoff_power: $message"
  lappend checks [list run error "" 0]
}
set failed 0
foreach item $checks {
  lassign $item name figure limit passed
  puts [format "MEASURE %-4s  %-16s %8s  limit %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  incr failed [expr {!$passed}]
}
exit [expr {$failed > 0}]
