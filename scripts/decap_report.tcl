# ==========================================================================
# decap_report.tcl  Decap capacitance against the coincident clock edge
# ==========================================================================

set ratio_limit    10.0
set least_share    0.001
set supply_voltage 1.20
set power_columns  {instance cell internal_w switching_w leakage_w total_w}
set eco_line       {^eco: ([0-9]+) new or resized cells, ([0-9]+) decap cells removed from their windows, ([0-9]+) in all$}

set failures {}

# Records a failure of a rule with its cases
proc fail {rule text {cases {}}} {
    lappend ::failures [list "decap $rule: $text" $cases]
}

proc first {names {limit 3}} {
    set names [lsort $names]
    set more [expr {[llength $names] > $limit ? " and [expr {[llength $names] - $limit}] more" : ""}]
    return "[join [lrange $names 0 [expr {$limit - 1}]] {, }]$more"
}

proc add {dictionary key value} {
    upvar 1 $dictionary entries
    dict set entries $key [expr {([dict exists $entries $key] ? [dict get $entries $key] : 0.0) + $value}]
}

proc value {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc group {number} {
    regsub -all {(\d)(?=(\d{3})+$)} $number {\1,} number
    return $number
}

# Capacitance, power and the tile procs of the flow's decap step
source [file join [file dirname [file normalize [info script]]] .. flow scripts decap.tcl]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_db $::env(ZSP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The sign-off takes the workload power at the typical corner, 1.20 V.
# The SRAM views carry the arcs that give the cells behind the macros'
# outputs their domain.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {![info exists read_macro([$master getName])]} {
            read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
            set read_macro([$master getName]) 1
        }
    }
}
read_sdc $::env(ZSP_SDC)

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

# Macros with one west edge form a column, and the gaps between columns
# are the channels. A column's logic lies in the gaps between its macros,
# from the die's south edge to its north edge, and the outer columns
# reach the die's west and east edges.
set columns {}
foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_edges {}
foreach x [lsort -integer [dict keys $columns]] {
    set east $x
    foreach inst [dict get $columns $x] {
        set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
    lappend column_edges [list $x $east]
}

set regions {}
set count [llength $column_edges]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $column_edges $index] west east
    set x0 [expr {$index == 0 ? [$die xMin] : $west}]
    set x1 [expr {$index == $count - 1 ? [$die xMax] : $east}]
    set stack [lsort -integer -index 1 [lmap inst [dict get $columns $west] {
        list [lindex [split [$inst getName] .] 0] [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }]]
    set below {}
    set floor [$die yMin]
    foreach entry [concat $stack [list [list {} [$die yMax] [$die yMax]]]] {
        lassign $entry name bottom top
        if {$bottom > $floor} {
            if {$below eq ""} {
                set label "column [expr {$index + 1}], below $name"
            } elseif {$name eq ""} {
                set label "column [expr {$index + 1}], above $below"
            } else {
                set label "column [expr {$index + 1}], $below to $name"
            }
            lappend regions [list $label $x0 $floor $x1 $bottom]
        }
        set below $name
        set floor [expr {max($floor, $top)}]
    }
    if {$index < $count - 1} {
        set next [lindex $column_edges [expr {$index + 1}] 0]
        lappend regions [list "channel [expr {$index + 1}] to [expr {$index + 2}]" $east [$die yMin] $next [$die yMax]]
    }
}
if {[llength $macros] == 0} {
    lappend regions [list "die" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

proc region_of {x y} {
    foreach region $::regions {
        lassign $region label x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $label
        }
    }
    return "beside the macros"
}

# --------------------------------------------------------------------------
# Decap cells
# --------------------------------------------------------------------------

set decap_count   {}
set decap_farads  {}
set tile_decap    {}
set tile_cells    {}
set region_decap  {}
set unplaced      {}
set unlocked      0
set unsupplied    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_decap_* $master]} {
        continue
    }
    if {![dict exists $decap_farads $master]} {
        if {[catch {zsp_decap_capacitance $master} farads]} {
            fail capacitance $farads
            set farads 0.0
        }
        dict set decap_farads $master $farads
    }
    dict incr decap_count $master
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        incr unlocked
    }

    # A cell off the grid adds nothing
    set supplies {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq [$iterm getSigType]} {
            lappend supplies [$iterm getSigType]
        }
    }
    if {[lsort $supplies] ne {GROUND POWER}} {
        lappend unsupplied [$inst getName]
        continue
    }

    set farads [dict get $decap_farads $master]
    lassign [$inst getLocation] x y
    set tile [zsp_decap_tile [um $x] [um $y]]
    set region [region_of $x $y]
    add tile_decap $tile $farads
    dict incr tile_cells $tile
    add region_decap $region $farads
}
if {[llength $unplaced] > 0} {
    fail placement "decap cells not placed: [llength $unplaced] ([first $unplaced])" [lrange $unplaced 0 9]
}
if {[llength $unsupplied] > 0} {
    fail supply "decap cells without VDD and VSS: [llength $unsupplied] ([first $unsupplied])" [lrange $unsupplied 0 9]
}
set decap_total 0.0
set decap_cells 0
dict for {tile farads} $tile_decap {
    set decap_total [expr {$decap_total + $farads}]
    incr decap_cells [dict get $tile_cells $tile]
}

