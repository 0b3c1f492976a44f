# ==========================================================================
# load_design.tcl  Placed database with both corners for own checks
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_db $::env(ZSP_ODB)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
foreach name [lsort $macro_masters] {
    read_liberty -corner slow $sram_lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib/${name}_fast_1p32V_m55C.lib
}

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

read_sdc $::env(ZSP_SDC)
source $platform/setRC.tcl
if {[info exists ::env(ZSP_PARASITICS)] && $::env(ZSP_PARASITICS) eq "global_routing"} {
    if {![grt::have_routes]} {
        error "load_design: $::env(ZSP_ODB) holds no global routes"
    }
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
