# ============================================================================
# verdict.tcl
# Timing views against flat layout timing, by path class
# ============================================================================

# Each argument after the folder is LEVEL:CORNER. For each, the flat and
# view figure files give every port's worst setup and hold slack, and the
# flat side names the class of the port's worst path. A class figure is its
# worst port's slack. A class fails where its figures, or any one port's,
# differ by more than the limit, because a class figure can agree while its
# ports do not.

proc read_figures {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set figures {}
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      error "unparsed line in $file: $line"
    }
    lassign $line port side slack class master
    dict set figures $side $port [list $slack $class]
  }
  close $handle
  if {![dict size $figures]} {
    error "no figures in $file"
  }
  return $figures
}

set limit_ps 10.0
if {[info exists ::env(HANDOFF_LIMIT_PS)] && $::env(HANDOFF_LIMIT_PS) ne ""} {
  set limit_ps $::env(HANDOFF_LIMIT_PS)
}
set folder [lindex $argv 0]
set checks {}
set status [catch {
  puts [format "%-11s %-6s %-6s %-16s %5s %9s %9s %8s  %-26s %8s" \
    level corner check class ports flat_ps view_ps diff_ps "worst port" diff_ps]
  foreach run [lrange $argv 1 end] {
    lassign [split $run :] level corner
    set flat [read_figures $folder/compare_${level}_flat_$corner.txt]
    set view [read_figures $folder/compare_${level}_view_$corner.txt]
    foreach side {max min} check {setup hold} {
      if {![dict exists $flat $side] || ![dict exists $view $side]} {
        error "$level $corner has no $check figures"
      }
      # ---------------------------------------------------------------- ports by class
      set classes {}
      dict for {port entry} [dict get $flat $side] {
        lassign $entry flat_slack class
        if {![dict exists $view $side $port]} {
          error "$port is missing from the view's figures"
        }
        set view_slack [lindex [dict get $view $side $port] 0]
        if {$flat_slack eq "none" && $view_slack eq "none"} {
          continue
        }
        if {$flat_slack eq "none" || $view_slack eq "none"} {
          dict lappend classes $class [list $port $flat_slack $view_slack unmatched]
          continue
        }
        set diff [expr {$view_slack - $flat_slack}]
        dict lappend classes $class [list $port $flat_slack $view_slack $diff [expr {abs($diff)}]]
      }

      # ---------------------------------------------------------------- class figures
      foreach class {input_register input_gate register_output input_other} {
        if {![dict exists $classes $class]} {
          if {$class ne "input_other"} {
            puts [format "%-11s %-6s %-6s %-16s %5d %9s %9s %8s" $level $corner $check $class 0 none none -]
          }
          continue
        }
        set members [dict get $classes $class]
        set unmatched [lsearch -all -inline -index 3 $members unmatched]
        set matched [lsearch -all -inline -not -index 3 $members unmatched]
        set name ${level}_${corner}_${check}_$class
        if {[llength $unmatched]} {
          puts "$name: [llength $unmatched] ports timed on one side only, first [lindex $unmatched 0 0]"
          lappend checks [list ${name}_ports [llength $unmatched] 0 0]
        }
        if {![llength $matched]} {
          continue
        }
        set flat_worst [tcl::mathfunc::min {*}[lmap member $matched {lindex $member 1}]]
        set view_worst [tcl::mathfunc::min {*}[lmap member $matched {lindex $member 2}]]
        set diff [format %.1f [expr {$view_worst - $flat_worst}]]
        set widest [lindex [lsort -real -decreasing -index 4 $matched] 0]
        puts [format "%-11s %-6s %-6s %-16s %5d %9.1f %9.1f %8.1f  %-26s %8.1f" $level $corner $check $class \
          [llength $matched] $flat_worst $view_worst $diff [lindex $widest 0] [lindex $widest 3]]
        set figure [format %.1f [expr {max(abs($diff), [lindex $widest 4])}]]
        lappend checks [list $name $figure $limit_ps [expr {$figure <= $limit_ps}]]
      }
    }
  }
} message]

# ---------------------------------------------------------------- verdict
if {$status} {
  puts "handoff_compare: $message"
  lappend checks [list run error "" 0]
}
set failed 0
foreach item $checks {
  lassign $item name figure limit passed
  puts [format "MEASURE %-4s  %-44s %8s  limit <= %s ps" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  incr failed [expr {!$passed}]
}
exit [expr {$failed > 0}]
