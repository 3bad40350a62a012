# ------------------------------------------------------------------
# flamingo_dpd_extra_rules.toml    DRC of the final layout with the extra rules
# ------------------------------------------------------------------

# The main configuration leaves the kit's extra rules out, as a release of this size does.
# This one runs DRC alone with them: signoff run signoff/flamingo_dpd_extra_rules.toml --only drc --out DIR

include = "signoff/flamingo_dpd.limits.toml"
name    = "flamingo_dpd_extra_rules"
design  = "design.json"

[files]
synth = "build/synth/flamingo_dpd.v"
def   = "build/final/flamingo_dpd.def"
gds   = "build/final/flamingo_dpd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
