# ==========================================================================
# gate_antenna.tcl  Diodes at standard-cell inputs near the antenna ratio
# ==========================================================================

# OpenROAD's antenna check and the kit's antenna deck leave Metal1 out of
# the cumulative ratio in different ways: the deck adds the gate's Metal1
# ratio, OpenROAD does not. On run base-eco of 899bab3 OpenROAD read the
# two delay-cell inputs on acc0.wdata[11] at 199.33 on Metal2 against 200,
# and the stricter antenna reading (the deck with credit only for a
# diffusion of over 0.16 um2 joined on the layer) read the same gates at
# 203.2 (Metal1 3.87 + Metal2 199.33); an input of fftbuf1.a_gate.cell read
# 199.9 and 201.1 in the same way.
#
# zsp_gate_antenna_over returns each standard-cell input pin whose
# cumulative ratio on some layer, as OpenROAD gives it, passes (1 - margin)
# of the ratio that OpenROAD requires on that layer. The required ratio
# already grows where a diffusion of over 0.16 um2 joins the net, so a pin
# whose driver or diode is joined on that layer is not returned.
# zsp_gate_antenna_diodes places an sg13g2_antennanp beside each such pin's
# cell, on the pin's net.

proc zsp_gate_antenna_over {margin report} {
    file delete $report
    check_antennas -verbose -report_file $report
    if {![file exists $report]} {
        error "gate antenna: check_antennas wrote no report"
    }
    set block [ord::get_db_block]
    set source [open $report]
    set worst {}
    set net ""
    set pin ""
    set layer ""
    set cumulative ""
    set records 0
    while {[gets $source line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
            set layer ""
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
            set layer $name
            set cumulative ""
        } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.eE+-]+)} $line -> value]} {
            set cumulative $value
        } elseif {[regexp {^\s*Required ratio:\s+([0-9.eE+-]+)\s+\(Cumulative area\)} $line -> required]} {
            if {$cumulative eq "" || $pin eq "" || $layer eq ""} {
                close $source
                error "gate antenna: unparsed report at '$line'"
            }
            incr records
            if {$required > 0 && $cumulative > (1.0 - $margin) * $required} {
                set excess [expr {$cumulative / $required}]
                if {![dict exists $worst $pin] || $excess > [lindex [dict get $worst $pin] 3]} {
                    dict set worst $pin [list $net $layer $cumulative $excess $required]
                }
            }
            set cumulative ""
        }
    }
    close $source
    if {$records == 0} {
        error "gate antenna: no cumulative ratio in $report"
    }

    set over {}
    dict for {pin entry} $worst {
        lassign $entry net layer cumulative excess required
        set parts [split $pin /]
        set inst_name [join [lrange $parts 0 end-1] /]
        set term_name [lindex $parts end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "gate antenna: no instance $inst_name for pin $pin"
        }
        # SRAM inputs are judged with the macros' own metal (macro_antenna.tcl).
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL"} {
            error "gate antenna: no pin $term_name on $inst_name"
        }
        puts [format "gate antenna: %-40s %-10s %7.2f, required %.1f" $pin $layer $cumulative $required]
        lappend over $iterm
    }
    puts "gate antenna: [llength $over] standard-cell input pins over [expr {round((1.0 - $margin) * 100)}]% of the required ratio ($records pin and layer records read)"
    return $over
}

set ::zsp_gate_diodes 0

# An sg13g2_antennanp just east of each pin's cell, left for the detailed
# placement to legalise. The wires of the pins' nets are destroyed, so that
# the router joins each diode afresh.
proc zsp_gate_antenna_diodes {iterms} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "gate antenna: sg13g2_antennanp not found"
    }
    set count 0
    foreach iterm $iterms {
        set net [$iterm getNet]
        set inst [$iterm getInst]
        set box [$inst getBBox]
        while {[$block findInst "gate_pin_diode_$::zsp_gate_diodes"] ne "NULL"} {
            incr ::zsp_gate_diodes
        }
        set diode [odb::dbInst_create $block $master "gate_pin_diode_$::zsp_gate_diodes"]
        $diode setOrient [$inst getOrient]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    puts "gate antenna: $count diodes placed at standard-cell input pins"
    return $count
}
