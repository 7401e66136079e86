# ----------------------------------------------------------------------------
# route.tcl : global route, repair, fill and detailed route
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5, under the TopMetal grid. Pins
# on Metal1 are reached from above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The lane gaps between the bank pairs are the tightest places, so the
# global router keeps only a small reserve on every layer.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 100 -congestion_report_file $stage/congestion.rpt -verbose

estimate_parasitics -global_routing
set routed_slack [worst_slack -max -corner slow]
set routed_hold  [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 5 > $stage/setup_global.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The routes follow every edit, so that repair judges the new wires.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $stage/congestion_repaired.rpt

estimate_parasitics -global_routing
set repaired_slack [worst_slack -max -corner slow]
set repaired_hold  [worst_slack -min -corner fast]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells break the Metal1 spacing rule M1.b next to some cells, so the
# rows are filled with plain fill cells alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# ----------------------------------------------------------------------------
# Macro edges
# ----------------------------------------------------------------------------

# The router kept Metal1 wires 0.18 um from an SRAM edge, where the macro's
# wide Metal1 needs 0.22 um (rule M1.e). A Metal1 band of 0.5 um round every
# macro keeps them off. Trunk wires that came down from Metal5 beside a macro
# landed on Metal4 close to its edge, where the rule's width and
# spacing do not fit, so the router wrote them at the default width. A
# Metal4 band of 1.0 um keeps those landings clear. A landing just beyond
# the band still narrowed at its via, where the rule's spacing to the band
# did not fit, so the cut layers on both sides of Metal4 are closed 0.7 um
# further out. The macros' signal pins are all on Metal2.
set dbu [$block getDbUnitsPerMicron]
foreach {layer_name width} {Metal1 0.5 Metal4 1.0 Via3 1.7 Via4 1.7} {
    set band  [expr {round($width * $dbu)}]
    set metal [[[ord::get_db] getTech] findLayer $layer_name]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0  [$box xMin]
        set y0  [$box yMin]
        set x1  [$box xMax]
        set y1  [$box yMax]
        odb::dbObstruction_create $block $metal [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]
        odb::dbObstruction_create $block $metal $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]
        odb::dbObstruction_create $block $metal $x0 [expr {$y0 - $band}] $x1 $y0
        odb::dbObstruction_create $block $metal $x0 $y1 $x1 [expr {$y1 + $band}]
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# One call of the router stops once a round gains little, and a further call
# goes on from its wires. It is called again while the count of violations
# falls, at most four times.
proc router_violations {path} {
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# The trunk nets are routed first, so that their double width and spacing
# find room before the signal nets fill the pin edges.
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}

set drc_count -1
for {set call 1} {$call <= 4} {incr call} {
    detailed_route \
        -first_nets $trunk_nets \
        -output_drc $stage/drc.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set count [router_violations $stage/drc.rpt]
    puts "route: call $call leaves $count violations"
    if {$count == 0 || ($drc_count >= 0 && $count >= $drc_count)} {
        set drc_count $count
        break
    }
    set drc_count $count
}

set antenna_count [check_antennas -report_file $stage/antenna.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_db  $stage/$design.odb
write_def $stage/$design.def

set report [open $stage/timing.rpt w]
puts $report [format "%-44s %10.3f ns" "worst setup slack, slow, global route" $routed_slack]
puts $report [format "%-44s %10.3f ns" "worst hold slack, fast, global route" $routed_hold]
puts $report [format "%-44s %10.3f ns" "worst setup slack, slow, after repair" $repaired_slack]
puts $report [format "%-44s %10.3f ns" "worst hold slack, fast, after repair" $repaired_hold]
puts $report [format "%-44s %10s" "antenna violations" $antenna_count]
puts $report [format "%-44s %10s" "router violations" $drc_count]
close $report
