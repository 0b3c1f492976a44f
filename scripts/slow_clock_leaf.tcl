# ==========================================================================
# slow_clock_leaf.tcl  Database copy with one clock leaf delayed
# ==========================================================================

read_db $::env(ZSP_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set block [ord::get_db_block]

# Sink pin. The database keeps the brackets of instance names escaped, and
# the timer prints them plain.
set sink  $::env(ZSP_SINK)
set slash [string last / $sink]
set inst  [$block findInst [string map {[ \\[ ] \\]} [string range $sink 0 [expr {$slash - 1}]]]]
if {$inst eq "NULL"} {
    error "slow clock leaf: no instance for $sink"
}
set net [[$inst findITerm [string range $sink [expr {$slash + 1}] end]] getNet]

# First buffer above the sink. A leaf gate that drives the sink directly is
# passed through its clock input, so the buffer found is the trunk buffer
# that feeds the gate.
set leaf ""
set gates {}
while {$leaf eq ""} {
    set candidate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set candidate [$iterm getInst]
        }
    }
    if {$candidate eq ""} {
        error "slow clock leaf: [$net getName] above $sink has no cell driver"
    }
    set cell [sta::find_liberty_cell [[$candidate getMaster] getName]]
    if {$cell eq "NULL"} {
        error "slow clock leaf: [$candidate getName] above $sink has no Liberty cell"
    }
    if {[$cell is_buffer]} {
        set leaf $candidate
        continue
    }
    set clock_port ""
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {[$arc_set role] eq "combinational" && $from ne "NULL" && [get_property $from is_clock]} {
            set clock_port [$from name]
        }
    }
    if {$clock_port eq ""} {
        error "slow clock leaf: [$candidate getName] above $sink is neither a buffer nor a clock gate"
    }
    lappend gates [$candidate getName]
    set net [[$candidate findITerm $clock_port] getNet]
}

# Delay cell in its place
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set buffer_name  [[$leaf getMaster] getName]
set loads [expr {[llength [$net getITerms]] - 1}]
if {![$leaf swapMaster $delay_master]} {
    error "slow clock leaf: [$leaf getName] does not take sg13g2_dlygate4sd3_1"
}
set through [expr {[llength $gates] > 0 ? ", through [join $gates {, }]" : ""}]
puts "slow clock leaf: [$leaf getName] ($buffer_name, $loads loads$through) is now sg13g2_dlygate4sd3_1"

write_db $::env(ZSP_OUTPUT)
