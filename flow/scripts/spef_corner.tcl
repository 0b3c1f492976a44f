# ==========================================================================
# spef_corner.tcl  Nominal extraction scaled to an RC corner
# ==========================================================================

# The flow's extraction is nominal. The sign-off times the slow corner with
# max RC and the fast corner with min RC, its SPEF capacitance unit 12%
# above and below nominal (1.12 and 0.88 pF), so a corner here reads a copy
# of the nominal file with the same unit.
proc zsp_spef_corner {spef corner folder} {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set input [open $spef]
    set copy [file join $folder [file rootname [file tail $spef]]_$corner.spef]
    set output [open $copy w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $output $line
    }
    if {!$found} {
        close $input
        close $output
        error "spef corner: $spef has no *C_UNIT line"
    }
    fcopy $input $output
    close $input
    close $output
    return $copy
}
