# ============================================================================
# corners.tcl
# Slow and fast corner views for repair
# ============================================================================

# Each corner gets its own Liberty set, so setup is repaired at SS and hold
# at both SS and FF in one session.
proc read_corner_views {corners} {
  global tech_lef cell_lefs vt_repair
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner $vt_repair] {
      read_liberty -corner $corner $lib
    }
  }
}
