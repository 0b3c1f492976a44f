# ==========================================================================
# post_cts.tcl  Constraints on the built tree, then timing repair
# ==========================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again
# here and the stock repair inside the tree step is skipped.
set ::clock_tree_built 1
source [file join $::env(ZSP_CONSTRAINTS) zsp_flow.sdc]

estimate_parasitics -placement
report_clock_skew
repair_timing_helper

detailed_placement
check_placement -verbose
