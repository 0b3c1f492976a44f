# ==========================================================================
# eco.tcl  Timing and electrical repair on the routed database
# ==========================================================================

# One round on the routed and filled database, timed with its extracted
# parasitics at both corners. Fill is removed, repair may add or resize
# cells, decap cells make room only where those cells land, only the nets
# that changed are routed again, and the fill goes back. The result is written as the fill stage of the ECO variant, from
# which the stock final report and GDS steps run.

set ::zsp_eco_script [file normalize [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The final report's extraction, made with the kit's extraction rules and
# the cut resistances of the technology LEF, read at each corner's RC as
# the sign-off reads its own extraction. Read once for both corners, it left
# the slow corner's wires 12% light, and run clk-3-eco2 met setup here by
# 0.1 ns where the sign-off missed it by 0.67 ns.
source [file join [file dirname [file normalize [info script]]] spef_corner.tcl]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner [zsp_spef_corner $::env(RESULTS_DIR)/6_final.spef $corner $::env(RESULTS_DIR)]
}
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Fill
# The decap cells are CORE SPACER cells like the fill, and the stock filler
# removal would take them all, so only the fill cells are removed by master.
set block [ord::get_db_block]
set fill_masters [lmap name $::env(FILL_CELLS) {[ord::get_db] findMaster $name}]
set removed_fill 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "eco: $removed_fill fill cells removed"
source [file join [file dirname [file normalize [info script]]] decap_window.tcl]
set before [zsp_decap_snapshot]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental

# --------------------------------------------------------------------------
# Shared reset ties
# --------------------------------------------------------------------------

# Every flop of the kit has a reset pin, and the flow ties the pin of each
# flop without a reset to a tiehi cell of its own. In run base-eco of
# 5ebb873 these were 5,368 of the 6,160 sg13g2_tiehi (7.26 um2 each), and the
# sign-off read a cell area of 1,179,008 um2 against the goal of 1,170,000
# um2. A tie may drive up to eight pins (Liberty's fanout limit), so each
# such flop is joined to the tie of a flop within zsp_tie_reach, with at
# most zsp_tie_share pins on one tie, and the ties left without a load are
# removed with their nets, as are the tie cells that drive nothing. The
# ties that stay get their wires destroyed, so that the router takes their
# new pins.
set ::zsp_tie_share 4
set ::zsp_tie_reach 20.0

proc zsp_share_reset_ties {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ties {}
    set idle {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} {
            continue
        }
        set out [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
        set net [$out getNet]
        set loads {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {$iterm ne $out} {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $loads] == 0 && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
            lappend idle $inst
            continue
        }
        if {$master ne "sg13g2_tiehi" || [llength $loads] != 1
                || [[[lindex $loads 0] getMTerm] getName] ne "RESET_B"} {
            continue
        }
        set box [[[lindex $loads 0] getInst] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        lappend ties [list $inst $net [lindex $loads 0] $x $y]
    }

    # Buckets of one reach, then nearest first from each kept tie
    set reach $::zsp_tie_reach
    array set bucket {}
    set index 0
    foreach tie $ties {
        lassign $tie inst net load x y
        lappend bucket([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) $index
        incr index
    }
    set order [lsort -command {apply {{a b} {
        set c [expr {[lindex $a 4] < [lindex $b 4] ? -1 : ([lindex $a 4] > [lindex $b 4] ? 1 : 0)}]
        if {$c == 0} {
            set c [expr {[lindex $a 3] < [lindex $b 3] ? -1 : ([lindex $a 3] > [lindex $b 3] ? 1 : 0)}]
        }
        return $c
    }}} [lmap tie $ties {list {*}$tie [incr position]}]]
    set used [lrepeat [llength $ties] 0]
    set kept 0
    set removed 0
    foreach entry $order {
        set me [expr {[lindex $entry 5] - 1}]
        if {[lindex $used $me]} {
            continue
        }
        lset used $me 1
        incr kept
        lassign [lindex $ties $me] keep_inst keep_net keep_load x y
        set gx [expr {int(floor($x / $reach))}]
        set gy [expr {int(floor($y / $reach))}]
        set candidates {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$gx + $dx}],[expr {$gy + $dy}]
                if {![info exists bucket($key)]} {
                    continue
                }
                foreach other $bucket($key) {
                    if {[lindex $used $other]} {
                        continue
                    }
                    lassign [lindex $ties $other] - - - ox oy
                    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {$distance <= $reach} {
                        lappend candidates [list $distance $other]
                    }
                }
            }
        }
        set joined 0
        foreach candidate [lsort -real -index 0 $candidates] {
            if {$joined >= $::zsp_tie_share - 1} {
                break
            }
            set other [lindex $candidate 1]
            lset used $other 1
            lassign [lindex $ties $other] other_inst other_net other_load
            $other_load disconnect
            $other_load connect $keep_net
            odb::dbInst_destroy $other_inst
            odb::dbNet_destroy $other_net
            incr joined
            incr removed
        }
        if {$joined > 0 && [$keep_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$keep_net getWire]
        }
    }
    foreach inst $idle {
        set master [[$inst getMaster] getName]
        set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "eco: [llength $ties] reset ties, $removed joined to a tie within $reach um (at most $::zsp_tie_share pins each), $kept left; [llength $idle] tie cells without a load removed"
}

zsp_share_reset_ties

# --------------------------------------------------------------------------
# Clock and port drivers
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc zsp_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock pins whose slew at the slow corner points past the sign-off's
# 150 ps at typical get a stronger driver.
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] < 0.20} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [lsearch -exact $upsized [$driver getName]] >= 0} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[dict exists $stronger $master]} {
            replace_cell [$driver getName] [dict get $stronger $master]
            lappend upsized [$driver getName]
        }
    }
}
puts "eco: [llength $upsized] clock drivers upsized"

