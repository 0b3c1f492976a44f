# ==========================================================================
# post_cts.tcl  Constraints on the built tree, then timing repair
# ==========================================================================

# --------------------------------------------------------------------------
# Root net
# --------------------------------------------------------------------------

# The mux drives the four root gates beside it directly. The tree builder
# puts two levels of buffers on that short net, and pads the divided
# clocks' root gates to the latency of the clk_in tree, since each gate
# output is the source of another clock. Every buffer between the mux and
# the root gates is taken out, so that all root gates share one edge.
set block [ord::get_db_block]
set padding {}
foreach gate {u_clkgen.cg_in.cell u_clkgen.cg_div2.cell u_clkgen.cg_div4.cell u_clkgen.cg_free_root.cell} {
    set net [[[$block findInst $gate] findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        if {[lsearch -exact $padding [$driver getName]] < 0} {
            lappend padding [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "post_cts: [llength $padding] buffers removed between the mux and the root gates"
if {[llength $padding] > 0} {
    remove_buffers {*}$padding
}

# --------------------------------------------------------------------------
# Constraints and repair
# --------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again
# here and the stock repair inside the tree step is skipped.
set ::clock_tree_built 1
source [file join $::env(ZSP_CONSTRAINTS) zsp_flow.sdc]

# --------------------------------------------------------------------------
# Scan inputs
# --------------------------------------------------------------------------

# The scan inputs count from the register nearest the mean arrival of
# scan_clk. The sign-off picks that register with one corner loaded, the
# flow with both, and in run bal2-eco the sign-off read 0.1 ns less hold at
# the first flop of chain 4 than the flow (-0.027 ns at the fast corner).
# A delay cell between each scan input's buffer and its chain's first flop
# gives that hold whichever register is the reference; the 10 ns input
# budget leaves the shift path 30 ns of setup slack.
set delayed 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    # Past the port buffer, if there is one.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm X] getNet]
        }
    }
    set index [regsub -all {[^0-9]} [$bterm getName] ""]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name scan_in_${index}_hold -net_name scan_in_${index}_held
    incr delayed
}
if {$delayed != 8} {
    error "post_cts: $delayed scan inputs delayed, 8 expected"
}
puts "post_cts: a delay cell behind each of the $delayed scan inputs"
detailed_placement

# --------------------------------------------------------------------------
# Leaf latencies and repair
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] leaf_tree.tcl]
source [file join [file dirname [info script]] leaf_balance.tcl]
estimate_parasitics -placement
zsp_leaf_balance
detailed_placement

# Hold is repaired at the fast corner with placement parasitics, and no
# delay cell goes on a path with less than 1 ns of setup slack at the slow
# corner, since the release's worst path (readout read pointer to
# spec_power) carried three of them, worth 1.9 ns.
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 1.0 -verbose

detailed_placement
check_placement -verbose
