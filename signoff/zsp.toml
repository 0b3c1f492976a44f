# ------------------------------------------------------------------
# zsp.toml  Sign-off configuration of the zoom spectrometer
# ------------------------------------------------------------------

include  = ["signoff/zsp.limits.toml", "signoff/zsp_power.toml", "signoff/zsp_common.toml"]
design   = "design.json"
patience = 10

[vars]
variant = "base"
views   = "build/views"

[files]
synth = "build/flow/results/ihp-sg13g2/zsp/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/zsp/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/zsp/$variant/6_final.gds"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Committed views against those of the last make views
[[rebuilt]]
committed = "views/*.lef"
built     = "$views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "$views/*.sdc"
