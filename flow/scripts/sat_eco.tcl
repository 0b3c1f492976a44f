# ==========================================================================
# sat_eco.tcl  Revision B saturation flags on the routed release
# ==========================================================================

# Functional ECO on release 1.3's final database. Every new cell goes into
# fill sites beside its loads, no cell of the release moves, and only new
# and changed nets are routed. The result is written as the fill stage of
# the revision's variant, from which the stock final report and GDS steps
# run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir spef_corner.tcl]
source [file join $script_dir macro_antenna.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sat_cells {}
set sat_nets {}
set sat_changed {}

# --------------------------------------------------------------------------
# Lookups
# --------------------------------------------------------------------------

# Names as the netlist writes them; the database escapes the brackets.
proc sat_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc sat_inst {name} {
    set inst [$::block findInst [sat_db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "sat eco: no instance $name"
    }
    return $inst
}

proc sat_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "sat eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc sat_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net at the top of a chain of buffers and delay cells
proc sat_root {net} {
    while 1 {
        set driver [sat_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [sat_pin_net $driver A]
    }
}

proc sat_expect {inst masters} {
    set master [[$inst getMaster] getName]
    foreach pattern $masters {
        if {[string match $pattern $master]} {
            return $inst
        }
    }
    error "sat eco: [$inst getName] is $master, expected $masters"
}

# The input of a cell whose net, above its buffers, is driven by a cell
# other than the one given
proc sat_other_input {inst pins not_driver} {
    foreach pin $pins {
        set net [sat_root [sat_pin_net $inst $pin]]
        if {[sat_driver $net] ne $not_driver} {
            return $net
        }
    }
    error "sat eco: every input of [$inst getName] comes from [$not_driver getName]"
}

proc sat_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sat_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "sat eco: no port $name"
    }
    set net [$bterm getNet]

    # The input buffer's output, where the port has one
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [sat_pin_net $inst X]
        }
    }
    return $net
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# A new cell with its pins connected; new output nets take the names given,
# and the cell the net's name with eco_ ahead of it.
proc sat_cell {master name connections} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "sat eco: no master $master"
    }
    if {[string match sat_* $name]} {
        set name "eco_$name"
    }
    set inst [odb::dbInst_create $::block $lib_master [sat_db_name $name]]
    if {$inst eq "NULL"} {
        error "sat eco: $name exists already"
    }
    foreach {pin net} $connections {
        if {![string match _*_p_* $net]} {
            set found [$::block findNet [sat_db_name $net]]
            if {$found eq "NULL"} {
                set found [odb::dbNet_create $::block [sat_db_name $net]]
                lappend ::sat_nets $found
            }
            set net $found
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "sat eco: $master has no pin $pin"
        }
        $iterm connect $net
        if {[lsearch -exact $::sat_nets $net] < 0 && [lsearch -exact $::sat_changed $net] < 0} {
            lappend ::sat_changed $net
        }
    }
    lappend ::sat_cells $inst
    return $inst
}

# A pin moved to another net; both nets are rerouted.
proc sat_connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::sat_nets $net] < 0 && [lsearch -exact $::sat_changed $net] < 0} {
        lappend ::sat_changed $net
    }
}

proc sat_reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    foreach changed [list $old $net] {
        if {$changed ne "NULL" && [lsearch -exact $::sat_nets $changed] < 0
            && [lsearch -exact $::sat_changed $changed] < 0} {
            lappend ::sat_changed $changed
        }
    }
    return $old
}

# A trunk or signal net takes at most 8 loads, as the sign-off holds them.
proc sat_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A release net that the edit reads is tapped through a buffer beside its
# driver, so that it takes one more pin and no wire. Run sat-eco without
# taps took the compute enable of the accumulator 0.17 ns and the register
# port's bundled read path 0.08 ns below zero through the new loads.
proc sat_tap {net name {master sg13g2_buf_1}} {
    while {[sat_loads $net] >= 8} {
        set driver [sat_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            error "sat eco: [$net getName] has 8 loads and no buffer above it to tap"
        }
        set net [sat_pin_net $driver A]
    }
    set driver [sat_driver $net]
    if {$driver eq ""} {
        error "sat eco: [$net getName] has no driver to tap beside"
    }
    set cell [sat_cell $master $name [list A $net X $name]]
    sat_place $cell {*}[sat_location $driver]
    return [$::block findNet $name]
}

