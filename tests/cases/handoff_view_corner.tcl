# ============================================================================
# handoff_view_corner.tcl
# Timing views compared at the other corner
# ============================================================================

if {$side_name eq "view"} {
  set view_lib [string map {_SS.lib _FF.lib _FF.lib _SS.lib} $view_lib]
}
