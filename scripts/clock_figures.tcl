# ==========================================================================
# clock_figures.tcl  Insertion delay, skew and crossing skew of the tree
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project  [file dirname [file dirname [file normalize [info script]]]]

read_db $::env(ZSP_ODB)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
foreach name [lsort $macro_masters] {
    read_liberty -corner slow $sram_lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib/${name}_fast_1p32V_m55C.lib
}

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $project/constraints/zsp_func.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set spef [expr {[info exists ::env(ZSP_SPEF)] ? $::env(ZSP_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "clock figures: SPEF $spef does not exist"
    }
    source $project/flow/scripts/spef_corner.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner [zsp_spef_corner $spef $corner [file dirname $spef]]
    }
    set parasitics "extracted, $spef, at max RC (slow) and min RC (fast)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set insertion_limit {
    clk_in    2.7
    clk_div2  3.2
    clk_div4  3.2
}
set skew_limit     0.6
set crossing_limit 0.5

# Each side is a clock and the prefixes of its register and SRAM names. The
# crossing FIFOs belong to the unit or the top-level name that holds them.
# Paths in both directions count, since the FIFO pointers return.
set crossings {
    {{configuration into the NCO}    clk_div4 {u_regport}
                                     clk_in   {u_nco}}
    {{integrators to combs}          clk_in   {u_integrator decim_fifo state_cic}
                                     clk_div2 {u_comb decim_fifo state_fir}}
    {{FFT unload to the accumulator} clk_div2 {u_fft fftbuf0 fftbuf1 u_accum}
                                     clk_div4 {u_accum acc0 acc1}}
    {{accumulator to readout}        clk_div4 {u_accum acc0 acc1 u_readout}
                                     clk_in   {u_readout}}
}

set failures {}

proc verdict {name value limit} {
    if {$value <= $limit} {
        return PASS
    }
    lappend ::failures [format "%s %.3f ns, target %.1f ns" $name $value $limit]
    return FAIL
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

# Late arrival of every clock at a pin, for each corner, from the clock edge
proc clock_arrivals {pin transition} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [$path tag] index scene side clock edge kind
            if {$kind ne "(clock"} {
                continue
            }
            set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
            set time [expr {[$path arrival] - $edge_time}]
            if {![dict exists $found $clock $scene] || $time > [dict get $found $clock $scene]} {
                dict set found $clock $scene $time
            }
        }
        $paths finish
    }
    return $found
}

# Clock edge that a sink samples on, from its setup arcs
proc active_transition {pin} {
    set port [$pin liberty_port]
    set cell [[$port cell] liberty_cell]
    set key [$cell name]/[$port name]
    if {![info exists ::active($key)]} {
        set transitions {}
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {[$arc_set role] ne "setup" || $from eq "NULL" || [$from name] ne [$port name]} {
                continue
            }
            foreach arc [$arc_set timing_arcs] {
                lappend transitions [$arc from_edge_name]
            }
        }
        set transitions [lsort -unique $transitions]
        if {[llength $transitions] != 1} {
            error "clock figures: no single active edge at $key ($transitions)"
        }
        set ::active($key) $transitions
    }
    return $::active($key)
}

sta::find_timing_cmd 1

# --------------------------------------------------------------------------
# Divided clock sources
# --------------------------------------------------------------------------

# The source latency of a divided clock is the clk_in arrival at its root
# gate plus the gate delay. It is worked out here for each corner and takes
# the place of the timer's own figure, which in a session with two corners
# is the latest of both. The gate delay is derated as the timer derates
# cg_in, which is the same cell.
proc gate_arc {gate} {
    set edge [lindex [get_timing_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]] 0]
    foreach arc [$edge timing_arcs] {
        if {[$arc from_edge_name] eq "rise" && [$arc to_edge_name] eq "rise"} {
            return [list $edge $arc]
        }
    }
    error "clock figures: $gate has no rising arc from CLK to GCLK"
}

