# ----------------------------------------------------------------------------
# clock.tcl : port buffers, clock trees, trunk rule and repair
# ----------------------------------------------------------------------------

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

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# within it.
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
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
