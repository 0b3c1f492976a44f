# ==========================================================================
# leaf_balance.tcl  Early leaf gates delayed to their clock's latency
# ==========================================================================

# The tree builder balances the trunks to the leaf gates' clock pins, but
# not to the latency below each gate, which runs from 0.24 ns for a gate
# with one light buffer to 0.61 ns for one with eight full ones at the slow
# corner (run c2 at global route). A gate copy whose sinks' mean arrival is
# more than 0.1 ns short of its clock's 90th percentile gets buffers in
# front of its clock pin, about 0.15 ns each, at most three. Each one
# toggles with the trunk, about 1.3 uW at 120 MHz.
set ::zsp_balance_cell      sg13g2_buf_1
set ::zsp_balance_step      0.15e-9
set ::zsp_balance_threshold 0.10e-9
set ::zsp_balance_limit     3

# Latest rising arrival of a functional clock at a pin, at the slow corner
proc zsp_clock_arrival {pin} {
    set result {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [$path tag] index scene side clock edge kind
            if {$kind eq "(clock" && $scene eq "slow" && $clock ne "scan_clk"} {
                set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                if {$result eq "" || $arrival > [lindex $result 1]} {
                    set result [list $clock $arrival]
                }
            }
        }
        $paths finish
    }
    return $result
}

# Clock and mean sink arrival of every leaf gate copy
proc zsp_leaf_latencies {} {
    set block [ord::get_db_block]
    set latencies {}
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getName] in $::zsp_root_gates
                || [string match spare_* [$gate getName]]} {
            continue
        }
        set total 0.0
        set count 0
        set clock ""
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] findITerm X] eq "NULL"} {
                continue
            }
            foreach sink [[[[$iterm getInst] findITerm X] getNet] getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set arrival [zsp_clock_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]]
                if {$arrival eq ""} {
                    continue
                }
                lassign $arrival clock time
                set total [expr {$total + $time}]
                incr count
            }
        }
        if {$count > 0} {
            lappend latencies [list $gate $clock [expr {$total / $count}]]
        }
    }
    return $latencies
}

proc zsp_leaf_balance {} {
    sta::find_timing_cmd 1
    set latencies [zsp_leaf_latencies]
    set targets {}
    foreach clock [lsort -unique [lmap entry $latencies {lindex $entry 1}]] {
        set values [lsort -real [lmap entry [lsearch -all -inline -exact -index 1 $latencies $clock] {lindex $entry 2}]]
        dict set targets $clock [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
    }
    set padded 0
    set cells 0
    foreach entry $latencies {
        lassign $entry gate clock latency
        set gap [expr {[dict get $targets $clock] - $latency}]
        if {$gap <= $::zsp_balance_threshold} {
            continue
        }
        set count [expr {min($::zsp_balance_limit, max(1, int(round($gap / $::zsp_balance_step))))}]
        for {set index 0} {$index < $count} {incr index} {
            set name "[$gate getName]_pad$index"
            insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $::zsp_balance_cell \
                -buffer_name $name -net_name "${name}_clock"
            incr cells
        }
        incr padded
    }
    set summary [join [lmap clock [dict keys $targets] {format "%s %.3f ns" $clock [expr {[dict get $targets $clock] * 1e9}]}] {, }]
    puts "leaf balance: $padded of [llength $latencies] gate copies padded with $cells cells, targets $summary"
}