set reference_gate [get_full_name [get_cells *cg_in.cell]]
lassign [gate_arc $reference_gate] reference_edge reference_arc
set reference_in  [clock_arrivals [get_pins $reference_gate/CLK] rise]
set reference_out [clock_arrivals [get_pins $reference_gate/GCLK] rise]

set source_latency {}
set timer_latency {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_generated]} {
        foreach scene {slow fast} {
            dict set source_latency $name $scene 0.0
            dict set timer_latency $name $scene 0.0
        }
        continue
    }
    set source [lindex [get_property $clock sources] 0]
    set gate [get_full_name [get_cells -of_objects $source]]
    lassign [gate_arc $gate] edge arc
    set master_arrival [clock_arrivals [get_pins $gate/CLK] rise]
    if {[dict size $master_arrival] != 1} {
        error "clock figures: [dict size $master_arrival] clocks reach $gate/CLK"
    }
    set master [lindex [dict keys $master_arrival] 0]
    set own_arrival [clock_arrivals $source rise]
    foreach scene {slow fast} {
        set scene_object [sta::find_scene $scene]
        set reference_delay [$reference_edge arc_delay $reference_arc $scene_object max]
        set derate [expr {([dict get $reference_out $master $scene] - [dict get $reference_in $master $scene]) \
            / $reference_delay}]
        set gate_delay [expr {[$edge arc_delay $arc $scene_object max] * $derate}]
        dict set source_latency $name $scene [expr {[dict get $master_arrival $master $scene] + $gate_delay}]
        dict set timer_latency $name $scene [dict get $own_arrival $name $scene]
    }
}

# Latency of a clock pin from the clk_in port, {clock {scene seconds}}
proc pin_latency {pin} {
    set latency {}
    dict for {clock scenes} [clock_arrivals $pin [active_transition $pin]] {
        dict for {scene time} $scenes {
            dict set latency $clock $scene [expr {$time - [dict get $::timer_latency $clock $scene] \
                + [dict get $::source_latency $clock $scene]}]
        }
    }
    return $latency
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

# Clock input of a clock gate, the one input that reaches the output through
# a combinational arc and is marked as a clock
proc gate_clock_port {cell} {
    set name [$cell name]
    if {![info exists ::gate_clock($name)]} {
        set ::gate_clock($name) ""
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {[$arc_set role] eq "combinational" && $from ne "NULL" && [get_property $from is_clock]} {
                set ::gate_clock($name) [$from name]
            }
        }
    }
    return $::gate_clock($name)
}

# Each clock net is recorded as {root trunk placed gate}. The root is the
# highest clock gate above the net, trunk counts the buffers between it and
# the leaf gate below it, placed tells whether every cell in between is
# placed, and gate is the nearest clock gate above. The buffers below a leaf
# gate are its own level and not counted, and neither is a buffer that is
# the only load of a root gate output, that gate's drive buffer, because
# every root gate drives its trunk through one before the tree is built.
proc tree_net {net} {
    if {$net eq "NULL"} {
        return {"" 0 0 ""}
    }
    set key [get_full_name $net]
    if {[info exists ::tree_nets($key)]} {
        return $::tree_nets($key)
    }
    set record {"" 0 0 ""}
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] == 1 && ![[lindex $drivers 0] is_top_level_port]} {
        set instance [[lindex $drivers 0] instance]
        set cell [$instance liberty_cell]
        set placed [[sta::sta_to_db_inst $instance] isPlaced]
        set clock_port [gate_clock_port $cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            set input_net [[lindex [get_pins -of_objects $instance -filter "direction==input"] 0] net]
            lassign [tree_net $input_net] root trunk above_placed gate
            if {$root ne ""} {
                set above [[lindex [sta::net_driver_pins $input_net] 0] instance]
                set drive_buffer [expr {[llength [sta::net_load_pins $input_net]] == 1
                    && [gate_clock_port [$above liberty_cell]] ne ""}]
                set counted [expr {$gate eq $root && !$drive_buffer}]
                set record [list $root [expr {$trunk + $counted}] [expr {$above_placed && $placed}] $gate]
            }
        } elseif {$clock_port ne ""} {
            foreach input [get_pins -of_objects $instance -filter "direction==input"] {
                if {[[$input liberty_port] name] eq $clock_port} {
                    lassign [tree_net [$input net]] root trunk above_placed
                    set name [get_full_name $instance]
                    if {$root eq ""} {
                        set record [list $name 0 $placed $name]
                    } else {
                        set record [list $root $trunk [expr {$above_placed && $placed}] $name]
                    }
                }
            }
        }
    }
    set ::tree_nets($key) $record
    return $record
}

