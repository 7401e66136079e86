# ----------------------------------------------------------------------------
# route.tcl : global route, repair, fill and detailed route
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The kit's wire estimates set every via to a tenth of the resistance that the
# technology LEF gives, and estimates and extraction take the database's value.
# The LEF's values are put back, or clock trunks come out 0.2 ns early.
set file [open $::env(TECH_LEF)]
set cut  0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*(END|VIA)\s} $line]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line -> ohms]} {
        [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
    }
}
close $file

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
# Port diodes
# ----------------------------------------------------------------------------

# The abstract of the block carries no antenna data for its pins, so the
# chip's wire to an input pin is charged against the gate inside the block
# without the chip's check seeing that gate. Every gate that an input pin
# drives gets a diode of its own beside it, joined on the same net.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count  0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink  [$iterm getInst]
        set diode [odb::dbInst_create $block $diode_master port_diode_$diode_count]
        set location [$sink getLocation]
        $diode setLocation [lindex $location 0] [lindex $location 1]
        $diode setPlacementStatus PLACED
        odb::dbITerm_connect [$diode findITerm A] $net
        incr diode_count
    }
}
puts "route: $diode_count port diodes"
global_connect
detailed_placement
check_placement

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
repair_timing -setup -repair_tns 100 -setup_margin 0.1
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
# macro keeps them off.
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(0.5 * $dbu)}]
set metal [[[ord::get_db] getTech] findLayer Metal1]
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

set drc_count -1
for {set call 1} {$call <= 4} {incr call} {
    detailed_route \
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
