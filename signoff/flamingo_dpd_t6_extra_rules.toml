# ------------------------------------------------------------------
# flamingo_dpd_t6_extra_rules.toml    DRC of the derivative, extra rules
# ------------------------------------------------------------------

# The derivative's configuration leaves the kit's extra rules out, as the main one does. This one
# runs DRC alone with them on the derivative's layout:
# signoff run signoff/flamingo_dpd_t6_extra_rules.toml --only drc --out DIR

include = "signoff/flamingo_dpd_t6.limits.toml"
name    = "flamingo_dpd_t6_extra_rules"
design  = "build/t6/src/design.json"

[files]
synth = "build/t6/synth/flamingo_dpd_t6.v"
def   = "build/t6/final/flamingo_dpd_t6.def"
gds   = "build/t6/final/flamingo_dpd_t6.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