# Register and SRAM clock pins, each with its latency. A sink is on the tree
# when placed buffers and gates alone lead up to its root gate and at least
# one trunk buffer stands among them.
set sinks {}
set off_tree_reason [dict create]

# A spare register has its clock tied low and is no sink, and its tie net
# is no clock net.
set sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^spare_r[0-9]{2}_c[0-9]{2}_sdfrbp_[0-9]+$} [get_full_name [$pin instance]]]} {
        lappend sink_pins $pin
    }
}
foreach pin $sink_pins {
    set name [get_full_name $pin]
    set sram [get_property [$pin instance] is_memory]
    lassign [tree_net [$pin net]] root trunk placed gate
    if {$root eq ""} {
        dict set off_tree_reason $name "no clock gate above"
    } elseif {!$placed} {
        dict set off_tree_reason $name "unplaced cell below $root"
    } elseif {$trunk == 0} {
        dict set off_tree_reason $name "no trunk buffer below $root"
    }
    set on_tree [expr {![dict exists $off_tree_reason $name]}]
    dict for {clock scenes} [pin_latency $pin] {
        dict set sinks $clock $name [list $scenes $sram $on_tree]
        set sink_clock($name) $clock
    }
}

# Clock nets from the sinks up to the port. A net without wire capacitance
# was missed by the SPEF or the estimate.
set clock_nets {}
set pending $sink_pins
while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $clock_nets [get_full_name $net]]} {
        continue
    }
    dict set clock_nets [get_full_name $net] [expr {[$net wire_capacitance slow max] > 0}]
    foreach driver [sta::net_driver_pins $net] {
        if {[$driver is_top_level_port]} {
            continue
        }
        foreach input [get_pins -of_objects [$driver instance] -filter "direction==input"] {
            if {[dict size [clock_arrivals $input rise]] > 0} {
                lappend pending $input
            }
        }
    }
}
set bare_nets {}
dict for {name annotated} $clock_nets {
    if {!$annotated} {
        lappend bare_nets $name
    }
}
if {[llength $bare_nets] > 0} {
    lappend failures "[llength $bare_nets] of [dict size $clock_nets] clock nets have no wire capacitance"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "clock figures of zsp"
puts [format "%-12s %s" database $::env(ZSP_ODB)]
puts [format "%-12s %s" parasitics $parasitics]
puts [format "%-12s %d, %d without wire capacitance %s" "clock nets" [dict size $clock_nets] \
    [llength $bare_nets] [lrange $bare_nets 0 4]]
puts [format "%-12s %s" latency "late arrival of the active edge, from the clk_in port"]
puts ""

puts "divided clock sources, clk_in port to root gate output (ns)"
puts [format "%-10s %8s %8s %11s %11s" clock slow fast "timer slow" "timer fast"]
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        set name [get_name $clock]
        puts [format "%-10s %8s %8s %11s %11s" $name \
            [ns [dict get $source_latency $name slow]] [ns [dict get $source_latency $name fast]] \
            [ns [dict get $timer_latency $name slow]] [ns [dict get $timer_latency $name fast]]]
    }
}
puts ""

