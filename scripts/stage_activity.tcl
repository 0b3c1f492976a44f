# ==========================================================================
# stage_activity.tcl  Workload activity and clock groups of a database
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project  [file dirname [file dirname [file normalize [info script]]]]

foreach name {ZSP_ODB ZSP_ACTIVITY ZSP_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stage activity: $name is not set"
    }
}
foreach name {ZSP_ODB ZSP_ACTIVITY} {
    if {![file isfile $::env($name)]} {
        error "stage activity: $name $::env($name) does not exist"
    }
}
set output $::env(ZSP_OUTPUT)
file mkdir $output
foreach name {mode.sdc ports.sdc clocks.log derived.tsv instances.tsv summary.txt} {
    file delete $output/$name
}

# --------------------------------------------------------------------------
# Design, libraries and constraints
# --------------------------------------------------------------------------

read_db $::env(ZSP_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
foreach name [lsort $macro_masters] {
    read_liberty $sram_lib/${name}_typ_1p20V_25C.lib
}

read_sdc $project/constraints/zsp_func.sdc
set_propagated_clock [all_clocks]

# The power pass has no clocks and takes only the port drivers and loads.
set_cmd_units -time ns -capacitance pF -resistance kOhm
write_sdc -digits 9 $output/mode.sdc
set mode [open $output/mode.sdc]
set ports [open $output/ports.sdc w]
while {[gets $mode line] >= 0} {
    if {[regexp {^set_(load|driving_cell) } $line]} {
        puts $ports $line
    }
}
close $mode
close $ports

# --------------------------------------------------------------------------
# Clock and sequential groups
# --------------------------------------------------------------------------

# Same lines as the sign-off's group list, so that one script reads both.
proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

set groups [open $output/clocks.log w]
foreach inst [all_registers -cells] {
    puts $groups "GROUP sequential [plain_name $inst]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $groups "GROUP clock [plain_name [$pin instance]]"
    }
}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        continue
    }
    foreach source [$clock sources] {
        puts $groups "CLOCK [plain_name $source] [$clock period] [llength [all_registers -clock $clock]]"
    }
}
puts $groups "SCRIPT FINISHED"
close $groups

# --------------------------------------------------------------------------
# Activity transfer
# --------------------------------------------------------------------------

# The file fills ::so::activity, keyed by instance and pin joined by a dot.
namespace eval ::so {}
source $::env(ZSP_ACTIVITY)

proc activity_key {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# A pin that the source does not name takes the activity of the same pin on
# the gate that it was copied from (_clone<N>, _split), or else of the pin
# that drives its net, through buffers and inverters. A tie cell is still.
# Returns {density duty source}, or nothing.
proc derived_activity {pin} {
    set key [activity_key $pin]
    if {[info exists ::so::activity($key)]} {
        return [list {*}$::so::activity($key) $key]
    }
    if {[info exists ::derived($key)]} {
        return $::derived($key)
    }
    # Marked before the search, so that a loop of nets ends it
    set ::derived($key) {}
    set inst [$pin instance]
    set port [$pin port_name]

    set original [plain_name $inst]
    while {[regsub {_(clone[0-9]+|split)$} $original {} original]} {
        if {[info exists ::so::activity($original.$port)]} {
            set ::derived($key) [list {*}$::so::activity($original.$port) $original.$port]
            return $::derived($key)
        }
    }

    set found {}
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        return {}
    }
    set function [[$pin liberty_port] function]
    if {[get_property $pin direction] eq "input"} {
        if {[$pin net] ne "NULL"} {
            set drivers [sta::net_driver_pins [$pin net]]
            if {[llength $drivers] == 1} {
                set found [derived_activity [lindex $drivers 0]]
            }
        }
    } elseif {$function in {0 1}} {
        set found [list 0 $function tie]
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set found [derived_activity $input]
        if {$found ne "" && [$cell is_inverter]} {
            lset found 1 [expr {1.0 - [lindex $found 1]}]
        }
    }
    set ::derived($key) $found
    return $found
}

set counts [dict create direct 0 clock-derived 0 data-derived 0 none 0]
set missing {}
set listing [open $output/derived.tsv w]
puts $listing "pin\tkind\tdensity\tduty\tsource"
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[info exists ::so::activity([activity_key $pin])]} {
            dict incr counts direct
            continue
        }
        set found [derived_activity $pin]
        if {$found eq ""} {
            dict incr counts none
            lappend missing [activity_key $pin]
            continue
        }
        # Kind by the pin's own clocks
        set kind [expr {[llength [get_property $pin clocks]] ? "clock-derived" : "data-derived"}]
        dict incr counts $kind
        puts $listing [join [list [activity_key $pin] $kind {*}$found] \t]
    }
}
close $listing

set line "stage activity: [tcl::mathop::+ {*}[dict values $counts]] pins"
dict for {kind count} $counts {
    append line ", $count $kind"
}
puts $line
if {[llength $missing] > 0} {
    puts "stage activity: no activity for [join [lrange $missing 0 9] {, }]"
    error "stage activity: [llength $missing] pins have no activity in $::env(ZSP_ACTIVITY)"
}

# --------------------------------------------------------------------------
# Agreement along nets
# --------------------------------------------------------------------------

# The flow names the cells that it adds by count (place<N>, hold<N>,
# clkbuf_*). In a layout other than the source's, such a name can sit on
# another net and take that net's activity, and its loads then differ from
# their driver.
set differing {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[$pin net] eq "NULL"} {
            continue
        }
        set drivers [sta::net_driver_pins [$pin net]]
        if {[llength $drivers] != 1} {
            continue
        }
        set load [lindex [derived_activity $pin] 0]
        set driver [lindex [derived_activity [lindex $drivers 0]] 0]
        if {$load ne "" && $driver ne "" && abs($load - $driver) > 0.01 * max($load, $driver)} {
            lappend differing "[activity_key $pin] ([activity_key [lindex $drivers 0]])"
        }
    }
}
puts "stage activity: [llength $differing] load pins differ from their driver by more than 1% in density"
if {[llength $differing] > 0} {
    puts "stage activity: [join [lrange $differing 0 4] {, }]"
}
