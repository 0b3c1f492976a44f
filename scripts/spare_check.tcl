# ==========================================================================
# spare_check.tcl  Spare cell clusters of a placed or routed database
# ==========================================================================

set reach_limit    200.0
set register_limit [expr {[info exists ::env(ZSP_REGISTER_LIMIT)] ? $::env(ZSP_REGISTER_LIMIT) : 85}]
set tie_fanout     8
set clock_ports    {clk_in scan_clk}

set mix {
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
set kinds {}
set mix_size 0
foreach {kind master count} $mix {
    lappend kinds $kind
    incr mix_size $count
}
set spare_name "^(spare_r(\[0-9\]{2})_c(\[0-9\]{2}))_([join $kinds |])_(0|\[1-9\]\[0-9\]*)$"

set failures {}

# Records a failure of a rule with every case
proc fail {rule text {cases {}}} {
    lappend ::failures [list "spare $rule: $text" $cases]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc is_supply {iterm} {
    return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

read_db $::env(ZSP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Spares by cluster
# --------------------------------------------------------------------------

set clusters  [dict create]
set clusters_cells [dict create]
set spare_of  [dict create]
set odd_names {}
set unplaced  {}
set area      0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} {
        continue
    }
    if {![regexp $spare_name $name -> tag row column kind index]} {
        lappend odd_names $name
        continue
    }
    dict set spare_of $name $tag
    dict set clusters $tag $kind $index [[$inst getMaster] getName]
    dict lappend clusters_cells $tag $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        lappend unplaced $name
    }
}
set spare_count [dict size $spare_of]
if {$spare_count == 0} {
    puts "FAIL spare names: no instance named spare_rRR_cCC_KIND_I in $::env(ZSP_ODB)"
    puts "spare check: 1 failures"
    exit 1
}
if {[llength $odd_names] > 0} {
    fail names "[llength $odd_names] instances named spare* do not follow spare_rRR_cCC_KIND_I" $odd_names
}
if {[llength $unplaced] > 0} {
    fail placement "[llength $unplaced] spares not placed" $unplaced
}

# Mix of each cluster, by name and by master
set mix_faults {}
dict for {tag found} $clusters {
    foreach {kind master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            if {![dict exists $found $kind $index]} {
                lappend mix_faults "$tag lacks ${kind}_$index"
            } elseif {[dict get $found $kind $index] ne $master} {
                lappend mix_faults "${tag}_${kind}_$index is [dict get $found $kind $index], not $master"
            }
        }
        if {[dict exists $found $kind]} {
            foreach index [dict keys [dict get $found $kind]] {
                if {$index >= $count} {
                    lappend mix_faults "${tag}_${kind}_$index beyond the mix of $count"
                }
            }
        }
    }
}
if {[llength $mix_faults] > 0} {
    fail mix "[llength $mix_faults] differences from the mix of $mix_size cells" $mix_faults
}

# Registers
set registers 0
dict for {tag found} $clusters {
    if {[dict exists $found sdfrbp]} {
        incr registers [dict size [dict get $found sdfrbp]]
    }
}
if {$registers > $register_limit} {
    fail registers "$registers spare registers, above $register_limit"
}

# Every spare but the register is do-not-touch, since a do-not-touch
# register stops the tree builder.
set touch_faults {}
set untouchable 0
dict for {name tag} $spare_of {
    set inst [$block findInst $name]
    set register [regexp {_sdfrbp_[0-9]+$} $name]
    incr untouchable [$inst isDoNotTouch]
    if {[$inst isDoNotTouch] == $register} {
        lappend touch_faults "$name [expr {$register ? "is" : "is not"}] do-not-touch"
    }
}
if {[llength $touch_faults] > 0} {
    fail do-not-touch "[llength $touch_faults] spares with the wrong flag" $touch_faults
}

# --------------------------------------------------------------------------
# Distance from each logic cell to the nearest cluster
# --------------------------------------------------------------------------

