# ----------------------------------------------------------------------------
# cluster_timer_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name wrck -period 50.0 [get_ports wrck]

set_clock_uncertainty -setup 1.5  [get_clocks wrck]
set_clock_uncertainty -hold  0.05 [get_clocks wrck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The clock muxes pass wrck to every register of the core and fabric domains.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets inactive through shift so that no chain is
# cleared while it loads. The reset synchronizers are bypassed in this mode.
set_case_analysis 1 [get_ports {rst_core_n hresetn wrstn}]

# ----------------------------------------------------------------------------
# Boundary and test ports
# ----------------------------------------------------------------------------

source constraints/cluster_timer_ports.sdc

# ----------------------------------------------------------------------------
# Functional ports on wrck
# ----------------------------------------------------------------------------

# Only wrck runs in shift, so the functional ports take the test ports' budget.
set outside [at_mean_arrival wrck]
set functional_inputs  [concat $hit_inputs $clu_inputs $ahb_inputs]
set functional_outputs [concat $hit_outputs $clu_outputs $ahb_outputs]
set_input_delay  {*}$outside -max 20.0 $functional_inputs
set_input_delay  {*}$outside -min 0.0  $functional_inputs
set_output_delay {*}$outside -max 20.0 $functional_outputs
set_output_delay {*}$outside -min 0.0  $functional_outputs
