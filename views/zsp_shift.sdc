# Constraints of zsp in shift mode, copied from constraints/zsp_shift.sdc by make views
# ==========================================================================
# zsp_shift.sdc  Scan shift mode constraints of the zoom spectrometer
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# scan_en is high while the chains shift, so the clock mux passes scan_clk,
# every clock gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# clk_in reaches nothing past the clock mux in this mode and is held here,
# so that it is not left as an input without a delay.
set_case_analysis 0 [get_ports clk_in]

# --------------------------------------------------------------------------
# scan_clk
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set tester [at_mean_arrival scan_clk]
set_input_delay  {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$tester -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0  [get_ports {scan_out[*]}]

# Each chain ends in an AND gate (scan_out_gate_N, added when the chains are
# stitched) whose B input is scan_en, which this mode holds at 1. The timer
# still merges the transition of that constant input into the gate's output,
# and took the latest scan_out arrival from scan_en's 0.78 ns edge and the
# earliest from the chain's data (0.069 against 0.048 ns out of
# scan_out_gate_1 at the slow corner), so the two lay 14 ps further apart
# than the derates give. B never switches in this mode: its arc is taken out,
# as the case analysis above already takes out its paths.
set_disable_timing -from B -to X [get_cells {scan_out_gate_*}]

# --------------------------------------------------------------------------
# West and east ports
# --------------------------------------------------------------------------

# The filterbank and the packetizer keep running on the chip's clock while
# the chains shift, so the data ports have no relation to scan_clk. They
# are bounded like the register port, and carry nothing in this mode.

set data_inputs [get_ports {smp_data[*] smp_chan[*] smp_valid smp_sync spec_ready}]
set_input_delay 0.0 -clock scan_clk $data_inputs
# Samples and ready from the chip's clock domain, unrelated to scan_clk.
set_max_delay 15.0 -ignore_clock_latency -from $data_inputs
# Inputs unrelated to scan_clk have no hold requirement.
set_false_path -hold -from $data_inputs

set data_outputs [get_ports {spec_valid spec_power[*] spec_window[*] spec_bin[*]}]
set_output_delay 0.0 -clock scan_clk $data_outputs
# The packetizer ignores the east port while the chains shift.
set_max_delay 15.0 -ignore_clock_latency -to $data_outputs
# Outputs read by no scan_clk register have no hold requirement.
set_false_path -hold -to $data_outputs

# --------------------------------------------------------------------------
# North port and reset
# --------------------------------------------------------------------------

# The register port and rst_n stay asynchronous in shift mode and keep their
# functional bounds, on scan_clk.

set_input_delay 0.0 -clock scan_clk [get_ports reg_req]
# reg_req enters its synchronizer, which shifts like any other flop.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports reg_req]
# An asynchronous request edge has no hold requirement.
set_false_path -hold -from [get_ports reg_req]

set bundled_inputs [get_ports {reg_addr[*] reg_write reg_wdata[*]}]
set_input_delay 0.0 -clock scan_clk $bundled_inputs
# Bundled register data, bounded as in functional mode.
set_max_delay 15.0 -ignore_clock_latency -from $bundled_inputs
# Held data has no hold requirement at the sampling edge.
set_false_path -hold -from $bundled_inputs

set bundled_outputs [get_ports {reg_rdata[*] reg_ack reg_irq}]
set_output_delay 0.0 -clock scan_clk $bundled_outputs
# Register port outputs, bounded as in functional mode.
set_max_delay 15.0 -ignore_clock_latency -to $bundled_outputs
# The processor has no clock edge on which to check hold.
set_false_path -hold -to $bundled_outputs

set_input_delay 0.0 -clock scan_clk [get_ports rst_n]
# rst_n reaches only the reset synchronizer while the chains shift.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset edge has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
