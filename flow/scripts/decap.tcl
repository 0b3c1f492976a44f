# ==========================================================================
# decap.tcl  Decoupling capacitance by need, ahead of detailed routing
# ==========================================================================

# The need is set by the edge on which the rising edges of clk_in, clk_div2
# and clk_div4 coincide, which switches one cycle's charge of each domain:
# C = (P_in + 2 P_div2 + 4 P_div4) / (f_in V^2). With the routed
# standard-cell power of release 1.5 (run base-eco of b3aef92: 13.03,
# 12.71 and 2.20 mW at 1.2 V) that is 273.4 pF. Each tile gets its share of
# it by its cells' weighted power at this stage and the workload's
# activity, times the ratio, and never more than 80% of its free sites, so
# that repair cells and antenna diodes still find room. The plan takes 12
# times the need rather than the 10 times of the target, since the shares
# here rest on global-route parasitics and the routed database is judged
# on extracted ones.

set ::decap_edge_pf   273.4
set ::decap_ratio     12.0
set ::decap_tile      250.0
set ::decap_share     0.8
set ::decap_masters   {sg13g2_decap_8 sg13g2_decap_4}
set ::decap_prefix    decap

source [file join [file dirname [file normalize [info script]]] domains.tcl]

# --------------------------------------------------------------------------
# Capacitance of a cell
# --------------------------------------------------------------------------

# Thin-oxide gate capacitance from the kit's transistor sizes in the CDL
# netlist and each model's oxide thickness (toxo) in the device parameters.
proc zsp_decap_capacitance {master} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2
    set parameters [open $kit/libs.tech/ngspice/models/sg13g2_moslv_parm.lib]
    set oxide {}
    while {[gets $parameters line] >= 0} {
        if {[regexp {toxo\s*=\s*'([0-9.eE+-]+)\*sg13g2_lv_(nmos|pmos)_toxo'} $line -> thickness model]} {
            if {![dict exists $oxide sg13_lv_$model]} {
                dict set oxide sg13_lv_$model $thickness
            }
        }
    }
    close $parameters
    if {[dict size $oxide] != 2} {
        error "decap: oxide thickness of the thin-oxide devices not found"
    }

    set netlist [open $kit/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
    set inside 0
    set farads 0.0
    set devices 0
    while {[gets $netlist line] >= 0} {
        if {[regexp -nocase {^\.SUBCKT\s+(\S+)} $line -> name]} {
            set inside [expr {$name eq $master}]
        } elseif {[regexp -nocase {^\.ENDS} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^M\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)\s.*w=([0-9.]+)(n|u)\s+l=([0-9.]+)(n|u)} $line -> model width width_unit length length_unit]} {
            set width [expr {$width * ($width_unit eq "n" ? 1e-9 : 1e-6)}]
            set length [expr {$length * ($length_unit eq "n" ? 1e-9 : 1e-6)}]
            set farads [expr {$farads + 3.9 * 8.854e-12 * $width * $length / [dict get $oxide $model]}]
            incr devices
        }
    }
    close $netlist
    if {$devices == 0} {
        error "decap: no device of $master found in the kit's CDL netlist"
    }
    return $farads
}

# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------

proc zsp_decap_tile {x y} {
    return [list [expr {int($x / $::decap_tile)}] [expr {int($y / $::decap_tile)}]]
}

