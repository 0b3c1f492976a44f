# ==========================================================================
# views_timing.tcl  Port timing of the extracted block in one mode
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project  [file dirname [file dirname [file normalize [info script]]]]
set corner   $::env(ZSP_CORNER)
set mode     $::env(ZSP_MODE)

foreach input [list $::env(ZSP_ODB) $::env(ZSP_SPEF)] {
    if {![file exists $input]} {
        error "views timing: $input does not exist"
    }
}

# --------------------------------------------------------------------------
# Corner
# --------------------------------------------------------------------------

# The flow pairs the fast cells at -40 C with the SRAMs at -55 C, the
# coldest corner that the kit gives for them.
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] stdcell_lib sram_corner

read_db $::env(ZSP_ODB)
read_liberty $platform/lib/$stdcell_lib.lib

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
foreach name [lsort $macro_masters] {
    read_liberty $sram_lib/${name}_$sram_corner.lib
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

# The parasitics come first, so that the port budgets count from the mean
# clock arrival of the extracted tree.
source $project/flow/scripts/spef_corner.tcl
read_spef [zsp_spef_corner $::env(ZSP_SPEF) $corner [file dirname $::env(ZSP_OUTPUT)]]
set ::clock_tree_built 1

# The constraints drive every input through a buf_4, the clock pin too
# (0.18 ns into the clock pin's load at the slow corner). The chip times
# its own driver into the view's pin capacitance, so the views count every
# figure from the pin. The script runs twice. The first pass
# (ZSP_PASS=slews) keeps the buf_4 on the data inputs, leaves the clock
# pins undriven, and writes the transition that the buf_4 gives at each
# data input pin. The second pass drops the driver and sets those
# transitions, so that the port figures keep the buf_4's edge but not its
# delay into the pin (5.7 ps on smp_valid at the slow corner in run
# clk-3-eco4).
set pass [expr {[info exists ::env(ZSP_PASS)] ? $::env(ZSP_PASS) : "figures"}]
if {$pass ni {slews figures}} {
    error "views timing: ZSP_PASS is $pass, not slews or figures"
}
set slews [file rootname $::env(ZSP_OUTPUT)]_slews.sdc
set source [open $project/constraints/zsp_$mode.sdc]
set constraints [read $source]
close $source
set driver_line {^(set_driving_cell .*)\[all_inputs\]\s*$}
if {$pass eq "slews"} {
    set count [regsub -all -line $driver_line $constraints {\1[all_inputs -no_clocks]} constraints]
} else {
    set count [regsub -all -line $driver_line $constraints \
        "# set_driving_cell left out: the transitions of [file tail $slews] stand for it" constraints]
}
if {$count != 1} {
    error "views timing: constraints/zsp_$mode.sdc has no single set_driving_cell on all inputs"
}
set filtered [file rootname $::env(ZSP_OUTPUT)]_${pass}_constraints.sdc
set target [open $filtered w]
puts -nonewline $target $constraints
close $target
read_sdc $filtered
if {$pass eq "figures"} {
    if {![file exists $slews]} {
        error "views timing: $slews not found, run the slews pass first"
    }
    source $slews
}
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

if {$pass eq "slews"} {
    set target [open $slews w]
    puts $target "# Transitions of the constraints' sg13g2_buf_4 at each data input of zsp,\
        $corner corner, $mode mode, written by scripts/views_timing.tcl"
    foreach port [all_inputs -no_clocks] {
        set pin [sta::get_port_pin $port]
        foreach side {max min} {
            foreach transition {rise fall} {
                set slew [get_property $pin slew_${side}_${transition}]
                puts $target "set_input_transition -$side -$transition $slew \[get_ports {[get_name $port]}\]"
            }
        }
    }
    close $target
    puts "views timing: $corner corner, $mode mode, input transitions written to $slews"
    exit
}

# Each mode has one clock pin. The divided clocks count from clk_in.
set pin_clock [dict get {func clk_in shift scan_clk} $mode]
set mode_clocks [dict get {func {clk_in clk_div2 clk_div4} shift {scan_clk}} $mode]

set output [open $::env(ZSP_OUTPUT) w]
puts $output [join [list meta $corner $mode $pin_clock $::env(ZSP_ODB)] \t]

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# For every check that an input reaches, the figure is the constraint at
# the port pin that a model of the block carries: the data delay from the
# pin plus the check's margin, less the capture clock latency (setup and
# recovery), or the latency plus the margin less the data delay (hold and
# removal). It is the largest over the endpoints, while the slack is the
# smallest as the sign-off constraints give it.
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk_in scan_clk}} {
        continue
    }
    foreach side {max min} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
            set found {}
            foreach end $ends {
                if {[$end is_unconstrained] || [$end is_output_delay]} {
                    continue
                }
                set role [$end check_role]
                if {$role ni {setup hold recovery removal}} {
                    continue
                }
                set clock [$end target_clk]
                if {$clock eq "NULL" || [get_name $clock] ni $mode_clocks} {
                    continue
                }
                set edge [[$end target_clk_edge] transition]
                set start [[[$end path] start_path] arrival]
                set data [expr {[$end data_arrival_time] - $start}]
                set latency [$end target_clk_delay]
                if {$side eq "max"} {
                    set figure [expr {$data + [$end margin] - $latency}]
                } else {
                    set figure [expr {$latency + [$end margin] - $data}]
                }
                set key [list $role $edge]
                set bounded [$end is_path_delay]
                set slack [$end slack]
                if {![dict exists $found $key]} {
                    dict set found $key [list $figure $slack $bounded [get_full_name [$end pin]]]
                    continue
                }
                lassign [dict get $found $key] worst_figure worst_slack worst_bounded worst_pin
                if {$figure > $worst_figure} {
                    set worst_figure $figure
                    set worst_pin [get_full_name [$end pin]]
                }
                dict set found $key [list $worst_figure [expr {min($slack, $worst_slack)}] \
                    [expr {$bounded || $worst_bounded}] $worst_pin]
            }
            dict for {key values} $found {
                lassign $key role edge
                lassign $values figure slack bounded pin
                puts $output [join [list input $name $pin_clock $role $edge $transition \
                    [ns $figure] [ns $slack] $bounded $pin] \t]
            }
        }
    }
}

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

