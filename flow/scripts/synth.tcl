# ==========================================================================
# synth.tcl  Flat synthesis with clock-gate inference
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# Register arrays
# --------------------------------------------------------------------------

# The register files that remain in logic must stay below the limit.
yosys proc
flatten
opt_clean
memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Each word becomes its own register before coarse synthesis, so that no
# memory pass widens the words of an array into one: the flops then keep
# the RTL's names (u_fir.shadow_tap[14][30], not u_fir.shadow_tap[0][478]),
# which is how the sign-off pairs the netlist's registers with the RTL's.
memory_map

# --------------------------------------------------------------------------
# Coarse synthesis
# --------------------------------------------------------------------------

synth -flatten -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -top $::env(DESIGN_NAME) -run fine:

chformal -remove
delete t:\$print
renames -wire
opt -purge

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Every group of at least ZSP_GATE_MIN_FLOPS flops that shares a clock and
# an enable gets a gate below its unit's gate. The gate's test enable is
# tied low here and joined to scan_en at the floorplan, with the scan flops.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(ZSP_GATE_MIN_FLOPS)

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
