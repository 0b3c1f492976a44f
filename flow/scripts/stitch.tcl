# ==========================================================================
# stitch.tcl  Scan chains stitched by placement
# ==========================================================================

# In shift mode every flop is clocked by scan_clk through the one clock
# mux, so the chains may cross the functional domains without lockup
# latches. Each chain takes one vertical stripe of the core with an equal
# share of the flops, and runs up and down its west half and then its east
# half in bands, once for each clock tree. A hop between two trees sees
# their whole difference in latency, and in the release's run c0 about 380
# such hops into scan inputs took hold cells, so each half visits the
# flops of one root gate after another.

source [file join [file dirname [info script]] plan.tcl]

set chains 8
set ::zsp_band_height 50.0

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

# Root gate above a flop, through buffers and leaf gates
proc zsp_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[$driver getName] in {u_clkgen.cg_in.cell u_clkgen.cg_div2.cell u_clkgen.cg_div4.cell
                                  u_clkgen.cg_free_root.cell}} {
            return [$driver getName]
        }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} {
            break
        }
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [zsp_um $x] [zsp_um $y] $inst [zsp_root $inst]]
}
set total [llength $flops]
if {$total < $chains} {
    error "stitch: only $total scan flops"
}

# A synchronizer's first stage may go metastable in functional mode, so it
# never drives scan_out directly.
proc zsp_first_stage {inst} {
    return [regexp {sync[^.]*\.stage(\$|\[|$)} [$inst getName]]
}

# Order of one half stripe, bands taken upward or downward, alternating
# direction within each band. Tcl's lsort is a stable merge sort, so the
# second sort by band keeps the order along each band.
proc zsp_serpentine {flops upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y
        set band [expr {int(floor($y / $::zsp_band_height))}]
        if {!$upward} {
            set band [expr {-$band}]
        }
        set along [expr {($band % 2 == 0) ? $x : -$x}]
        lappend keyed [list $band $along $flop]
    }
    set ordered {}
    foreach item [lsort -real -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

set by_x [lsort -real -index 0 $flops]
set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set stripe [lrange $by_x $start [expr {$end - 1}]]
    set start $end

    set half [expr {[llength $stripe] / 2}]
    set order {}
    set upward 1
    foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] {
        foreach root [lsort -unique [lmap flop $part {lindex $flop 3}]] {
            set share [lsearch -all -inline -exact -index 3 $part $root]
            lappend order {*}[zsp_serpentine $share $upward]
            set upward [expr {!$upward}]
        }
    }
    set insts {}
    foreach flop $order {
        lappend insts [lindex $flop 2]
    }

    set last [expr {[llength $insts] - 1}]
    while {[zsp_first_stage [lindex $insts $last]]} {
        incr last -1
        if {$last < 0} {
            error "stitch: chain $chain holds only synchronizer stages"
        }
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

    # scan_in to the first scan input
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "stitch: scan ports of chain $chain not found"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }

    foreach inst $insts {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # Last flop to scan_out through an AND with scan_en, so that scan_out
    # stays low in functional mode as the RTL has it. The port buffer is
    # added with the others at placement.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [$block findNet scan_en]
    [$gate findITerm X] connect $gated
    lassign [[lindex $insts end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $out_port disconnect
    $out_port connect $gated

    lappend lengths [llength $insts]
    puts [format "stitch: chain %d  %4d flops  last %s" $chain [llength $insts] [[lindex $insts end] getName]]
}

puts "stitch: $total scan flops in $chains chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths]"