set centres {}
dict for {tag cells} $clusters_cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $tag [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Logic cells are the plain CORE cells, so spacers (fill and decap),
# antenna diodes and well taps fall out by class. Ties fall out by name.
set logic_cells 0
set unplaced_logic {}
set farthest {"" -1.0 "" 0.0 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] ne "CORE" || [dict exists $spare_of $name]
            || [regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced_logic $name
        continue
    }
    incr logic_cells
    lassign [centre $inst] x y
    set nearest ""
    set distance 0.0
    dict for {tag place} $centres {
        lassign $place cluster_x cluster_y
        set span [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {$nearest eq "" || $span < $distance} {
            set nearest $tag
            set distance $span
        }
    }
    if {$distance > [lindex $farthest 1]} {
        set farthest [list $name $distance $nearest $x $y]
    }
}
if {[llength $unplaced_logic] > 0} {
    fail placement "[llength $unplaced_logic] logic cells not placed" $unplaced_logic
}
if {$logic_cells == 0} {
    fail distance "no placed logic cell"
}
lassign $farthest farthest_cell farthest_distance farthest_cluster farthest_x farthest_y
if {$farthest_distance > $reach_limit} {
    fail distance [format "%s at (%.1f, %.1f) um lies %.1f um from the nearest cluster %s, above %.0f um" \
        $farthest_cell $farthest_x $farthest_y $farthest_distance $farthest_cluster $reach_limit]
}

# --------------------------------------------------------------------------
# Ties, inputs and outputs
# --------------------------------------------------------------------------

set input_faults  {}
set output_faults {}
set tie_faults    {}
set tie_loads     {}
set spare_inputs  0
dict for {name tag} $spare_of {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[is_supply $iterm]} {
            continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT"} {
            incr spare_inputs
            if {$net eq "NULL"} {
                lappend input_faults "$pin open"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
            set driver [lindex $drivers 0]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0
                    || [[$driver getMaster] getName] ne "sg13g2_tielo"
                    || ![string match ${tag}_tielo_* [$driver getName]]} {
                lappend input_faults "$pin on [$net getName], not on a tielo of $tag alone"
            }
            continue
        }
        if {[$iterm getIoType] ne "OUTPUT"} {
            lappend output_faults "$pin is [$iterm getIoType]"
            continue
        }

        # Tie outputs
        if {$master eq "sg13g2_tielo"} {
            if {$net eq "NULL"} {
                dict set tie_loads $name 0
                continue
            }
            set loads {}
            foreach other [$net getITerms] {
                if {$other eq $iterm} {
                    continue
                }
                set load [$other getInst]
                set load_name "[$load getName]/[[$other getMTerm] getName]"
                if {![$other isInputSignal] || ![dict exists $spare_of [$load getName]]
                        || [dict get $spare_of [$load getName]] ne $tag} {
                    lappend tie_faults "$pin drives $load_name, not a spare input of $tag"
                } else {
                    lappend loads $load_name
                }
            }
            foreach bterm [$net getBTerms] {
                lappend tie_faults "$pin drives the port [$bterm getName]"
            }
            if {[llength $loads] > $tie_fanout} {
                lappend tie_faults "$pin drives [llength $loads] inputs, above $tie_fanout"
            }
            if {![string match ${tag}_low_* [$net getName]]} {
                lappend tie_faults "$pin drives [$net getName], not a ${tag}_low net"
            }
            dict set tie_loads $name [llength $loads]
            continue
        }

        # Every other output, the tiehi included, is open.
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set others {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend others [$bterm getName]
            }
            lappend output_faults "$pin on [$net getName] with [join [lrange $others 0 2] { and }]"
        }
    }
}
if {[llength $input_faults] > 0} {
    fail inputs "[llength $input_faults] of $spare_inputs spare inputs not tied low in their cluster" $input_faults
}
if {[llength $output_faults] > 0} {
    fail outputs "[llength $output_faults] spare outputs connected" $output_faults
}
if {[llength $tie_faults] > 0} {
    fail ties "[llength $tie_faults] tie faults" $tie_faults
}
set fanouts [lsort -integer [dict values $tie_loads]]

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

# The nets from the clock ports through buffers, inverters, delay cells,
# the clock mux and gate clock inputs, and every net at a clock pin of a
# cell that is not a spare. On a placed database this is the net of each
# gate and sink before the tree is built.
set clock_nets [dict create]
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail clock "clock port $port not found"
        continue
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [dict exists $spare_of [$inst getName]]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]
                || ([string match sg13g2_mux2* $master] && $pin in {A0 A1})
                || ([string match sg13g2_slgcp* $master] && $pin eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set traced [dict size $clock_nets]
foreach inst [$block getInsts] {
    if {[dict exists $spare_of [$inst getName]]} {
        continue
    }
    set gate [string match sg13g2_slgcp* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$iterm getSigType] eq "CLOCK" || ($gate && [$iterm isOutputSignal]))} {
            dict set clock_nets [$net getName] 1
        }
    }
}