# Latest and earliest arrival at a port of every path that a register of
# the mode's clocks launches on a rising edge, from that edge.
proc launched_arrivals {port transition side} {
    global mode_clocks
    set found ""
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] index scene data_side clock edge
        if {$clock ni $mode_clocks || $edge ne "^"} {
            continue
        }
        if {[[[$path start_path] pin] is_top_level_port]} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

foreach port [all_outputs] {
    set name [get_name $port]
    foreach side {max min} {
        foreach transition {rise fall} {
            set arrival [launched_arrivals $port $transition $side]
            if {$arrival eq ""} {
                continue
            }
            set slack ""
            set bounded 0
            foreach end [find_timing_paths -${transition}_to $port -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} {
                    continue
                }
                set clock [$end target_clk]
                if {$clock eq "NULL" || [get_name $clock] ni $mode_clocks} {
                    continue
                }
                if {$slack eq "" || [$end slack] < $slack} {
                    set slack [$end slack]
                    set bounded [$end is_path_delay]
                }
            }
            set load [format %.5f [expr {[sta::port_ext_pin_cap $port $side] * 1e12}]]
            puts $output [join [list output $name $pin_clock $side rise $transition [ns $arrival] \
                [expr {$slack eq "" ? "" : [ns $slack]}] $bounded $load] \t]
        }
    }
}

# --------------------------------------------------------------------------
# Nominal delays
# --------------------------------------------------------------------------

# A model's clock-to-output arcs and clock tree paths are derated by the
# chip like any cell, so they are taken without the block's own derates.
# Its constraints are not, so they keep them, as above.
foreach type {cell_delay net_delay} {
    set_timing_derate -early -$type 1.0
    set_timing_derate -late  -$type 1.0
}
sta::find_timing_cmd 1

foreach port [all_outputs] {
    foreach transition {rise fall} {
        set arrival [launched_arrivals $port $transition max]
        if {$arrival ne ""} {
            puts $output [join [list nominal [get_name $port] $pin_clock $transition [ns $arrival]] \t]
        }
    }
}

# Earliest and latest arrival of the rising clock edge at any register or
# macro clock pin
foreach side {min max} {
    set found ""
    foreach pin [all_registers -clock_pins] {
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                lassign [$path tag] index scene data_side clock edge kind
                if {$kind ne "(clock" || $clock ni $mode_clocks || $edge ne "^"} {
                    continue
                }
                set time [$path arrival]
                if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                    set found $time
                }
            }
            $paths finish
        }
    }
    puts $output [join [list tree $pin_clock $side [ns $found]] \t]
}

# --------------------------------------------------------------------------
# Model skeleton
# --------------------------------------------------------------------------

# The timer's own model carries the pin capacitances, the output slews and
# the load points of each output. Its constraints leave out the derates and
# its delays hold no wire resistance, so both are replaced by the figures
# above when the Liberty view is written. The divided clocks go first, so
# that clk_in reaches the divided registers through their gates and the
# model has arcs for them.
if {$mode eq "func"} {
    set gated_pins [get_pins -of_objects [get_nets -of_objects [get_pins {*cg_div2.cell/GCLK *cg_div4.cell/GCLK}]] \
        -filter "direction==input"]
    delete_generated_clock [get_clocks {clk_div2 clk_div4}]
    set_sense -type clock -positive -clocks [get_clocks clk_in] $gated_pins
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name zsp -cell_name zsp $::env(ZSP_SKELETON)

close $output
puts "views timing: $corner corner, $mode mode, written to $::env(ZSP_OUTPUT)"
