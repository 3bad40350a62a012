# ------------------------------------------------------------------
# flamingo_dpd_t6_clear_on_read.toml    Sign-off of release 2.1
# ------------------------------------------------------------------

# The patched RTL and bench are copies under build/t6_clear_on_read/src (make clear-on-read-src),
# and the layout is the metal-only ECO of the routed 2.0 database (flow/eco_clear_on_read.tcl).
include  = "signoff/flamingo_dpd_t6.limits.toml"
name     = "flamingo_dpd_t6_clear_on_read"
design   = "build/t6_clear_on_read/src/design.json"
patience = 3

# clk_b is clk_a divided by two in the chip clock generator
related_clocks = [["clk_a", "clk_b"]]

[vars]
layout = "build/t6_clear_on_read/final"

[files]
synth = "build/t6_clear_on_read/synth/flamingo_dpd_t6.v"
def   = "$layout/flamingo_dpd_t6.def"
gds   = "$layout/flamingo_dpd_t6.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Full load: the workload's stream, capture and reduction window
[power]
workload = "test=workload,seed=1"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# The kit's extra rules are left out of block runs and checked by signoff/flamingo_dpd_t6_clear_on_read_extra_rules.toml
[decks]
extra_rules = false

# ==================================================================
# Frozen 2.0 layout
# ==================================================================

# Only spare-cell inputs and the nets of the change may differ from the routed 2.0 database. The
# grid's TopMetal1 straps and their vias stay as drawn.
[frozen]
start  = "build/t6/final/flamingo_dpd_t6.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# ==================================================================
# ECO goals
# ==================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the nets that the ECO plan changes (doc/eco_clear_on_read.rst, Table 3)
[[goal]]
figure = "nets_rerouted"
max    = 32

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
# Scan port budgets (specification section 9.1)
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

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[0]", "s_axis_tdata[1]", "s_axis_tdata[2]", "s_axis_tdata[16]", "s_axis_tdata[17]", "s_axis_tdata[18]"]
reason = "the basis rounds I and Q to 12 bits by adding 8 and dropping four bits, so bits 2:0 never reach a result"

# ==================================================================
# Clock-domain crossings
# ==================================================================

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cap.u_fifo_read.read_gray", "u_cap.u_fifo_write.write_gray"]
gated_by = ["u_clocking.u_xrst_obs_in_core.u_stage2", "u_clocking.u_xrst_core_in_obs.u_stage2"]
reason   = "Gray pointers of the observation FIFO, three stages, cleared by the other side's reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cap.u_obs.armed", "u_cap.u_obs.obs_active", "u_cap.u_record.obs_enable"]
gated_by = ["u_clocking.u_xrst_obs_in_core.u_stage2", "u_clocking.u_xrst_core_in_obs.u_stage2"]
reason   = "capture enable and the observation side's armed and active levels"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.u_cfg.req_toggle", "u_regs.u_core.ack_toggle"]
gated_by = ["u_clocking.u_xrst_cfg_in_core.u_stage2", "u_clocking.u_xrst_core_in_cfg.u_stage2"]
reason   = "register-port request and acknowledge toggles, three stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core.irq_level", "u_regs.u_core.rate_ok", "u_regs.u_cfg.rate_sel"]
reason = "interrupt level and rate-change permission to cfg_clk; RATE_SEL into the clock switch"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_obs_n", "rst_cfg_n"]
reason = "asynchronous resets, released through the reset synchronizers of each domain"

# The pins are qualified by the cfg-domain request toggle, which the check cannot tie to the pins
[[crossing]]
scheme = "other"
from   = ["cfg_write", "cfg_addr", "cfg_wdata"]
to     = ["u_regs.u_core.access_write", "u_regs.u_core.access_addr", "u_regs.u_core.access_wdata"]
reason = "the host holds the access stable until cfg_ack; the core loads it three cycles after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.read_data"]
to     = ["u_regs.u_cfg.cfg_rdata"]
reason = "read data is held until the synchronized acknowledge toggle loads it on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cap.u_fifo_write.entry"]
to     = ["u_cap.u_record.fb_word_q"]
reason = "FIFO words are read only behind the synchronized Gray write pointer"

# ==================================================================
# Faults planted for the design review
# ==================================================================

[[fault]]
patch = "tests/faults/input_ignores_backlog.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rate_sel_cfg_reset.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/capture_keeps_stale_words.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/short_covariance_pair.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/t6_clip_bit_without_valid.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/t6_clip_bit_no_reset.patch"
build = "make clear-on-read-src"
fails = "bench"

# Release 2.1 clear on read
[[fault]]
patch = "tests/faults/t6_clear_on_read_index_only.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/t6_clear_on_read_flag_cleared.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/t6_clear_on_read_sample_lost.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/t6_clear_on_read_write_clears.patch"
build = "make clear-on-read-src"
fails = "bench"

[[fault]]
patch = "tests/faults/t6_clear_on_read_saturated_kept.patch"
build = "make clear-on-read-src"
fails = "bench"

# ==================================================================
# Hand-off views
# ==================================================================

# The committed 2.0 views equal those that make t6-views builds beside the layout
[[rebuilt]]
committed = "views/t6_clear_on_read/flamingo_dpd_t6.lef"
built     = "$layout/../views/flamingo_dpd_t6.lef"

[[rebuilt]]
committed = "views/t6_clear_on_read/flamingo_dpd_t6_*.lib"
built     = "$layout/../views/flamingo_dpd_t6_*.lib"

[[rebuilt]]
committed = "views/t6_clear_on_read/flamingo_dpd_t6_*.sdc"
built     = "$layout/../views/flamingo_dpd_t6_*.sdc"