# Output ports
# A port's net runs out to the block's edge. Run clk-3-eco left
# scan_out_gate_0 (sg13g2_and2_1) at 308.7 fF against its 300 fF in shift
# mode, so every single-strength cell that drives an output port is made
# the next size up.
set port_drivers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set driver [zsp_driver [$bterm getNet]]
    if {$driver eq ""} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regsub {_1$} $master {_2} stronger] && [[ord::get_db] findMaster $stronger] ne "NULL"} {
        replace_cell [$driver getName] $stronger
        incr port_drivers
    }
}
puts "eco: $port_drivers drivers of output ports upsized"

# The AND gate at the end of each scan chain drives its port buffer across
# the block, and clk-3-eco and clk-3-eco2 both left scan_out_gate_0 at
# 308.7 fF in shift mode, which repair_design did not take up.
foreach gate [$block getInsts] {
    if {[string match "scan_out_gate_*" [$gate getName]]} {
        replace_cell [$gate getName] sg13g2_and2_2
    }
}

# Repair buffers on new nets are sized without wires (EST-0027), and
# clk-3-eco2 came out with sg13g2_buf_1 fanout trees at up to 0.96 ns a
# stage on clock gate enables. The ECO adds no buffer below sg13g2_buf_4.
# With only those two left out, repair_design took delay cells instead
# (clk-3-eco3: dlygate4sd3_1 at 1.39 ns a stage), so they are left out of
# the design repair too and given back to the hold repair.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $delay_cells
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use $delay_cells

# --------------------------------------------------------------------------
# SRAM pins
# --------------------------------------------------------------------------

# The SRAM views limit each data pin to 0.5952 ns of slew and each output
# to 64 fF at the slow corner. Their pins lie on the macros' bottom edges,
# up to 280 um from the logic they drive. Run full-5 came out with one
# output at 68 fF, and its ECO with four data inputs at up to 0.94 ns,
# driven by sg13g2_buf_1 repeaters that the repair had added: the repair
# sees the nets it makes without wires (EST-0027), since the extracted
# parasitics cover only the nets that existed. So every buffer that drives
# an SRAM input is made at least sg13g2_buf_4, and every logic cell of the
# single strength that drives one takes the next size (a nand2_1 drove
# state_fir's B_DIN[21] over 122 um at 0.607 ns in the run with release
# 1.4's pins). Every output whose
# extracted load passes 80% of the limit gets a buffer at the pin. Timing
# repair follows and sees both.
set slow [sta::find_scene slow]
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4}
set drivers {}
set outputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                set driver [$other getInst]
                set master [[$driver getMaster] getName]
                if {![$other isOutputSignal] || [lsearch -exact $drivers [$driver getName]] >= 0} {
                    continue
                }
                if {[dict exists $stronger $master]} {
                    replace_cell [$driver getName] [dict get $stronger $master]
                    lappend drivers [$driver getName]
                } elseif {![regexp {dfrbp|dlygate|slgcp} $master] && [regsub {_1$} $master {_2} larger]
                          && [[ord::get_db] findMaster $larger] ne "NULL"} {
                    replace_cell [$driver getName] $larger
                    lappend drivers [$driver getName]
                }
            }
        } elseif {[$iterm isOutputSignal]} {
            set sta_net [get_nets [$net getName]]
            set load [expr {[$sta_net wire_capacitance $slow max] + [$sta_net pin_capacitance $slow max]}]
            if {$load < 0.8 * 64e-15} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
                }
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name sram_out_buffer -net_name sram_out
            incr outputs
        }
    }
}
puts "eco: [llength $drivers] drivers of SRAM inputs strengthened, $outputs SRAM outputs buffered at the pin"

