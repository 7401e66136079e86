# ------------------------------------------------------------------
# cluster_timer.toml: sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/cluster_timer.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/cluster_timer/synth/cluster_timer.v"
def   = "build/cluster_timer/final/cluster_timer.def"
gds   = "build/cluster_timer/final/cluster_timer.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cluster_timer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_timer_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cluster_timer_mbist.sdc"]

# ------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
