# ==========================================================================
# layer_rc.tcl  Layer parasitics scaled to each corner's RC
# ==========================================================================

# The sign-off extracts the slow corner at max RC and the fast corner at
# min RC, with wire capacitance 12% above and below nominal. The platform's
# nominal settings are read again for each corner with that scale, so that
# placement and global-route estimates time hold at the fast corner with
# the lighter wires it will have.
set rc_scale {slow 1.12 fast 0.88}

source $::env(PLATFORM_DIR)/setRC.tcl

set corners [sta::scenes]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $settings line] >= 0} {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
    }
    foreach corner $corners {
        if {![dict exists $rc_scale $corner]} {
            continue
        }
        set scaled {}
        set previous ""
        foreach word $arguments {
            if {$previous in {-capacitance -h_capacitance -v_capacitance}} {
                set word [expr {$word * [dict get $rc_scale $corner]}]
            }
            lappend scaled $word
            set previous $word
        }
        $command {*}$scaled -corner $corner
    }
}
close $settings
puts "layer rc: capacitance scaled for [join [lmap corner $corners {format "%s %s" $corner [expr {[dict exists $rc_scale $corner] ? [dict get $rc_scale $corner] : 1.0}]}] {, }]"