# A term ORed into a net that ends a slow path. Where the net comes from a
# NAND, the term clears the NAND input with the most setup slack; through an
# a21o whose OR input has no other load, it goes on to that input's driver.
# Otherwise an OR follows the net at the given pin. Returns the new cell.
proc sat_or_term {inst pin term name} {
    set net [sat_pin_net $inst $pin]
    set driver [sat_driver $net]
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {[string match sg13g2_a21o_* $master] && [llength [$net getITerms]] == 2} {
        return [sat_or_term $driver B1 $term $name]
    }
    if {[string match sg13g2_nand* $master] && [llength [$net getITerms]] == 2} {
        set best ""
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set input [[$iterm getMTerm] getName]
            set slack [get_property [get_pins "[$driver getName]/$input"] slack_max]
            puts "sat eco: $name: [$driver getName]/$input has [format %.3f $slack] ns of setup slack"
            if {$best eq "" || $slack > $best_slack} {
                set best $input
                set best_slack $slack
            }
        }
        set cell [sat_cell sg13g2_nor2b_1 $name [list A $term B_N [sat_pin_net $driver $best] Y $name]]
        sat_reconnect $driver $best [$::block findNet $name]
        return $cell
    }
    puts "sat eco: $name: an OR ahead of [$inst getName]/$pin"
    set cell [sat_cell sg13g2_or2_1 $name [list A $net B $term X $name]]
    sat_reconnect $inst $pin [$::block findNet $name]
    return $cell
}

# --------------------------------------------------------------------------
# Placement in fill sites
# --------------------------------------------------------------------------

