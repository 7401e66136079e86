# ----------------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics and incremental route
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set fill  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The tie nets and the reset and scan enable trees were kept from the
# repairs until routing. Extraction leaves out nets under dont_touch, so the
# marks come off before the first extraction. The fixed spare cells and
# revision ties keep theirs.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The rules hold one nominal model. The slow and fast corners take its
# capacitance 12% higher and lower, the spread of the kit's corner rules.
proc extract_corners {stage rules} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef $stage/nominal.spef
    set file [open $stage/nominal.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $stage/$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $stage/$corner.spef
    }
}

proc electrical_count {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc router_violations {path} {
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# One call of the router stops once a round gains little, and a further call
# goes on from its wires. It is called again while the count falls.
proc route_until_clean {stage {seed 0}} {
    set last -1
    for {set call 1} {$call <= 4} {incr call} {
        detailed_route \
            -or_seed $seed \
            -output_drc $stage/drc.rpt \
            -bottom_routing_layer Metal1 \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
        set count [router_violations $stage/drc.rpt]
        puts "eco: route call $call leaves $count violations"
        if {$count == 0 || ($last >= 0 && $count >= $last)} {
            return $count
        }
        set last $count
    }
    return $last
}

# Movable cells on the nets of each router marker, within 2 um of it
proc marker_cells {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $path]
    set text  [read $file]
    close $file
    set reach [expr {2.0 * $dbu}]
    set found {}
    foreach {- nets x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        foreach source [regexp -all -inline {net:\S+} $nets] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set box  [$inst getBBox]
                if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
                    continue
                }
                if {[$box xMax] + $reach < $x0 * $dbu || [$box xMin] - $reach > $x1 * $dbu
                        || [$box yMax] + $reach < $y0 * $dbu || [$box yMin] - $reach > $y1 * $dbu} {
                    continue
                }
                if {$inst ni $found} {
                    lappend found $inst
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Routed design as it stands
# ----------------------------------------------------------------------------

# The stage runs twice. The shift pass comes first, because the shift
# constraints take the place of the functional ones for the rest of its
# session, and the functional pass then has the last word on setup. Each
# pass saves the design before it extracts, because extraction drops the
# router's patches, and passes it on unchanged when nothing needs repair.
set pass $::env(ECO_PASS)
set name [expr {$pass eq "shift" ? "${design}_shift" : $design}]
write_db  $stage/$name.odb
write_def $stage/$name.def

# Setup is repaired up to the flow's setup margin, which covers the
# difference to the sign-off extraction. The route stage already padded hold
# by the full margin on estimated wires, and here only ends within 0.05 ns
# are padded, so that the edit stays small enough for the router to close
# around it.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  0.05
set drc_count    0

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

proc repair_round {stage fill setup hold rule setup_margin hold_margin} {
    remove_fillers
    global_route -start_incremental
    if {$rule > 0} {
        repair_design
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    global_route -end_incremental

    # The router's own antenna cure keeps no margin, and sign-off read one
    # net at a ratio of 202 against 200, so diodes go in with 10% in hand.
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    filler_placement $fill
    check_placement
    return [route_until_clean $stage]
}

# ----------------------------------------------------------------------------
# Scan shift pass
# ----------------------------------------------------------------------------

# The stages before time the functional mode alone, so the shift paths (scan
# inputs and the crossings, all on wrck) get their hold repair here.
if {$pass eq "shift"} {
    set_mode shift
    read_sdc constraints/cluster_timer_shift.sdc
    extract_corners $stage $rules
    set hold_fast [worst_slack -min -corner fast]
    set hold_slow [worst_slack -min -corner slow]
    report_checks -path_delay min -corner fast -group_path_count 5 > $stage/hold_shift.rpt
    if {min($hold_fast, $hold_slow) < $hold_margin} {
        set drc_count [repair_round $stage $fill 1.0 -1.0 0 $setup_margin $hold_margin]
    }
}

# ----------------------------------------------------------------------------
# Functional pass
# ----------------------------------------------------------------------------

# The repair judges the wires that it removes by estimate, and the new route
# can come out longer, so repair and route go round again while the
# functional mode fails, at most three times.
if {$pass eq "func"} {
    extract_corners $stage $rules

    # A reset port reaches registers whose clock comes late through the
    # balanced test clock tree, and hold repair pads such paths only to the
    # pass's margin. A port whose removal slack at the fast corner is under
    # the flow's hold margin gets a delay cell behind it.
    set padded {}
    foreach port $::env(RESET_PORTS) {
        set path [find_timing_paths -from [get_ports $port] -path_group asynchronous -path_delay min -corner fast]
        if {[llength $path] && [get_property $path slack] < $::env(HOLD_SLACK_MARGIN)} {
            lappend padded $port
        }
    }
    if {[llength $padded]} {
        remove_fillers
        global_route -start_incremental
        foreach port $padded {
            insert_buffer -net [[$block findBTerm $port] getNet] -buffer_cell sg13g2_dlygate4sd3_1 \
                -buffer_name ${port}_delay -net_name ${port}_delayed
        }
        detailed_placement
        global_route -end_incremental
        filler_placement $fill
        set drc_count [route_until_clean $stage]
        extract_corners $stage $rules
        puts "eco: delay cells behind [join $padded {, }]"
    }

    set setup [worst_slack -max -corner slow]
    set hold  [worst_slack -min -corner fast]
    set rule  [electrical_count]
    set first [list $setup $hold $rule]
    report_checks -path_delay max -corner slow -group_path_count 5 > $stage/setup_func.rpt
    for {set round 1} {$round <= 3} {incr round} {
        if {$round > 1 && $setup >= 0 && $hold >= 0 && $rule == 0} {
            break
        }
        if {$setup >= $setup_margin && $hold >= $hold_margin && $rule == 0} {
            break
        }
        set drc_count [repair_round $stage $fill $setup $hold $rule $setup_margin $hold_margin]
        write_db  $stage/$name.odb
        write_def $stage/$name.def
        extract_corners $stage $rules
        set setup [worst_slack -max -corner slow]
        set hold  [worst_slack -min -corner fast]
        set rule  [electrical_count]
        puts [format "eco: round %d gives setup %.3f ns, hold %.3f ns, %d limit misses" $round $setup $hold $rule]
    }
}

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

# The chip's wire to an input pin is charged against the gates inside the
# block, which the chip's own antenna check may not see. Each gate on an
# input port's own net gets a diode beside it. They go in after every
# repair, so that no buffer or delay cell comes between a diode and its
# port. Only cells within a few sites of a diode may move to make room, so
# that the diode's branch stays short, and the nets of moved cells are
# routed again.
if {$pass eq "func"} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_count  0
    set reach_x      [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
    set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
    remove_fillers
    global_route -start_incremental

    set targets {}
    foreach net [input_port_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set diode [odb::dbInst_create $block $diode_master port_diode_$diode_count]
            lassign [[$iterm getInst] getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            odb::dbITerm_connect [$diode findITerm A] $net
            dict lappend targets [expr {$y / $row_height}] $x
            incr diode_count
        }
    }

    set locked {}
    set free   {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match port_diode_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row  [expr {$y / $row_height}]
        set near 0
        foreach other [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {[dict exists $targets $other]} {
                foreach target [dict get $targets $other] {
                    if {abs($x - $target) <= $reach_x} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            lappend free [list $inst $x $y]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach entry $free {
        lassign $entry inst x y
        if {[$inst getLocation] eq [list $x $y]} {
            continue
        }
        incr moved
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    filler_placement $fill
    check_placement
    puts "eco: $diode_count port diodes, $moved cells moved to make room"
    set drc_count [route_until_clean $stage]

    # A trunk wire that the router took down to the default width away from
    # any pin is routed again, with the spot where it narrowed closed to it
    # on that layer, 2 um round it, for the new route. Most such spots are
    # short Metal4 jogs between two Metal3 tracks, and a smaller closure only
    # moved the jog by a few tracks. The closed spots add up over the rounds,
    # because a net routed again can narrow at a spot of an earlier round,
    # and each round draws the router's choices anew. At most five rounds.
    set dbu    [$block getDbUnitsPerMicron]
    set closed {}
    for {set round 1} {$round <= 5} {incr round} {
        set stray  {}
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
                continue
            }
            foreach path [taper_paths $net] {
                if {[lindex [taper_reach $net $path] 0]} {
                    continue
                }
                lassign [dict get $path box] x0 y0 x1 y1
                set margin [expr {round(2.0 * $dbu)}]
                lappend closed [odb::dbObstruction_create $block [$tech findLayer [dict get $path layer]] \
                    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                if {$net ni $stray} {
                    lappend stray $net
                }
            }
        }
        if {![llength $stray]} {
            break
        }
        puts "eco: round $round routes [llength $stray] trunk nets again ([join [lmap net $stray {$net getName}] {, }])"
        remove_fillers
        global_route -start_incremental
        foreach net $stray {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        filler_placement $fill
        set drc_count [route_until_clean $stage $round]
    }
    foreach obstruction $closed {
        odb::dbObstruction_destroy $obstruction
    }

    set faults [port_diode_faults]
    if {[llength $faults]} {
        puts [join $faults \n]
        error "eco: [llength $faults] port diode faults"
    }
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# A new cell whose pin the router cannot reach beside a rail is moved, and
# its nets are routed again. Rerouted nets can break an antenna rule again,
# so diodes are checked in the same round. The cell lands two sites right of
# where it stood, then two left, then four right, at most three rounds, so
# that no round tries a spot that an earlier one left with a marker.
set site_width    [[[lindex [$block getRows] 0] getSite] getWidth]
set antenna_count [check_antennas -report_file $stage/antenna_$pass.rpt]
for {set attempt 1} {$attempt <= 3 && ($drc_count > 0 || $antenna_count > 0)} {incr attempt} {
    set moved [marker_cells $stage/drc.rpt]
    set step  [expr {($attempt % 2 ? 2 : -2) * $attempt * $site_width}]
    puts "eco: round $attempt moves [llength $moved] cells at router markers"
    remove_fillers
    global_route -start_incremental

    # The moved cell is held while the legalizer makes room, or it would go
    # back to the nearest free spot, which in a full row is where it stood.
    # Every cell that the legalizer shifts is routed again.
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed [list $inst {*}[$inst getLocation]]
        }
    }
    foreach inst $moved {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    foreach entry $placed {
        lassign $entry inst x y
        if {[$inst getLocation] eq [list $x $y]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    filler_placement $fill
    check_placement
    set drc_count [route_until_clean $stage]
    set antenna_count [check_antennas -report_file $stage/antenna_$pass.rpt]
}

write_db  $stage/$name.odb
write_def $stage/$name.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_corners $stage $rules
set report [open $stage/timing_$pass.rpt w]
if {$pass eq "shift"} {
    puts $report [format "%-40s %10.3f ns" "shift hold WNS, fast, routed" $hold_fast]
    puts $report [format "%-40s %10.3f ns" "shift hold WNS, slow, routed" $hold_slow]
    puts $report [format "%-40s %10.3f ns" "shift hold WNS, fast, after ECO" [worst_slack -min -corner fast]]
    puts $report [format "%-40s %10.3f ns" "shift hold WNS, slow, after ECO" [worst_slack -min -corner slow]]
} else {
    lassign $first setup_first hold_first rule_first
    puts $report [format "%-40s %10.3f ns" "func setup WNS, slow, before" $setup_first]
    puts $report [format "%-40s %10.3f ns" "func hold WNS, fast, before" $hold_first]
    puts $report [format "%-40s %10d" "func slew, load, fanout misses, before" $rule_first]
    puts $report [format "%-40s %10.3f ns" "func setup WNS, slow, after ECO" [worst_slack -max -corner slow]]
    puts $report [format "%-40s %10.3f ns" "func hold WNS, fast, after ECO" [worst_slack -min -corner fast]]
    puts $report [format "%-40s %10d" "func slew, load, fanout misses, after" [electrical_count]]
}
puts $report [format "%-40s %10d" "router violations after ECO" $drc_count]
puts $report [format "%-40s %10d" "antenna violations after ECO" $antenna_count]
close $report

if {$drc_count > 0 || $antenna_count > 0} {
    error "eco: $drc_count router and $antenna_count antenna violations remain, see $stage"
}
