# ==========================================================================
# floorplan.tcl  Macro placement for the zoom spectrometer
# ==========================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [zsp_um [$core xMin]]
set core_y0 [zsp_um [$core yMin]]
set core_x1 [zsp_um [$core xMax]]
set core_y1 [zsp_um [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]
set spine_y [expr {$core_height / 2}]
set row $::zsp_row_height

# --------------------------------------------------------------------------
# Macro columns
# --------------------------------------------------------------------------

# Each column starts on the site grid one channel east of its neighbour,
# and each macro stands on a row boundary.
set column_x $::zsp_edge_halo
set placed {}
foreach column $::zsp_columns {
    set widest 0.0
    foreach entry $column {
        lassign $entry wrapper rule orientation
        set inst   [zsp_find_macro $wrapper]
        set width  [zsp_um [[$inst getMaster] getWidth]]
        set height [zsp_um [[$inst getMaster] getHeight]]
        set widest [expr {max($widest, $width)}]

        switch $rule {
            south { set y 0.0 }
            north { set y [expr {floor(($core_height - $height) / $row) * $row}] }
            cic   { set y [zsp_snap $::zsp_cic_y $row] }
            fir   { set y [expr {ceil(($cic_top + $::zsp_fir_gap) / $row) * $row}] }
            below { set y [expr {floor(($spine_y - $::zsp_fft_gap / 2 - $height) / $row) * $row}] }
            above { set y [expr {ceil(($spine_y + $::zsp_fft_gap / 2) / $row) * $row}] }
        }
        if {$rule eq "cic"} {
            set cic_top [expr {$y + $height}]
        }

        set x [expr {$core_x0 + $column_x}]
        set y [expr {$core_y0 + $y}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        lappend placed [list $inst $orientation]
        puts [format "floorplan: %-10s %-34s x %8.2f y %8.2f %s" \
            $wrapper [[$inst getMaster] getName] $x $y $orientation]
    }
    set column_x [expr {floor(($column_x + $widest + $::zsp_column_gap) / $::zsp_site_width) * $::zsp_site_width}]
}