# Weighted power of each tile's standard cells at the workload's activity,
# normalized over the block
proc zsp_decap_shares {saif} {
    read_saif -scope zsp $saif
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set weights [zsp_domain_weights]
    set scene [sta::cmd_scene]
    set shares {}
    set total 0.0
    foreach cell [sta::network_leaf_instances] {
        set name [get_full_name $cell]
        if {![dict exists $weights $name]} {
            continue
        }
        set inst [$block findInst $name]
        set power [lindex [sta::instance_power $cell $scene] 3]
        set weighted [expr {$power * [dict get $weights $name]}]
        lassign [$inst getLocation] x y
        set tile [zsp_decap_tile [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict set shares $tile [expr {([dict exists $shares $tile] ? [dict get $shares $tile] : 0.0) + $weighted}]
        set total [expr {$total + $weighted}]
    }
    if {$total <= 0.0} {
        error "decap: the standard cells draw no power"
    }
    dict for {tile weighted} $shares {
        dict set shares $tile [expr {$weighted / $total}]
    }
    return $shares
}

# --------------------------------------------------------------------------
# Free runs
# --------------------------------------------------------------------------

# Runs of free sites in every row, split at tile edges and cut out of every
# blockage (macro halos and channels). Returns a dict of tile to a list of
# {row origin_x sites}.
proc zsp_decap_runs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set runs {}
    set tile_width [expr {int($::decap_tile * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set top [$box yMax]
        set site [[$row getSite] getWidth]
        set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$y0 < $top && $y1 > $y} {
                lappend cuts [list $x0 $x1]
            }
        }
        set cursor [$box xMin]
        foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$box xMax] [$box xMax]]]] {
            lassign $cut x0 x1
            set x0 [expr {min($x0, [$box xMax])}]
            set start [expr {[$box xMin] + int(ceil(double($cursor - [$box xMin]) / $site)) * $site}]
            while {$start < $x0} {
                set tile_end [expr {(($start / $tile_width) + 1) * $tile_width}]
                set end [expr {min($x0, $tile_end)}]
                set sites [expr {($end - $start) / $site}]
                if {$sites > 0} {
                    set tile [zsp_decap_tile [expr {double($start) / $dbu}] [expr {double($y) / $dbu}]]
                    dict lappend runs $tile [list $row $start $sites]
                }
                set start [expr {$start + $sites * $site}]
                if {$sites == 0} {
                    break
                }
            }
            set cursor [expr {max($cursor, $x1)}]
        }
    }
    return $runs
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

