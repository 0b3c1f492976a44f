# ==========================================================================
# domains.tcl  Clock domain of each standard cell
# ==========================================================================

# The rising edges of clk_in, clk_div2 and clk_div4 coincide every fourth
# clk_in cycle, and that edge switches one cycle's charge of each domain. A
# cell of a domain whose period is N clk_in periods switches N times the
# charge of its average power per clk_in cycle, so each cell's weight is N.
# The clocks that arrive at a cell's outputs give its domain: the fastest
# clock for a cell of the clock network, the slowest launching clock for a
# data cell. A cell that no functional clock reaches weighs 1.

set ::zsp_domain_reference clk_in
set ::zsp_domain_clocks    {clk_in clk_div2 clk_div4}

# Returns a dict of instance name to weight over every standard cell.
proc zsp_domain_weights {} {
    sta::find_timing_cmd 1
    set reference [[sta::find_clock $::zsp_domain_reference] period]
    set periods {}
    foreach name $::zsp_domain_clocks {
        set clock [sta::find_clock $name]
        if {$clock eq "NULL"} {
            error "domains: clock $name is not defined"
        }
        dict set periods $name [expr {int(round([$clock period] / $reference))}]
    }
    puts "domains: weights [join [lmap {name weight} $periods {string cat $name " " $weight}] {, }]"

    set weights {}
    set counts {1 0 2 0 4 0 none 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set clock_weight 0
        set data_weight 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set paths [$vertex path_iterator $edge max]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        lassign [$path tag] index scene side clock clock_edge kind
                        if {![dict exists $periods $clock]} {
                            continue
                        }
                        set weight [dict get $periods $clock]
                        if {$kind eq "(clock"} {
                            set clock_weight [expr {$clock_weight == 0 ? $weight : min($clock_weight, $weight)}]
                        } else {
                            set data_weight [expr {max($data_weight, $weight)}]
                        }
                    }
                    $paths finish
                }
            }
        }
        if {$clock_weight > 0} {
            set weight $clock_weight
        } elseif {$data_weight > 0} {
            set weight $data_weight
        } else {
            set weight 1
            dict incr counts none
        }
        dict set weights [$inst getName] $weight
        dict incr counts $weight
    }
    puts "domains: [dict get $counts 1] cells of weight 1, [dict get $counts 2] of weight 2, [dict get $counts 4] of weight 4, [dict get $counts none] of them reached by no functional clock"
    return $weights
}
