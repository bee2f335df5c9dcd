# ============================================================================
# measure_utilization_channel.tcl
# Channel limit lowered under the planned 10.2 um
# ============================================================================

set channel_max_um 10.0
