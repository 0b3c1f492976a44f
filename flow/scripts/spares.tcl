# ==========================================================================
# spares.tcl  Spare cell clusters for later metal-only changes
# ==========================================================================

# Clusters stand on a staggered lattice over the standard-cell region (rows
# one reach apart, clusters two reaches apart along a row, alternate rows
# offset by one reach), with clusters added where a logic cell is left
# beyond the reach. The cells are created after global placement and
# legalized with the design by detailed placement.

set ::spare_reach        200.0
set ::spare_max_clusters 85
set ::spare_prefix       spare
set ::spare_script       [file normalize [info script]]

# Mix of one cluster
# The kit's tie cells carry Liberty's fanout limit of 8, so the 33 spare
# inputs of a cluster take five tielo cells rather than one.
set ::spare_mix {
    nand2  sg13g2_nand2_2  2
    nor2   sg13g2_nor2_2   2
    inv    sg13g2_inv_2    2
    nand3  sg13g2_nand3_1  1
    a21oi  sg13g2_a21oi_2  1
    o21ai  sg13g2_o21ai_1  1
    mux2   sg13g2_mux2_2   1
    xor2   sg13g2_xor2_1   1
    buf    sg13g2_buf_4    1
    slgcp  sg13g2_slgcp_1  1
    sdfrbp sg13g2_sdfrbp_1 1
    tielo  sg13g2_tielo    5
    tiehi  sg13g2_tiehi    1
}
set ::spare_tie_fanout 8

proc zsp_spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc zsp_spare_dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# --------------------------------------------------------------------------
# Cluster places
# --------------------------------------------------------------------------

# The rows give the region, and every blockage (macro halos and the soft
# channel blockages) and macro is taken out of it, since a change wired on
# Metal2 to Metal4 cannot reach a cluster inside a channel. The places are
# planned by spare_plan.py from the region and the logic cells' centres
# after global placement. The soft channels are written apart: the tree and
# repair may still place cells there after this step, so every point of
# them is a place that a cluster must reach.
proc zsp_spare_places {work} {
    set block [ord::get_db_block]
    file mkdir $work
    set region $work/spare_region.txt
    set plan $work/spare_plan.txt
    set handle [open $region w]
    set core [$block getCoreArea]
    puts $handle "core [zsp_spare_um [$core xMin]] [zsp_spare_um [$core yMin]] [zsp_spare_um [$core xMax]] [zsp_spare_um [$core yMax]]"
    set boxes {}
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [$blockage getBBox]
        } else {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend boxes [$inst getBBox]
            continue
        }
        if {[$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        puts $handle [format "cell %.3f %.3f" \
            [expr {([zsp_spare_um [$box xMin]] + [zsp_spare_um [$box xMax]]) / 2}] \
            [expr {([zsp_spare_um [$box yMin]] + [zsp_spare_um [$box yMax]]) / 2}]]
    }
    foreach box $boxes {
        puts $handle "blocked [zsp_spare_um [$box xMin]] [zsp_spare_um [$box yMin]] [zsp_spare_um [$box xMax]] [zsp_spare_um [$box yMax]]"
    }
    foreach box $soft {
        puts $handle "soft [zsp_spare_um [$box xMin]] [zsp_spare_um [$box yMin]] [zsp_spare_um [$box xMax]] [zsp_spare_um [$box yMax]]"
    }
    foreach route [zsp_spare_port_routes $block] {
        puts $handle "route [join $route]"
    }
    close $handle

    set planner [file join [file dirname $::spare_script] spare_plan.py]
    puts [exec python3 $planner $region $plan --reach $::spare_reach --max-clusters $::spare_max_clusters]
    set places {}
    set handle [open $plan]
    while {[gets $handle line] >= 0} {
        lappend places $line
    }
    close $handle
    return $places
}

# Repair buffers the long nets between a pin and the cells that it serves
# after this step, and may put repeaters anywhere on their way, also where
# the placement left the region empty (run base-eco of 41e05cd put a
# scan_in[6] repeater 230.6 um from every cluster, in the empty region
# between the south pins and the logic). Each signal pin's route is written
# as the pin's place and the centre of each cell that it serves, through the
# port buffer that the flow puts at the pin, for a pin that serves at most
# spare_route_loads cells; a wider net is buffered as a tree among its loads.
# The routes from every macro signal pin to the cells on its net are written
# the same way.
set ::spare_route_loads 16