# --------------------------------------------------------------------------
# Workload power by domain
# --------------------------------------------------------------------------

set weights [zsp_domain_weights]
set period  [[sta::find_clock $zsp_domain_reference] period]
set clock_weights {}
foreach name $zsp_domain_clocks {
    dict set clock_weights $name [expr {int(round([[sta::find_clock $name] period] / $period))}]
}

# Rows of the power table by name, without the database's backslashes
set rows {}
set power_read 0
if {[catch {open $::env(ZSP_POWER)} handle]} {
    fail power "cannot read the power table: $handle"
} else {
    gets $handle header
    if {[split $header \t] ne $power_columns} {
        fail power "$::env(ZSP_POWER) does not start with the columns $power_columns"
    } else {
        set number 1
        set unparsed {}
        set twice {}
        while {[gets $handle line] >= 0} {
            incr number
            set fields [split $line \t]
            if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
                lappend unparsed "line $number: [string range $line 0 79]"
                continue
            }
            set name [lindex $fields 0]
            if {[dict exists $rows $name]} {
                lappend twice $name
            }
            dict set rows $name [list [lindex $fields 1] [lindex $fields 5]]
        }
        if {[llength $unparsed] > 0} {
            fail power "unparsed lines in $::env(ZSP_POWER): [llength $unparsed]" [lrange $unparsed 0 9]
        }
        if {[llength $twice] > 0} {
            fail power "instances that appear twice in $::env(ZSP_POWER): [llength $twice]" [lrange $twice 0 9]
        }
        set power_read [dict size $rows]
    }
    close $handle
}

set domain_power  {}
set domain_cells  {}
set tile_power    {}
set tile_weighted {}
set region_power    {}
set region_weighted {}
set macro_power   0.0
set other_power   0.0
set other_cells   0
set missing       {}
set changed       {}
set matched       {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set plain  [string map {\\ {}} $name]
    set master [$inst getMaster]
    if {[dict exists $matched $plain]} {
        fail names "$name and another instance both read $plain without backslashes"
    }
    dict set matched $plain 1
    if {![dict exists $rows $plain]} {
        if {[dict exists $weights $name]} {
            lappend missing $name
        }
        continue
    }
    lassign [dict get $rows $plain] cell watts
    if {$cell ne [$master getName]} {
        lappend changed "$plain is [$master getName] here and $cell in the power table"
    }
    if {[$master isBlock]} {
        set macro_power [expr {$macro_power + $watts}]
        continue
    }
    if {![dict exists $weights $name]} {
        set other_power [expr {$other_power + $watts}]
        incr other_cells
        continue
    }
    set weight [dict get $weights $name]
    add domain_power $weight $watts
    dict incr domain_cells $weight
    lassign [$inst getLocation] x y
    set tile [zsp_decap_tile [um $x] [um $y]]
    set region [region_of $x $y]
    add tile_power $tile $watts
    add tile_weighted $tile [expr {$weight * $watts}]
    add region_power $region $watts
    add region_weighted $region [expr {$weight * $watts}]
}