# Tree
puts "tree"
puts [format "%-10s %7s %6s %9s" clock sinks sram "off tree"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        lappend failures "$name reaches no sink"
        puts [format "%-10s %7d %6d %9d   FAIL no sinks" $name 0 0 0]
        continue
    }
    set sram_count 0
    set off_tree {}
    dict for {pin record} [dict get $sinks $name] {
        lassign $record scenes sram on_tree
        incr sram_count $sram
        if {!$on_tree} {
            lappend off_tree $pin
        }
    }
    set count [dict size [dict get $sinks $name]]
    set result PASS
    if {[llength $off_tree] > 0} {
        set result FAIL
        lappend failures "$name tree not built, [llength $off_tree] of $count sinks off the tree"
    }
    puts [format "%-10s %7d %6d %9d   %s" $name $count $sram_count [llength $off_tree] $result]
    foreach pin [lrange [lsort $off_tree] 0 4] {
        puts "           off tree $pin, [dict get $off_tree_reason $pin]"
    }
}
puts ""

# Insertion delay and skew of each clock
proc clock_table {scene judge} {
    global sinks insertion_limit skew_limit
    puts [format "%-10s %7s %6s %8s %8s %8s %8s  %-10s %-10s %s" \
        clock sinks sram min mean max skew insertion skew "latest sink"]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $sinks $name]} {
            continue
        }
        set count 0
        set sram_count 0
        set total 0.0
        set latest ""
        set earliest ""
        dict for {pin record} [dict get $sinks $name] {
            lassign $record scenes sram
            set time [dict get $scenes $scene]
            incr count
            incr sram_count $sram
            set total [expr {$total + $time}]
            if {$latest eq "" || $time > [lindex $latest 1]} {
                set latest [list $pin $time]
            }
            if {$earliest eq "" || $time < [lindex $earliest 1]} {
                set earliest [list $pin $time]
            }
        }
        set maximum [lindex $latest 1]
        set minimum [lindex $earliest 1]
        set skew [expr {$maximum - $minimum}]
        set insertion_result "-"
        set skew_result "-"
        if {$judge} {
            if {![dict exists $insertion_limit $name]} {
                error "clock figures: no insertion target for $name"
            }
            set limit [dict get $insertion_limit $name]
            set insertion_result "[verdict "$name insertion" [ns $maximum] $limit] [format %.1f $limit]"
            set skew_result "[verdict "$name skew" [ns $skew] $skew_limit] [format %.1f $skew_limit]"
        }
        puts [format "%-10s %7d %6d %8s %8s %8s %8s  %-10s %-10s %s" $name $count $sram_count \
            [ns $minimum] [ns [expr {$total / $count}]] [ns $maximum] [ns $skew] \
            $insertion_result $skew_result [lindex $latest 0]]
        puts [format "%-10s %7s %6s %8s %8s %8s %8s  %-10s %-10s %s" "" "" "" "" "" "" "" "" "" \
            "earliest [lindex $earliest 0]"]
    }
}

puts "insertion delay and skew at slow (ns)"
clock_table slow 1
puts ""

puts "SRAM clock pins (ns)"
puts [format "%-28s %-10s %8s %8s" pin clock slow fast]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        continue
    }
    dict for {pin record} [dict get $sinks $name] {
        lassign $record scenes sram
        if {$sram} {
            puts [format "%-28s %-10s %8s %8s" $pin $name [ns [dict get $scenes slow]] [ns [dict get $scenes fast]]]
        }
    }
}
puts ""

# --------------------------------------------------------------------------
# Crossing paths
# --------------------------------------------------------------------------

# The timer gives each endpoint between two clocks. Every register or SRAM
# of the launch clock in that endpoint's timing fan-in is a launch sink of
# it. Path objects are read at once, because the next search frees them.
# The scan data pins (SCD) are left out, because with scan_en low they carry
# the chain's hops between units and no functional transfer.
proc under_prefix {pin prefixes} {
    set instance [get_full_name [$pin instance]]
    foreach prefix $prefixes {
        if {[string match $prefix.* $instance]} {
            return 1
        }
    }
    return 0
}