# --------------------------------------------------------------------------
# Scan network
# --------------------------------------------------------------------------

# The nets that reach a scan input (SCD, SCE) of a cell that is not a spare
# or a scan port, traced back through cells without a clock pin. Flops,
# gates and macros end the trace.
set scan_nets [dict create]
set pending {}
set scan_pins 0
foreach inst [$block getInsts] {
    if {[dict exists $spare_of [$inst getName]]} {
        continue
    }
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
            incr scan_pins
        }
    }
}
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
        incr scan_ports
    }
}
if {$scan_pins == 0 || $scan_ports == 0} {
    fail scan "no scan input ($scan_pins) or no scan port ($scan_ports) found"
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $scan_nets [$net getName]]} {
        continue
    }
    dict set scan_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $spare_of [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inputs {}
        set sequential 0
        foreach input [$inst getITerms] {
            if {[$input getSigType] eq "CLOCK"} {
                set sequential 1
            } elseif {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        if {!$sequential} {
            lappend pending {*}$inputs
        }
    }
}

# Spare pins on either network
set clock_faults {}
set scan_faults {}
dict for {name tag} $spare_of {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[is_supply $iterm] || $net eq "NULL"} {
            continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $clock_nets [$net getName]]} {
            lappend clock_faults "$pin on clock net [$net getName]"
        }
        if {[dict exists $scan_nets [$net getName]]} {
            lappend scan_faults "$pin on scan net [$net getName]"
        }
    }
}
if {[llength $clock_faults] > 0} {
    fail clock "[llength $clock_faults] spare pins on clock nets" $clock_faults
}
if {[llength $scan_faults] > 0} {
    fail scan "[llength $scan_faults] spare pins on nets that reach a scan input or port" $scan_faults
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set cluster_count [dict size $clusters]
puts "spare cells of zsp"
puts [format "%-22s %s" database $::env(ZSP_ODB)]
puts [format "%-22s %d" clusters $cluster_count]
puts [format "%-22s %d, %d expected from the mix of %d" cells $spare_count \
    [expr {$cluster_count * $mix_size}] $mix_size]
puts [format "%-22s %.1f um2, %.1f um2 a cluster" area $area [expr {$area / $cluster_count}]]
puts [format "%-22s %d, at most %d" registers $registers $register_limit]
puts [format "%-22s %d of %d spares" "do-not-touch" $untouchable $spare_count]
puts [format "%-22s %d cells, farthest %s at (%.1f, %.1f) um" "logic cells" $logic_cells \
    $farthest_cell $farthest_x $farthest_y]
if {$farthest_cluster ne ""} {
    puts [format "%-22s %.1f um to %s at (%.1f, %.1f) um, at most %.0f um" "farthest distance" \
        $farthest_distance $farthest_cluster {*}[dict get $centres $farthest_cluster] $reach_limit]
}
if {[llength $fanouts] > 0} {
    puts [format "%-22s %d, %d tielo cells drive %d to %d each, at most %d" "spare inputs" $spare_inputs \
        [llength $fanouts] [lindex $fanouts 0] [lindex $fanouts end] $tie_fanout]
}
puts [format "%-22s %d nets, %d traced from %s" "clock network" [dict size $clock_nets] $traced \
    [join $clock_ports " and "]]
puts [format "%-22s %d nets, from %d scan inputs and %d scan ports" "scan network" \
    [dict size $scan_nets] $scan_pins $scan_ports]
puts ""

puts "clusters (centre in um)"
foreach tag [lsort [dict keys $centres]] {
    puts [format "  %-14s %8.1f %8.1f  %2d cells" $tag {*}[dict get $centres $tag] \
        [llength [dict get $clusters_cells $tag]]]
}
puts ""

if {[llength $failures] > 0} {
    foreach failure $failures {
        lassign $failure text cases
        puts "FAIL $text"
        foreach case $cases {
            puts "    $case"
        }
    }
    puts "spare check: [llength $failures] failures"
    exit 1
}
puts [format "PASS spare check: %d clusters of %d cells, %.1f um2, farthest logic cell %.1f um, %d registers" \
    $cluster_count $mix_size $area $farthest_distance $registers]
exit 0
