# ==========================================================================
# cell_counts.tcl  Clock gates, clock buffers, delay cells and buffers
# ==========================================================================

# One line for the database ZSP_ODB, added to the table ZSP_OUTPUT. A cell
# is on the clock network when the clock reaches it from clk_in or scan_clk
# through buffers, delay cells, inverters, the mux and gate clock pins. A
# clock cell whose output drives nothing is a dummy load of the tree.
set roots {u_clkgen.cg_in.cell u_clkgen.cg_div2.cell u_clkgen.cg_div4.cell u_clkgen.cg_free_root.cell}
set columns {cells leaf_gates root_gates clock_buffers clock_delay_cells dummy_loads leaf_buffers
    delay_cells buffers inverters logic flops macros spares}
set database $::env(ZSP_ODB)
if {![file exists $::env(ZSP_OUTPUT)]} {
    set output [open $::env(ZSP_OUTPUT) w]
    puts $output [join [concat database $columns] \t]
    close $output
}

proc zsp_drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    return 0
                }
            }
            if {[llength [[$iterm getNet] getBTerms]] > 0} {
                return 0
            }
        }
    }
    return 1
}

read_db $database
set block [ord::get_db_block]
if {1} {

    # Clock network from the ports
    set clock_cells [dict create]
    set leaf_level [dict create]
    set nets {}
    foreach port {clk_in scan_clk} {
        lappend nets [list [[$block findBTerm $port] getNet] 0]
    }
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net below_leaf
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $clock_cells [$inst getName]]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp|mux2)} $master]
                    && ![string match sg13g2_slgcp* $master] || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")} {
                dict set clock_cells [$inst getName] $master
                set leaf [expr {$below_leaf || ($master eq "sg13g2_slgcp_1" && [$inst getName] ni $roots)}]
                if {$below_leaf} {
                    dict set leaf_level [$inst getName] 1
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] $leaf]
                    }
                }
            }
        }
    }

    set counts [dict create]
    foreach key $columns {
        dict set counts $key 0
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {^sg13g2_(fill|decap|antenna)} $master] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        dict incr counts cells
        if {[regexp {^spare_r[0-9]{2}_c[0-9]{2}_} $name]} {
            dict incr counts spares
        } elseif {[[$inst getMaster] isBlock]} {
            dict incr counts macros
        } elseif {[dict exists $clock_cells $name] && $master ne "sg13g2_slgcp_1"
                && [zsp_drives_nothing $inst]} {
            dict incr counts dummy_loads
        } elseif {$master eq "sg13g2_slgcp_1"} {
            dict incr counts [expr {$name in $roots ? "root_gates" : "leaf_gates"}]
        } elseif {[dict exists $clock_cells $name] && [string match sg13g2_dlygate* $master]} {
            dict incr counts clock_delay_cells
        } elseif {[dict exists $leaf_level $name] && [string match sg13g2_buf_* $master]} {
            dict incr counts leaf_buffers
        } elseif {[dict exists $clock_cells $name] && [string match sg13g2_buf_* $master]} {
            dict incr counts clock_buffers
        } elseif {[string match sg13g2_dlygate* $master]} {
            dict incr counts delay_cells
        } elseif {[string match sg13g2_buf_* $master]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_inv_* $master]} {
            dict incr counts inverters
        } elseif {[$inst findITerm CLK] ne "NULL" && [regexp {dfr|dll|sdf} $master]} {
            dict incr counts flops
        } else {
            dict incr counts logic
        }
    }
    set line [list $database]
    foreach key $columns {
        lappend line [dict get $counts $key]
    }
    set output [open $::env(ZSP_OUTPUT) a]
    puts $output [join $line \t]
    close $output
    puts "cell counts: [join $line { }]"
}
