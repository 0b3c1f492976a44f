# ==========================================================================
# pre_grt.tcl  Layer settings and repair rules for global route
# ==========================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# The flow's repair after global route repairs setup and hold in one call
# with one setup margin. Hold is repaired in a call of its own here, so
# that no delay cell goes on a path with less than 1 ns of setup slack at
# the slow corner.
proc repair_timing_helper {args} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 1.0 -verbose
}
