# ==========================================================================
# balance.tcl  Delay chains that even out each clock's register arrivals
# ==========================================================================

# The tree builder balances each gated net on its own. Registers right
# below a unit gate then arrive about 0.7 ns before those behind a gate
# that synthesis inferred, one level further down, and the divider flops
# on the always-on branch 1.7 ns before. The early registers on each tree
# net get a buffer chain between that net and their clock pins, so that
# they arrive with the latest register of all three clocks, which also
# lines up the launch and capture of every crossing. The SRAM clock pins
# are brought to the same arrival, except those of the staging SRAM: the
# builder clocks it 1.3 ns early, and its read into the mixer, with 1.4 ns
# of slack at global route, needs that as useful skew. The first pass takes a long buffer delay, so that it stays short
# of the target, and the later passes add what is still missing.

set balance_cell  sg13g2_buf_4
set ::balance_keep {staging.macro/*}
set balance_slack 0.08e-9
set unit_delays   {0.13e-9 0.10e-9 0.10e-9}

proc zsp_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Register and SRAM clock pins by clock and driving net, with their latest
# arrival at the slow corner
proc zsp_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set kept 0
        foreach pattern $::balance_keep {
            if {[string match $pattern [get_full_name $pin]]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock ne "scan_clk"} {
                set macro [[[$iterm getInst] getMaster] isBlock]
                dict lappend groups [list $clock [[$iterm getNet] getName] $macro] [list [$path arrival] $pin]
            }
        }
        $paths finish
    }
    return $groups
}

set ::zsp_balance_count 0
set target 0.0
for {set pass 1} {$pass <= [llength $unit_delays]} {incr pass} {
    set unit_delay [lindex $unit_delays [expr {$pass - 1}]]
    set groups [zsp_arrivals]
    dict for {key items} $groups {
        foreach item $items {
            set target [expr {max($target, [lindex $item 0])}]
        }
    }

    set inserted 0
    set nets 0
    dict for {key items} $groups {
        lassign $key clock net macro
        set arrival 0.0
        set pins {}
        foreach item $items {
            set arrival [expr {max($arrival, [lindex $item 0])}]
            lappend pins [lindex $item 1]
        }
        set gap [expr {$target - $arrival - $balance_slack}]
        set count [expr {int(floor($gap / $unit_delay))}]
        if {$count < 1} {
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            set source [get_nets -of_objects [lindex $pins 0]]
            incr ::zsp_balance_count
            insert_buffer -buffer_cell $balance_cell -net $source -load_pins $pins \
                -buffer_name "balance_$::zsp_balance_count" -net_name "balance_net_$::zsp_balance_count"
            incr inserted
        }
        incr nets
    }
    puts [format "balance: pass %d, target %.3f ns, %d buffers on %d nets" \
        $pass [expr {$target * 1e9}] $inserted $nets]
}
