# ==========================================================================
# keepout.tcl  Halos and channel blockages around the macros
# ==========================================================================

# Sourced after the stock macro placer has found every macro fixed, since
# it refuses to run with these blockages in the core.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [zsp_um [$core xMin]]
set core_y0 [zsp_um [$core yMin]]
set core_x1 [zsp_um [$core xMax]]
set core_y1 [zsp_um [$core yMax]]

set placed {}
foreach column $::zsp_columns {
    foreach entry $column {
        lassign $entry wrapper rule orientation
        lappend placed [list [zsp_find_macro $wrapper] $orientation]
    }
}

# --------------------------------------------------------------------------
# Halos
# --------------------------------------------------------------------------

proc zsp_clip {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

foreach item $placed {
    lassign $item inst orientation
    set box [$inst getBBox]
    set south $::zsp_halo_side
    set north $::zsp_halo_side
    if {$orientation eq "R0"} {
        set south $::zsp_halo_pin
    } else {
        set north $::zsp_halo_pin
    }
    set x0 [zsp_clip [expr {[zsp_um [$box xMin]] - $::zsp_halo_side}] $core_x0 $core_x1]
    set x1 [zsp_clip [expr {[zsp_um [$box xMax]] + $::zsp_halo_side}] $core_x0 $core_x1]
    set y0 [zsp_clip [expr {[zsp_um [$box yMin]] - $south}] $core_y0 $core_y1]
    set y1 [zsp_clip [expr {[zsp_um [$box yMax]] + $north}] $core_y0 $core_y1]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

# Cells are kept out of each channel where macros stand on both sides of
# it, since it carries the north-south routes and the clock trunk. The
# blockage is soft, so the tree and repair can still place buffers there.
# A channel that ends at the core edge is a dead end: a cell in its foot
# lies beyond the reach of every spare cluster, since no cluster stands in
# a channel (spares.tcl). Run base-eco of 899bab3 had two scan_out
# repeaters 385 um from the nearest cluster at the foot of the channel
# between staging and frame0. The part of such a channel farther than
# zsp_channel_mouth from its open end is therefore blocked hard, and only
# the part near the mouth, where the tree may need a buffer, stays soft.
set ::zsp_channel_mouth 100.0
foreach west $placed {
    set west_box [[lindex $west 0] getBBox]
    foreach east $placed {
        set east_box [[lindex $east 0] getBBox]
        set x0 [expr {[zsp_um [$west_box xMax]] + $::zsp_halo_side}]
        set x1 [expr {[zsp_um [$east_box xMin]] - $::zsp_halo_side}]
        if {$x1 <= $x0 || $x1 - $x0 > $::zsp_column_gap} {
            continue
        }
        set y0 [expr {max([zsp_um [$west_box yMin]], [zsp_um [$east_box yMin]])}]
        set y1 [expr {min([zsp_um [$west_box yMax]], [zsp_um [$east_box yMax]])}]
        if {$y1 <= $y0} {
            continue
        }
        set foot_south [expr {$y0 <= $core_y0 + 0.01}]
        set foot_north [expr {$y1 >= $core_y1 - 0.01}]
        if {$foot_south && $foot_north} {
            error "keepout: channel at x $x0 to $x1 runs from core edge to core edge"
        }
        if {$foot_south && $y1 - $y0 > $::zsp_channel_mouth} {
            set mouth [expr {$y1 - $::zsp_channel_mouth}]
            create_blockage -region [list $x0 $y0 $x1 $mouth]
            create_blockage -region [list $x0 $mouth $x1 $y1] -soft
            puts "keepout: dead-end channel $x0 to $x1 blocked hard from $y0 to $mouth um"
        } elseif {$foot_north && $y1 - $y0 > $::zsp_channel_mouth} {
            set mouth [expr {$y0 + $::zsp_channel_mouth}]
            create_blockage -region [list $x0 $y0 $x1 $mouth] -soft
            create_blockage -region [list $x0 $mouth $x1 $y1]
            puts "keepout: dead-end channel $x0 to $x1 blocked hard from $mouth to $y1 um"
        } else {
            create_blockage -region [list $x0 $y0 $x1 $y1] -soft
        }
    }
}