proc zsp_decaps {report saif} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set large [$db findMaster [lindex $::decap_masters 0]]
    set small [$db findMaster [lindex $::decap_masters 1]]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set large_sites [expr {[$large getWidth] / $site}]
    set small_sites [expr {[$small getWidth] / $site}]
    set large_farads [zsp_decap_capacitance [$large getName]]
    set small_farads [zsp_decap_capacitance [$small getName]]
    puts [format "decap: %s %.1f fF in %d sites, %s %.1f fF in %d sites" \
        [$large getName] [expr {$large_farads * 1e15}] $large_sites \
        [$small getName] [expr {$small_farads * 1e15}] $small_sites]

    set target [expr {$::decap_ratio * $::decap_edge_pf * 1e-12}]
    set shares [zsp_decap_shares $saif]
    set runs [zsp_decap_runs]

    # Runs are filled whole, in an order that spreads them over the tile,
    # so that the sites left free stay in runs of their own. A tile whose
    # need passes its site cap leaves the rest to the tiles around it,
    # nearest first, so that the block still reaches its total.
    set plan {}
    set free {}
    set room {}
    foreach tile [dict keys $runs] {
        set order {}
        set total 0
        foreach run [dict get $runs $tile] {
            lassign $run row x sites
            incr total $sites
            set large_count [expr {$sites / $large_sites}]
            set small_count [expr {($sites - $large_count * $large_sites) / $small_sites}]
            set run_sites [expr {$large_count * $large_sites + $small_count * $small_sites}]
            if {$run_sites == 0} {
                continue
            }
            set farads [expr {$large_count * $large_farads + $small_count * $small_farads}]
            lappend order [list [expr {(($x / $site) * 7919 + [[$row getBBox] yMin] / 10 * 104729) % 100003}] \
                [list $row $x $large_count $small_count $run_sites $farads]]
        }
        dict set free $tile $total
        dict set room $tile [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
        dict set plan $tile {used 0 farads 0.0 runs {}}
    }

    proc zsp_decap_fill {tile amount} {
        upvar plan plan room room free free
        set cap [expr {int($::decap_share * [dict get $free $tile])}]
        set added 0.0
        set left {}
        foreach run [dict get $room $tile] {
            lassign $run row x large_count small_count run_sites farads
            if {$added >= $amount || [dict get $plan $tile used] + $run_sites > $cap} {
                lappend left $run
                continue
            }
            dict set plan $tile used [expr {[dict get $plan $tile used] + $run_sites}]
            dict set plan $tile farads [expr {[dict get $plan $tile farads] + $farads}]
            dict set plan $tile runs [concat [dict get $plan $tile runs] [list $run]]
            set added [expr {$added + $farads}]
        }
        dict set room $tile $left
        return $added
    }

    set deficits {}
    foreach tile [dict keys $room] {
        set share [expr {[dict exists $shares $tile] ? [dict get $shares $tile] : 0.0}]
        set need [expr {$target * $share}]
        set added [zsp_decap_fill $tile $need]
        if {$added < $need} {
            lappend deficits [list $tile [expr {$need - $added}]]
        }
    }
    set lent 0
    foreach deficit [lsort -real -decreasing -index 1 $deficits] {
        lassign $deficit tile missing
        lassign $tile tile_x tile_y
        for {set ring 1} {$ring <= 4 && $missing > 0.0} {incr ring} {
            foreach other [lsort -dictionary [dict keys $room]] {
                lassign $other other_x other_y
                if {max(abs($other_x - $tile_x), abs($other_y - $tile_y)) != $ring || $missing <= 0.0} {
                    continue
                }
                set added [zsp_decap_fill $other $missing]
                set missing [expr {$missing - $added}]
                if {$added > 0.0} {
                    incr lent
                }
            }
        }
    }

    # Cells
    set index 0
    set counts {large 0 small 0}
    set placed_farads 0.0
    set handle [open $report w]
    puts $handle "tile_x\ttile_y\tshare\tneed_pf\tfree_sites\tused_sites\tdecap_pf\tratio"
    foreach tile [lsort -dictionary [dict keys $plan]] {
        foreach run [dict get $plan $tile runs] {
            lassign $run row x large_count small_count
            set y [[$row getBBox] yMin]
            set orient [$row getOrient]
            foreach {master count} [list $large $large_count $small $small_count] {
                for {set k 0} {$k < $count} {incr k} {
                    set inst [odb::dbInst_create $block $master [format "%s_t%02d_%02d_%d" $::decap_prefix {*}$tile $index]]
                    incr index
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus LOCKED
                    set x [expr {$x + [$master getWidth]}]
                    dict incr counts [expr {$master eq $large ? "large" : "small"}]
                }
            }
        }
        set share [expr {[dict exists $shares $tile] ? [dict get $shares $tile] : 0.0}]
        set farads [dict get $plan $tile farads]
        set ratio [expr {$share > 0.0 ? $farads / ($::decap_edge_pf * 1e-12 * $share) : 0.0}]
        puts $handle [format "%d\t%d\t%.5f\t%.2f\t%d\t%d\t%.2f\t%.2f" {*}$tile $share \
            [expr {$target * $share * 1e12}] [dict get $free $tile] [dict get $plan $tile used] [expr {$farads * 1e12}] $ratio]
        set placed_farads [expr {$placed_farads + $farads}]
    }
    set short [llength $deficits]
    close $handle
    global_connect
    puts [format "decap: %d %s and %d %s, %.3f nF, %.2f times the coincident edge's %.1f pF; %d tiles at their site cap, %d neighbouring tiles took the rest" \
        [dict get $counts large] [$large getName] [dict get $counts small] [$small getName] \
        [expr {$placed_farads * 1e9}] [expr {$placed_farads / ($::decap_edge_pf * 1e-12)}] $::decap_edge_pf $short $lent]
}
