# ------------------------------------------------------------------
# cluster_timer.toml: sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/cluster_timer.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/cluster_timer.v"
def   = "build/flow/final/cluster_timer.def"
gds   = "build/flow/final/cluster_timer.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------

# hresetn is the AHB-Lite bus reset, released at an hclk edge, so it takes
# the bus's 9 ns budget.
[[timing.port]]
name     = ["hresetn"]
modes    = ["func", "mbist"]
input_ns = [0.0, 9.0]

# wrstn belongs to the wrapper serial port and takes its 20 ns budget.
[[timing.port]]
name     = ["wrstn"]
modes    = ["func", "mbist"]
input_ns = [0.0, 20.0]

# In scan shift only wrck runs, so the functional ports are held to the
# test ports' budget on wrck.
[[timing.port]]
name      = ["hit*", "clu_*", "ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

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
