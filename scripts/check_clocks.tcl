# ----------------------------------------------------------------------------
# check_clocks.tcl : clock sinks, insertion delay, skew and trunk rule
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc report_line {passed text} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $text"
    if {!$passed} {
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Wires are estimated from placement, so the figures are estimates even on a
# routed database.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Sinks, insertion delay and skew
# ----------------------------------------------------------------------------

# Sinks are the clock pins of registers and macros. The latency report gives
# the earliest and latest sink with early and late derates applied.
set gate_pattern $::env(CLOCK_GATE_PATTERN)
# Case analysis of the functional mode holds, so wrck reaches only the
# wrapper registers here.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    if {![regexp $gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sink_pins $pin
    }
}
puts [format "%-9s %-5s %7s %9s %9s %9s" clock corner sinks min_ns max_ns skew_ns]
foreach clock {clk_core hclk wrck} {
    set sinks 0
    foreach pin $sink_pins {
        if {$clock in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
            incr sinks
        }
    }
    foreach corner {slow fast} {
        with_output_to_variable text {
            report_clock_latency -clock $clock -corner $corner
        }
        set parsed [regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} \
            $text -> minimum maximum skew]
        if {!$parsed} {
            report_line 0 "$clock $corner: latency report not parsed"
            continue
        }
        puts [format "%-9s %-5s %7d %9.3f %9.3f %9.3f" $clock $corner $sinks $minimum $maximum $skew]
        report_line [expr {$sinks > 0 && $minimum > 0.0}] \
            "$clock $corner: $sinks sinks reached through a propagated tree"
    }
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# The walk starts at the clk_core port and passes through every cell that is
# neither a clock gate, a register nor a macro. A net that reaches a register
# or a macro is a leaf net and ends the walk. Every other net is trunk.
set rule_name clock_trunk
set trunk     {}
set leaves    {}
set seen      {}
set front     [list [[$block findBTerm clk_core] getNet]]
while {[llength $front]} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set cells {}
    set leaf  0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![regexp $gate_pattern [$master getName]])} {
            set leaf 1
        } elseif {![regexp $gate_pattern [$master getName]]} {
            lappend cells [$term getInst]
        }
    }
    if {$leaf} {
        lappend leaves $net
        continue
    }
    lappend trunk $net
    foreach inst $cells {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend front [$output getNet]
            }
        }
    }
}

set missing {}
foreach net $trunk {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
        lappend missing [$net getName]
    }
}
set extra {}
foreach net $leaves {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
        lappend extra [$net getName]
    }
}
report_line [expr {[llength $trunk] > 0}] "clk_core trunk: [llength $trunk] nets from the port to the nearest clock gates"
report_line [expr {[llength $missing] == 0}] \
    "clk_core trunk: [llength $missing] nets without $rule_name[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : {}}]"
report_line [expr {[llength $extra] == 0}] \
    "clk_core leaves: [llength $extra] of [llength $leaves] nets at registers or macros carry $rule_name"

# ----------------------------------------------------------------------------
# Trunk wire widths and tapers
# ----------------------------------------------------------------------------

