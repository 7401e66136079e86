# ----------------------------------------------------------------------------
# reset_tree.tcl : reset and scan enable trees by fanout and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Builds a tree on a net, bottom-up. Its loads are cut by location into
# groups of at most RESET_FANOUT, each group gets a buffer at its centre, and
# the new buffers are the loads of the next level. The last group's buffer
# stands beside the driver, so that the long top net is one of the tree's
# own. Each buffer is the smallest of RESET_BUFFER_CELLS whose drive
# resistance times its load, pins and wire, stays within RESET_BUFFER_RC.
proc build_reset_tree {net name} {
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set limit    $::env(RESET_FANOUT)
    set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]

    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        } elseif {[$term isOutputSignal]} {
            set source [[$term getInst] getBBox]
        }
    }
    foreach term [$net getBTerms] {
        set source [$term getBBox]
    }

    set level 0
    set kept  {}
    while {[llength $loads] > 1} {
        incr level

        # Groups by recursive bisection across the longer side of each box
        set points {}
        foreach term $loads {
            set box [[$term getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
        }
        set work   [list [list [expr {([llength $points] + $limit - 1) / $limit}] $points]]
        set groups {}
        while {[llength $work]} {
            lassign [lindex $work end] count points
            set work [lrange $work 0 end-1]
            if {$count == 1} {
                lappend groups $points
                continue
            }
            set xs    [lmap point $points {lindex $point 0}]
            set ys    [lmap point $points {lindex $point 1}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set depth [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis  [expr {$width >= $depth ? 0 : 1}]
            set points [lsort -integer -index $axis $points]
            set lower  [expr {$count / 2}]
            set upper  [expr {$count - $lower}]
            set size   [expr {round(double([llength $points]) * $lower / $count)}]
            set size   [expr {max($size, [llength $points] - $upper * $limit)}]
            set size   [expr {min($size, $lower * $limit)}]
            lappend work [list $lower [lrange $points 0 $size-1]] [list $upper [lrange $points $size end]]
        }

        set next  {}
        set index 0
        foreach group $groups {
            set xs [lmap point $group {lindex $point 0}]
            set ys [lmap point $group {lindex $point 1}]
            set x  [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y  [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            if {[llength $groups] == 1} {
                set x [expr {([$source xMin] + [$source xMax]) / 2}]
                set y [expr {([$source yMin] + [$source yMax]) / 2}]
            }

            # Load of the group, pins and half-perimeter wire
            set load [expr {$wire_cap * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
            foreach point $group {
                set term [lindex $point 2]
                set pin  [lindex [get_lib_pins */[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]] 0]
                set load [expr {$load + [get_property $pin capacitance]}]
            }
            foreach cell $::env(RESET_BUFFER_CELLS) {
                set drive [get_property [lindex [get_lib_pins */$cell/X] 0] drive_resistance]
                if {$drive * $load <= $::env(RESET_BUFFER_RC)} {
                    break
                }
            }

            set label  ${name}_${level}_$index
            set master [[ord::get_db] findMaster $cell]
            set buffer [odb::dbInst_create $block $master reset_tree_$label]
            set output [odb::dbNet_create $block reset_$label]
            if {$buffer eq "NULL" || $output eq "NULL"} {
                error "reset tree: the name reset_tree_$label or reset_$label is taken"
            }
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            foreach point $group {
                set term [lindex $point 2]
                $term disconnect
                $term connect $output
            }
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            lappend next [$buffer findITerm A]
            lappend kept reset_tree_$label reset_$label
            incr index
        }
        set loads $next
    }

    # Repairs remove and rebuild buffers that they did not place themselves,
    # and buffer the nets ahead of reset pins against crosstalk, which had
    # turned the reset trees into long chains of single-fanout buffers. The
    # finished tree, buffers and nets, is therefore kept as built.
    if {[llength $kept]} {
        set_dont_touch $kept
    }
    return $level
}

# ----------------------------------------------------------------------------
# Reset drivers
# ----------------------------------------------------------------------------

# Each synchronizer drives its reset through the test bypass mux behind its
# last stage, which synthesis may put between inverters. The other resets
# come straight from their ports. A driver is kept as its pin, because
# removing buffers may hand its loads to a new net.
set reset_drivers {}
foreach synchronizer $::env(RESET_SYNCHRONIZERS) {
    set flop   ""
    foreach cell [get_cells "$synchronizer.stages\[1\]*"] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isSequential]} {
            set flop $inst
        }
    }
    if {$flop eq ""} {
        error "reset tree: no last stage register in $synchronizer"
    }
    set bypass {}
    set front  [list [[$flop findITerm Q] getNet]]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set master [[[$term getInst] getMaster] getName]
            if {[string match *mux* $master]} {
                lappend bypass [$term getInst]
            } elseif {[regexp {^sg13g2_(inv|buf)_} $master]} {
                foreach output [[$term getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend front [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $bypass] != 1} {
        error "reset tree: $synchronizer has [llength $bypass] bypass muxes behind its last stage"
    }
    foreach term [[lindex $bypass 0] getITerms] {
        if {[$term isOutputSignal]} {
            lappend reset_drivers $synchronizer $term
        }
    }
}
foreach port $::env(FANOUT_TREE_PORTS) {
    lappend reset_drivers $port [$block findBTerm $port]
}

# ----------------------------------------------------------------------------
# Present buffers and inverters
# ----------------------------------------------------------------------------

# Every buffer on a reset tree is removed by name. remove_buffers with no
# names strips every buffer of the design, the clock trees too, so it is
# never called with an empty list.
set reset_buffers {}
foreach {name driver} $reset_drivers {
    set front [list [$driver getNet]]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {[$term isInputSignal] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                if {[get_property $cell is_buffer]} {
                    lappend reset_buffers [$inst getName]
                }
                lappend front [[lindex [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]
            }
        }
    }
}
puts "reset tree: [llength $reset_buffers] buffers removed"
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}

# Inverters come in pairs on a tree, apart from those that feed logic with
# the active-high reset. Loads of even parity move to the driver. Loads of
# odd parity move to one inverter on the driver, which then has its own tree,
# and the other inverters are removed.
set reset_nets {}
foreach {name driver} $reset_drivers {
    set root      [$driver getNet]
    set even      {}
    set odd       {}
    set inverters {}
    set front     [list [list $root 0]]
    while {[llength $front]} {
        lassign [lindex $front 0] net parity
        set front [lrange $front 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {[get_property $cell is_buffer]} {
                error "reset tree: buffer [$inst getName] is still on the tree of $name"
            } elseif {[get_property $cell is_inverter]} {
                lappend inverters $inst
                lappend front [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            } elseif {$parity} {
                lappend odd $term
            } else {
                lappend even $term
            }
        }
    }

    set keeper {}
    if {[llength $odd]} {
        foreach inst $inverters {
            if {[[[$inst findITerm A] getNet] getName] eq [$root getName]} {
                set keeper $inst
                break
            }
        }
        if {$keeper eq ""} {
            error "reset tree: $name has inverted loads but no inverter on its driver"
        }
    }
    set empty {}
    foreach inst $inverters {
        if {$inst ne $keeper} {
            lappend empty [[$inst findITerm Y] getNet]
        }
    }
    foreach term $even {
        $term disconnect
        $term connect $root
    }
    if {$keeper ne ""} {
        set inverted [[$keeper findITerm Y] getNet]
        foreach term $odd {
            $term disconnect
            $term connect $inverted
        }
    }
    foreach inst $inverters {
        if {$inst ne $keeper} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [lsort -unique $empty] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "reset tree: $name loses [expr {[llength $inverters] - ($keeper ne "")}] inverters"

    lappend reset_nets $name $root
    if {$keeper ne ""} {
        lappend reset_nets ${name}_inverted $inverted
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set reset_levels {}
foreach {name net} $reset_nets {
    dict set reset_levels $name [build_reset_tree $net $name]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree report and checks
# ----------------------------------------------------------------------------

set reset_faults {}
set report [open $stage/reset_tree.rpt w]
puts $report [format "%-28s %8s %8s %8s %8s" net sinks buffers levels depth]
foreach {name net} $reset_nets {
    set sinks   0
    set buffers 0
    set depth   0
    set front   [list [list $net 0]]
    while {[llength $front]} {
        lassign [lindex $front 0] branch level
        set front [lrange $front 1 end]
        set loads [lmap term [$branch getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] > $::env(RESET_FANOUT)} {
            lappend reset_faults "$name: net [$branch getName] at depth $level drives [llength $loads] pins"
        }
        foreach term $loads {
            set inst [$term getInst]
            if {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
                incr buffers
                lappend front [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
            } else {
                incr sinks
                set depth [expr {max($depth, $level)}]
            }
        }
    }
    puts $report [format "%-28s %8d %8d %8d %8d" $name $sinks $buffers [dict get $reset_levels $name] $depth]
}
puts $report [expr {[llength $reset_faults] ? [join $reset_faults \n] : "no faults"}]
close $report

if {[llength $reset_faults]} {
    puts [join [lrange $reset_faults 0 49] \n]
    error "[llength $reset_faults] reset tree faults, see $stage/reset_tree.rpt"
}