# --------------------------------------------------------------------------
# Clock gates with an enable from another clock
# --------------------------------------------------------------------------

# A path from a flop of one clock into the enable of a clock gate of
# another clock ends at the gate's clock pin, which stands above the gate's
# flops in the tree, and the crossing target of 0.5 ns holds for it. On the
# routed database of run base of 0d812bd the gates of the selector's window
# copies, whose enable is the window start decided from the register
# port's configuration on clk_div4, read their clock pins 0.513 ns before
# the latest such flop at the slow corner (make clock-figures). A gate whose
# clock pin is more than zsp_cross_gate_limit before a launch flop of
# another clock gets sg13g2_buf_1 cells in front of its clock pin, as the
# leaf balance of the tree stage does (about 0.15 ns each), as many as bring
# it within the limit, provided that its latest flop stays within
# zsp_cross_gate_growth of its clock's latest sink, so that insertion delay
# and skew grow by no more than that. The limit leaves 0.1 ns of the target
# for the sign-off's own extraction.
set ::zsp_cross_gate_limit  0.40e-9
set ::zsp_cross_gate_step   0.15e-9
set ::zsp_cross_gate_growth 0.10e-9
set ::zsp_cross_gate_cell   sg13g2_buf_1

# Latest rising arrival of a functional clock at a pin, at the slow corner
proc zsp_eco_clock_arrival {pin} {
    set result {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [$path tag] index scene side clock edge kind
            if {$kind eq "(clock" && $scene eq "slow" && $clock ne "scan_clk"} {
                set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                if {$result eq "" || $arrival > [lindex $result 1]} {
                    set result [list $clock $arrival]
                }
            }
        }
        $paths finish
    }
    return $result
}

# Clock pins of the sinks below a leaf gate: its own loads and the loads of
# the buffers that it drives
proc zsp_eco_gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set buffer_out [[$iterm getInst] findITerm X]
        if {$buffer_out eq "NULL"} {
            lappend sinks $iterm
            continue
        }
        foreach sink [[$buffer_out getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks $sink
            }
        }
    }
    return [lmap sink $sinks {get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]}]
}

proc zsp_eco_cross_gates {} {
    set block [ord::get_db_block]
    sta::find_timing_cmd 1
    set latest {}
    foreach pin [all_registers -clock_pins] {
        set arrival [zsp_eco_clock_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        lassign $arrival clock time
        if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
            dict set latest $clock $time
        }
    }
    set gates 0
    set cells 0
    set held {}
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$gate getName]]} {
            continue
        }
        set own [zsp_eco_clock_arrival [get_pins [$gate getName]/CLK]]
        if {$own eq ""} {
            continue
        }
        lassign $own clock gate_time
        set earliest_launch ""
        foreach start [get_fanin -to [get_pins [$gate getName]/GATE] -flat -startpoints_only -trace_arcs enabled] {
            set launch [zsp_eco_clock_arrival $start]
            if {$launch eq "" || [lindex $launch 0] eq $clock} {
                continue
            }
            if {$earliest_launch eq "" || [lindex $launch 1] > $earliest_launch} {
                set earliest_launch [lindex $launch 1]
            }
        }
        if {$earliest_launch eq ""} {
            continue
        }
        set gap [expr {$earliest_launch - $gate_time - $::zsp_cross_gate_limit}]
        if {$gap <= 0} {
            continue
        }
        set count [expr {int(ceil($gap / $::zsp_cross_gate_step))}]
        set sink_time 0.0
        foreach sink [zsp_eco_gate_sinks $gate] {
            set arrival [zsp_eco_clock_arrival $sink]
            if {$arrival ne "" && [lindex $arrival 1] > $sink_time} {
                set sink_time [lindex $arrival 1]
            }
        }
        if {$sink_time + $count * $::zsp_cross_gate_step > [dict get $latest $clock] + $::zsp_cross_gate_growth} {
            lappend held [format "%s (%.3f ns)" [$gate getName] [expr {($earliest_launch - $gate_time) * 1e9}]]
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            set name "[$gate getName]_cross$index"
            insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $::zsp_cross_gate_cell \
                -buffer_name $name -net_name "${name}_clock"
            incr cells
        }
        puts [format "eco: clock gate %s (%s) %.3f ns before a launch flop of another clock, %d cells in front" \
            [$gate getName] $clock [expr {($earliest_launch - $gate_time) * 1e9}] $count]
        incr gates
    }
    puts "eco: $gates clock gates with an enable from another clock delayed by $cells cells"
    if {[llength $held] > 0} {
        puts "eco: [llength $held] such gates left, since their flops would pass their clock's latest sink by more than [expr {$::zsp_cross_gate_growth * 1e9}] ns: [join $held {, }]"
    }
}

