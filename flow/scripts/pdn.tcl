# ==========================================================================
# pdn.tcl  Power grid of the zoom spectrometer
# ==========================================================================

source [file join [file dirname [info script]] plan.tcl]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}

# The macros' periphery and array supplies both run on VDD.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Metal1 rails under the rows, tied to vertical TopMetal1 straps, which are
# the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# Each macro's VDD!, VDDARRAY! and VSS! pins run north-south on Metal4 and
# are crossed by horizontal Metal5 straps, which join the TopMetal1 straps
# above. The VDD! pins reach only 38.8 um (2048x64) or 47.0 um (two-port)
# in from the pin edge, and VDDARRAY! starts a few um beyond them. So the
# pitch stays under that reach, and each macro's offset puts the first VDD
# strap inside the VDD! pins and the second clear of the gap before
# VDDARRAY!, where a strap would only touch the pin ends.
set strap_width 3.0
set strap_pitch 30.0
set clearance   0.5

proc zsp_pin_extent {master name} {
    set extent {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend extent [list [zsp_um [$box yMin]] [zsp_um [$box yMax]]]
            }
        }
    }
    return $extent
}

foreach column $::zsp_columns {
    foreach entry $column {
        lassign $entry wrapper rule orientation
        set inst   [zsp_find_macro $wrapper]
        set master [$inst getMaster]
        set height [zsp_um [$master getHeight]]

        # Reach of the short VDD! pins and start of VDDARRAY!, from the LEF,
        # measured from the pin edge (the master's south edge).
        set reach 0.0
        foreach span [zsp_pin_extent $master VDD!] {
            lassign $span y0 y1
            if {$y1 - $y0 < $height / 2} {
                set reach [expr {max($reach, $y1)}]
            }
        }
        set array $height
        foreach span [zsp_pin_extent $master VDDARRAY!] {
            set array [expr {min($array, [lindex $span 0])}]
        }
        set lowest  [expr {$array + $clearance + $strap_width / 2 - $strap_pitch}]
        set highest [expr {$reach - $clearance - $strap_width / 2}]
        if {$reach == 0.0 || $lowest > $highest} {
            error "pdn: no VDD strap position fits [$master getName]"
        }
        set depth [zsp_snap [expr {($lowest + $highest) / 2}] 0.01]

        # Offset of the first strap from the macro's south edge as placed.
        if {$orientation eq "R0"} {
            set centre $depth
        } else {
            set centre [expr {$height - $depth}]
        }
        set offset [zsp_snap [expr {fmod($centre - $strap_width / 2, $strap_pitch)}] 0.01]

        # The instance is given as an anchored pattern, since pdngen matches
        # names as regular expressions and dots occur in flat names.
        set pattern "^[string map {. \\.} [$inst getName]]\$"
        define_pdn_grid -macro -name $wrapper -instances $pattern \
            -grid_over_boundary -voltage_domains CORE
        add_pdn_stripe -grid $wrapper -layer Metal5 -width $strap_width \
            -pitch $strap_pitch -offset $offset -spacing [expr {$strap_pitch / 2 - $strap_width}] \
            -starts_with POWER
        add_pdn_connect -grid $wrapper -layers {Metal4 Metal5}
        add_pdn_connect -grid $wrapper -layers {Metal5 TopMetal1}
        puts [format "pdn: %-10s VDD strap %.2f um from the pin edge, offset %.2f um" \
            $wrapper $depth $offset]
    }
}
