# ==========================================================================
# macro_antenna.tcl  Antenna ratios at the SRAM inputs, with the macros' own metal
# ==========================================================================

# OpenROAD's antenna check counts the gate area that an SRAM's LEF gives
# each input pin, but not the metal inside the macro between that pin and
# the gate: the ANTENNAMAXAREACAR of the pin, 74.3 on an address pin of
# RM_IHPSG13_2P_256x32_c2_bm_bist. The kit's antenna deck counts it. On run
# clk-3-eco4 OpenROAD read B_ADDR[4] of state_fir.macro at a cumulative
# ratio of 151.4 on Metal3, and a copy of the kit's deck in which a driver
# protects a gate only on the layers where it is already joined read that
# gate at 226.0 against the limit of 200 (151.4 + 74.3 = 225.7); six more
# SRAM inputs were over the limit by that reading.
#
# zsp_macro_antenna_over returns each SRAM input pin whose cumulative
# ratio on some layer, as OpenROAD gives it plus the pin's ANTENNAMAXAREACAR,
# passes (1 - margin) of the ratio that OpenROAD requires on that layer. The
# required ratio already grows where a diffusion joins the net, so a pin
# whose driver or diode is joined on that layer is not returned.
# zsp_macro_antenna_diodes places an sg13g2_antennanp beside each such pin.

# Each macro input pin's ANTENNAMAXAREACAR, the largest over its layers,
# from the LEF files named. A pin with gate area and no such figure takes
# its partial metal area over its gate area.
proc zsp_macro_antenna_figures {lef_files} {
    set figures {}
    foreach path $lef_files {
        set source [open $path]
        set macro ""
        set pin ""
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                set macro $name
            } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
                set car ""
                set gate 0.0
                set metal 0.0
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                if {$car ne ""} {
                    dict set figures $macro $pin $car
                } elseif {$gate > 0} {
                    dict set figures $macro $pin [expr {$metal / $gate}]
                }
                set pin ""
            } elseif {$pin ne ""} {
                if {[regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> value]} {
                    set car [expr {$car eq "" ? $value : max($car, $value)}]
                } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value]} {
                    set gate [expr {$gate + $value}]
                } elseif {[regexp {ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $line -> value]} {
                    set metal [expr {$metal + $value}]
                }
            }
        }
        close $source
    }
    return $figures
}

# The cumulative area ratios of one net's pins, from OpenROAD's verbose
# report: a list of {pin layer ratio required} for every layer.
proc zsp_macro_antenna_ratios {net report} {
    file delete $report
    check_antennas -net $net -verbose -report_file $report
    if {![file exists $report]} {
        error "macro antenna: check_antennas wrote no report for $net"
    }
    set source [open $report]
    set ratios {}
    set pin ""
    set layer ""
    set cumulative ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
            set layer $name
            set cumulative ""
        } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.eE+-]+)} $line -> value]} {
            set cumulative $value
        } elseif {[regexp {^\s*Required ratio:\s+([0-9.eE+-]+)\s+\(Cumulative area\)} $line -> value]} {
            if {$cumulative eq "" || $pin eq "" || $layer eq ""} {
                close $source
                error "macro antenna: unparsed report for $net at '$line'"
            }
            lappend ratios [list $pin $layer $cumulative $value]
            set cumulative ""
        }
    }
    close $source
    return $ratios
}

proc zsp_macro_antenna_over {lef_files margin report} {
    set figures [zsp_macro_antenna_figures $lef_files]
    set block [ord::get_db_block]
    set over {}
    set pins 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            if {![dict exists $figures [$master getName] $pin_name]} {
                error "macro antenna: [$master getName] $pin_name has no antenna figures in its LEF"
            }
            set inside [dict get $figures [$master getName] $pin_name]
            set full "[$inst getName]/$pin_name"
            set found 0
            set worst {}
            foreach entry [zsp_macro_antenna_ratios [$net getName] $report] {
                lassign $entry pin layer ratio required
                if {$pin ne $full} {
                    continue
                }
                set found 1
                set total [expr {$ratio + $inside}]
                if {$required > 0 && $total > (1.0 - $margin) * $required
                    && ($worst eq "" || $total - $required > [lindex $worst 1] - [lindex $worst 2])} {
                    set worst [list $layer $total $required]
                }
            }
            incr pins
            if {!$found} {
                # A net with no wire (a pin joined by abutment) has no ratio.
                if {[$net getWire] ne "NULL"} {
                    error "macro antenna: no ratio for $full on [$net getName]"
                }
                continue
            }
            if {$worst ne ""} {
                lassign $worst layer total required
                puts [format "macro antenna: %-32s %-10s %6.1f with the macro's %5.1f, required %.1f" \
                    $full $layer $total $inside $required]
                lappend over $iterm
            }
        }
    }
    puts "macro antenna: [llength $over] of $pins SRAM input pins over [expr {round((1.0 - $margin) * 100)}]% of the required ratio"
    return $over
}

# An sg13g2_antennanp just outside the macro's edge at each pin, left for
# the detailed placement to legalise. The wires of the pins' nets are
# destroyed, so that the router joins each diode afresh.
proc zsp_macro_antenna_diodes {iterms} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "macro antenna: sg13g2_antennanp not found"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach iterm $iterms {
        set net [$iterm getNet]
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "macro antenna: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
        }
        # The pin's nearest edge of the macro, and a site beyond it.
        set distances [list \
            [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
            [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
        set edge [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
        switch $edge {
            bottom { set px [expr {$x - $width / 2}]; set py [expr {[$box yMin] - $height}] }
            top    { set px [expr {$x - $width / 2}]; set py [$box yMax] }
            left   { set px [expr {[$box xMin] - $width}]; set py [expr {$y - $height / 2}] }
            right  { set px [$box xMax]; set py [expr {$y - $height / 2}] }
        }
        set diode [odb::dbInst_create $block $master "macro_pin_diode_$count"]
        $diode setLocation $px $py
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    puts "macro antenna: $count diodes placed at SRAM input pins"
    return $count
}
