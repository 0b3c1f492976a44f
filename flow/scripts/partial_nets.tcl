# ==========================================================================
# partial_nets.tcl  Nets that the extraction leaves partial
# ==========================================================================

# Run in a session of its own, since extract_parasitics drops the router's
# patches from the database that it reads.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ZSP_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ZSP_SPEF)
read_spef $::env(ZSP_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set block [ord::get_db_block]
set nets {}
set partial 0
foreach line [split $report "\n"] {
    if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
        set partial 1
    } elseif {[regexp {^Found } $line]} {
        set partial 0
    } elseif {$partial && [regexp {^ (\S+)/(\S+)$} $line -> inst pin]} {
        lappend nets [[[[$block findInst $inst] findITerm $pin] getNet] getName]
    }
}

set handle [open $::env(ZSP_OUTPUT) w]
foreach net $nets {
    puts $handle $net
}
close $handle
puts "partial nets: [llength $nets]"
