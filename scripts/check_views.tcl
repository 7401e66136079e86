# ----------------------------------------------------------------------------
# check_views.tcl : hand-off views read back as a chip would
# ----------------------------------------------------------------------------

source flow/cluster_timer.tcl

set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set work   $::env(WORK_DIR)
set task   $::env(CHECK_TASK)
file mkdir $work

proc report_line {passed text} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $text"
}

# A constraint that matches nothing is only a warning to the timer, so the
# messages of the read are kept and any warning counts as a failure.
proc read_constraints {path} {
    tee -variable messages [list read_sdc $path]
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
    report_line [expr {[llength $faults] == 0}] \
        "sdc read [file tail $path]: [llength $faults] warnings[expr {[llength $faults] ? ", first: [lindex $faults 0]" : ""}]"
}

proc count_violations {path} {
    set file [open $path]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}

read_lef $::env(TECH_LEF)

# ----------------------------------------------------------------------------
# Block in a chip
# ----------------------------------------------------------------------------

# The block sits inside a die that leaves a margin of whole tracks on every
# side. Each chip port faces its block pin on the same layer, so the router
# must enter every pin from outside the block.
if {$task eq "top"} {
    read_lef $::env(SC_LEF)
    read_lef $views/$design.lef
    read_verilog $::env(WRAPPER)
    link_design ${design}_top

    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set inst   [$block findInst u_block]
    set master [$inst getMaster]
    report_line [expr {[$master getType] eq "BLOCK"}] "lef in router: class [$master getType], [llength [$master getMTerms]] pins"

    set margin_x 21.00
    set margin_y 20.16
    set offset_x [expr {round($margin_x * $dbu)}]
    set offset_y [expr {round($margin_y * $dbu)}]
    set die_x    [expr {[$master getWidth] + 2 * $offset_x}]
    set die_y    [expr {[$master getHeight] + 2 * $offset_y}]
    set die      [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]]
    initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
    source $::env(PLATFORM_DIR)/make_tracks.tcl
    place_inst -name u_block -location [list $margin_x $margin_y] -status FIXED

    # Chip ports
    set placed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box    [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set x1     [expr {[$box xMin] + $offset_x}]
        set y1     [expr {[$box yMin] + $offset_y}]
        set x2     [expr {[$box xMax] + $offset_x}]
        set y2     [expr {[$box yMax] + $offset_y}]
        set width  [expr {$x2 - $x1}]
        set height [expr {$y2 - $y1}]
        if {[$box xMin] == 0} {
            set x [expr {$width / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
        } elseif {[$box xMax] == [$master getWidth]} {
            set x [expr {$die_x - $width / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
        } elseif {[$box yMin] == 0} {
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {$height / 2.0}]
        } elseif {[$box yMax] == [$master getHeight]} {
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {$die_y - $height / 2.0}]
        } else {
            report_line 0 "pin [[$iterm getMTerm] getName] does not touch the block edge"
            continue
        }
        place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer [[$box getTechLayer] getName] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
        incr placed
    }

    # Signal routes
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route
    detailed_route -output_drc $work/top_route_drc.rpt -no_timing

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set violations [count_violations $work/top_route_drc.rpt]
    report_line [expr {[llength $unrouted] == 0 && $violations == 0}] \
        "top route: $placed chip ports, [llength $unrouted] nets unrouted, $violations violations"

    # Supply straps
    # Each supply pin gets a chip strap of its own width on its layer, from
    # the nearer chip edge into the pin, as the chip's grid would reach it.
    # The rails are checked one at a time, so that a fault names its rail.
    foreach name {VDD VSS} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        [$inst findITerm $name] connect $net
        set swire [odb::dbSWire_create $net ROUTED]
        set straps 0
        foreach mpin [[$master findMTerm $name] getMPins] {
            foreach box [$mpin getGeometry] {
                set x1 [expr {[$box xMin] + $offset_x}]
                set x2 [expr {[$box xMax] + $offset_x}]
                if {[$box yMin] > [$master getHeight] / 2} {
                    set y1 [expr {[$box yMin] + $offset_y}]
                    set y2 $die_y
                } else {
                    set y1 0
                    set y2 [expr {[$box yMax] + $offset_y}]
                }
                odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 STRIPE
                incr straps
            }
        }
        drt::check_drc -output_file $work/top_supply_$name.rpt
        set violations [count_violations $work/top_supply_$name.rpt]
        report_line [expr {$straps > 0 && $violations == 0}] "supply straps $name: $straps straps, $violations violations"
        odb::dbSWire_destroy $swire
    }
    write_def $work/top.def
    exit
}

# ----------------------------------------------------------------------------
# Timing session of one corner
# ----------------------------------------------------------------------------

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}

if {$task eq "flat"} {
    read_lef $::env(SC_LEF)
    foreach macro $::env(MACRO_MASTERS) {
        read_lef $::env(SRAM_DIR)/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
} else {
    read_lef $views/$design.lef
    read_verilog $::env(WRAPPER)
    link_design ${design}_top
}
read_constraints $::env(SDC)

# ----------------------------------------------------------------------------
# Clock arrivals at the reference pins
# ----------------------------------------------------------------------------

# A port delay with a reference pin counts from the clock's arrival there,
# late for the input arrival and early for the output budget.
if {[info exists ::env(REFERENCE_PINS)]} {
    set out [open $::env(ARRIVALS) w]
    foreach pin $::env(REFERENCE_PINS) {
        with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
        if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
            puts $out [list $pin $clock $early $late]
        } else {
            puts $out [list $pin none]
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Worst slack of each port arc
# ----------------------------------------------------------------------------

# Only the paths between a port and registers of its own clock are taken,
# because crossings into other clocks are bounded by exceptions that a model
# leaves out.
if {[info exists ::env(PORTS)]} {
    set file [open $::env(PORTS)]
    set ports [read $file]
    close $file
    set out [open $::env(SLACKS) w]
    foreach {port clock direction} $ports {
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
            } else {
                set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
            }
            if {[llength $paths]} {
                set path [lindex $paths 0]
                puts $out [list $port $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            } else {
                puts $out [list $port $delay none]
            }
        }
    }
    close $out
}
