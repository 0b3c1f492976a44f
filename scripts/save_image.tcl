# ==========================================================================
# save_image.tcl  Picture of the design for the documents
# ==========================================================================

read_db $::env(ZSP_ODB)

# Cells, macros and pins, with the TopMetal1 supply pins and no rails
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
# A routed database shows its signal wires on Metal2 to Metal5 instead
if {[info exists ::env(ZSP_ROUTED)] && $::env(ZSP_ROUTED)} {
    append view {
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Layers/Metal4" visible true
        gui::set_display_controls "Layers/Metal5" visible true
        gui::set_display_controls "Misc/Instances/Names" visible false
    }
}
# The spare map shows the cells alone, with every spare cell highlighted
if {[info exists ::env(ZSP_SPARES)] && $::env(ZSP_SPARES)} {
    set view {
        gui::fit
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Scale bar" visible true
        select -type Inst -name "spare_*" -highlight 0
    }
}
gui::show "$view; save_image -width 900 $::env(ZSP_IMAGE)" false
