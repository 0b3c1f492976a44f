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
source [file join $zsp_scripts decap.tcl]
zsp_decaps $::env(REPORTS_DIR)/decap_tiles.tsv
check_placement
