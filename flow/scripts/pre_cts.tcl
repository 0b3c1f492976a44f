# ==========================================================================
# pre_cts.tcl  Leaf clock gates cloned at their flop clusters
# ==========================================================================

# The gate cell has one weak strength, and the sign-off holds every clock
# net to a fanout of 8 and every clock pin to 150 ps of slew at the typical
# corner. Each leaf gate's sinks are therefore split by halves along the
# longer side until every group holds at most 8 pins and its pin and wire
# load, counted at 0.16 fF per um of half perimeter, stays within 24 fF.
# On the routed run clk-2 (groups sized at 32 fF here) the typical slew at
# the flops followed 4.3 ps per fF of pin load and 0.6 ps per um of half
# perimeter, measured at the final placement: groups that read up to 24 fF
# there saw at most 129 ps, groups up to 32 fF 182 ps. Every group gets its
# own copy of the gate on the same clock, enable and test enable, placed at
# the group's centre.
set ::max_sinks 8
set ::max_load  24.0
set ::wire_cap  0.16

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set root_gates {u_clkgen.cg_in.cell u_clkgen.cg_div2.cell u_clkgen.cg_div4.cell u_clkgen.cg_free_root.cell}

# Pin capacitance in fF by master and pin, from the slow corner
proc zsp_pin_cap {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_cap($key)]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set ::pin_cap($key) [expr {1000.0 * [get_property [$pin liberty_port] capacitance]}]
        if {$::pin_cap($key) < 0.5 || $::pin_cap($key) > 50.0} {
            error "pre_cts: $key reads $::pin_cap($key) fF, so the units are not pF"
        }
    }
    return $::pin_cap($key)
}

proc zsp_groups {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {$::wire_cap * ($width + $height)}]
    foreach point $points {
        set load [expr {$load + [lindex $point 3]}]
    }
    if {[llength $points] == 1 || ([llength $points] <= $::max_sinks && $load <= $::max_load)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [zsp_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [zsp_groups [lrange $sorted $half end]]]
}

# --------------------------------------------------------------------------
# Clones
# --------------------------------------------------------------------------

set leaf_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [lsearch -exact $root_gates [$inst getName]] < 0} {
        lappend leaf_gates $inst
    }
}

set clones 0
foreach gate $leaf_gates {
    set output [$gate findITerm GCLK]
    set points {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [zsp_pin_cap $iterm]]
        }
    }
    if {[llength $points] == 0} {
        error "pre_cts: clock gate [$gate getName] drives nothing"
    }
    set index 0
    foreach group [zsp_groups $points] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gate getName]_clock$index"]
            [$copy findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        set xs [lmap point $group {lindex $point 1}]
        set ys [lmap point $group {lindex $point 2}]
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        if {[$copy getPlacementStatus] ne "FIRM"} {
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
        }
        incr index
    }
}
puts "pre_cts: [llength $leaf_gates] leaf clock gates, $clones clones"

# The copies of an always-enabled leaf gate share their gate's tie cell,
# which run clk-2-eco showed at up to 8.8 ns on 332 GATE pins. Each load of
# a tie cell past the first gets a tie cell of its own beside it.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ties 0
foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $tie_master} {
        continue
    }
    set loads {}
    foreach iterm [[[$tie findITerm L_HI] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm [lrange $loads 1 end] {
        incr ties
        set copy [odb::dbInst_create $block $tie_master "cts_tie_$ties"]
        set net [odb::dbNet_create $block "cts_tie_net_$ties"]
        [$copy findITerm L_HI] connect $net
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}
puts "pre_cts: $ties tie cells added"

# --------------------------------------------------------------------------
# Legalization and enable nets
# --------------------------------------------------------------------------

# The clones share their gate's enable net, whose fanout grows with them.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
