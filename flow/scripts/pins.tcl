# ==========================================================================
# pins.tcl  Pin edges of the zoom spectrometer by port prefix
# ==========================================================================

source [file join [file dirname [info script]] plan.tcl]

proc zsp_box {wrapper} {
    set box [[zsp_find_macro $wrapper] getBBox]
    return [list [zsp_um [$box xMin]] [zsp_um [$box yMin]] [zsp_um [$box xMax]] [zsp_um [$box yMax]]]
}

proc zsp_ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

lassign [zsp_box staging]   staging_x0   staging_y0   staging_x1   staging_y1
lassign [zsp_box state_cic] cic_x0       cic_y0       cic_x1       cic_y1
lassign [zsp_box state_fir] fir_x0       fir_y0       fir_x1       fir_y1
lassign [zsp_box frame0]    frame0_x0    frame0_y0    frame0_x1    frame0_y1
lassign [zsp_box fftbuf0]   fftbuf0_x0   fftbuf0_y0   fftbuf0_x1   fftbuf0_y1
lassign [zsp_box acc0]      acc0_x0      acc0_y0      acc0_x1      acc0_y1
lassign [zsp_box acc1]      acc1_x0      acc1_y0      acc1_x1      acc1_y1

# --------------------------------------------------------------------------
# West: samples beside the selector
# --------------------------------------------------------------------------

set y0 [expr {$staging_y1 + $::zsp_halo_pin}]
set y1 [expr {$cic_y0 - $::zsp_halo_pin}]
set_io_pin_constraint -pin_names [zsp_ports {smp_*}] -region left:$y0-$y1

# --------------------------------------------------------------------------
# East: spectra at the spine
# --------------------------------------------------------------------------

set y0 [expr {$acc0_y1 + $::zsp_halo_pin}]
set y1 [expr {$acc1_y0 - $::zsp_halo_pin}]
set_io_pin_constraint -pin_names [zsp_ports {spec_*}] -region right:$y0-$y1

# --------------------------------------------------------------------------
# North: register port above the combs and FIR
# --------------------------------------------------------------------------

set x0 [expr {$fir_x0 + $::zsp_halo_side}]
set x1 [expr {$fir_x1 - $::zsp_halo_side}]
set_io_pin_constraint -pin_names [zsp_ports {reg_*}] -region top:$x0-$x1

# --------------------------------------------------------------------------
# South: clocks, reset and scan at the channel between columns 2 and 3
# --------------------------------------------------------------------------

# clk_in enters at the foot of the channel, right below the clock root, on
# a Metal2 track.
set channel_x [expr {($frame0_x1 + $fftbuf0_x0) / 2}]
set channel_x [zsp_snap $channel_x $::zsp_site_width]
place_pin -pin_name clk_in -layer Metal2 -location [list $channel_x 0] \
    -pin_size {0.3 1.0} -force_to_die_boundary

# The rest share the channel and the open edge under fftbuf0 east of it.
set x0 [expr {$frame0_x1 + $::zsp_halo_side}]
set x1 [expr {$fftbuf0_x1 - $::zsp_halo_side}]
set_io_pin_constraint -pin_names [zsp_ports {scan_* rst_n}] -region bottom:$x0-$x1
