# ==========================================================================
# stage_power.tcl  Workload power of a database at any stage
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach name {ZSP_ODB ZSP_ACTIVITY ZSP_OUTPUT ZSP_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stage power: $name is not set"
    }
}
foreach name {ZSP_ODB ZSP_ACTIVITY} {
    if {![file isfile $::env($name)]} {
        error "stage power: $name $::env($name) does not exist"
    }
}
set output $::env(ZSP_OUTPUT)
foreach name {derived.tsv ports.sdc clocks.log} {
    if {![file isfile $output/$name]} {
        error "stage power: $output/$name does not exist, run stage_activity.tcl first"
    }
}

# --------------------------------------------------------------------------
# Design and libraries, typical corner
# --------------------------------------------------------------------------

read_db $::env(ZSP_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The SRAM models time their read data from the clock with a rising_edge
# arc, and OpenSTA then ignores the activity set on those outputs and on
# every load of their nets. Copies with these arcs made combinational are
# read instead. This session defines no clock, so none runs through them.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
foreach name [lsort $macro_masters] {
    set library [open $sram_lib/${name}_typ_1p20V_25C.lib]
    set text [read $library]
    close $library
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    if {$arcs == 0} {
        error "stage power: $name has no rising_edge arc to change"
    }
    set copy $output/${name}_typ_1p20V_25C.lib
    set library [open $copy w]
    puts -nonewline $library $text
    close $library
    read_liberty $copy
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set parasitics $::env(ZSP_PARASITICS)
switch -- $parasitics {
    placement {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    global_routing {
        # The routes are kept in the database from 5_1_grt.odb on.
        if {![grt::have_routes]} {
            error "stage power: $::env(ZSP_ODB) holds no global routes"
        }
        source $platform/setRC.tcl
        estimate_parasitics -global_routing
    }
    default {
        if {![file isfile $parasitics]} {
            error "stage power: ZSP_PARASITICS $parasitics is neither placement, global_routing nor a SPEF file"
        }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
        read_spef $parasitics
        sta::set_path_divider /
        report_parasitic_annotation
    }
}

# --------------------------------------------------------------------------
# Ports and activity
# --------------------------------------------------------------------------

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $output/ports.sdc

namespace eval ::so {}
source $::env(ZSP_ACTIVITY)

set derived [dict create]
set listing [open $output/derived.tsv]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line \t] key kind density duty
    dict set derived $key [list $density $duty]
}
close $listing

set applied 0
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[dict exists $derived $key]} {
            sta::set_power_pin_activity $pin {*}[dict get $derived $key]
            incr applied
        }
    }
}
if {$applied != [dict size $derived]} {
    error "stage power: [dict size $derived] derived activities listed, $applied applied"
}

# Every pin must carry the activity that was set, not one that the timer
# found for itself.
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
if {[llength $unannotated] > 0} {
    puts "stage power: activity not taken at [join [lrange $unannotated 0 9] {, }]"
    error "stage power: [llength $unannotated] of $pins pins have no activity of their own"
}
puts "stage power: $pins pins, $applied of them derived, each with the activity set"

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set member [dict create]
set groups [open $output/clocks.log]
while {[gets $groups line] >= 0} {
    if {[regexp {^GROUP (clock|sequential) (.+)$} $line -> group name]} {
        dict set member $group $name 1
    }
}
close $groups

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set member macro [string map {\\ {}} [$inst getName]] 1
    }
}

# --------------------------------------------------------------------------
# Power per instance
# --------------------------------------------------------------------------

set power [dict create total 0.0 clock 0.0 sequential 0.0 combinational 0.0 macro 0.0]
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name [get_property $inst ref_name] {*}$figures] \t]
    # The SRAMs are on the sequential list too, so macro is tried before it.
    set group combinational
    foreach candidate {clock macro sequential} {
        if {[dict exists $member $candidate $name]} {
            set group $candidate
            break
        }
    }
    dict set power $group [expr {[dict get $power $group] + [lindex $figures 3]}]
    dict set power total [expr {[dict get $power total] + [lindex $figures 3]}]
}
close $table

set line "[file normalize $::env(ZSP_ODB)] $parasitics"
dict for {group watts} $power {
    append line [format " %s %.4f" $group [expr {1e3 * $watts}]]
}
append line " mW"
set summary [open $output/summary.txt w]
puts $summary $line
close $summary
puts "stage power: $line"
