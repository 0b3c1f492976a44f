# ==========================================================================
# leaf_tree.tcl  Buffer level below every leaf clock gate
# ==========================================================================

# Every leaf gate drives one level of buffers, and each buffer drives at
# most 8 clock pins. A buffer's pins and wire, counted at 0.16 fF per um of
# half perimeter, stay within 40 fF (about 90 ps at the typical corner for
# sg13g2_buf_2). A group within 24 fF takes sg13g2_buf_1, which has the
# gate's drive and about half the internal power: leaf groups of 24 fF on
# the gate itself saw at most 129 ps in run clk-2. The gate cell is weak,
# so a gate's buffers stay within 30 fF, and a gate whose buffers do not is
# copied, one copy for each group of buffers. The always-enabled gates and
# the SRAM gates get the same level, so that every clock pin sits behind
# one gate and one buffer.
set ::zsp_leaf_buffer     sg13g2_buf_2
set ::zsp_small_buffer    sg13g2_buf_1
set ::zsp_leaf_sinks      8
set ::zsp_leaf_load       40.0
set ::zsp_small_load      24.0
set ::zsp_gate_load       30.0
set ::zsp_wire_cap        0.16
set ::zsp_root_gates {
    u_clkgen.cg_in.cell
    u_clkgen.cg_div2.cell
    u_clkgen.cg_div4.cell
    u_clkgen.cg_free_root.cell
}

# Pin capacitance in fF by master and pin, from the slow corner
proc zsp_pin_cap {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::zsp_pin_caps($key)]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set value [expr {1000.0 * [get_property [$pin liberty_port] capacitance]}]
        if {$value < 0.5 || $value > 100.0} {
            error "leaf tree: $key reads $value fF, so the units are not pF"
        }
        set ::zsp_pin_caps($key) $value
    }
    return $::zsp_pin_caps($key)
}

proc zsp_master_cap {master pin} {
    set key $master/$pin
    if {![info exists ::zsp_pin_caps($key)]} {
        set port [lindex [get_lib_pins */$master/$pin] 0]
        set ::zsp_pin_caps($key) [expr {1000.0 * [get_property $port capacitance]}]
    }
    return $::zsp_pin_caps($key)
}

