# ----------------------------------------------------------------------------
# cluster_timer_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name hclk     -period 20.0  [get_ports hclk]
create_clock -name wrck     -period 50.0  [get_ports wrck]

set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6   [get_clocks hclk]
set_clock_uncertainty -setup 1.5   [get_clocks wrck]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_core hclk wrck}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The clock muxes pass clk_core and hclk, and wrck reaches only the wrapper.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary and test ports
# ----------------------------------------------------------------------------

source constraints/cluster_timer_ports.sdc

# ----------------------------------------------------------------------------
# Hit lanes and cluster output on clk_core
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 3.0 $hit_inputs
set_input_delay  {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max 3.0 $hit_outputs
set_output_delay {*}$outside -min 0.0 $hit_outputs

set_input_delay  {*}$outside -max 4.0 $clu_inputs
set_input_delay  {*}$outside -min 0.0 $clu_inputs
set_output_delay {*}$outside -max 4.0 $clu_outputs
set_output_delay {*}$outside -min 0.0 $clu_outputs

# ----------------------------------------------------------------------------
# AHB-Lite on hclk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 9.0 $ahb_inputs
set_input_delay  {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The core reset asserts asynchronously at its synchronizers, which release
# it on clk_core. The path is bounded to one core period and has no hold
# check, because the release is timed inside the block.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The AHB system releases hresetn at an hclk edge, and the test access
# releases wrstn like its other serial-port inputs, so both are timed as
# inputs of their clocks, with recovery and removal at the registers.
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 9.0 [get_ports hresetn]
set_input_delay {*}$outside -min 0.0 [get_ports hresetn]
set outside [at_mean_arrival wrck]
set_input_delay {*}$outside -max 20.0 [get_ports wrstn]
set_input_delay {*}$outside -min 0.0  [get_ports wrstn]

# hresetn also clears the core side's catch of the fabric reset, a two-flop
# synchronizer that releases on clk_core. That assertion is asynchronous to
# clk_core, so it is bounded by one hclk period after the hclk edge and has
# no hold check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports hresetn] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing is a two-flop synchronizer
# or a word held stable under a synchronized request, so the crossing wires are
# bounded to one period of the faster clock and have no hold check.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# The wrapper registers on wrck start the memory BIST and read its results
# through synchronizers, bounded in the same way.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks wrck] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk_core] -to [get_clocks wrck]
set_false_path -hold -from [get_clocks wrck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks wrck]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# scan_en is held at 0 here, so no scan flop takes its scan input and the
# chain ports carry no data. The library times the scan input whatever the
# scan enable, so the chain ends, which cross between wrck and the core and
# fabric clocks, are bounded to one wrck period here and timed in shift.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 50.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
