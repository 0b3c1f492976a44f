# ==========================================================================
# clock_root.tcl  Clock mux and root gates at the spine
# ==========================================================================

# Placed after the rows are cut around the macros, since the stock macro
# placer refuses fixed cells in the core.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [zsp_um [$core xMin]]
set core_y0 [zsp_um [$core yMin]]
set spine_y [expr {([zsp_um [$core yMax]] - $core_y0) / 2}]
set row $::zsp_row_height

# The clock mux and the root gates stand together where the channel between
# columns 2 and 3 meets the spine. clk_in enters at the foot of the same
# channel, so its trunk runs straight up to them.
set frame0_box  [[zsp_find_macro frame0] getBBox]
set fftbuf0_box [[zsp_find_macro fftbuf0] getBBox]
set channel_x [expr {([zsp_um [$frame0_box xMax]] + [zsp_um [$fftbuf0_box xMin]]) / 2}]
set root_y    [expr {$core_y0 + floor($spine_y / $row) * $row}]

set root_cells {}
foreach pattern {*clock_mux.cell *cg_in.cell *cg_div2.cell *cg_div4.cell *cg_free_root.cell} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one clock root cell $pattern, found [llength $found]"
    }
    lappend root_cells [lindex $found 0]
}

set width 0.0
foreach inst $root_cells {
    set width [expr {$width + [zsp_um [[$inst getMaster] getWidth]]}]
}
set x [expr {$core_x0 + floor(($channel_x - $width / 2 - $core_x0) / $::zsp_site_width) * $::zsp_site_width}]
foreach row [$block getRows] {
    if {abs([zsp_um [lindex [$row getOrigin] 1]] - $root_y) < 0.001} {
        set root_orient [$row getOrient]
    }
}
foreach inst $root_cells {
    $inst setOrient $root_orient
    $inst setLocation [zsp_dbu $x] [zsp_dbu $root_y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: clock root %-28s x %8.2f y %8.2f" [$inst getName] $x $root_y]
    set x [expr {$x + [zsp_um [[$inst getMaster] getWidth]]}]
}
