# ------------------------------------------------------------------
# flamingo_dpd.toml    Sign-off configuration of flamingo_dpd
# ------------------------------------------------------------------

include  = "signoff/flamingo_dpd.limits.toml"
design   = "design.json"
patience = 3

# clk_b is clk_a divided by two in the chip clock generator
related_clocks = [["clk_a", "clk_b"]]

[files]
synth = "build/synth/flamingo_dpd.v"
def   = "build/final/flamingo_dpd.def"
gds   = "build/final/flamingo_dpd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "mode_a"
sdc  = ["constraints/flamingo_dpd_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc  = ["constraints/flamingo_dpd_mode_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flamingo_dpd_shift.sdc"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ==================================================================
# Scan port budgets (specification section 7)
# ==================================================================

# Scan ports are idle in the functional modes and timed at half a period
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["mode_a", "mode_b"]
input_pct  = [0, 50]
output_pct = [0, 50]

# The tester drives and strobes every port 10 ns from the scan clock edge
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0, 10]
output_ns = [0, 10]
