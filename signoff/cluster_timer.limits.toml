# ------------------------------------------------------------------
# cluster_timer.limits.toml: the specification's sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size: twice the 32,000-cell estimate, so that synthesis
# settings alone cannot fail the size bar.
cells = 64000

[limits]
# Static drop of at most 2% per rail at 1.25 times the workload's
# power is 1.6% at the workload's power.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["wrck"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = ["hit*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["clu_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test ports on the 20 MHz test clock, 40% of its period each way
[[timing.port]]
name      = ["wsi", "wso", "selectwir", "capturewr", "shiftwr", "updatewr", "scan_*"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Boundary drive and load for every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Four lanes together accept two hits per cycle (FIGURE lane_hits_per_kcycle).
[[goal]]
figure = "bench_lane_hits_per_kcycle"
min    = 1950.0

# Cluster throughput per engine with 16-pixel clusters
# (FIGURE clusters_per_kcycle and FIGURE engines, from the workload).
[[goal]]
figure = "clusters_per_kcycle_per_engine"
value  = "bench_clusters_per_kcycle / bench_engines"
min    = 8.0

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------

# 3:2 die from 54% starting utilization of the frozen netlist with scan
# flops and the 16 macros: 2075.04 x 1383.48 um.
[[goal]]
figure = "die_area_um2"
max    = 2871000.0