set pairs {}
set scan_endpoints 0
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        set launch_name  [get_name $launch]
        set capture_name [get_name $capture]
        set endpoints {}
        foreach end [find_timing_paths -from $launch -to $capture -path_delay max -scenes slow \
                -group_path_count 10000000 -endpoint_path_count 1] {
            lappend endpoints [list [get_property $end endpoint] [[$end target_clk_path] pin]]
        }
        foreach endpoint $endpoints {
            lassign $endpoint data_pin capture_pin
            if {[[$data_pin liberty_port] name] eq "SCD"} {
                incr scan_endpoints
                continue
            }
            foreach start [get_fanin -to $data_pin -flat -startpoints_only -trace_arcs enabled] {
                set start_name [get_full_name $start]
                if {![info exists sink_clock($start_name)] || $sink_clock($start_name) ne $launch_name} {
                    continue
                }
                dict set pairs [list $start_name [get_full_name $capture_pin]] \
                    [list $launch_name $capture_name $start $capture_pin]
            }
        }
    }
}

# Sort the pairs into the crossings, in either direction
set members {}
set other {}
dict for {key pair} $pairs {
    lassign $pair launch_name capture_name start capture_pin
    set home ""
    foreach crossing $crossings {
        lassign $crossing title clock_a prefixes_a clock_b prefixes_b
        if {$launch_name eq $clock_a && $capture_name eq $clock_b
                && [under_prefix $start $prefixes_a] && [under_prefix $capture_pin $prefixes_b]} {
            set home $title
        } elseif {$launch_name eq $clock_b && $capture_name eq $clock_a
                && [under_prefix $start $prefixes_b] && [under_prefix $capture_pin $prefixes_a]} {
            set home $title
        }
        if {$home ne ""} {
            break
        }
    }
    if {$home eq ""} {
        set into ""
        if {![dict exists $sinks $capture_name [get_full_name $capture_pin]]} {
            set into ", into clock gates"
        }
        dict lappend other "$launch_name to $capture_name$into" $pair
    } else {
        dict lappend members $home $pair
    }
}

# Latency of each pair's ends, from the sink table or the gate pin
proc pair_figures {pair scene} {
    lassign $pair launch_name capture_name start capture_pin
    set launch_time  [dict get [lindex [dict get $::sinks $launch_name [get_full_name $start]] 0] $scene]
    set capture_key  [get_full_name $capture_pin]
    if {[dict exists $::sinks $capture_name $capture_key]} {
        set capture_time [dict get [lindex [dict get $::sinks $capture_name $capture_key] 0] $scene]
    } else {
        set capture_time [dict get [pin_latency $capture_pin] $capture_name $scene]
    }
    return [list $launch_time $capture_time [expr {$capture_time - $launch_time}]]
}

proc worst_pair {group scene} {
    set worst ""
    foreach pair $group {
        lassign [pair_figures $pair $scene] launch_time capture_time difference
        if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference $pair]
        }
    }
    return $worst
}

proc crossing_table {scene judge} {
    global crossings members crossing_limit
    puts [format "%-31s %-19s %6s %8s  %-10s %s" crossing clocks paths worst result "launch sink -> capture sink"]
    foreach crossing $crossings {
        lassign $crossing title clock_a prefixes_a clock_b prefixes_b
        set clocks "$clock_a/$clock_b"
        if {![dict exists $members $title]} {
            if {$judge} {
                lappend ::failures "$title has no paths"
            }
            puts [format "%-31s %-19s %6d %8s  %-10s" $title $clocks 0 - [expr {$judge ? "FAIL" : "-"}]]
            continue
        }
        set group [dict get $members $title]
        lassign [worst_pair $group $scene] difference pair
        set result "-"
        if {$judge} {
            set result "[verdict $title [ns [expr {abs($difference)}]] $crossing_limit] [format %.1f $crossing_limit]"
        }
        puts [format "%-31s %-19s %6d %8s  %-10s %s -> %s" $title $clocks [llength $group] \
            [ns $difference] $result [get_full_name [lindex $pair 2]] [get_full_name [lindex $pair 3]]]
    }
}

