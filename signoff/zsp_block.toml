# ------------------------------------------------------------------
# zsp_block.toml  Design, files, views and goals of the zoom
# spectrometer, included by zsp.toml and zsp_extra.toml
# ------------------------------------------------------------------

name     = "zsp"
design   = "design.json"
patience = 60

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

# ------------------------------------------------------------------
# Goals of release 1.5
# ------------------------------------------------------------------

# Workload power and standard-cell area of the re-implemented block,
# against 49.46 mW and 1,219,210 um2 in release 1.4
[[goal]]
figure = "power_mw"
max    = 45.0

[[goal]]
figure = "cell_area_um2"
max    = 1170000
