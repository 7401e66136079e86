# ----------------------------------------------------------------------------
# cluster_timer_mbist.sdc : memory BIST mode constraints
# ----------------------------------------------------------------------------

# Memory BIST runs March C- on clk_core at 133 MHz with the fabric clock and
# the wrapper clock running, so every functional constraint holds unchanged.
source constraints/cluster_timer_func.sdc
