# ------------------------------------------------------------------
# zsp.toml  Sign-off configuration of the zoom spectrometer
# ------------------------------------------------------------------

include = ["signoff/zsp.limits.toml", "signoff/zsp_power.toml", "signoff/zsp_common.toml",
           "signoff/zsp_block.toml"]

# The release bars leave the kit's extra rules out above 10,000 cells, and
# so does every run of this configuration. zsp_extra.toml runs them.
[decks]
extra_rules = false