zsp_eco_cross_gates

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# No delay cell goes on a path with less than 1 ns of setup slack at the
# slow corner. The hold repair also judges its setup cost without wires on
# the nets that it makes (EST-0027), and in run clk-3-eco two hold cells
# took 1.23 ns from a readout path that had 1.15 ns.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 1.0

# Hold cells still landed on readout paths in clk-3-eco2 and took them
# below zero at the sign-off, so setup is repaired once more after them.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

zsp_decap_clear $before
detailed_placement
global_connect
global_route -end_incremental

# --------------------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------------------

set ::route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$::route_args

# --------------------------------------------------------------------------
# SRAM inputs
# --------------------------------------------------------------------------

# OpenROAD's antenna check leaves out the metal inside an SRAM between an
# input pin and its gate, which the pin's LEF gives as ANTENNAMAXAREACAR
# (macro_antenna.tcl). With it, seven inputs of run clk-3-eco4 were over the
# ratio of 200 and one more within 10% of it. Each input over 90% of its
# required ratio gets a diode beside its pin, and every net that the
# placement of the diodes touched is routed again.
source [file join [file dirname [file normalize [info script]]] macro_antenna.tcl]
source [file join [file dirname [file normalize [info script]]] gate_antenna.tcl]

# Places the diodes that the given command makes for the given pins, with
# room cleared among the decap cells, and routes again every net that the
# placement touched.
proc zsp_eco_diodes {command iterms} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set before [zsp_decap_snapshot]
    $command $iterms
    zsp_decap_clear $before
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: $moved cells placed or moved with the diodes"
    global_route -end_incremental
    detailed_route {*}$::route_args
}

set macro_margin 0.10
set macro_report $::env(REPORTS_DIR)/eco_macro_antenna.rpt
set macro_over [zsp_macro_antenna_over $::env(ADDITIONAL_LEFS) $macro_margin $macro_report]
if {[llength $macro_over] > 0} {
    zsp_eco_diodes zsp_macro_antenna_diodes $macro_over
}

# --------------------------------------------------------------------------
# Standard-cell inputs near the antenna ratio
# --------------------------------------------------------------------------

# The kit's deck adds the gate's Metal1 to the cumulative ratio, which
# OpenROAD leaves out, and the stricter antenna reading gives no credit to a
# diffusion that joins the net only on a higher layer (gate_antenna.tcl).
# Run base-eco of 899bab3 had three inputs at 201.1 to 203.2 by that
# reading that OpenROAD read at 199.3 to 199.9. Each input over 90% of its
# required ratio gets a diode beside its cell, in up to two rounds, since
# the nets routed again can bring new inputs near the ratio.
set gate_margin 0.10
set gate_report $::env(REPORTS_DIR)/eco_gate_antenna.rpt
for {set gate_round 1} {$gate_round <= 2} {incr gate_round} {
    set gate_over [zsp_gate_antenna_over $gate_margin $gate_report]
    if {[llength $gate_over] == 0} {
        break
    }
    puts "eco: antenna round $gate_round, [llength $gate_over] standard-cell inputs get a diode"
    zsp_eco_diodes zsp_gate_antenna_diodes $gate_over
}

