# ==========================================================================
# save_eco_image.tcl  Pictures of revision B with its new cells marked
# ==========================================================================

read_db $::env(ZSP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New cells of the ECO, fill aside, and the box of the register port's flops
set marked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match eco_sat_* $name] && ![string match eco_sat_fill_* $name])
        || [string match {u_accum.saturated*} $name]
        || [regexp {^u_regport\.irq_(status|enable)\\\[(19|2[0-6])\\\]} $name]} {
        lappend marked $inst
    }
}
puts "eco image: [llength $marked] cells marked"

proc eco_box {insts} {
    set x0 ""
    foreach inst $insts {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}
set regport {}
foreach inst $marked {
    if {[string match {u_regport*} [$inst getName]]} {
        lappend regport $inst
    }
}
lassign [eco_box $regport] x0 y0 x1 y1
set margin [expr {40 * $dbu}]
set zoom [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {expr {double($value) / $dbu}}]

# Cells and macros without wires, so that the marked cells stand out
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
}
foreach inst $marked {
    append view "\ngui::highlight_inst {[$inst getName]} 0"
}
append view "\nsave_image -width 900 $::env(ZSP_IMAGE_DIE)"
append view "\nsave_image -area {$zoom} -width 900 $::env(ZSP_IMAGE_ZOOM)"
gui::show $view false
