# ------------------------------------------------------------------
# flamingo_dpd_clip.toml    Sign-off of the release 1.1 clip ECO
# ------------------------------------------------------------------

# The patched RTL and bench are copies under build/eco_clip/src (make eco-clip-src), and the
# layout is the ECO of the routed 1.0 database (flow/eco_clip.tcl).
include  = "signoff/flamingo_dpd.limits.toml"
name     = "flamingo_dpd_clip"
design   = "build/eco_clip/src/design.json"
patience = 3

# clk_b is clk_a divided by two in the chip clock generator
related_clocks = [["clk_a", "clk_b"]]

[vars]
layout = "build/eco_clip/final"

[files]
synth = "build/eco_clip/synth/flamingo_dpd.v"
def   = "$layout/flamingo_dpd.def"
gds   = "$layout/flamingo_dpd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Full load: the workload's stream, capture and reduction window
[power]
workload = "test=workload,seed=1"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# The kit's extra rules are left out of block runs, as at a release of this size
[decks]
extra_rules = false

# ==================================================================
# Frozen 1.0 layout
# ==================================================================

# The ECO starts from the routed 1.0 database and may only add the clip logic
[frozen]
start  = "build/final/flamingo_dpd.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # clock tree: the 19 new flops and the two leaf buffers that clock 16 of them
    "eco_clip_clkbuf_*",
    "u_act.u_round.clip_q*",
    "u_regs.u_core.clip_count*",
    "u_regs.u_core.clipped_flag*",
    "u_regs.u_core.irq_en_clipped*",
    # placement: the cells of the old read and interrupt cones that the ECO leaves without a load,
    # as flow/eco_clip.tcl lists them in build/eco_clip/final/removed.txt
    "u_regs._1037_", "u_regs._1062_", "u_regs._1068_", "u_regs._1074_", "u_regs._1075_",
    "u_regs._1077_", "u_regs._1078_", "u_regs._1087_", "u_regs._1088_", "u_regs._1099_",
    "u_regs._1100_", "u_regs._1102_", "u_regs._1103_", "u_regs._1104_", "u_regs._1106_",
    "u_regs._1107_", "u_regs._1108_", "u_regs._1109_", "u_regs._1112_", "u_regs._1113_",
    "u_regs._1114_", "u_regs._1120_", "u_regs._1122_", "u_regs._1124_", "u_regs._1125_",
    "u_regs._1126_", "u_regs._1127_", "u_regs._1128_", "u_regs._1131_", "u_regs._1132_",
    "u_regs._1133_", "u_regs._1134_", "u_regs._1137_", "u_regs._1138_", "u_regs._1139_",
    "u_regs._1140_", "u_regs._1141_", "u_regs._1142_", "u_regs._1143_", "u_regs._1144_",
    "u_regs._1145_", "u_regs._1147_", "u_regs._1148_", "u_regs._1149_", "u_regs._1150_",
    "u_regs._1151_", "u_regs._1152_", "u_regs._1153_", "u_regs._1154_", "u_regs._1156_",
    "u_regs._1157_", "u_regs._1158_", "u_regs._1160_", "u_regs._1161_", "u_regs._1162_",
    "u_regs._1163_", "u_regs._1164_", "u_regs._1165_", "u_regs._1166_", "u_regs._1167_",
    "u_regs._1170_", "u_regs._1171_", "u_regs._1174_", "u_regs._1175_", "u_regs._1176_",
    "u_regs._1179_", "u_regs._1180_", "u_regs._1182_", "u_regs._1183_", "u_regs._1184_",
    "u_regs._1185_", "u_regs._1188_", "u_regs._1189_", "u_regs._1195_", "u_regs._1196_",
    "u_regs._1198_", "u_regs._1200_", "u_regs._1201_", "u_regs._1207_", "u_regs._1208_",
    "u_regs._1211_", "u_regs._1216_", "u_regs._1218_", "u_regs._1222_", "u_regs._1228_",
    "u_regs._1232_", "u_regs._1236_", "u_regs._1237_", "u_regs._1241_", "u_regs._1244_",
    "u_regs._1245_", "u_regs._1247_", "u_regs._1248_", "u_regs._1249_", "u_regs._1250_",
    "u_regs._1252_", "u_regs._1254_", "u_regs._1255_", "u_regs._1256_", "u_regs._1257_",
    "u_regs._1259_", "u_regs._1260_", "u_regs._1262_", "u_regs._1263_", "u_regs._1264_",
    "u_regs._1267_", "u_regs._1269_", "u_regs._1270_", "u_regs._1271_", "u_regs._1272_",
    "u_regs._1274_", "u_regs._1275_", "u_regs._1276_", "u_regs._1277_", "u_regs._1278_",
    "u_regs._1279_", "u_regs._1280_", "u_regs._1281_", "u_regs._1282_", "u_regs._1284_",
    "u_regs._1285_", "u_regs._1286_", "u_regs._1287_", "u_regs._1288_", "u_regs._1289_",
    "u_regs._1290_", "u_regs._1291_", "u_regs._1292_", "u_regs._1293_", "u_regs._1294_",
    "u_regs._1295_", "u_regs._1297_", "u_regs._1298_", "u_regs._1299_", "u_regs._1300_",
    "u_regs._1301_", "u_regs._1302_", "u_regs._1303_", "u_regs._1304_", "u_regs._1305_",
    "u_regs._1306_", "u_regs._1308_", "u_regs._1309_", "u_regs._1310_", "u_regs._1311_",
    "u_regs._1312_", "u_regs._1313_", "u_regs._1879_",
]
reason = "the clip logic adds 19 flops on existing and two new leaf buffers, and removes the dead cells of the cones it replaces"

# ==================================================================
# ECO goals
# ==================================================================

[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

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
build = "make eco-clip-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rate_sel_cfg_reset.patch"
build = "make eco-clip-src"
fails = "bench"

[[fault]]
patch = "tests/faults/capture_keeps_stale_words.patch"
build = "make eco-clip-src"
fails = "bench"

[[fault]]
patch = "tests/faults/short_covariance_pair.patch"
build = "make eco-clip-src"
fails = "bench"

# Findings of the clip change's review, planted in the patched copy of the RTL
[[fault]]
patch = "tests/faults/clip_bit_without_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_bit_no_reset.patch"
fails = "bench"

# ==================================================================
# Hand-off views
# ==================================================================

# The committed 1.1 views equal those that make eco-clip-views builds beside the ECO layout
[[rebuilt]]
committed = "views/clip/flamingo_dpd.lef"
built     = "$layout/../views/flamingo_dpd.lef"

[[rebuilt]]
committed = "views/clip/flamingo_dpd_*.lib"
built     = "$layout/../views/flamingo_dpd_*.lib"

[[rebuilt]]
committed = "views/clip/flamingo_dpd_*.sdc"
built     = "$layout/../views/flamingo_dpd_*.sdc"
