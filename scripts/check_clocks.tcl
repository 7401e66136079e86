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
# Trunk wire widths
# ----------------------------------------------------------------------------

# Once routed, every segment of a trunk net is at least twice the default
# width of its layer. Vias are left out.
if {$routed} {
    set narrow  0
    set checked 0
    set unrouted {}
    set shape [odb::dbShape]
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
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
            if {$width < 2 * [$layer getWidth]} {
                incr narrow
                puts "narrow trunk segment: [$net getName] on [$layer getName], [expr {double($width) / $dbu}] um"
            }
        }
    }
    report_line [expr {[llength $unrouted] == 0}] "clk_core trunk: [llength $unrouted] nets without routed wires"
    report_line [expr {$checked > 0 && $narrow == 0}] \
        "clk_core trunk: $narrow of $checked routed segments narrower than twice the default width"
} else {
    puts "clk_core trunk: not routed yet, wire widths not checked"
}

puts "check_clocks: [expr {$failures ? {FAIL} : {PASS}}]"
if {$failures} {
    exit 1
}
