# ==========================================================================
# views_read_liberty.tcl  Port figures of the Liberty view in a wrapper
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_lef  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set project  [file dirname [file dirname [file normalize [info script]]]]
set corner   $::env(ZSP_CORNER)
set mode     $::env(ZSP_MODE)

set stdcell_lib [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

read_lef $kit_lef/sg13g2_tech.lef
read_lef $kit_lef/sg13g2_stdcell.lef
read_lef $::env(ZSP_LEF)
read_liberty $platform/lib/$stdcell_lib.lib
read_liberty $::env(ZSP_LIBERTY)
read_verilog $::env(ZSP_WRAPPER)
link_design zsp_wrapper

if {[get_lib_cells -quiet */zsp] eq ""} {
    error "views read liberty: $::env(ZSP_LIBERTY) has no cell zsp"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The clock reaches the block's pin at no latency, so that every figure
# read back is the Liberty arc itself. The period enters none of them. The
# derates are the block's own, as the chip applies them to the block's
# arcs like to any cell.
set pin_clock [dict get {func clk_in shift scan_clk} $mode]
create_clock -name $pin_clock -period 1000 [get_ports $pin_clock]
set_propagated_clock [all_clocks]

set constraints [open $project/constraints/zsp_$mode.sdc]
foreach line [split [read $constraints] \n] {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
    }
}
close $constraints

set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_in scan_clk}} {
        lappend data_inputs $port
    }
}
set_input_delay 0 -clock $pin_clock $data_inputs
set_output_delay 0 -clock $pin_clock [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# Each output carries the load that the block was timed with.
set figures [open $::env(ZSP_FIGURES)]
while {[gets $figures line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "output"} {
        set_load [lindex $fields 9] [get_ports [lindex $fields 1]]
    }
}
close $figures

sta::find_timing_cmd 1

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

set output [open $::env(ZSP_OUTPUT) w]

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# The data path starts at the pin, so the margin of each check is the
# constraint itself.
foreach port $data_inputs {
    foreach side {max min} {
        foreach transition {rise fall} {
            foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 10] {
                if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
                    continue
                }
                puts $output [join [list input [get_name $port] [get_name [$end target_clk]] [$end check_role] \
                    [[$end target_clk_edge] transition] $transition [ns [$end margin]]] \t]
            }
        }
    }
}

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

# Latest and earliest arrival, with the derates
foreach port [all_outputs] {
    foreach side {max min} {
        foreach transition {rise fall} {
            foreach end [find_timing_paths -${transition}_to $port -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} {
                    continue
                }
                puts $output [join [list output [get_name $port] $pin_clock $side $transition \
                    [ns [$end data_arrival_time]]] \t]
            }
        }
    }
}

close $output
puts "views read liberty: $corner corner, $mode mode, written to $::env(ZSP_OUTPUT)"