# Pins and wire of a group of points {object x y cap}
proc zsp_load {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set load [expr {$::zsp_wire_cap * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    foreach point $points {
        set load [expr {$load + [lindex $point 3]}]
    }
    return $load
}

# Halves along the longer side until each group meets the sink and load
# limits
proc zsp_groups {points max_sinks max_load} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [zsp_load $points]
    if {[llength $points] == 1 || ([llength $points] <= $max_sinks && $load <= $max_load)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [zsp_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_load] \
                   [zsp_groups [lrange $sorted $half end] $max_sinks $max_load]]
}

proc zsp_centre {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc zsp_place_at {inst x y} {
    set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Leaf gates and their sinks
# --------------------------------------------------------------------------

# The synthesized gates, the always-enabled gates and the SRAM gates, not
# their copies
proc zsp_leaf_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $name ni $::zsp_root_gates
                && ![regexp {_clone[0-9]+$} $name] && ![string match spare_* $name]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Copies, buffers and clock pins below a gate
proc zsp_leaf_sinks {block gate} {
    set drivers [list $gate]
    for {set index 1} {[set copy [$block findInst "[$gate getName]_clone$index"]] ne "NULL"} {incr index} {
        lappend drivers $copy
    }
    set buffers {}
    set sinks {}
    set nets [lmap driver $drivers {[$driver findITerm GCLK] getNet}]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match "[$gate getName]_leaf*" [$inst getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $drivers $buffers $sinks]
}

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------

# The copies of an always-enabled gate would share their gate's tie cell,
# which run clk-2-eco showed at up to 8.8 ns on 332 GATE pins. Each load of
# a tie cell past the first gets a tie cell of its own beside it.
proc zsp_leaf_ties {} {
    set block [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
    set ties 0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $tie_master || [string match spare_* [$tie getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$tie findITerm L_HI] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm [lrange $loads 1 end] {
            while {[$block findInst "leaf_tie_$::zsp_tie_index"] ne "NULL"} {
                incr ::zsp_tie_index
            }
            set copy [odb::dbInst_create $block $tie_master "leaf_tie_$::zsp_tie_index"]
            set net [odb::dbNet_create $block "leaf_tie_net_$::zsp_tie_index"]
            [$copy findITerm L_HI] connect $net
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr ties
        }
    }
    puts "leaf tree: $ties tie cells added"
}
set ::zsp_tie_index 0

# A tie cell left without loads by a removed copy goes with it
proc zsp_drop_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_tiehi"} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# Any earlier copies and buffers of a gate are taken out and the level is
# built again from the sinks' present locations. Buffers built ahead of
# global placement are do-not-touch, so that its buffer removal keeps them,
# and their supply pins are connected here, since the supply connection
# skips such cells.
proc zsp_leaf_trees {{keep 0}} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $::zsp_leaf_buffer]
    set small_master [[ord::get_db] findMaster $::zsp_small_buffer]
    set gate_count 0
    set copy_count 0
    set buffer_count 0
    set counts {}
    foreach gate [zsp_leaf_gates $block] {
        set name [$gate getName]
        lassign [zsp_leaf_sinks $block $gate] drivers buffers sinks
        if {[llength $sinks] == 0} {
            error "leaf tree: clock gate $name drives nothing"
        }

        # Old level
        set trunk [[$gate findITerm GCLK] getNet]
        foreach iterm $sinks {
            $iterm disconnect
        }
        foreach inst [concat $buffers [lrange $drivers 1 end]] {
            set output [$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
            set net [$output getNet]
            set enable [expr {$inst in $drivers ? [[$inst findITerm GATE] getNet] : "NULL"}]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            zsp_drop_tie $enable
        }

        # Buffer groups, then gate groups
        set points {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set dbu [[$block getTech] getDbUnitsPerMicron]
            lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [zsp_pin_cap $iterm]]
        }
        set buffer_points {}
        foreach group [zsp_groups $points $::zsp_leaf_sinks $::zsp_leaf_load] {
            lassign [zsp_centre $group] x y
            set master [expr {[zsp_load $group] <= $::zsp_small_load ? $small_master : $buffer_master}]
            lappend buffer_points [list $group $x $y [zsp_master_cap [$master getName] A] $master]
        }
        set copy_index 0
        set buffer_index 0
        foreach gate_group [zsp_groups $buffer_points $::zsp_leaf_sinks $::zsp_gate_load] {
            if {$copy_index == 0} {
                set copy $gate
                set net $trunk
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "${name}_clone$copy_index"]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "${name}_clock$copy_index"]
                [$copy findITerm GCLK] connect $net
                incr copy_count
            }
            foreach buffer_point $gate_group {
                lassign $buffer_point group x y cap master
                set buffer [odb::dbInst_create $block $master "${name}_leaf$buffer_index"]
                set leaf [odb::dbNet_create $block "${name}_leaf${buffer_index}_clock"]
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $leaf
                foreach point $group {
                    [lindex $point 0] connect $leaf
                }
                zsp_place_at $buffer $x $y
                foreach iterm [$buffer getITerms] {
                    if {[$iterm getSigType] eq "POWER"} {
                        $iterm connect [$block findNet VDD]
                    } elseif {[$iterm getSigType] eq "GROUND"} {
                        $iterm connect [$block findNet VSS]
                    }
                }
                $buffer setDoNotTouch $keep
                incr buffer_index
                incr buffer_count
            }
            if {[$copy getPlacementStatus] ne "FIRM"} {
                lassign [zsp_centre $gate_group] x y
                zsp_place_at $copy $x $y
            }
            incr copy_index
        }
        dict incr counts $copy_index
        incr gate_count
    }
    set histogram [lmap copies [lsort -integer [dict keys $counts]] {format "%d:%d" $copies [dict get $counts $copies]}]
    puts "leaf tree: $gate_count leaf gates, $copy_count copies, $buffer_count buffers (copies per gate $histogram)"
}
