# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for the block netlist
# ----------------------------------------------------------------------------

source flow/cluster_timer.tcl

set top       $::env(DESIGN_NAME)
set output    $::env(STAGE_DIR)
set sram_dir  $::env(SRAM_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty $::env(SLOW_LIB_FILES)
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACRO_MASTERS) {
    read_lef $sram_dir/lef/$macro.lef
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers pair by name with the source, so that the sign-off checks on the
# RTL and the equivalence proof can follow every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates that the RTL instantiates stay. Enables that share enough bits
# get the kit's gate as well.
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Logic is optimized across module borders and then grouped back into its
# modules, so every cell of the flat netlist carries the path of its unit.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Read and build
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Both ties of every revision bit stay, the unused one too, and the bit nets
# stay apart from other constants, so that the revision can later be changed
# in metal alone.
for {set index 0} {$index < 8} {incr index} {
    set bit "u_control_registers/u_revision/g_bit\[$index\].u_bit"
    set_dont_touch [get_cells [list $bit/u_tie_high $bit/u_tie_low]]
}
set_dont_touch [get_nets u_control_registers/revision[*]]

synthesize -stages $output/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $output/$top.v
report_cell_usage -flat > $output/cells.rpt
report_design_area > $output/area.rpt
report_wns > $output/timing.rpt
report_checks -path_count 5 >> $output/timing.rpt
