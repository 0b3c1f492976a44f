# ------------------------------------------------------------------
# zsp_sat.toml  Sign-off configuration of revision B (saturation
# flags), a functional ECO on the routed database of release 1.3
# ------------------------------------------------------------------
#
# Runs from the patched copy (make sat-src), whose build folder is a
# link to the project's: cd build/sat/src && signoff run
# signoff/zsp_sat.toml. Limits, power settings, modes, macros, scan
# and crossings are those of the release.

include  = ["signoff/zsp.limits.toml", "signoff/zsp_power.toml", "signoff/zsp_common.toml"]
name     = "zsp-sat"
design   = "design.json"
patience = 10

[vars]
variant = "sat-eco"
views   = "build/sat/views"

[files]
synth = "build/flow/results/ihp-sg13g2/zsp/sat/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/zsp/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/zsp/$variant/6_final.gds"

# ------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------

# The start is release 1.3's final database as make rebuilds it.
[frozen]
start  = "build/flow/results/ihp-sg13g2/zsp/base-eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "revision B adds cells in free sites and routes only new and changed nets; every cell, port and pin of release 1.3 stays where it is"

# ------------------------------------------------------------------
# Goals of the revision (doc/eco_sat.rst states the planned counts)
# ------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 262

[[goal]]
figure = "nets_rerouted"
max    = 404

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Committed views of the revision against those of make sat-views
[[rebuilt]]
committed = "views/sat/*.lef"
built     = "$views/*.lef"

[[rebuilt]]
committed = "views/sat/*.lib"
built     = "$views/*.lib"

[[rebuilt]]
committed = "views/sat/*.sdc"
built     = "$views/*.sdc"
