# ==========================================================================
# views_abstract.tcl  Abstract and netlists of the final database
# ==========================================================================

set views $::env(ZSP_VIEWS)

if {![file exists $::env(ZSP_ODB)]} {
    error "views abstract: $::env(ZSP_ODB) does not exist"
}
read_db $::env(ZSP_ODB)

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, and the
# pins keep their own shapes on their own layers. The abstract has no
# antenna figures; scripts/views_antenna.py adds them to the pins after.
write_abstract_lef -bloat_occupied_layers $views/zsp.lef

set lef [open $views/zsp.lef]
set text [read $lef]
close $lef
set lef [open $views/zsp.lef w]
puts -nonewline $lef "# Abstract of zsp, written by make views\n$text"
close $lef

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# Fill, taps and antenna diodes have no function and are left out of both
# netlists, as the flow leaves them out of its own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $views/zsp.v
write_verilog -remove_cells $physical -include_pwr_gnd $views/zsp_power.v
puts "views abstract: [llength $physical] physical-only masters left out of the netlists"
