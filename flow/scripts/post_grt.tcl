# ==========================================================================
# post_grt.tcl  Clock alignment, antennas and decap after global route
# ==========================================================================

set zsp_scripts [file dirname [file normalize [info script]]]
source [file join $zsp_scripts align.tcl]

# Antennas
# Diodes are placed here with a margin on the ratio, so that few are
# needed after detailed routing, where the decap cells leave only a fifth
# of each tile's free sites.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 20
check_placement

# Decap
# Each tile's share of the need rests on the workload's activity, from a
# simulation of this netlist with the bench. The timer's default activity
# opens every clock gate and gave the front end's tiles a tenth of their
# workload share.
set activity $::env(OBJECTS_DIR)/decap_activity
file mkdir $activity
write_verilog $activity/zsp.v
set project [file dirname [file dirname $zsp_scripts]]
exec sh -c "cd $project && python3 scripts/idle_power.py --activity-only --design $activity/zsp.v --work $activity" >@ stdout
source [file join $zsp_scripts decap.tcl]
zsp_decaps $::env(REPORTS_DIR)/decap_tiles.tsv $activity/activity/load.saif
check_placement