# Standard cells of the power table that the database lacks
set kinds {}
set extra {}
dict for {plain row} $rows {
    if {[dict exists $matched $plain]} {
        continue
    }
    set cell [lindex $row 0]
    if {![dict exists $kinds $cell]} {
        set found [[ord::get_db] findMaster $cell]
        dict set kinds $cell [expr {$found ne "NULL" && [$found getType] eq "CORE"}]
    }
    if {[dict get $kinds $cell]} {
        lappend extra $plain
    }
}
unset matched
if {$power_read > 0} {
    if {[llength $missing] > 0} {
        fail power "standard cells of the database missing from the power table: [llength $missing] ([first $missing])" \
            [lrange [lsort $missing] 0 9]
    }
    if {[llength $extra] > 0} {
        fail power "standard cells of the power table missing from the database: [llength $extra] ([first $extra])" \
            [lrange [lsort $extra] 0 9]
    }
    if {[llength $changed] > 0} {
        fail power "instances with another cell in the power table than in the database: [llength $changed]" \
            [lrange [lsort $changed] 0 9]
    }
}

# --------------------------------------------------------------------------
# Coincident edge
# --------------------------------------------------------------------------

# Every rising edge of clk_div4 meets one of clk_div2 and one of clk_in,
# and switches one cycle's charge of each domain: a domain of weight N
# switches N times its average charge per clk_in cycle.
set volts2   [expr {$supply_voltage * $supply_voltage}]
set weighted 0.0
dict for {weight watts} $domain_power {
    set weighted [expr {$weighted + $weight * $watts}]
}
set edge_farads [expr {$weighted * $period / $volts2}]
set ratio [expr {$edge_farads > 0.0 ? $decap_total / $edge_farads : 0.0}]
if {$edge_farads <= 0.0} {
    fail ratio "no switched capacitance, since no standard cell of the database has a power row"
} elseif {$ratio < $ratio_limit} {
    fail ratio [format "%.2f times the coincident edge's switched capacitance (%.3f nF against %.1f pF), below %.0f" \
        $ratio [expr {$decap_total * 1e9}] [expr {$edge_farads * 1e12}] $ratio_limit]
}

proc edge_pf {watts} {
    return [expr {$watts * $::period / $::volts2 * 1e12}]
}

# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------

file mkdir $::env(ZSP_WORK)
set tiles [lsort -dictionary [lsort -unique [concat [dict keys $tile_decap] [dict keys $tile_weighted]]]]
set handle [open $::env(ZSP_WORK)/tiles.tsv w]
puts $handle [join {tile_x tile_y x_um y_um decap_cells decap_pf power_mw edge_pf ratio} \t]
# A tile with under a thousandth of the need (a few tie cells beside a
# macro) is not named as the lowest, and a region of that size gets no ratio.
set least_pf [expr {$least_share * $edge_farads * 1e12}]
set lowest {}
set below {}
set below_pf 0.0
set light 0
foreach tile $tiles {
    set tile_pf [edge_pf [value $tile_weighted $tile]]
    set decap_pf [expr {[value $tile_decap $tile] * 1e12}]
    set cells [expr {[dict exists $tile_cells $tile] ? [dict get $tile_cells $tile] : 0}]
    if {$tile_pf > 0.0} {
        set tile_ratio [expr {$decap_pf / $tile_pf}]
        set shown [format %.2f $tile_ratio]
        if {$tile_pf < $least_pf} {
            incr light
        } else {
            if {$lowest eq "" || $tile_ratio < [lindex $lowest 1]} {
                set lowest [list $tile $tile_ratio $decap_pf $tile_pf]
            }
            if {$tile_ratio < $ratio_limit} {
                lappend below $tile
                set below_pf [expr {$below_pf + $tile_pf}]
            }
        }
    } else {
        set shown -
    }
    puts $handle [join [list {*}$tile [expr {[lindex $tile 0] * $decap_tile}] [expr {[lindex $tile 1] * $decap_tile}] \
        $cells [format %.2f $decap_pf] [format %.4f [expr {[value $tile_power $tile] * 1e3}]] \
        [format %.3f $tile_pf] $shown] \t]
}
close $handle

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------

