# ==========================================================================
# delay_cells.tcl  Setup slack of every delay cell at the slow corner
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project  [file dirname [file dirname [file normalize [info script]]]]
set limit    1.0

read_db $::env(ZSP_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $masters [$master getName]] < 0} {
        lappend masters [$master getName]
    }
}
foreach name $masters {
    read_liberty $sram_lib/${name}_slow_1p08V_125C.lib
}

# Functional constraints and the extraction at max RC
set ::clock_tree_built 1
read_sdc $project/constraints/zsp_func.sdc
set_propagated_clock [all_clocks]
source $project/flow/scripts/spef_corner.tcl
if {![file exists $::env(ZSP_SPEF)]} {
    error "delay cells: SPEF $::env(ZSP_SPEF) does not exist"
}
read_spef [zsp_spef_corner $::env(ZSP_SPEF) slow $::env(ZSP_WORK)]

# Worst setup slack through each delay cell's output
set counts [dict create checked 0 below 0 unconstrained 0]
set below {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/X] slack_max]
    if {$slack eq "" || $slack > 1e10} {
        dict incr counts unconstrained
        continue
    }
    dict incr counts checked
    if {$slack < $limit} {
        dict incr counts below
        lappend below [list [$inst getName] $slack]
    }
}
foreach item [lrange [lsort -real -index 1 $below] 0 9] {
    puts [format "delay cells: %-24s %.3f ns" {*}$item]
}
set summary "[dict get $counts checked] timed, [dict get $counts unconstrained] untimed in func mode"
if {[dict get $counts checked] == 0} {
    puts "FAIL delay cells: no delay cell is timed"
    exit 1
}
if {[dict get $counts below] > 0} {
    puts "FAIL delay cells: [dict get $counts below] of $summary on paths under $limit ns of setup slack"
    exit 1
}
puts "PASS delay cells: $summary, none on a path under $limit ns of setup slack at the slow corner"
