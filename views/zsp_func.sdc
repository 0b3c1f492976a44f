# Constraints of zsp in func mode, copied from constraints/zsp_func.sdc by make views
# ==========================================================================
# zsp_func.sdc  Functional mode constraints of the zoom spectrometer
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# The flow reads this file with scan_en, scan_clk and scan_in left free, so
# that it repairs the shift paths too. Sign-off reads it with them held.
if {![info exists ::zsp_scan_en_free]} {
    # scan_en is low in functional mode, so the clock mux passes clk_in,
    # every clock gate follows its enable and every flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
    # scan_clk is stopped outside shift mode.
    set_case_analysis 0 [get_ports scan_clk]
    # The tester holds the scan inputs low outside shift mode.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# --------------------------------------------------------------------------
# clk_in
# --------------------------------------------------------------------------

create_clock -name clk_in -period 8.333 [get_ports clk_in]
set_clock_uncertainty -setup 0.25 [get_clocks clk_in]
set_clock_uncertainty -hold  0.05 [get_clocks clk_in]

# --------------------------------------------------------------------------
# clk_div2
# --------------------------------------------------------------------------

# Divided by gating clk_in at cg_div2, which passes one clk_in pulse in two.
# The clock is generated on the gate output because the tree builder stops on
# a generated clock at a divider register.
create_generated_clock -name clk_div2 -source [get_ports clk_in] \
    -edges {1 2 5} [get_pins *cg_div2.cell/GCLK]

# clk_in itself ends behind the gate, or it would time the clk_div2
# registers a second time at the clk_in period. It ends at the pins that the
# gate output drives, not at the output itself, because there it would also
# cut the path from clk_in that gives clk_div2 its source latency (STA-1062).
set_sense -type clock -stop_propagation -clocks [get_clocks clk_in] \
    [get_pins -of_objects [get_nets -of_objects [get_pins *cg_div2.cell/GCLK]] \
         -filter "direction==input"]

set_clock_uncertainty -setup 0.5  [get_clocks clk_div2]
set_clock_uncertainty -hold  0.05 [get_clocks clk_div2]

# --------------------------------------------------------------------------
# clk_div4
# --------------------------------------------------------------------------

# Divided by gating clk_in at cg_div4, which passes one clk_in pulse in four.
create_generated_clock -name clk_div4 -source [get_ports clk_in] \
    -edges {1 2 9} [get_pins *cg_div4.cell/GCLK]

# clk_in ends behind this gate too, for the same reasons as at cg_div2.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_in] \
    [get_pins -of_objects [get_nets -of_objects [get_pins *cg_div4.cell/GCLK]] \
         -filter "direction==input"]

set_clock_uncertainty -setup 1.0  [get_clocks clk_div4]
set_clock_uncertainty -hold  0.05 [get_clocks clk_div4]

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
# West port: samples
# --------------------------------------------------------------------------

set west_inputs [get_ports {smp_data[*] smp_chan[*] smp_valid smp_sync}]
set outside     [at_mean_arrival clk_in]
set_input_delay {*}$outside -max 3.8 $west_inputs
set_input_delay {*}$outside -min 0.3 $west_inputs

# --------------------------------------------------------------------------
# East port: spectra
# --------------------------------------------------------------------------

set_input_delay {*}$outside -max 4.2 [get_ports spec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports spec_ready]

set east_outputs [get_ports {spec_valid spec_power[*] spec_window[*] spec_bin[*]}]
set_output_delay {*}$outside -max 4.6 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# --------------------------------------------------------------------------
# North port: registers
# --------------------------------------------------------------------------

# The register port has no clock. Each of its pins is given the clock of
# the flops behind it at no delay, so that every path has a clock, and the
# maximum delays replace the setup checks.

set_input_delay 0.0 -clock clk_div4 [get_ports reg_req]
# reg_req enters a two-flop synchronizer on clk_div4. The bound keeps its
# wire short against the synchronizer's settling time.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports reg_req]
# An asynchronous request edge has no hold requirement.
set_false_path -hold -from [get_ports reg_req]

set bundled_inputs [get_ports {reg_addr[*] reg_write reg_wdata[*]}]
set_input_delay 0.0 -clock clk_div4 $bundled_inputs
# Address, direction and write data are held stable by the processor from
# before reg_req rises until reg_ack is seen, and are sampled only once the
# synchronized request qualifies them, at least two clk_div4 cycles later.
# The bound keeps their skew against reg_req well inside that time.
set_max_delay 15.0 -ignore_clock_latency -from $bundled_inputs
# Held data has no hold requirement at the sampling edge.
set_false_path -hold -from $bundled_inputs

set bundled_outputs [get_ports {reg_rdata[*] reg_ack reg_irq}]
set_output_delay 0.0 -clock clk_div4 $bundled_outputs
# reg_rdata is loaded one clk_div4 cycle before reg_ack rises, and the
# processor samples it only after it sees reg_ack. Both leave clk_div4 flops
# with the same bound, so the data is settled at the pins 18 ns before the
# acknowledge. reg_irq is read as a level.
set_max_delay 15.0 -ignore_clock_latency -to $bundled_outputs
# The processor has no clock edge on which to check hold.
set_false_path -hold -to $bundled_outputs

# --------------------------------------------------------------------------
# South port: reset and scan
# --------------------------------------------------------------------------

set_input_delay 0.0 -clock clk_in [get_ports rst_n]
# rst_n asserts asynchronously and is released through one synchronizer on
# the always-on branch of clk_in, so its release edge has no clock relation.
# The bound keeps its wire within one clk_in cycle.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset edge has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# scan_out is driven low while scan_en is low, so it has no path to time in
# this mode.
