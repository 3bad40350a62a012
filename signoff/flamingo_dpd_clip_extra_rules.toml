# ------------------------------------------------------------------
# flamingo_dpd_clip_extra_rules.toml    DRC of the clip ECO layout, extra rules
# ------------------------------------------------------------------

# The ECO's configuration leaves the kit's extra rules out, as the main one does. This one runs DRC
# alone with them on the ECO layout:
# signoff run signoff/flamingo_dpd_clip_extra_rules.toml --only drc --out DIR

include = "signoff/flamingo_dpd.limits.toml"
name    = "flamingo_dpd_clip_extra_rules"
design  = "build/eco_clip/src/design.json"

[files]
synth = "build/eco_clip/synth/flamingo_dpd.v"
def   = "build/eco_clip/final/flamingo_dpd.def"
gds   = "build/eco_clip/final/flamingo_dpd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
