# ------------------------------------------------------------------
# zsp_extra.toml  The sign-off with the kit's extra DRC rules
# ------------------------------------------------------------------

# Equal to zsp.toml but for the extra rules, and run with --only drc on the
# release's GDS. Read flat on this die, two of their six parts run on one
# thread each for hours (4.6 hours in all on release 1.3).
include = ["signoff/zsp.limits.toml", "signoff/zsp_power.toml", "signoff/zsp_common.toml",
           "signoff/zsp_block.toml"]

[decks]
extra_rules = true
