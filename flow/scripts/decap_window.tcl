# ==========================================================================
# decap_window.tcl  Room for ECO cells among the locked decap cells
# ==========================================================================

# Decap cells are locked, so the legalizer cannot move them. Before it
# runs, each decap cell that lies inside the window of a new or resized cell
# (the cell's box, widened by its own width on each side and by one row
# above and below) is removed by name, and the count is reported.

set ::zsp_decap_removed 0

# Master of every instance, to find new and resized cells later
proc zsp_decap_snapshot {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc zsp_decap_clear {before} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set windows {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        incr changed
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        lappend windows [list [expr {[$box xMin] - $width}] [expr {[$box yMin] - $row_height}] \
            [expr {[$box xMax] + $width}] [expr {[$box yMax] + $row_height}]]
    }

    # Decap cells by row, to keep the search short
    set rows {}
    foreach inst [$block getInsts] {
        if {[string match decap_* [$inst getName]]} {
            dict lappend rows [[$inst getBBox] yMin] $inst
        }
    }
    set removed {}
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        dict for {y cells} $rows {
            if {$y + $row_height <= $y0 || $y >= $y1} {
                continue
            }
            foreach inst $cells {
                set box [$inst getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                    dict set removed [$inst getName] $inst
                }
            }
        }
    }
    dict for {name inst} $removed {
        odb::dbInst_destroy $inst
    }
    incr ::zsp_decap_removed [dict size $removed]
    puts "eco: $changed new or resized cells, [dict size $removed] decap cells removed from their windows, $::zsp_decap_removed in all"
}
