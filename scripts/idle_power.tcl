# ==========================================================================
# idle_power.tcl  Standard-cell power of one activity window
# ==========================================================================

# --------------------------------------------------------------------------
# Libraries, typical corner
# --------------------------------------------------------------------------

foreach library $::env(ZSP_POWER_LIBS) {
    read_liberty $library
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set design $::env(ZSP_POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_verilog $design
    link_design zsp
}

# --------------------------------------------------------------------------
# Functional constraints
# --------------------------------------------------------------------------

read_sdc $::env(ZSP_POWER_SDC)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set spef $::env(ZSP_POWER_SPEF)
if {$spef ne ""} {
    read_spef $spef
    puts "POWER parasitics extracted $spef"
    report_parasitic_annotation
} elseif {[file extension $design] eq ".odb"} {
    source $::env(ZSP_POWER_RC)
    estimate_parasitics -placement
    puts "POWER parasitics estimated from placement"
} else {
    # A netlist without placement has only the kit's wire-load model.
    set_wire_load_mode top
    set_wire_load_model -name $::env(ZSP_POWER_WIRE_LOAD)
    puts "POWER parasitics wire-load model $::env(ZSP_POWER_WIRE_LOAD)"
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

read_saif -scope $::env(ZSP_POWER_SCOPE) $::env(ZSP_POWER_SAIF)
report_activity_annotation -report_unannotated > $::env(ZSP_POWER_UNANNOTATED)

# Macro pins are left out with the macros. An open output takes the
# activity that the timer propagates from its cell's inputs, and a load pin
# (an antenna diode, which the netlist leaves out) takes its driver's.
set unannotated {}
set listing [open $::env(ZSP_POWER_UNANNOTATED)]
while {[gets $listing line] >= 0} {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}
close $listing

foreach name [dict keys $unannotated] {
    if {[string first / $name] < 0} {
        puts "POWER unannotated $name"
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "POWER unannotated $name"
        continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(ZSP_POWER_MACROS)} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        if {[get_property $pin direction] ne "output"} {
            puts "POWER unannotated $name"
        }
        continue
    }
    set drivers {}
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name $driver]
    }
    foreach driver [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend drivers [get_full_name $driver]
    }
    if {[get_property $pin direction] ne "input" || [llength $drivers] == 0} {
        puts "POWER unannotated $name"
        continue
    }
    # A diode on an SRAM output takes the net's activity from the other
    # loads, since the macro's pins are left out with the macro.
    set annotated_loads 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![dict exists $unannotated [get_full_name $load]]} {
            incr annotated_loads
        }
    }
    foreach driver $drivers {
        set cell [get_cells -quiet -of_objects [get_pins -quiet $driver]]
        if {$cell ne "" && [get_property $cell ref_name] in $::env(ZSP_POWER_MACROS) && $annotated_loads > 0} {
            continue
        }
        if {[dict exists $unannotated $driver]} {
            puts "POWER unannotated $name"
            break
        }
    }
}

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

report_power
report_power -format json > $::env(ZSP_POWER_JSON)
puts "POWER done"