# A path that the router wrote without the rule is a taper, and it must lie
# over a pin's shape and within the set number of tracks beyond it. Away
# from the tapers, every segment of a trunk net is at least twice the
# default width of its layer. Vias and patches are left out.
if {$routed} {
    set narrow      0
    set checked     0
    set tapers      0
    set taper_total 0
    set longest     0
    set farthest    0
    set wide        {}
    set long        {}
    set unrouted    {}
    set shape [odb::dbShape]
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [$term getBBox]
        }
        foreach term [$net getBTerms] {
            lappend pins [$term getBBox]
        }

        # Only a net that carries the rule can have a taper.
        set boxes {}
        set paths {}
        if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq $rule_name} {
            set paths [taper_paths $net]
        }
        foreach path $paths {
            incr tapers
            lassign [taper_reach $net $path] within beyond
            set length [dict get $path length]
            set taper_total [expr {$taper_total + $length}]
            set longest  [expr {max($longest, $length)}]
            set farthest [expr {max($farthest, $beyond)}]
            if {!$within} {
                lappend long [format "%s on %s, %.2f um long, %.2f um beyond a pin" [$net getName] \
                    [dict get $path layer] [expr {double($length) / $dbu}] [expr {double($beyond) / $dbu}]]
            }
            lappend boxes [list [dict get $path layer] {*}[dict get $path box]]
        }

        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [$iterator isPatch]} {
                continue
            }
            set layer [$shape getTechLayer]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            incr checked
            if {$width >= 2 * [$layer getWidth]} {
                lappend wide [list [$net getName] [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set half [expr {[$layer getWidth] / 2 + 1}]
            set inside 0
            foreach box $boxes {
                lassign $box name x0 y0 x1 y1
                if {$name eq [$layer getName] && [$shape xMin] >= $x0 - $half && [$shape xMax] <= $x1 + $half
                        && [$shape yMin] >= $y0 - $half && [$shape yMax] <= $y1 + $half} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr narrow
                puts "narrow trunk segment: [$net getName] on [$layer getName], [expr {double($width) / $dbu}] um"
            }
        }
    }
    report_line [expr {[llength $unrouted] == 0}] "clk_core trunk: [llength $unrouted] nets without routed wires"
    report_line [expr {$checked > 0 && $narrow == 0}] \
        "clk_core trunk: $narrow of $checked routed segments outside tapers narrower than twice the default width"
    report_line [expr {[llength $long] == 0}] \
        [format "clk_core trunk: %d of %d tapers beyond %d tracks of a pin, longest %.2f um, farthest %.2f um beyond a pin, %.1f um in all%s" \
            [llength $long] $tapers $::env(TRUNK_TAPER_TRACKS) [expr {double($longest) / $dbu}] \
            [expr {double($farthest) / $dbu}] [expr {double($taper_total) / $dbu}] \
            [expr {[llength $long] ? " ([join [lrange $long 0 2] {; }])" : {}}]]

    # Spacing of the wide trunk wire to every other net's wires and vias,
    # the supply wires and the macros' obstructions on the same layer. The
    # trunk boxes go into buckets of 20 um, so each other shape is measured
    # only against the trunk wire near it.
    set rule    [$block findNonDefaultRule $rule_name]
    set spacing {}
    foreach layer_rule [$rule getLayerRules] {
        dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    set bucket [expr {20 * $dbu}]
    array unset near
    foreach item $wide {
        lassign $item name layer x0 y0 x1 y1
        set reach [dict get $spacing $layer]
        for {set i [expr {($x0 - $reach) / $bucket}]} {$i <= ($x1 + $reach) / $bucket} {incr i} {
            for {set j [expr {($y0 - $reach) / $bucket}]} {$j <= ($y1 + $reach) / $bucket} {incr j} {
                lappend near($layer,$i,$j) $item
            }
        }
    }

    proc spacing_faults {owner layer x0 y0 x1 y1} {
        upvar near near bucket bucket spacing spacing
        set faults {}
        set seen {}
        for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
            for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
                if {![info exists near($layer,$i,$j)]} {
                    continue
                }
                foreach item $near($layer,$i,$j) {
                    lassign $item name - a0 b0 a1 b1
                    if {$name eq $owner || [dict exists $seen $item]} {
                        continue
                    }
                    dict set seen $item 1
                    set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
                    set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
                    set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
                    if {$gap < [dict get $spacing $layer] - 1} {
                        lappend faults [list $name $owner $layer $gap]
                    }
                }
            }
        }
        return $faults
    }

    set close {}
    set other [odb::dbShape]
    foreach net [$block getNets] {
        set owner [$net getName]
        set wire  [$net getWire]
        if {$wire ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $other]} {
                if {[$other isVia]} {
                    lassign [$other getViaXY] vx vy
                    foreach box [[$other getTechVia] getBoxes] {
                        set layer [[$box getTechLayer] getName]
                        if {[dict exists $spacing $layer]} {
                            lappend close {*}[spacing_faults $owner $layer [expr {$vx + [$box xMin]}] \
                                [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                        }
                    }
                } else {
                    set layer [[$other getTechLayer] getName]
                    if {[dict exists $spacing $layer]} {
                        lappend close {*}[spacing_faults $owner $layer [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [dict exists $spacing [[$box getTechLayer] getName]]} {
                    lappend close {*}[spacing_faults $owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach box [[$inst getMaster] getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ![dict exists $spacing [$layer getName]]} {
                continue
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend close {*}[spacing_faults [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach fault [lrange $close 0 9] {
        lassign $fault name owner layer gap
        puts [format "close to trunk: %s and %s on %s, %.3f um" $name $owner $layer [expr {$gap / $dbu}]]
    }
    report_line [expr {[llength $close] == 0}] \
        "clk_core trunk: [llength $close] shapes of other nets or obstructions closer than the rule's spacing to the wide trunk wire"
} else {
    puts "clk_core trunk: not routed yet, wire widths not checked"
}

puts "check_clocks: [expr {$failures ? {FAIL} : {PASS}}]"
if {$failures} {
    exit 1
}
