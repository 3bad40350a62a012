# ------------------------------------------------------------------
# flamingo_dpd_t6_clear_on_read_extra_rules.toml    DRC of release 2.1, extra rules
# ------------------------------------------------------------------

# The 2.1 configuration leaves the kit's extra rules out, as the main one does. This one
# runs DRC alone with them on the 2.1 layout:
# signoff run signoff/flamingo_dpd_t6_clear_on_read_extra_rules.toml --only drc --out DIR

include = "signoff/flamingo_dpd_t6.limits.toml"
name    = "flamingo_dpd_t6_clear_on_read_extra_rules"
design  = "build/t6_clear_on_read/src/design.json"

[files]
synth = "build/t6_clear_on_read/synth/flamingo_dpd_t6.v"
def   = "build/t6_clear_on_read/final/flamingo_dpd_t6.def"
gds   = "build/t6_clear_on_read/final/flamingo_dpd_t6.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