# Each removal prints one line, and the last one holds the total. The
# antenna diodes at SRAM and standard-cell inputs can make further
# removals after the repair's.
set eco {}
if {[catch {open $::env(ZSP_ECO_LOG)} handle]} {
    fail eco "cannot read the ECO log: $handle"
} else {
    set last {}
    set changed_cells 0
    set removed_sum 0
    set unparsed {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^eco: .* in all$} $line]} {
            continue
        }
        set last $line
        if {[regexp $eco_line $line -> cells removed eco_total]} {
            incr changed_cells $cells
            incr removed_sum $removed
        } else {
            lappend unparsed $line
        }
    }
    close $handle
    if {$last eq ""} {
        fail eco "no line 'eco: ... in all' in $::env(ZSP_ECO_LOG), so the decap removed by the ECO is not known"
    } elseif {[llength $unparsed] > 0} {
        fail eco "unparsed lines in $::env(ZSP_ECO_LOG): [llength $unparsed]" $unparsed
    } elseif {$removed_sum != $eco_total} {
        fail eco "the removals of $::env(ZSP_ECO_LOG) add up to $removed_sum, and its last line gives $eco_total in all"
    } else {
        set eco [list $changed_cells $eco_total]
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set f_in [expr {1.0 / $period}]
puts ""
puts "decap of zsp"
puts [format "%-22s %s" database $::env(ZSP_ODB)]
puts [format "%-22s %s" "power table" $::env(ZSP_POWER)]
dict for {master count} $decap_count {
    puts [format "%-22s %s cells of %.1f fF, %.1f pF" $master [group $count] \
        [expr {[dict get $decap_farads $master] * 1e15}] [expr {$count * [dict get $decap_farads $master] * 1e12}]]
}
puts [format "%-22s %s cells placed and on the grid, %.3f nF, %s of them not locked" decap \
    [group $decap_cells] [expr {$decap_total * 1e9}] [group $unlocked]]
dict for {name weight} $clock_weights {
    set cells [expr {[dict exists $domain_cells $weight] ? [dict get $domain_cells $weight] : 0}]
    puts [format "%-22s %s cells of weight %d, %.2f mW" "domain $name" [group $cells] $weight \
        [expr {[value $domain_power $weight] * 1e3}]]
}
puts [format "%-22s %d, %.2f mW, not in the need" macros [llength $macros] [expr {$macro_power * 1e3}]]
puts [format "%-22s %s fill, decap and antenna cells, %.4f mW, not in the need" "physical cells" \
    [group $other_cells] [expr {$other_power * 1e3}]]
puts [format "%-22s (P_in + 2 P_div2 + 4 P_div4) / (f_in V^2) = %.2f mW / (%.1f MHz x %.2f V^2) = %.1f pF" \
    "coincident edge" [expr {$weighted * 1e3}] [expr {$f_in * 1e-6}] $supply_voltage [expr {$edge_farads * 1e12}]]
puts [format "%-22s %.2f, at least %.0f" ratio $ratio $ratio_limit]
if {$lowest ne ""} {
    lassign $lowest tile tile_ratio decap_pf tile_pf
    puts [format "%-22s %d of %.0f um with standard cells, %d of them under %.1f%% of the need" tiles \
        [llength [dict keys $tile_weighted]] $decap_tile $light [expr {$least_share * 100}]]
    puts [format "%-22s lowest %.2f at tile %d,%d (x %.0f, y %.0f um), %.2f pF against %.3f pF" "" \
        $tile_ratio {*}$tile [expr {[lindex $tile 0] * $decap_tile}] [expr {[lindex $tile 1] * $decap_tile}] \
        $decap_pf $tile_pf]
    puts [format "%-22s %d of the others below %.0f times, %.1f pF or %.1f%% of the need, reported and not failed" "" \
        [llength $below] $ratio_limit $below_pf [expr {$edge_farads > 0.0 ? 100.0 * $below_pf * 1e-12 / $edge_farads : 0.0}]]
    puts [format "%-22s %s" "" "The flow fills a tile to at most 80% of its free sites and places the rest of its"]
    puts [format "%-22s %s" "" "need in the tiles up to four away, so a hot tile draws on its neighbours' decap."]
    puts [format "%-22s %s" "" "Table in $::env(ZSP_WORK)/tiles.tsv"]
}
if {$eco ne ""} {
    lassign $eco changed_cells eco_total
    set placed_before $eco_total
    dict for {master count} $decap_count {
        incr placed_before $count
    }
    puts [format "%-22s %s decap cells removed in the windows of %s new or resized cells, %.2f%% of %s" \
        ECO [group $eco_total] [group $changed_cells] [expr {$placed_before > 0 ? 100.0 * $eco_total / $placed_before : 0.0}] \
        [group $placed_before]]
}
puts ""

# Region table, ready for the integration notes
set header {Region {x (um)} {y (um)} {Decap (pF)} {Edge share (pF)} Ratio {Power (mW)}}
set lines {}
set total_weighted 0.0
set total_power 0.0
set total_decap 0.0
foreach region [concat $regions [list [list "beside the macros"]]] {
    lassign $region label x0 y0 x1 y1
    if {![dict exists $region_weighted $label] && ![dict exists $region_decap $label]} {
        continue
    }
    set span_x [expr {$x0 eq "" ? "-" : [format "%.0f to %.0f" [um $x0] [um $x1]]}]
    set span_y [expr {$y0 eq "" ? "-" : [format "%.0f to %.0f" [um $y0] [um $y1]]}]
    set region_pf [edge_pf [value $region_weighted $label]]
    set decap_pf [expr {[value $region_decap $label] * 1e12}]
    lappend lines [list $label $span_x $span_y [format %.1f $decap_pf] [format %.1f $region_pf] \
        [expr {$region_pf >= $least_pf ? [format %.1f [expr {$decap_pf / $region_pf}]] : "-"}] \
        [format %.2f [expr {[value $region_power $label] * 1e3}]]]
    set total_weighted [expr {$total_weighted + [value $region_weighted $label]}]
    set total_power [expr {$total_power + [value $region_power $label]}]
    set total_decap [expr {$total_decap + $decap_pf}]
}
set total_pf [edge_pf $total_weighted]
lappend lines [list block - - [format %.1f $total_decap] [format %.1f $total_pf] \
    [expr {$total_pf > 0.0 ? [format %.1f [expr {$total_decap / $total_pf}]] : "-"}] [format %.2f [expr {$total_power * 1e3}]]]

set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach line $lines {
    set widths [lmap width $widths field $line {expr {max($width, [string length $field])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set table [list $rule]
lappend table [join [lmap width $widths field $header {format "%-${width}s" $field}] "  "]
lappend table $rule
foreach line $lines {
    lappend table [string trimright [join [lmap width $widths field $line {format "%-${width}s" $field}] "  "]]
}
lappend table $rule
set handle [open $::env(ZSP_WORK)/regions.rst w]
puts $handle [join $table \n]
close $handle
set handle [open $::env(ZSP_WORK)/regions.tsv w]
puts $handle [join {region x_um y_um decap_pf edge_pf ratio power_mw} \t]
foreach line $lines {
    puts $handle [join $line \t]
}
close $handle
puts "decap by region, cells counted at their origin (also in $::env(ZSP_WORK)/regions.rst)"
puts [join $table \n]
puts ""

if {[llength $failures] > 0} {
    foreach failure $failures {
        lassign $failure text cases
        puts "FAIL $text"
        foreach case $cases {
            puts "    $case"
        }
    }
    puts "decap report: [llength $failures] failures"
    flush stdout
    exit 1
}
puts [format "PASS decap report: %s cells, %.3f nF, %.2f times the coincident edge's %.1f pF, lowest tile %.2f, %s removed by the ECO" \
    [group $decap_cells] [expr {$decap_total * 1e9}] $ratio [expr {$edge_farads * 1e12}] [lindex $lowest 1] [group [lindex $eco 1]]]
flush stdout
exit 0
