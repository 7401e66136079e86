# ----------------------------------------------------------------------------
# patch.tcl : metal-only patch on the base layout
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

proc read_rows {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set rows {}
    foreach line [lrange $lines 1 end] {
        lappend rows [split $line ,]
    }
    return $rows
}

proc find_term {block instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "patch: no instance $instance"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "patch: no pin $instance/$pin"
    }
    return $term
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc net_named {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# ----------------------------------------------------------------------------
# Base as released
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Every cell stays where it is and nothing may move it.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The incremental route follows every edit from here on.
global_route -start_incremental

# Spare cells, revision ties and their nets are under dont_touch, which
# also bars a new connection. The mark comes off the cells and nets that the
# patch touches and goes back on once they are connected.
set marked {}
foreach path [list $::env(PATCH_MOVES) $::env(PATCH_SPARES)] {
    foreach row [read_rows $path] {
        set inst [$block findInst [lindex $row 0]]
        if {$inst ne "NULL" && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend marked $inst
        }
        foreach name [lrange $row 2 end] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend marked $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match "spare_*_low_*" [$net getName]]} {
        $net setDoNotTouch 0
        lappend marked $net
    }
}

set touched {}

# Base pins first, each checked against the net it has in the base
foreach row [read_rows $::env(PATCH_MOVES)] {
    lassign $row instance pin base_name patch_name
    set term [find_term $block $instance $pin]
    set net [$term getNet]
    if {$net eq "NULL" || [plain_name $net] ne $base_name} {
        error "patch: $instance/$pin is not on $base_name in the base"
    }
    lappend touched $base_name $patch_name
    $term disconnect
}
foreach row [read_rows $::env(PATCH_MOVES)] {
    lassign $row instance pin base_name patch_name
    [find_term $block $instance $pin] connect [net_named $block $patch_name]
}

# Spare pins, taken off their tie nets where the patch uses them
foreach row [read_rows $::env(PATCH_SPARES)] {
    lassign $row instance pin net_name
    set term [find_term $block $instance $pin]
    set net [$term getNet]
    if {$net ne "NULL" && [plain_name $net] eq $net_name} {
        continue
    }
    if {$net ne "NULL"} {
        if {![string match "spare_*_low_*" [$net getName]]} {
            error "patch: spare pin $instance/$pin is on [$net getName], not on a tie net"
        }
        lappend touched [$net getName]
        $term disconnect
    }
    $term connect [net_named $block $net_name]
    lappend touched $net_name
}
set touched [lsort -unique $touched]

# A base gate whose output the patch leaves without a load would have its
# inputs tied and stay in place. This patch must leave none.
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match "spare_*_low_*" $name]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            incr loads
        }
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {$loads == 0 && ![string match "sg13g2_tie*" $master]} {
            error "patch: [$driver getName] ($master) is left without a load; its inputs must be tied"
        }
    }
}
foreach object [lsort -unique $marked] {
    $object setDoNotTouch 1
}

# Nets that lost every pin
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The touched nets lose their wires and are routed again. Every other wire
# stays as the base has it unless the router must move it.
set rerouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $stage/congestion.rpt

estimate_parasitics -global_routing
set global_setup [worst_slack -max -corner slow]
set global_hold  [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $stage/setup_global.rpt
set patch_nets [get_nets -quiet eco_*]
if {[llength $patch_nets]} {
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -through $patch_nets > $stage/setup_patch.rpt
}
puts [format "patch: global route gives setup %.3f ns, hold %.3f ns" $global_setup $global_hold]

if {[info exists ::env(PATCH_GLOBAL_ONLY)]} {
    exit
}

# One call of the router stops once a round gains little, and a further call
# goes on from its wires, at most four times while the count falls.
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
    puts "patch: route call $call leaves $count violations"
    if {$count == 0 || ($drc_count >= 0 && $count >= $drc_count)} {
        set drc_count $count
        break
    }
    set drc_count $count
}

# No diode may be added, so an antenna fault stops the stage: it is mended
# by the layers of the net near its gate.
set antenna_count [check_antennas -report_file $stage/antenna.rpt]
if {$drc_count != 0 || $antenna_count != 0} {
    error "patch: $drc_count router violations and $antenna_count antenna violations"
}

# ----------------------------------------------------------------------------
# Base cells unchanged
# ----------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        lappend moved "$name added"
        continue
    }
    lassign [dict get $places_before $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        lappend moved "$name moved or resized"
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
if {[llength $moved] || [llength [$block getInsts]] != $cells_before} {
    puts [join [lrange $moved 0 49] \n]
    error "patch: [llength $moved] cells changed"
}

write_db  $stage/$design.odb
write_def $stage/$design.def

set report [open $stage/patch.rpt w]
puts $report [format "%-44s %10d" "base pins moved" [llength [read_rows $::env(PATCH_MOVES)]]]
puts $report [format "%-44s %10d" "spare pins connected" [llength [read_rows $::env(PATCH_SPARES)]]]
puts $report [format "%-44s %10d" "nets routed again" [llength $rerouted]]
puts $report [format "%-44s %10d" "router violations" $drc_count]
puts $report [format "%-44s %10d" "antenna violations" $antenna_count]
puts $report [format "%-44s %10.3f ns" "worst setup slack, slow, global route" $global_setup]
puts $report [format "%-44s %10.3f ns" "worst hold slack, fast, global route" $global_hold]
close $report