puts "crossings at slow (ns, capture minus launch latency, one path per sink pair)"
crossing_table slow 1
puts "scan data endpoints left out: $scan_endpoints"
puts ""

# The other crossing paths carry the configuration into the units, the
# status back to the register port, the wake term and the lost-sample
# events, and the latency target holds for them too. Paths that end at the
# enable of a clock gate are listed apart, with the gate's clock pin as the
# capture point.
puts "other crossing paths at slow (ns, capture minus launch latency)"
puts [format "%-40s %6s %8s  %-10s %s" clocks paths worst result "launch sink -> capture pin"]
dict for {clocks group} $other {
    lassign [worst_pair $group slow] difference pair
    set result "[verdict "other paths $clocks" [ns [expr {abs($difference)}]] $crossing_limit] [format %.1f $crossing_limit]"
    puts [format "%-40s %6d %8s  %-10s %s -> %s" $clocks [llength $group] [ns $difference] $result \
        [get_full_name [lindex $pair 2]] [get_full_name [lindex $pair 3]]]
}
puts ""

set all_pairs {}
dict for {key pair} $pairs {
    lappend all_pairs $pair
}
if {[llength $all_pairs] == 0} {
    lappend failures "no crossing paths found"
    puts "every crossing path at slow: none found"
} else {
    lassign [worst_pair $all_pairs slow] difference pair
    puts [format "every crossing path at slow: %d paths, worst %s ns, %s -> %s" [llength $all_pairs] \
        [ns $difference] [get_full_name [lindex $pair 2]] [get_full_name [lindex $pair 3]]]
}
puts ""

# --------------------------------------------------------------------------
# Fast corner
# --------------------------------------------------------------------------

puts "insertion delay and skew at fast (ns, information)"
clock_table fast 0
puts ""
puts "crossings at fast (ns, information, the paths found at slow)"
crossing_table fast 0
puts ""

# --------------------------------------------------------------------------
# Path list
# --------------------------------------------------------------------------

# Worst slack of each crossing's paths, for the integration notes
proc crossing_slack {group delay scene} {
    set starts {}
    set ends {}
    foreach pair $group {
        lappend starts [lindex $pair 2]
        lappend ends [get_cells -of_objects [lindex $pair 3]]
    }
    set worst ""
    foreach path [find_timing_paths -from [lsort -unique $starts] -to [lsort -unique $ends] \
            -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

puts "crossing slack (ns, information)"
puts [format "%-31s %12s %12s" crossing "setup slow" "hold fast"]
foreach crossing $crossings {
    set title [lindex $crossing 0]
    if {[dict exists $members $title]} {
        set group [dict get $members $title]
        puts [format "%-31s %12s %12s" $title [crossing_slack $group max slow] [crossing_slack $group min fast]]
    }
}
puts ""

puts "crossing paths at slow (ns)"
puts [format "%-31s %8s %8s %8s  %s" crossing launch capture diff "launch sink -> capture sink"]
foreach crossing $crossings {
    set title [lindex $crossing 0]
    if {![dict exists $members $title]} {
        continue
    }
    set rows {}
    foreach pair [dict get $members $title] {
        lassign [pair_figures $pair slow] launch_time capture_time difference
        lappend rows [list [expr {abs($difference)}] $launch_time $capture_time $difference \
            [get_full_name [lindex $pair 2]] [get_full_name [lindex $pair 3]]]
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row size launch_time capture_time difference start_name capture_name
        puts [format "%-31s %8s %8s %8s  %s -> %s" $title [ns $launch_time] [ns $capture_time] \
            [ns $difference] $start_name $capture_name]
    }
}
puts ""

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "clock figures: [llength $failures] failures"
    exit 1
}
puts "clock figures: every target met"
exit 0
