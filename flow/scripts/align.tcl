# ==========================================================================
# align.tcl  Branch latencies matched at the root after global route
# ==========================================================================

# The three trunks are built on their own, and the always-on branch of the
# divider, the idle control flop and the clk_in reset synchronizer has no
# trunk at all. Each branch's latest sink is found with parasitics from the
# global routes. The always-on branch is brought to the clk_in branch's mean
# arrival, and each divided branch that is earlier than clk_in is brought
# toward it, but no further than 0.1 ns short of its own 3.2 ns insertion
# target. The delay cells go right behind the root gates. The first pass uses delay cells and
# stays short, the second adds buffers for what is still missing.
set block [ord::get_db_block]
set branches {
    u_clkgen.cg_in.cell
    u_clkgen.cg_div2.cell
    u_clkgen.cg_div4.cell
    u_clkgen.cg_free_root.cell
}
set passes {
    {sg13g2_dlygate4sd1_1 0.30e-9}
    {sg13g2_buf_4         0.14e-9}
}
set tolerance 0.05e-9
set reference u_clkgen.cg_in.cell
set always_on u_clkgen.cg_free_root.cell
set ceiling {
    u_clkgen.cg_in.cell        1.0
    u_clkgen.cg_div2.cell      3.1e-9
    u_clkgen.cg_div4.cell      3.1e-9
    u_clkgen.cg_free_root.cell 1.0
}

proc zsp_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1" && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {$master ne "sg13g2_slgcp_1"} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# Latest and mean rising clock arrival at the slow corner over a branch's
# sinks
proc zsp_latency {net} {
    set latest 0.0
    set total 0.0
    set count 0
    foreach name [zsp_sinks $net] {
        set pin [get_pins $name]
        set arrival 0.0
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                lassign [$path tag] index scene side clock edge kind
                if {$kind eq "(clock" && $clock ne "scan_clk" && $scene eq "slow"} {
                    set arrival [expr {max($arrival, [$path arrival] - [[sta::find_clock $clock] time rise])}]
                }
            }
            $paths finish
        }
        set latest [expr {max($latest, $arrival)}]
        set total [expr {$total + $arrival}]
        incr count
    }
    return [list $latest [expr {$count > 0 ? $total / $count : 0.0}]]
}

# --------------------------------------------------------------------------
# Passes
# --------------------------------------------------------------------------

set count 0
set pass 0
foreach step $passes {
    lassign $step cell unit
    incr pass
    estimate_parasitics -global_routing
    sta::find_timing_cmd 1
    set latency {}
    foreach gate $branches {
        lassign [zsp_latency [[[$block findInst $gate] findITerm GCLK] getNet]] latest mean
        dict set latency $gate $latest
        dict set average $gate $mean
    }
    global_route -start_incremental
    set inserted 0
    foreach gate $branches {
        set target [expr {min([dict get $latency $reference], [dict get $ceiling $gate])}]
        if {$gate eq $always_on} {
            set target [dict get $average $reference]
        }
        set gap [expr {$target - [dict get $latency $gate]}]
        set cells [expr {$gap > $tolerance ? int(floor(($gap - $tolerance) / $unit)) : 0}]
        puts [format "align: pass %d, %-28s latest sink %.3f ns, %.3f ns to its target, %d x %s" \
            $pass $gate [expr {[dict get $latency $gate] * 1e9}] [expr {$gap * 1e9}] $cells $cell]
        for {set index 0} {$index < $cells} {incr index} {
            incr count
            set net [[[$block findInst $gate] findITerm GCLK] getNet]
            insert_buffer -net [$net getName] -buffer_cell $cell \
                -buffer_name "align_$count" -net_name "align_net_$count"
            incr inserted
        }
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    puts "align: pass $pass, $inserted cells behind the root gates"
}

# --------------------------------------------------------------------------
# Result and repair
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
sta::find_timing_cmd 1
foreach gate $branches {
    lassign [zsp_latency [[[$block findInst $gate] findITerm GCLK] getNet]] latest mean
    puts [format "align: %-28s latest sink %.3f ns, mean %.3f ns" $gate [expr {$latest * 1e9}] [expr {$mean * 1e9}]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 1.0
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
