# ==========================================================================
# report_timing.tcl  Slack per clock of the placed design
# ==========================================================================

source [file join [file dirname [info script]] load_design.tcl]

proc slack_of {group corner side} {
    set ends [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [llength $ends]]
}

# --------------------------------------------------------------------------
# Per path group
# --------------------------------------------------------------------------

set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay} {gated clock}

puts [format "%-12s %10s %10s %8s %10s %8s" group "WNS slow" "TNS slow" ends "hold fast" ends]
foreach group $groups {
    if {[catch {slack_of $group slow max} setup]} {
        continue
    }
    lassign $setup wns tns count
    lassign [slack_of $group fast min] hold unused hold_count
    if {$count == 0 && $hold_count == 0} {
        continue
    }
    set wns  [expr {$wns  eq "" ? "-" : [format %.3f $wns]}]
    set hold [expr {$hold eq "" ? "-" : [format %.3f $hold]}]
    puts [format "%-12s %10s %10.3f %8d %10s %8d" $group $wns $tns $count $hold $hold_count]
}

puts ""
puts "worst setup path at slow"
report_checks -path_delay max -scenes slow -format full -digits 3
