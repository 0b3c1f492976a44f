# ==========================================================================
# plan.tcl  Floorplan figures common to the hook scripts
# ==========================================================================

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

set ::zsp_site_width 0.48
set ::zsp_row_height 3.78

# Die to core, two rows high and on the site grid across.
set ::zsp_margin_x 7.68
set ::zsp_margin_y 7.56

# --------------------------------------------------------------------------
# Macro columns
# --------------------------------------------------------------------------

# Columns from west to east in data-flow order. Each entry names a wrapper
# instance, its placement rule and its orientation. R0 puts the pins on the
# south edge and MX on the north edge.
set ::zsp_columns {
    {{staging   south  MX} {state_cic cic R0}   {state_fir fir MX}}
    {{frame0    south  MX} {frame1    north R0}}
    {{fftbuf0   below  MX} {fftbuf1   above R0}}
    {{acc0      south  MX} {acc1      north R0}}
}

# Keep-out between the core's west and east edges and the outer columns,
# and the routing channel between neighbouring columns.
set ::zsp_edge_halo  10.08
set ::zsp_column_gap 56.0

# Lower edge of state_cic, and the least gap between state_cic and
# state_fir, whose Metal4 supply pins face each other.
set ::zsp_cic_y      900.0
set ::zsp_fir_gap    10.0

# Height of the FFT engine's space between fftbuf0 and fftbuf1, centred on
# the spine.
set ::zsp_fft_gap    624.0

# --------------------------------------------------------------------------
# Halos
# --------------------------------------------------------------------------

# No cell stands within these distances of a macro: more on the pin edge,
# to leave the pins' escape routing free.
set ::zsp_halo_pin   18.9
set ::zsp_halo_side  10.08

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc zsp_um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc zsp_dbu {um} {
    return [ord::microns_to_dbu $um]
}

# The kit macro inside the named wrapper, found by master and name.
proc zsp_find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
            continue
        }
        if {[regexp "(^|\[./\])${wrapper}\[./\](.+\[./\])?macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in wrapper $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc zsp_snap {value step} {
    return [expr {round($value / $step) * $step}]
}
