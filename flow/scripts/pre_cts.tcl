# ==========================================================================
# pre_cts.tcl  Leaf clock trees rebuilt at the final placement
# ==========================================================================

source [file join [file dirname [info script]] leaf_tree.tcl]
zsp_leaf_trees
set block [ord::get_db_block]

zsp_leaf_ties

# --------------------------------------------------------------------------
# Legalization and enable nets
# --------------------------------------------------------------------------

# The copies share their gate's enable net, whose fanout grows with them.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Trunk nets
# --------------------------------------------------------------------------

# The tree builder builds only the trunks from the root gates to the leaf
# gates' clock pins. Left to itself it would also buffer every net below
# the leaf gates and the short net from the mux to the root gates.
set trunks {}
foreach root {u_clkgen.cg_in.cell u_clkgen.cg_div2.cell u_clkgen.cg_div4.cell} {
    lappend trunks [[[[$block findInst ${root}_drive] findITerm X] getNet] getName]
}
lappend trunks [[[[$block findInst u_clkgen.cg_free_root.cell] findITerm GCLK] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $trunks]]
puts "pre_cts: trunks [join $trunks {, }]"
