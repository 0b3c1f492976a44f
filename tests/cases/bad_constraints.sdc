# ==========================================================================
# bad_constraints.sdc  Constraints that check_flow.tcl must refuse
# ==========================================================================

# A port name that matches nothing, and no output delays, so that the
# outputs are left unconstrained.
create_clock -name clk_in -period 8.333 [get_ports clk_in]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 1.0 -clock clk_in [get_ports {smp_data[*] smp_missing}]