# Fill cells of each row, by row origin: {x0 x1 instance} sorted by x
set fill_rows [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fill_rows] {
    dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set row_ys [lsort -integer [dict keys $fill_rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0 [[[lindex [$block getRows] 0] getBBox] xMin]
set fill_gaps {}
set fill_removed 0

# The nearest run of fill at least as wide as the cell, with the cell's
# centre as near the target as the run allows
proc sat_place {inst x y} {
    global fill_rows row_ys site_width row_x0 fill_gaps fill_removed row_orient block
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost ""
    foreach row_y [lsort -command [list apply {{y a b} {
        expr {abs($a - $y) - abs($b - $y)}
    }} $y] $row_ys] {
        if {$best_cost ne "" && abs($row_y - $y) > $best_cost} {
            break
        }
        set run_x0 ""
        set run_x1 ""
        foreach fill [concat [dict get $fill_rows $row_y] [list {-1 -1 {}}]] {
            lassign $fill x0 x1
            if {$run_x1 ne "" && $x0 == $run_x1} {
                set run_x1 $x1
                continue
            }
            if {$run_x1 ne "" && $run_x1 - $run_x0 >= $width} {
                set left [expr {$x - $width / 2}]
                set left [expr {max($run_x0, min($left, $run_x1 - $width))}]
                set left [expr {$row_x0 + (($left - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                if {$left + $width <= $run_x1} {
                    set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best [list $row_y $left]
                        set best_cost $cost
                    }
                }
            }
            set run_x0 $x0
            set run_x1 $x1
        }
    }
    if {$best eq ""} {
        error "sat eco: no fill run for [$inst getName]"
    }
    lassign $best row_y left
    set right [expr {$left + $width}]

    # Fill under the cell is taken out; a fill cell that reaches past the
    # cell leaves a gap for new fill.
    set kept {}
    foreach fill [dict get $fill_rows $row_y] {
        lassign $fill x0 x1 fill_inst
        if {$x1 <= $left || $x0 >= $right} {
            lappend kept $fill
            continue
        }
        if {$x0 < $left} {
            lappend fill_gaps [list $row_y $x0 $left]
        }
        if {$x1 > $right} {
            lappend fill_gaps [list $row_y $right $x1]
        }
        odb::dbInst_destroy $fill_inst
        incr fill_removed
    }
    dict set fill_rows $row_y $kept
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

# The centre of the placed cells on the cell's nets
proc sat_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            lassign [sat_location $other_inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "sat eco: [$inst getName] has no placed neighbour"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc sat_centre_of {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [sat_location $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# --------------------------------------------------------------------------
# Start of the incremental routing
# --------------------------------------------------------------------------

# The release's extraction, read at each corner's RC, times the paths that
# the edit joins.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner [zsp_spef_corner $::env(RESULTS_DIR)/6_final.spef $corner $::env(RESULTS_DIR)]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental

# --------------------------------------------------------------------------
# Accumulator event
# --------------------------------------------------------------------------

# Each half's saturation select is a NOR of first and the half's carry,
# and most bits of the dump registers take it through an a22oi.
set first_flop [sat_inst {u_accum.first$_DFFE_PN0P_}]
set first [sat_pin_net $first_flop Q]
foreach half {low high} {
    set carry($half) ""
    for {set bit 0} {$bit < 32 && $carry($half) eq ""} {incr bit} {
        set flop [sat_inst "u_accum.dump_${half}\[$bit\]\$_DFFE_PN0P_"]
        set mux [sat_driver [sat_pin_net $flop D]]
        if {![string match sg13g2_a22oi_* [[$mux getMaster] getName]]} {
            continue
        }
        foreach pin {A1 A2 B1 B2} {
            set select [sat_driver [sat_root [sat_pin_net $mux $pin]]]
            if {$select eq "" || ![string match sg13g2_nor2_* [[$select getMaster] getName]]} {
                continue
            }
            if {[sat_driver [sat_root [sat_pin_net $select A]]] eq $first_flop} {
                set carry($half) [sat_pin_net $select B]
            } elseif {[sat_driver [sat_root [sat_pin_net $select B]]] eq $first_flop} {
                set carry($half) [sat_pin_net $select A]
            }
        }
    }
    if {$carry($half) eq ""} {
        error "sat eco: no saturation select in u_accum.dump_$half"
    }
    puts "sat eco: carry of the $half half is [$carry($half) getName], driven by [[sat_driver $carry($half)] getName]"
    set carry($half) [sat_tap $carry($half) "sat_carry_$half"]
}

# The write data load in a compute cycle: its gate's enable is a NOR of
# the inverted compute and the registered idle.
set compute_gate [sat_expect [sat_driver [sat_pin_net [sat_inst {u_accum.write_addr[0]$_DFFE_PN0P_}] CLK]] \
    sg13g2_slgcp_*]
set compute_enable [sat_expect [sat_driver [sat_root [sat_pin_net $compute_gate GATE]]] sg13g2_nor2_*]

sat_cell sg13g2_nor2_1 sat_carry [list A $carry(low) B $carry(high) Y sat_carry_n]
set compute_n [sat_tap [sat_pin_net $compute_enable A] sat_compute_a]
set idle [sat_tap [sat_pin_net $compute_enable B] sat_compute_b]
set first [sat_tap $first sat_first]
sat_cell sg13g2_nor4_1 sat_event [list A $compute_n B $idle C $first D sat_carry_n Y sat_event_next]

set accum_flops {}
set accum_reset [sat_tap [sat_pin_net [sat_inst {u_accum.window[0]$_DFFE_PN0P_}] RESET_B] sat_accum_reset sg13g2_buf_2]
lappend accum_flops [sat_cell sg13g2_sdfrbpq_1 {u_accum.saturated_valid$_DFFE_PN0N_} \
    [list D sat_event_next Q saturated_valid RESET_B $accum_reset]]
for {set bit 0} {$bit < 3} {incr bit} {
    set window [sat_tap [sat_pin_net [sat_inst "u_accum.window\[$bit\]\$_DFFE_PN0P_"] Q] "sat_window_q_$bit"]
    lappend accum_flops [sat_cell sg13g2_sdfrbpq_1 "u_accum.saturated_window\[$bit\]\$_DFFE_PN0N_" \
        [list D $window Q "saturated_window\[$bit\]" RESET_B $accum_reset]]
}

# The event and window run about 1,600 um to the register port and 1,100 um
# to the clock unit. Run sat-dev3 drove them from the flops and missed the
# wake path into clk_in by 1.99 ns, so each leaves the accumulator through
# a buffer beside its flop.
set accum_buffers {}
lappend accum_buffers [sat_cell sg13g2_buf_8 sat_valid_drive [list A saturated_valid X sat_valid_drive]]
sat_cell sg13g2_buf_4 sat_valid [list A sat_valid_drive X sat_valid]
sat_cell sg13g2_buf_2 sat_valid_wake [list A sat_valid_drive X sat_valid_wake]
for {set bit 0} {$bit < 3} {incr bit} {
    lappend accum_buffers [sat_cell sg13g2_buf_4 "sat_window_$bit" [list A "saturated_window\[$bit\]" \
        X "sat_window_$bit"]]
}

# Wake: the block stays active until the event has fallen. The wake NAND
# ahead of datapath_active ends the block's slowest clk_in path, and run
# sat-dev4 missed it by 0.32 ns with an OR behind the NAND.
sat_or_term [sat_inst {u_clkgen.datapath_active$_DFF_PN0_}] D sat_valid_wake sat_wake

# --------------------------------------------------------------------------
# Register port
# --------------------------------------------------------------------------

# Strobes of the two registers, from the release's bit 18. A status bit's
# next state is the event OR the kept bit, whose o21ai takes the inverted
# IRQ_STATUS write strobe at A2. An enable bit's next state is an inverted
# a21oi that keeps the bit while the inverted IRQ_ENABLE write strobe is
# high.
set status_flop [sat_inst {u_regport.irq_status[18]$_DFF_PN0_}]
set status_q [sat_pin_net $status_flop Q]
set status_next [sat_driver [sat_pin_net $status_flop D]]
set status_keep ""
foreach iterm [$status_next getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set driver [sat_driver [$iterm getNet]]
    if {$driver ne "" && [string match sg13g2_o21ai_* [[$driver getMaster] getName]]
        && [sat_pin_net $driver B1] eq $status_q} {
        set status_keep $driver
    }
}
if {$status_keep eq ""} {
    error "sat eco: no keep term at u_regport.irq_status\[18\]"
}
set status_write_n [sat_root [sat_pin_net $status_keep A2]]

set enable_flop [sat_inst {u_regport.irq_enable[18]$_DFF_PN0_}]
set enable_q [sat_pin_net $enable_flop Q]
set enable_next [sat_expect [sat_driver [sat_pin_net [sat_expect [sat_driver [sat_pin_net $enable_flop D]] \
    sg13g2_inv_*] A]] sg13g2_a21oi_*]
if {[sat_pin_net $enable_next A1] eq $enable_q} {
    set enable_write_n [sat_root [sat_pin_net $enable_next A2]]
} elseif {[sat_pin_net $enable_next A2] eq $enable_q} {
    set enable_write_n [sat_root [sat_pin_net $enable_next A1]]
} else {
    error "sat eco: no keep term at u_regport.irq_enable\[18\]"
}
puts "sat eco: IRQ_STATUS write strobe [$status_write_n getName], IRQ_ENABLE [$enable_write_n getName]"
set status_write_n [sat_tap $status_write_n sat_status_write_n sg13g2_buf_2]
set enable_write_n [sat_tap $enable_write_n sat_enable_write_n sg13g2_buf_2]

# Address decode
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [sat_tap [sat_port_net "reg_addr\[$bit\]"] "sat_address_in_$bit" sg13g2_buf_4]
}
sat_cell sg13g2_nor4_1 sat_address_high [list A $address(7) B $address(6) C $address(5) D $address(4) \
    Y sat_address_high_zero]
sat_cell sg13g2_nor2_1 sat_address_middle [list A $address(3) B $address(2) Y sat_address_middle_zero]
sat_cell sg13g2_nand2_1 sat_address_page [list A sat_address_high_zero B sat_address_middle_zero \
    Y sat_address_page_n]
sat_cell sg13g2_inv_1 sat_address_1 [list A $address(1) Y sat_address_1_n]
sat_cell sg13g2_inv_1 sat_address_0 [list A $address(0) Y sat_address_0_n]
sat_cell sg13g2_nor3_1 sat_select_id [list A $address(1) B $address(0) C sat_address_page_n Y sat_select_id]
sat_cell sg13g2_nor3_1 sat_select_status_raw [list A sat_address_1_n B $address(0) C sat_address_page_n \
    Y sat_select_status_raw]
sat_cell sg13g2_buf_4 sat_select_status [list A sat_select_status_raw X sat_select_status]
sat_cell sg13g2_nor3_1 sat_select_enable_raw [list A sat_address_1_n B sat_address_0_n C sat_address_page_n \
    Y sat_select_enable_raw]
sat_cell sg13g2_buf_4 sat_select_enable [list A sat_select_enable_raw X sat_select_enable]

# Events by window
for {set bit 0} {$bit < 3} {incr bit} {
    sat_cell sg13g2_inv_1 "sat_window_${bit}_n" [list A "sat_window_$bit" Y "sat_window_${bit}_n"]
}
for {set window 0} {$window < 8} {incr window} {
    set connections [list A sat_valid X "sat_event_$window"]
    foreach bit {0 1 2} pin {B C D} {
        lappend connections $pin [expr {($window >> $bit) & 1 ? "sat_window_$bit" : "sat_window_${bit}_n"}]
    }
    sat_cell sg13g2_and4_1 "sat_event_$window" $connections
}

# Status and enable bits
set status_reset [sat_tap [sat_pin_net $status_flop RESET_B] sat_status_reset sg13g2_buf_2]
set enable_reset [sat_tap [sat_pin_net $status_flop RESET_B] sat_enable_reset sg13g2_buf_2]
set status_flops {}
set enable_flops {}
for {set bit 19} {$bit < 27} {incr bit} {
    set window [expr {$bit - 19}]
    set data [sat_tap [sat_port_net "reg_wdata\[$bit\]"] "sat_wdata_in_$bit" sg13g2_buf_4]
    sat_cell sg13g2_nand2b_1 "sat_status_keep_$bit" [list A_N $status_write_n B $data Y "sat_status_keep_$bit"]
    sat_cell sg13g2_a21o_1 "sat_status_next_$bit" [list A1 "u_regport.irq_status\[$bit\]" A2 "sat_status_keep_$bit" \
        B1 "sat_event_$window" X "sat_status_next_$bit"]
    lappend status_flops [sat_cell sg13g2_sdfrbpq_1 "u_regport.irq_status\[$bit\]\$_DFF_PN0_" \
        [list D "sat_status_next_$bit" Q "u_regport.irq_status\[$bit\]" RESET_B $status_reset]]
    sat_cell sg13g2_mux2_1 "sat_enable_next_$bit" [list A0 $data A1 "u_regport.irq_enable\[$bit\]" S $enable_write_n \
        X "sat_enable_next_$bit"]
    lappend enable_flops [sat_cell sg13g2_sdfrbpq_1 "u_regport.irq_enable\[$bit\]\$_DFF_PN0_" \
        [list D "sat_enable_next_$bit" Q "u_regport.irq_enable\[$bit\]" RESET_B $enable_reset]]
}

# Interrupt
for {set pair 0} {$pair < 4} {incr pair} {
    set low [expr {19 + 2 * $pair}]
    set high [expr {$low + 1}]
    sat_cell sg13g2_a22oi_1 "sat_irq_$pair" [list A1 "sat_status_next_$low" A2 "sat_enable_next_$low" \
        B1 "sat_status_next_$high" B2 "sat_enable_next_$high" Y "sat_irq_${pair}_n"]
}
sat_cell sg13g2_nand4_1 sat_irq [list A sat_irq_0_n B sat_irq_1_n C sat_irq_2_n D sat_irq_3_n Y sat_irq]
set irq_flop [sat_inst {u_regport.reg_irq$_DFF_PN0_}]
sat_cell sg13g2_or2_1 sat_irq_next [list A [sat_pin_net $irq_flop D] B sat_irq X sat_irq_next]
sat_reconnect $irq_flop D [$block findNet sat_irq_next]

# Read data: bits 26:19 of IRQ_STATUS and IRQ_ENABLE, and ID bits 1:0
for {set bit 19} {$bit < 27} {incr bit} {
    set flop [sat_inst "u_regport.reg_rdata\[$bit\]\$_DFFE_PN0P_"]
    sat_cell sg13g2_a22oi_1 "sat_read_$bit" [list A1 sat_select_status A2 "sat_status_next_$bit" \
        B1 sat_select_enable B2 "sat_enable_next_$bit" Y "sat_read_${bit}_n"]
    sat_cell sg13g2_nand2b_1 "sat_read_next_$bit" [list A_N [sat_pin_net $flop D] B "sat_read_${bit}_n" \
        Y "sat_read_next_$bit"]
    sat_reconnect $flop D [$block findNet "sat_read_next_$bit"]
}
set flop [sat_inst {u_regport.reg_rdata[0]$_DFFE_PN0P_}]
sat_cell sg13g2_nor2b_1 sat_read_next_0 [list A sat_select_id B_N [sat_pin_net $flop D] Y sat_read_next_0]
sat_reconnect $flop D [$block findNet sat_read_next_0]

# Bit 1 ends a slow clk_div4 path through the enable check, which run
# sat-dev8 missed by 0.05 ns with an OR behind the read mux.
set flop [sat_inst {u_regport.reg_rdata[1]$_DFFE_PN0P_}]
sat_or_term $flop D sat_select_id sat_read_next_1

puts "sat eco: [llength $sat_cells] cells added before placement"

# --------------------------------------------------------------------------
# Flops
# --------------------------------------------------------------------------

# The accumulator's flops sit together, so that their gate's net stays
# short, between the adders' carries and the window register. Run sat-dev3
# placed them apart and its clock reached the window flops 0.77 ns late.
set targets [list [sat_driver $carry(low)] [sat_driver $carry(high)]]
for {set bit 0} {$bit < 3} {incr bit} {
    lappend targets [sat_inst "u_accum.window\[$bit\]\$_DFFE_PN0P_"]
}
set centre [sat_centre_of $targets]
foreach flop $accum_flops {
    sat_place $flop {*}$centre
}
foreach buffer $accum_buffers {
    sat_place $buffer {*}[sat_location [sat_driver [[$buffer findITerm A] getNet]]]
}
set release_status {}
set release_enable {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend release_status [sat_inst "u_regport.irq_status\[$bit\]\$_DFF_PN0_"]
    lappend release_enable [sat_inst "u_regport.irq_enable\[$bit\]\$_DFF_PN0_"]
}
set centre [sat_centre_of $release_status]
foreach flop $status_flops {
    sat_place $flop {*}$centre
}
set centre [sat_centre_of $release_enable]
foreach flop $enable_flops {
    sat_place $flop {*}$centre
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The nearest of the gates given whose trunk net has room
proc sat_gate_template {gates x y} {
    set best ""
    set best_distance ""
    foreach gate $gates {
        if {[sat_loads [sat_pin_net $gate CLK]] >= 8} {
            continue
        }
        lassign [sat_location $gate] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "sat eco: no gate with room on its trunk net"
    }
    return $best
}

# The accumulator's new gate copies the gates of the SRAM read registers,
# which are enabled by the registered activity alone.
set read_gate [sat_expect [sat_driver [sat_pin_net [sat_inst {u_accum.read_data_0[5]$_DFFE_PN_}] CLK]] \
    sg13g2_slgcp_*]
set activity [sat_root [sat_pin_net $read_gate GATE]]
set activity_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [sat_root [sat_pin_net $inst GATE]] eq $activity} {
        lappend activity_gates $inst
    }
}
set centre [sat_centre_of $accum_flops]
set template [sat_gate_template $activity_gates {*}$centre]
puts "sat eco: accumulator gate copies [$template getName] ([llength $activity_gates] gates on the activity)"
set gate [sat_cell sg13g2_slgcp_1 sat_accum_gate [list GATE [sat_pin_net $template GATE] \
    SCE [sat_pin_net $template SCE] CLK [sat_pin_net $template CLK] GCLK sat_accum_clock]]
foreach flop $accum_flops {
    sat_connect $flop CLK [$block findNet sat_accum_clock]
}
sat_place $gate {*}$centre

# The register port's flops run on always-enabled copies of the clk_div4
# root gate, at most 8 flops to a copy, and the new flops get copies of
# their own, each with its own tie cell, four flops to a copy so that a
# group stays inside the 24 fF leaf budget.
set leaf_gates {}
foreach inst [$block getInsts] {
    if {[string match {u_clkgen.cg_div4_leaf_clone*} [$inst getName]]} {
        lappend leaf_gates $inst
    }
}
proc sat_halves {flops} {
    if {[llength $flops] <= 4} {
        return [list $flops]
    }
    set points [lmap flop $flops {concat $flop [sat_location $flop]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sat_halves [lrange $sorted 0 [expr {$half - 1}]]] [sat_halves [lrange $sorted $half end]]]
}

# Groups of four by place, halving the flops along the longer side. Run
# sat-eco grouped them by bit and three groups came to 28 to 40 fF on the
# estimate.
set groups [sat_halves [concat $status_flops $enable_flops]]
set group 0
foreach flops $groups {
    set centre [sat_centre_of $flops]
    set template [sat_gate_template $leaf_gates {*}$centre]
    puts "sat eco: register port gate $group copies [$template getName]"
    set tie [sat_cell sg13g2_tiehi "sat_regport_tie_$group" [list L_HI "sat_regport_enable_$group"]]
    set gate [sat_cell sg13g2_slgcp_1 "sat_regport_gate_$group" [list GATE "sat_regport_enable_$group" \
        SCE [sat_pin_net $template SCE] CLK [sat_pin_net $template CLK] GCLK "sat_regport_clock_$group"]]
    foreach flop $flops {
        sat_connect $flop CLK [$block findNet "sat_regport_clock_$group"]
    }
    sat_place $gate {*}$centre
    sat_place $tie {*}[sat_location $gate]
    incr group
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Each new flop enters its chain just ahead of the nearest flop of its own
# unit, which already shifts on the same clock, and takes that flop's scan
# input and enable.
proc sat_chain_flops {prefix exclude} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![string match $prefix [$inst getName]]
            || [lsearch -exact $::sat_cells $inst] >= 0} {
            continue
        }
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend flops $inst
        }
    }
    return $flops
}

# Chains, traced back from each scan input through buffers, delay cells
# and lockup latches to the flop or port that drives it
proc sat_scan_source {flop} {
    set net [sat_pin_net $flop SCD]
    while 1 {
        set driver [sat_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            error "sat eco: the scan input of [$flop getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $driver
        }
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set net [sat_pin_net $driver A]
        } elseif {[string match sg13g2_dllrq* $master]} {
            set net [sat_pin_net $driver D]
        } else {
            error "sat eco: the scan path of [$flop getName] passes [$driver getName] ($master)"
        }
    }
}

set source [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $sat_cells $inst] < 0} {
        dict set source $inst [sat_scan_source $inst]
    }
}
set chain_of [dict create]
set chain_length [dict create]
dict for {flop from} $source {
    set path {}
    while {![dict exists $chain_of $flop] && [dict exists $source $flop]} {
        lappend path $flop
        set flop [dict get $source $flop]
    }
    set chain [expr {[dict exists $chain_of $flop] ? [dict get $chain_of $flop] : $flop}]
    foreach member $path {
        dict set chain_of $member $chain
        dict incr chain_length $chain
    }
}
dict for {chain length} $chain_length {
    puts "sat eco: chain from $chain holds $length flops"
}
set chain_limit 915

# The nearest flop of the unit in a chain with room, or else the nearest
# flop of any chain with room
proc sat_stitch {flop candidates others} {
    global chain_of chain_length chain_limit
    lassign [sat_location $flop] x y
    set next ""
    set best ""
    foreach candidate [concat $candidates {{}} $others] {
        if {$candidate eq ""} {
            if {$next ne ""} {
                break
            }
            continue
        }
        if {[dict get $chain_length [dict get $chain_of $candidate]] >= $chain_limit} {
            continue
        }
        lassign [sat_location $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$next eq "" || $distance < $best} {
            set next $candidate
            set best $distance
        }
    }
    if {$next eq ""} {
        error "sat eco: no chain with room for [$flop getName]"
    }
    set chain [dict get $chain_of $next]
    dict set chain_of $flop $chain
    dict incr chain_length $chain
    sat_connect $flop SCE [sat_pin_net $next SCE]
    sat_connect $flop SCD [sat_reconnect $next SCD [sat_pin_net $flop Q]]
    return "[$next getName] in the chain from $chain"
}

set accum_chain [sat_chain_flops {u_accum.*} {u_accum.power_fifo.*}]
set regport_chain [sat_chain_flops {u_regport.*} {u_regport.request_sync.*}]
set any_chain [sat_chain_flops {u_*} {*sync* *fifo*}]
foreach flop $accum_flops {
    puts "sat eco: [$flop getName] ahead of [sat_stitch $flop $accum_chain $any_chain]"
}
foreach flop [concat $status_flops $enable_flops] {
    puts "sat eco: [$flop getName] ahead of [sat_stitch $flop $regport_chain $any_chain]"
}
dict for {chain length} $chain_length {
    puts "sat eco: chain from $chain now holds $length flops"
}

# --------------------------------------------------------------------------
# Logic
# --------------------------------------------------------------------------

# Each cell goes beside its loads, from the flops back: in every pass the
# cells whose loads are all placed go to the centre of those loads. Run
# sat-dev6 placed them at the centre of every cell on their nets, which
# pulled the wake NOR 700 um from the NAND that it feeds and left six
# next-state nets over the antenna ratio.
proc sat_loads_placed {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isInputSignal]} {
                continue
            }
            if {![[$other getInst] isPlaced]} {
                return {}
            }
            lappend points [$other getInst]
        }
    }
    return $points
}
set waiting {}
foreach inst $sat_cells {
    if {![$inst isPlaced]} {
        lappend waiting $inst
    }
}
while {[llength $waiting] > 0} {
    set left {}
    foreach inst $waiting {
        set loads [sat_loads_placed $inst]
        if {[llength $loads] == 0} {
            lappend left $inst
            continue
        }
        sat_place $inst {*}[sat_centre_of $loads]
    }
    if {[llength $left] == [llength $waiting]} {
        error "sat eco: [llength $left] cells have no placed loads"
    }
    set waiting $left
}

