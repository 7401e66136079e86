# ----------------------------------------------------------------------------
# place.tcl : global placement, legalization and stage checks
# ----------------------------------------------------------------------------

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for every register reset pin that has no
# reset, several thousand loads on one constant net, which the timed
# placement would buffer like a signal. Every load gets its own tie first.
# The revision field's tie pairs stay as the netlist has them, one pair for
# each bit, so that a later revision can move a bit from one tie to the other
# in metal alone.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match "*u_revision.*u_tie_*" [$inst getName]]} {
        lappend revision_ties $inst
        $inst setDoNotTouch 1
    }
}
if {[llength $revision_ties] != 16} {
    error "[llength $revision_ties] revision tie cells found, 16 expected"
}

repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Loads of each tie kind are cut by location into groups of at most the
# fanout limit within a small span, and each group shares one tie at its
# centre. The repair would split these again to one tie for every pin or
# two, 2,000 cells in all, so the tie nets are kept as built.
proc tie_groups {points count span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $count && $width + $height <= $span} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                   [tie_groups [lrange $sorted $half end] $count $span]]
}

# The timed placement may hang a chain of buffers or inverter pairs on a tie
# net, which the router can then stretch round a macro with no slew seen by
# the timer, since the net is constant. Such chains are taken out, and each
# load they reached goes to a tie of the value that it carried. A buffer
# that drives a port stays, since its net holds the port.
proc constant_loads {net value} {
    upvar chain chain
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set output [$pin getNet]
            }
        }
        if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_\d+$} $master - kind]
                && $output ne "" && ![llength [$output getBTerms]]} {
            lappend chain $inst
            lappend loads {*}[constant_loads $output [expr {$kind eq "inv" ? !$value : $value}]]
        } else {
            lappend loads [list $term $value]
        }
    }
    return $loads
}

set tie_span [expr {round($::env(TIE_SPAN) * $dbu)}]
set chain    {}
set ties     {}
set points   [dict create 0 {} 1 {}]
foreach {kind pin value} {sg13g2_tiehi L_HI 1 sg13g2_tielo L_LO 0} {
    set master [[ord::get_db] findMaster $kind]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
            continue
        }
        lappend ties [list $inst $pin]
        foreach load [constant_loads [[$inst findITerm $pin] getNet] $value] {
            lassign $load term level
            set box [[$term getInst] getBBox]
            dict lappend points $level [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $term]
        }
    }
}
foreach inst $chain {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            odb::dbNet_destroy [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach tie $ties {
    lassign $tie inst pin
    set net [[$inst findITerm $pin] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "tie nets: [llength $chain] buffers and inverters removed"

foreach {kind pin level value} {sg13g2_tiehi L_HI high 1 sg13g2_tielo L_LO low 0} {
    set master [[ord::get_db] findMaster $kind]
    set loads  [dict get $points $value]
    if {![llength $loads]} {
        continue
    }
    set index 0
    foreach group [tie_groups $loads $::env(TIE_FANOUT) $tie_span] {
        set tie [odb::dbInst_create $block $master "tie_${kind}_$index"]
        set net [odb::dbNet_create $block "tie_${level}_$index"]
        [$tie findITerm $pin] connect $net
        foreach point $group {
            [lindex $point 2] connect $net
        }
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        $tie setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $tie setPlacementStatus PLACED
        incr index
    }
    puts "tie cells: $index $kind for [llength $loads] pins"
}
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source flow/spare_cells.tcl

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# The eight pairs stand in a column of rows beside the gates that read the
# bits, high tie on the left, and are fixed there like the spares.
set readers {}
foreach inst $revision_ties {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [$term isOutputSignal]} {
            foreach sink [[$term getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend readers [$sink getInst]
                }
            }
        }
    }
}
if {[llength $readers] != 8} {
    error "[llength $readers] gates read the revision bits, 8 expected"
}
set xs [lmap inst $readers {lindex [$inst getLocation] 0}]
set ys [lmap inst $readers {lindex [$inst getLocation] 1}]
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend fixed [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend fixed [$blockage getBBox]
    }
}
proc pair_fits {block fixed x y width height} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
            foreach other $fixed {
                if {$x < [$other xMax] && [$other xMin] < $x + $width && $y < [$other yMax] && [$other yMin] < $y + $height} {
                    return 0
                }
            }
            return [list [$box xMin] [$row getOrient]]
        }
    }
    return 0
}
set site        [[lindex [$block getRows] 0] getSite]
set pair_width  [expr {2 * [[[ord::get_db] findMaster sg13g2_tiehi] getWidth]}]
set pair_height [$site getHeight]
set core        [$block getCoreArea]
set base_y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $pair_height) * $pair_height - 4 * $pair_height}]
set placed_pairs 0
for {set step 0} {$step < 400 && !$placed_pairs} {incr step} {
    foreach x [list [expr {$centre_x + $step * [$site getWidth]}] [expr {$centre_x - $step * [$site getWidth]}]] {
        set places {}
        for {set bit 0} {$bit < 8} {incr bit} {
            set y [expr {$base_y + $bit * $pair_height}]
            set fit [pair_fits $block $fixed $x $y $pair_width $pair_height]
            if {$fit eq 0} {
                break
            }
            lassign $fit row_x orient
            set grid_x [expr {$row_x + (($x - $row_x) / [$site getWidth]) * [$site getWidth]}]
            lappend places [list $grid_x $y $orient]
        }
        if {[llength $places] == 8} {
            set placed_pairs 1
            break
        }
    }
}
if {!$placed_pairs} {
    error "no free column of eight rows for the revision ties"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lassign [lindex $places $bit] x y orient
    set high [$block findInst "u_control_registers.u_revision.g_bit\\\[$bit\\\].u_bit.u_tie_high"]
    set low  [$block findInst "u_control_registers.u_revision.g_bit\\\[$bit\\\].u_bit.u_tie_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "revision bit $bit has no tie pair"
    }
    foreach inst [list $high $low] offset [list 0 [expr {$pair_width / 2}]] {
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus FIRM
    }
}
puts "revision ties: 8 pairs at [format %.1f [expr {[lindex $places 0 0] / double($dbu)}]] um, [format %.1f [expr {$base_y / double($dbu)}]] um"
global_connect

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# The placer does not know that A_DOUT drives only a short wire, so it may
# buffer the read data and leave the register far off. Those buffers are
# removed, and every register on a macro's read data is moved just past the
# halo at its pin. A register is wider than the 11.24 um pin pitch, so in
# one row legalization had to push the registers of a pin group up to 50 um
# along the edge. They take two rows instead, alternating in the order of
# their pins.
set read_pins {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        foreach term [$macro getITerms] {
            if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
                lappend read_pins $term
            }
        }
    }
}

