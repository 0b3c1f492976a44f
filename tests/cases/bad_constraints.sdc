# ==========================================================================
# bad_constraints.sdc  Constraints that check_flow.tcl must refuse
# ==========================================================================

# A clock on a gate that does not exist, and no port delays at all, so that
# names match nothing and endpoints are left unconstrained.
create_clock -name clk_in -period 8.333 [get_ports clk_in]
create_generated_clock -name clk_div2 -source [get_ports clk_in] \
    -edges {1 2 5} [get_pins *no_such_gate.cell/GCLK]
set_case_analysis 0 [get_ports scan_en]