# New fill in the sites that the cells left over
set fill_added 0
proc sat_refill {} {
    global fill_gaps fill_added row_orient block sat_cells
    set fill_two [[ord::get_db] findMaster sg13g2_fill_2]
    set fill_one [[ord::get_db] findMaster sg13g2_fill_1]
    foreach gap $fill_gaps {
        lassign $gap row_y x0 x1
        foreach inst $sat_cells {
            set box [$inst getBBox]
            if {[$box yMin] == $row_y && [$box xMin] < $x1 && [$box xMax] > $x0} {
                error "sat eco: fill gap $gap under [$inst getName]"
            }
        }
        set x $x0
        while {$x < $x1} {
            set master [expr {$x1 - $x >= [$fill_two getWidth] ? $fill_two : $fill_one}]
            set fill [odb::dbInst_create $block $master "eco_sat_fill_$fill_added"]
            $fill setOrient [dict get $row_orient $row_y]
            $fill setLocation $x $row_y
            $fill setPlacementStatus PLACED
            incr fill_added
            set x [expr {$x + [$master getWidth]}]
        }
    }
    set fill_gaps {}
}
sat_refill
puts "sat eco: [llength $sat_cells] cells placed in fill sites, $fill_removed fill cells taken out,\
    $fill_added put back in the sites left over"

