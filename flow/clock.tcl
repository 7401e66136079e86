# ----------------------------------------------------------------------------
# clock.tcl : port buffers, clock trees, trunk rule and repair
# ----------------------------------------------------------------------------

# The SRAM data inputs need up to 0.4 ns of hold at the fast corner, so the
# tree builder reads run-time copies of the macro views whose clock pins ask
# for that much less latency than the registers around them.
source flow/cluster_timer.tcl
set liberty_dir $::env(STAGE_DIR)/liberty
set arguments [list --out $liberty_dir]
foreach {corner delay} $::env(MACRO_CLOCK_EARLY) {
    lappend arguments --delay $corner=$delay
}
foreach macro $::env(MACRO_MASTERS) {
    lappend arguments --lib slow=$::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
    lappend arguments --lib fast=$::env(SRAM_DIR)/lib/${macro}_fast_1p32V_m55C.lib
}
puts [exec python3 scripts/macro_clock_lib.py {*}$arguments]
set ::env(MACRO_LIB_DIR) $liberty_dir

source flow/setup.tcl

set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own before the tree is built, so
# that the boundary sees one known load and repair can size the rest.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Each clock gate moves to the centre of its registers, so that the tree
# below it starts among them and not at its enable logic.
foreach inst [$block getInsts] {
    if {![regexp $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
        continue
    }
    set x     0
    set y     0
    set sinks 0
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} {
            set box [[$term getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr sinks
        }
    }
    if {$sinks} {
        $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    }
}
detailed_placement

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# within it. The tree is balanced to the skew limit and spends no skew on
# data paths, so that every register sees about the same edge.
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_timing \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Nets from each clock port down to the clock gates nearest the root take
# double width and spacing. Nets at registers and macros keep the default.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk {}
foreach port $::env(CLOCK_TRUNK_PORTS) {
    set front [list [$block findNet $port]]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [$net getName] in $trunk} {
            continue
        }
        set sinks {}
        set leaf  0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [$inst getMaster]
            lappend sinks $inst
            if {[$master isBlock] || ([$master isSequential] && ![regexp $::env(CLOCK_GATE_PATTERN) [$master getName]])} {
                set leaf 1
            }
        }
        if {$leaf} {
            continue
        }
        lappend trunk [$net getName]
        foreach inst $sinks {
            if {[regexp $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net $net
}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $stage/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $stage/hold.rpt
report_clock_skew > $stage/skew.rpt
report_clock_latency > $stage/latency.rpt

set report [open $stage/timing.rpt w]
puts $report [format "%-36s %10.3f ns" "worst setup slack, slow corner" [worst_slack -max -corner slow]]
puts $report [format "%-36s %10.3f ns" "setup TNS, slow corner" [total_negative_slack -max -corner slow]]
puts $report [format "%-36s %10.3f ns" "worst hold slack, fast corner" [worst_slack -min -corner fast]]
puts $report [format "%-36s %10d" "trunk nets with double rule" [llength $trunk]]
close $report

write_db  $stage/$design.odb
write_def $stage/$design.def
