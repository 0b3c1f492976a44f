# ==========================================================================
# post_gpl.tcl  Spare cell clusters after global placement
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] spares.tcl]
zsp_spares $::env(REPORTS_DIR)
