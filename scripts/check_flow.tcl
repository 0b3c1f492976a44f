# ==========================================================================
# check_flow.tcl  Constraints, placement and supplies of the placed design
# ==========================================================================

# Every warning that the constraints raise while they are read, such as a
# name that matches nothing, is counted as a failure.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "$id $message"
    ::sta::sta_warn_counted $id $message
}

source [file join [file dirname [info script]] load_design.tcl]

set failures {}
set block [ord::get_db_block]
set mode  [file rootname [file tail $::env(ZSP_SDC)]]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

foreach warning $::sdc_warnings {
    lappend failures "$mode: constraint warning: $warning"
}

# The flow's own constraints time both modes through the clock mux, so
# registers have two clocks there. Each sign-off mode must be clean.
if {$mode ne "zsp_flow"} {
    sta::redirect_string_begin
    check_setup -verbose
    set report [sta::redirect_string_end]
    puts $report
    # The spare registers have their clock tied low by design, so an
    # unclocked pin is a finding only on any other register.
    set finding ""
    set spare_pins 0
    foreach line [split $report "\n"] {
        if {[string match "Warning:*" $line]} {
            if {$finding ne ""} {
                lappend failures $finding
            }
            set finding "$mode: check_setup: [string range $line 9 end]"
            set unclocked [string match "*unclocked register/latch pins*" $line]
            set others 0
        } elseif {$finding ne "" && $unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
            if {[regexp {^spare_r[0-9]+_c[0-9]+_sdfrbp_[0-9]+/CLK$} $pin]} {
                incr spare_pins
            } else {
                incr others
            }
        } elseif {$finding ne "" && $unclocked && $line eq ""} {
            if {$others > 0} {
                lappend failures "$finding ($others of them not on a spare register)"
            }
            set finding ""
        }
    }
    if {$finding ne "" && (!$unclocked || $others > 0)} {
        lappend failures $finding
    }
    puts "check_flow: $mode: $spare_pins unclocked pins of spare registers, clock tied low"
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open_supplies < 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_flow: $mode: [llength $failures] failures"
    exit 1
}
puts "check_flow: $mode: passed"
