# ==========================================================================
# decap_break.tcl  Database copy with nine in ten decap cells removed
# ==========================================================================

read_db $::env(ZSP_ODB)
set block [ord::get_db_block]

set index   0
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        continue
    }
    if {[incr index] % 10 == 0} {
        continue
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {$index < 10} {
    error "decap break: $index decap cells in $::env(ZSP_ODB), at least 10 are needed"
}

write_db $::env(ZSP_OUTPUT)
puts "decap break: $removed of $index decap cells removed, [expr {$index - $removed}] kept"
