# ==========================================================================
# zsp_flow.sdc  Both modes at once for synthesis and layout
# ==========================================================================

# scan_en is left free, so the flow sees the functional clocks and scan_clk
# through the clock mux together and repairs setup and hold in both modes.
set ::zsp_scan_en_free 1

# The flow reads a copy of this file from its results folder, so it names
# the folder of the sources in ZSP_CONSTRAINTS.
if {[info exists ::env(ZSP_CONSTRAINTS)]} {
    source [file join $::env(ZSP_CONSTRAINTS) zsp_func.sdc]
} else {
    source [file join [file dirname [info script]] zsp_func.sdc]
}

# --------------------------------------------------------------------------
# scan_clk
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# The clock mux passes either clk_in or scan_clk, never both, so paths
# between the functional clocks and scan_clk do not exist.
set_clock_groups -physically_exclusive \
    -group [get_clocks {clk_in clk_div2 clk_div4}] \
    -group [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set tester [at_mean_arrival scan_clk]

# scan_en changes only between shift and functional operation, with the
# clocks stopped. It is timed on scan_clk with the scan ports' budget, so
# that the flow builds and repairs its tree to every scan flop.
set_input_delay  {*}$tester -max 10.0 [get_ports scan_en]
set_input_delay  {*}$tester -min 0.0  [get_ports scan_en]

set_input_delay  {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$tester -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0  [get_ports {scan_out[*]}]
