# ------------------------------------------------------------------
# cluster_timer.toml: sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/cluster_timer.limits.toml"
design  = "design.json"
patience = 3

# The netlist is synthesized from this tree's RTL, and the layout is the
# full flow from it.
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

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch where the last scan chain passes from the core tree to the fabric tree"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only HTRANS[1] tells an active transfer"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# The first entry that matches takes a crossing, so the scan outputs come
# first: the last flop of a chain may be a held AHB register.
[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["*"]
to     = ["scan_out"]
reason = "outside shift scan_en is 0, so scan_out shows the last flop of each chain and carries nothing to the tester; in shift every chain runs on wrck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge", "u_mbist_controller.bist_running", "u_test_wrapper.bist_start", "u_test_wrapper.mbist_selected"]
reason = "bridge request and acknowledge, BIST start, mode and running flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_core_n"]
to     = ["u_core_reset.stages"]
reason = "the core reset into its reset synchronizer, whose output the synchronously asserted reset samples on clk_core"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["hresetn"]
to     = ["u_ahb_bridge.u_fabric_reset_catch.first", "u_ahb_bridge.u_fabric_reset_catch.q"]
reason = "the fabric reset clears the core side's catch, which releases it on clk_core"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["u_core_reset.stages[1]"]
reason = "the synchronized core reset clears the fabric side's catch, which releases it on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.held_addr", "u_ahb_bridge.held_wdata", "u_ahb_bridge.held_write"]
reason = "the held transfer is stable from its launch until the next one, which waits for the acknowledge; the core takes it only once the synchronized request has been high for two core cycles, by which time a fabric reset that cleared the request first has cleared fabric_alive"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.response_rdata", "u_ahb_bridge.response_error"]
to     = ["u_ahb_slave.hrdata", "u_ahb_slave.hreadyout", "u_ahb_slave.hresp"]
reason = "the response is stable while the acknowledge is high, and the slave takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_hit_lane.g_bank[*].u_collar.done", "g_lane[*].u_hit_lane.g_bank[*].u_collar.fail", "g_lane[*].u_hit_lane.u_cal_collar.done", "g_lane[*].u_hit_lane.u_cal_collar.fail", "g_lane[*].u_hit_lane.u_delay_collar.done", "g_lane[*].u_hit_lane.u_delay_collar.fail"]
to     = ["u_test_wrapper.mbist_shift"]
reason = "done and fail are stable once the March has ended, and the wrapper captures them only while the synchronized running flag is low"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# One more cycle in every growth step: the bench's growth pace case
# measures six cycles a step against the specification's five.
[[fault]]
patch = "tests/faults/growth_step_extra_stage.patch"
fails = "bench"

# Hit-to-bank latency is not seen at the ports, so the two hit path
# faults are caught by the checks bound into the lanes, which only the
# bench build of tb/bench.mk with BOUND_CHECKS has. One more stage puts
# the bank write outside L5; five more break the nine-cycle bound.
[[fault]]
name    = "hit_path_extra_stage"
patch   = "tests/faults/hit_path_extra_stage.patch"
command = "make -f tb/bench.mk bench-checks"
says    = "not in stage L5"

[[fault]]
name    = "hit_path_over_bound"
patch   = "tests/faults/hit_path_over_bound.patch"
command = "make -f tb/bench.mk bench-checks"
says    = "over the bound of 9"

# ------------------------------------------------------------------
# Bench with the bound checks
# ------------------------------------------------------------------

# The same bench with the checks bound into the clock gate cells and the
# macros. Its idle run fails on any clock gate that opens without a reason,
# and its memory BIST run plants a stuck-at bit on chosen macros and must
# read fail on exactly those. Its counters run forces the four 16-bit event
# counters near 0xFFFF and steps them across it with events at the ports.
# Of these the port bench sees only REPEAT_COUNT pass 0xFFFF, after 65,534
# repeated ends.
[[extra_bench]]
top       = "cluster_timer_tb"
files     = ["tb/cluster_timer_tb.sv"]
defines   = ["BOUND_CHECKS"]
timescale = "1ns/1ps"
plusargs  = ["+test=idle", "+test=mbist", "+test=counters"]