# Rerouted nets can break the antenna rules again: the whole sign-off of
# run bal2-eco found 8 nets over the ratio, 2 of them at hold buffers that
# this script had added. Diodes are placed and the changed nets routed
# again, as the flow's own detailed routing does, and any net that is still
# over the ratio stops the ECO.
set iterations 1
if {[repair_antennas]} {
    detailed_route {*}$::route_args
}
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::route_args
    incr iterations
}
set broken [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$broken} {
    error "eco: $broken nets break an antenna rule after $iterations rounds"
}
set macro_over [zsp_macro_antenna_over $::env(ADDITIONAL_LEFS) 0.0 $macro_report]
if {[llength $macro_over] > 0} {
    error "eco: [llength $macro_over] SRAM inputs over the antenna ratio with the macros' own metal"
}
set gate_over [zsp_gate_antenna_over 0.0 $gate_report]
if {[llength $gate_over] > 0} {
    error "eco: [llength $gate_over] standard-cell inputs over the antenna ratio that OpenROAD requires"
}
set gate_near [zsp_gate_antenna_over $gate_margin $gate_report]
puts "eco: [llength $gate_near] standard-cell inputs left over 90% of the required ratio"

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# The extractor follows the router's path junctions rather than the shapes.
# Run base-eco of 1770750 left the tie pin of spare_r09_c05_low_1 on a path
# that began at a bare wire point, so the extraction split the net and the
# sign-off's parasitics check failed on it, while its routing check found
# the net connected. Every net that the extraction leaves partial is routed
# again, and one still partial after three rounds stops the ECO. The
# extraction runs on a copy in a session of its own (partial_nets.tcl),
# because it drops the router's patches from the database it reads, and the
# sign-off's routing check then finds every patched wire under its minimum
# area (run base-eco of 93b247c).
proc zsp_partial_nets {round} {
    set work $::env(RESULTS_DIR)/eco_extraction
    file mkdir $work
    write_db $work/routed.odb
    set script [file join [file dirname $::zsp_eco_script] partial_nets.tcl]
    exec env ZSP_ODB=$work/routed.odb ZSP_SPEF=$work/routed.spef ZSP_OUTPUT=$work/partial_$round.txt \
        openroad -no_init -exit $script > $work/partial_$round.log 2>@1
    set nets {}
    set handle [open $work/partial_$round.txt]
    while {[gets $handle name] >= 0} {
        lappend nets [[ord::get_db_block] findNet $name]
    }
    close $handle
    file delete $work/routed.odb $work/routed.spef
    return $nets
}

# A spare tie net routes the same way each time, and in run base-eco of
# 22977de spare_r05_c17_low_1 stayed partial through three routes. Such a
# net therefore swaps its tielo with another tie net of its cluster, a
# different one in each round, and both nets are routed again from their
# new drivers. The ties are alike, so the logic does not change.
proc zsp_tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no tielo driver"
}

proc zsp_swap_ties {block net round} {
    regexp {^(spare_r[0-9]+_c[0-9]+)_low_([0-9]+)$} [$net getName] -> tag index
    set count 0
    while {[$block findNet ${tag}_low_$count] ne "NULL"} {
        incr count
    }
    set other [$block findNet ${tag}_low_[expr {($index + $round) % $count}]]
    set driver [zsp_tie_driver $net]
    set other_driver [zsp_tie_driver $other]
    set objects [list $net $other [$driver getInst] [$other_driver getInst]]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    $driver disconnect
    $other_driver disconnect
    $driver connect $other
    $other_driver connect $net
    foreach object $objects {
        $object setDoNotTouch 1
    }
    puts "eco: [$net getName] and [$other getName] swap their tielo cells"
    return $other
}

for {set round 1} {[llength [set partial [zsp_partial_nets $round]]] > 0} {incr round} {
    puts "eco: extraction round $round, [llength $partial] nets partial: [lmap net $partial {$net getName}]"
    if {$round > 3} {
        error "eco: [llength $partial] nets still partial in the extraction after 3 rounds"
    }
    set routed {}
    foreach net $partial {
        if {[regexp {^spare_r[0-9]+_c[0-9]+_low_[0-9]+$} [$net getName]]} {
            lappend routed [zsp_swap_ties $block $net $round]
        }
        lappend routed $net
    }
    global_route -start_incremental
    foreach net [lsort -unique $routed] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$::route_args
}
puts "eco: extraction round $round, no net partial"

filler_placement $::env(FILL_CELLS)

# Row ends
# A one-site fill cell at the end of a row holds a pSD island under the
# kit's 0.25 um2 minimum (pSD.k of the extra rules: 171 markers on run
# full-5-eco, all at the east end of the core). It is taken out, and the
# last site of that row stays empty.
set fill_one [[ord::get_db] findMaster sg13g2_fill_1]
set row_starts {}
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_starts "[$box yMin] [$box xMin]" 1
    dict set row_ends "[$box yMin] [$box xMax]" 1
}
set lone_fills {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $fill_one} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $row_starts "[$box yMin] [$box xMin]"] || [dict exists $row_ends "[$box yMin] [$box xMax]"]} {
        lappend lone_fills $inst
    }
}
foreach inst $lone_fills {
    odb::dbInst_destroy $inst
}
puts "eco: [llength $lone_fills] one-site fill cells taken from row ends"

global_connect
check_placement

write_db $::env(ZSP_ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ZSP_ECO_OUTPUT)].sdc
