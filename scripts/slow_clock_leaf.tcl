# ==========================================================================
# slow_clock_leaf.tcl  Database copy with one clock leaf delayed
# ==========================================================================

read_db $::env(ZSP_ODB)
set block [ord::get_db_block]

# Leaf buffer above the sink. The database keeps the brackets of instance
# names escaped, and the timer prints them plain.
set sink  $::env(ZSP_SINK)
set slash [string last / $sink]
set inst  [$block findInst [string map {[ \\[ ] \\]} [string range $sink 0 [expr {$slash - 1}]]]]
if {$inst eq "NULL"} {
    error "slow clock leaf: no instance for $sink"
}
set net [[$inst findITerm [string range $sink [expr {$slash + 1}] end]] getNet]

set leaf ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
    }
}
if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "slow clock leaf: $sink is not driven by a buffer"
}

# Delay cell in its place
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set buffer_name  [[$leaf getMaster] getName]
if {![$leaf swapMaster $delay_master]} {
    error "slow clock leaf: [$leaf getName] does not take sg13g2_dlygate4sd3_1"
}
puts "slow clock leaf: [$leaf getName] ($buffer_name, [expr {[llength [$net getITerms]] - 1}] sinks) is now sg13g2_dlygate4sd3_1"

write_db $::env(ZSP_OUTPUT)