global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_sat_placed.odb

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/sat_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

puts "sat eco: [llength $sat_nets] new nets, [llength $sat_changed] changed nets"
write_db $::env(RESULTS_DIR)/6_sat_routed.odb

# --------------------------------------------------------------------------
# Timing of the new and changed paths
# --------------------------------------------------------------------------

# Extraction as in the final report, read at each corner's RC as the
# sign-off reads its own.
proc sat_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/6_sat_eco.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner [zsp_spef_corner $spef $corner $::env(RESULTS_DIR)]
    }
}

# Data and scan inputs of the new flops and of every flop whose input net
# changed, in the flow's constraints, which leave scan_en free and so time
# the shift paths as well
proc sat_endpoints {} {
    set pins {}
    foreach net [concat $::sat_nets $::sat_changed] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[$inst getMaster] getName]]
                && [lsearch -exact {D SCD} $pin] >= 0} {
                lappend pins [get_pins "[$inst getName]/$pin"]
            }
        }
    }
    return [lsort -unique $pins]
}

proc sat_slacks {pins kind} {
    set slacks {}
    foreach path [find_timing_paths -to $pins -path_delay $kind -group_path_count [llength $pins] \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend slacks [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return [lsort -real -index 1 $slacks]
}

sat_extract
set endpoints [sat_endpoints]
set hold_margin 0.10
set setup [sat_slacks $endpoints max]
set hold [sat_slacks $endpoints min]
puts "sat eco: [llength $endpoints] flop inputs on new or changed nets,\
    worst setup [lindex $setup 0], worst hold [lindex $hold 0]"

# Hold: delay cells ahead of each input under the margin, about 0.2 ns
# each at the fast corner
set delayed {}
foreach entry $hold {
    lassign $entry name slack
    if {$slack >= $hold_margin} {
        break
    }
    lappend delayed $name [expr {max(1, int(ceil(($hold_margin - $slack) / 0.2)))}]
}
if {[llength $delayed] > 0} {
    global_route -start_incremental
    set count 0
    foreach {name cells} $delayed {
        set pin [sta::sta_to_db_pin [get_pins $name]]
        set inst [$pin getInst]
        for {set cell 0} {$cell < $cells} {incr cell} {
            set old [$pin getNet]
            set delay [sat_cell sg13g2_dlygate4sd3_1 "sat_hold_$count" [list A $old X "sat_hold_$count"]]
            sat_reconnect $inst [[$pin getMTerm] getName] [$block findNet "sat_hold_$count"]
            sat_place $delay {*}[sat_location $inst]
            incr count
        }
    }
    sat_refill
    global_connect
    check_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    sat_extract
    set endpoints [sat_endpoints]
    set setup [sat_slacks $endpoints max]
    set hold [sat_slacks $endpoints min]
    puts "sat eco: $count delay cells, then worst setup [lindex $setup 0], worst hold [lindex $hold 0]"
}
foreach entry [lrange $hold 0 9] {
    puts "sat eco: hold [format %.3f [lindex $entry 1]] ns at [lindex $entry 0]"
}
foreach entry [lrange $setup 0 4] {
    puts "sat eco: setup [format %.3f [lindex $entry 1]] ns at [lindex $entry 0]"
}
if {[lindex $setup 0 1] < 0 || [lindex $hold 0 1] < 0} {
    report_checks -path_delay max -to [get_pins [lindex $setup 0 0]] -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -to [get_pins [lindex $hold 0 0]] -format full_clock_expanded -fields {slew cap fanout}
    error "sat eco: a new or changed path misses timing"
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# A new or changed net over the ratio gets a diode beside each gate whose
# ratio it breaks, and is routed again, for up to three rounds. Run sat-eco
# put a diode beside every gate of such a net, and the sign-off counted
# them into the fanout of four nets. The SRAM inputs are checked with the
# macros' own metal counted.
proc sat_antenna_pins {net report} {
    file delete $report
    if {[check_antennas -net [$net getName] -verbose -report_file $report] == 0} {
        return {}
    }
    set pins {}
    set pin ""
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [string match *VIOLATED* $line] && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    close $source
    if {[llength $pins] == 0} {
        error "sat eco: [$net getName] is over an antenna ratio, and its report names no pin"
    }
    return $pins
}

set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set over {}
    foreach net [concat $sat_nets $sat_changed] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [sat_antenna_pins $net $::env(REPORTS_DIR)/sat_antenna_net.rpt] {
            lappend over $net $pin
        }
    }
    puts "sat eco: antenna round $round, [expr {[llength $over] / 2}] gate pins over a ratio"
    if {[llength $over] == 0} {
        break
    }
    global_route -start_incremental
    foreach {net pin} $over {
        set inst [sat_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set diode [sat_cell sg13g2_antennanp "sat_diode_$diodes" [list A $net]]
        sat_place $diode {*}[sat_location $inst]
        incr diodes
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    sat_refill
    global_connect
    check_placement
    global_route -end_incremental
    detailed_route {*}$route_args
}
puts "sat eco: $diodes diodes"
set broken [check_antennas -report_file $::env(REPORTS_DIR)/sat_antennas.log]
if {$broken} {
    error "sat eco: $broken nets break an antenna rule"
}
set macro_over [zsp_macro_antenna_over $::env(ADDITIONAL_LEFS) 0.0 $::env(REPORTS_DIR)/sat_macro_antenna.rpt]
if {[llength $macro_over] > 0} {
    error "sat eco: [llength $macro_over] SRAM inputs over the antenna ratio with the macros' own metal"
}

puts "sat eco: [llength $sat_cells] cells and [llength $sat_nets] nets added, [llength $sat_changed] nets changed"
global_connect
check_placement
write_db $::env(ZSP_ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ZSP_ECO_OUTPUT)].sdc