set buffers {}
foreach term $read_pins {
    foreach sink [[$term getNet] getITerms] {
        if {[regexp {^sg13g2_buf_} [[[$sink getInst] getMaster] getName]]} {
            lappend buffers [[$sink getInst] getName]
        }
    }
}
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}

set halo    [expr {round($::env(HALO_PIN_EDGE) * $dbu)}]
set readers {}
foreach term $read_pins {
    set pin_x [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
    foreach sink [[$term getNet] getITerms] {
        set master [[$sink getInst] getMaster]
        if {![$master isBlock] && [$master isSequential]} {
            dict lappend readers [[$term getInst] getName] [list $pin_x [$sink getInst]]
        }
    }
}

set moved 0
dict for {name entries} $readers {
    set macro [$block findInst $name]
    set box   [$macro getBBox]
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry pin_x register
        set master [$register getMaster]
        set row    [expr {$index % 2}]
        if {[$macro getOrient] eq "MX"} {
            set y [expr {[$box yMax] + $halo + $row * [$master getHeight]}]
        } else {
            set y [expr {[$box yMin] - $halo - (1 + $row) * [$master getHeight]}]
        }
        $register setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
        incr index
        incr moved
    }
}
puts "read data buffers removed: [llength $buffers], registers moved to their pins: $moved"
detailed_placement

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

source flow/reset_tree.tcl

# The scan chains have taken the scan outputs off their ties, and the tie
# nets stay as built from here on.
set_dont_touch [get_nets {tie_high_* tie_low_*}]
foreach inst $revision_ties {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 1
        }
    }
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
set placed_slack [worst_slack -max -corner slow]
set placed_tns   [total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow > $stage/setup_placed.rpt

repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $stage/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $stage/hold.rpt

write_unit_area $stage/area.rpt

set report [open $stage/timing.rpt w]
puts $report [format "%-44s %10.3f ns" "worst setup slack, slow, before repair" $placed_slack]
puts $report [format "%-44s %10.3f ns" "setup TNS, slow, before repair" $placed_tns]
puts $report [format "%-44s %10.3f ns" "worst setup slack, slow corner" [worst_slack -max -corner slow]]
puts $report [format "%-44s %10.3f ns" "setup TNS, slow corner" [total_negative_slack -max -corner slow]]
puts $report [format "%-44s %10.3f ns" "worst hold slack, fast corner" [worst_slack -min -corner fast]]
close $report

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

set faults {}

# Every endpoint has a clock and a required time. The timer also lists an
# endpoint whose hold side alone is cut, as behind a bounded reset port, so a
# listed endpoint passes only if it still has a setup path.
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $setup_messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $line]} {
        continue
    }

    # Spare flops rest with their clock tied low until an ECO clocks one.
    if {[regexp {^spare_\d+_sdfrbp_1/CLK$} $line]} {
        continue
    }
    set endpoint [get_pins -quiet $line]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $line]
    }
    if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
        continue
    }
    lappend faults "constraints: $line"
}

# Macros stay fixed inside the core, apart and on the placement grid.
set core     [$block getCoreArea]
set site     [[lindex [$block getRows] 0] getSite]
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend faults "macro $name is off the placement grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Every supply pin of every instance is on its net, and both nets form one grid.
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "grid $net: $message"
    }
}

set report [open $stage/checks.rpt w]
puts $report [expr {[llength $faults] ? [join $faults \n] : "no faults"}]
close $report

write_db  $stage/$design.odb
write_def $stage/$design.def
write_verilog $stage/$design.v

if {[llength $faults]} {
    puts [join [lrange $faults 0 49] \n]
    error "[llength $faults] stage check faults, see $stage/checks.rpt"
}