proc zsp_spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([zsp_spare_um [$box xMin]] + [zsp_spare_um [$box xMax]]) / 2}] \
                 [expr {([zsp_spare_um [$box yMin]] + [zsp_spare_um [$box yMax]]) / 2}]]
}

proc zsp_spare_port_routes {block} {
    set routes {}
    set wide 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set pin [list [expr {([zsp_spare_um [$pin_box xMin]] + [zsp_spare_um [$pin_box xMax]]) / 2}] \
                      [expr {([zsp_spare_um [$pin_box yMin]] + [zsp_spare_um [$pin_box yMax]]) / 2}]]
        set served {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                # The port buffer: follow the net on its other side
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"
                            || [$other getNet] eq $net} {
                        continue
                    }
                    foreach far [[$other getNet] getITerms] {
                        if {[$far getInst] ne $inst} {
                            lappend served [$far getInst]
                        }
                    }
                }
            } else {
                lappend served $inst
            }
        }
        if {[llength $served] > $::spare_route_loads} {
            incr wide
            continue
        }
        foreach inst $served {
            lappend routes [concat $pin [zsp_spare_centre $inst]]
        }
    }
    # Macro pins: run base-eco of 5467f3b had a repeater on acc1's read data
    # 291.8 um from every cluster, between the SRAM's pins and the
    # accumulator's flops, where the placement had left the region empty.
    set macro_routes 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set served {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend served [$other getInst]
                }
            }
            if {[llength $served] == 0 || [llength $served] > $::spare_route_loads} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            set pin [list [zsp_spare_um $x] [zsp_spare_um $y]]
            foreach cell $served {
                lappend routes [concat $pin [zsp_spare_centre $cell]]
                incr macro_routes
            }
        }
    }
    puts "spares: [llength $routes] pin routes written, $macro_routes of them from macro pins, $wide block pins serve more than $::spare_route_loads cells"
    return $routes
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

proc zsp_spare_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Creates one cluster with its cells two rows high around (x, y). Returns
# the number of cells made.
proc zsp_spare_cluster {row column x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_height 3.78
    set tag [format "%s_r%02d_c%02d" $::spare_prefix $row $column]

    set cells {}
    foreach {kind master count} $::spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set name "${tag}_${kind}_$index"
            if {[$block findInst $name] ne "NULL"} {
                error "spares: $name exists already"
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend cells $inst
        }
    }

    # Two rows, each about half the cluster's width
    set total 0.0
    foreach inst $cells {
        set total [expr {$total + [zsp_spare_um [[$inst getMaster] getWidth]]}]
    }
    set half_width [expr {$total / 4.0}]
    set cursor [expr {$x - $half_width}]
    set line 0
    foreach inst $cells {
        set width [zsp_spare_um [[$inst getMaster] getWidth]]
        if {$line == 0 && $cursor + $width > $x + $half_width} {
            set line 1
            set cursor [expr {$x - $half_width}]
        }
        set cell_y [expr {$y + ($line == 0 ? -$site_height : 0.0)}]
        $inst setLocation [zsp_spare_dbu $cursor] [zsp_spare_dbu $cell_y]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }

    # Ties
    # Every signal input of a spare goes low through the cluster's tielo
    # cells, at most eight to each. The tiehi is left open for a later change.
    set ties {}
    set inputs {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} {
            lappend ties $inst
            continue
        }
        if {$master eq "sg13g2_tiehi"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $inputs] > [llength $ties] * $::spare_tie_fanout} {
        error "spares: $tag has [llength $inputs] inputs for [llength $ties] ties"
    }
    set index 0
    foreach tie $ties {
        set net [zsp_spare_net $block "${tag}_low_$index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$index * $::spare_tie_fanout}] \
                           [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }

    # The register stays free of do-not-touch, since the tree builder stops
    # on a do-not-touch register. The supply pins are connected first, since
    # the global connection skips do-not-touch cells.
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type in {POWER GROUND}} {
                $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
            }
        }
    }
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
            $inst setDoNotTouch 1
        }
    }
    return [llength $cells]
}

proc zsp_spares {work} {
    set count 0
    set clusters 0
    foreach place [zsp_spare_places $work] {
        lassign $place row column x y
        incr count [zsp_spare_cluster $row $column $x $y]
        incr clusters
    }
    puts "spares: $clusters clusters, $count cells"
}
