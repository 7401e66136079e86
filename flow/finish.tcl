# ----------------------------------------------------------------------------
# finish.tcl : final database, netlist, parasitics and reports
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

set faults [port_diode_faults]
if {[llength $faults]} {
    puts [join $faults \n]
    error "finish: [llength $faults] port diode faults"
}

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so everything that carries the
# layout is written first.
write_db  $stage/$design.odb
write_def $stage/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage/$design.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $stage/${design}_power.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The rules hold one nominal model, written for the typical corner. The slow
# and fast corners take its capacitance 12% higher and lower, the spread of
# the kit's corner rules.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $stage/typical.spef

set file [open $stage/typical.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $stage/$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $stage/$corner.spef
}

# ----------------------------------------------------------------------------
# Timing and limits
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $stage/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $stage/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
report_clock_skew > $stage/skew.rpt
report_clock_latency > $stage/latency.rpt
check_antennas -report_file $stage/antenna.rpt

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

write_unit_area $stage/area.rpt

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set buffers    0
set fill       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fill
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp $::env(BUFFER_TIE_PATTERN) [$master getName]]} {
            incr buffers
        }
    }
}

# Clock buffers: every buffer and inverter reached from a clock port through
# buffers, the test clock muxes and the clock gates
set clock_buffers 0
set front {}
foreach port {clk_core hclk wrck} {
    lappend front [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $front]} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
        set master [[[$term getInst] getMaster] getName]
        if {![$term isInputSignal] || ![regexp {^sg13g2_(buf|inv|mux2|slgcp)} $master]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)} $master]} {
            incr clock_buffers
        }
        foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal]} {
                lappend front [$output getNet]
            }
        }
    }
}

# Cells that the repairs put in, by the prefix of their names
set repaired {}
foreach inst [$block getInsts] {
    if {[regexp {^(rebuffer|hold|fanout|load_slew|max_cap|input|output|remap)\d} [$inst getName] -> kind]} {
        dict incr repaired $kind
    }
}

set report [open $stage/final.rpt w]
puts $report [format "%-40s %12.3f ns" "setup WNS, slow" [worst_slack -max -corner slow]]
puts $report [format "%-40s %12.3f ns" "setup TNS, slow" [total_negative_slack -max -corner slow]]
puts $report [format "%-40s %12.3f ns" "hold WNS, fast" [worst_slack -min -corner fast]]
puts $report [format "%-40s %12.3f ns" "hold TNS, fast" [total_negative_slack -min -corner fast]]
puts $report [format "%-40s %12d" "standard cells, fill excluded" $cells]
puts $report [format "%-40s %12d" "buffers, delay and tie cells" $buffers]
puts $report [format "%-40s %12d" "fill cells" $fill]
puts $report [format "%-40s %12.1f um2" "standard-cell area" $cell_area]
puts $report [format "%-40s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-40s %12.1f um2" "core area" $core_area]
puts $report [format "%-40s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-40s %12d" "clock buffers and inverters" $clock_buffers]
set inserted 0
foreach kind {rebuffer hold fanout load_slew max_cap input output} {
    set count [expr {[dict exists $repaired $kind] ? [dict get $repaired $kind] : 0}]
    puts $report [format "%-40s %12d" "repair cells, $kind" $count]
    incr inserted $count
}
puts $report [format "%-40s %12d" "repair cells inserted" $inserted]
puts $report [format "%-40s %12d" "cells rebuilt by repair (remap)" \
    [expr {[dict exists $repaired remap] ? [dict get $repaired remap] : 0}]]

# Recovery at the slow corner and removal at the fast corner of each reset
foreach reset [concat $::env(RESET_SYNCHRONIZERS) $::env(RESET_PORTS)] {
    set from [get_ports -quiet $reset]
    if {![llength $from]} {
        set from [get_cells -quiet "$reset.stages\[1\]*"]
    }
    if {![llength $from]} {
        error "reset $reset matches no port or synchronizer"
    }
    foreach {check delay corner} {recovery max slow removal min fast} {
        set path [find_timing_paths -from $from -path_group asynchronous -path_delay $delay -corner $corner]
        if {![llength $path]} {
            error "no $check path from $reset"
        }
        puts $report [format "%-40s %12.3f ns" "$check slack, $corner, $reset" [get_property $path slack]]
    }
}

# Spare cells as inserted after global placement against the final database:
# same names, cells, places and orientations, and still fixed
set file [open $::env(SPARE_LIST)]
set lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file

# Spares that a metal-only change uses, one line for each signal pin. The
# database keeps the escapes of some names, so nets are compared without them.
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set file [open $::env(USED_SPARES)]
    set used_lines [split [string trim [read $file]] \n]
    close $file
    if {[string trim [lindex $used_lines 0]] ne "instance,pin,net"} {
        error "finish: $::env(USED_SPARES) does not start with instance,pin,net"
    }
    foreach line [lrange $used_lines 1 end] {
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [lmap field [split $line ,] {string trim $field}]
        lassign $fields name pin net
        if {[llength $fields] != 3 || $name eq "" || $pin eq ""} {
            error "finish: unparsed line '$line' in $::env(USED_SPARES)"
        }
        if {[dict exists $used $name $pin]} {
            error "finish: $name/$pin is listed twice in $::env(USED_SPARES)"
        }
        dict set used $name $pin [string map {\\ {}} $net]
    }
}

set inserted_kinds {}
set final_kinds    {}
set used_kinds     {}
set used_groups    {}
set spare_names    {}
set touched        {}
set miswired       {}
set spare_list [open $stage/${design}_spares.csv w]
puts $spare_list "instance,cell,x_um,y_um,orient,use"
foreach line $lines {
    lassign [split $line ,] name cell x y orient
    dict incr inserted_kinds $cell
    dict set spare_names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend touched "$name removed"
        continue
    }
    set master [[$inst getMaster] getName]
    dict incr final_kinds $master
    lassign [$inst getLocation] final_x final_y
    set final_x [format %.3f [expr {$final_x / double($dbu)}]]
    set final_y [format %.3f [expr {$final_y / double($dbu)}]]
    if {$master ne $cell} {
        lappend touched "$name resized to $master"
    }
    if {$final_x ne $x || $final_y ne $y || [$inst getOrient] ne $orient} {
        lappend touched "$name moved to $final_x $final_y [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend touched "$name is [$inst getPlacementStatus]"
    }
    regexp {^spare_\d+} $name group

    # Used spare: every signal pin on its listed net, and an output that is
    # not listed left open
    if {[dict exists $used $name]} {
        dict incr used_kinds $master
        dict set used_groups $group 1
        set pins   [dict get $used $name]
        set driven 0
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin    [$mterm getName]
            set input  [expr {[$mterm getIoType] eq "INPUT"}]
            set net    [expr {[$term getNet] eq "NULL" ? "" : [string map {\\ {}} [[$term getNet] getName]]}]
            set listed [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
            if {$input && $listed eq ""} {
                lappend miswired "$name input $pin is not listed with a net"
            } elseif {$net ne $listed} {
                lappend miswired "$name/$pin is on [expr {$net eq {} ? {no net} : $net}],\
                    listed on [expr {$listed eq {} ? {no net} : $listed}]"
            }
            if {!$input && $listed ne ""} {
                set driven 1
            }
            set pins [dict remove $pins $pin]
        }
        foreach pin [dict keys $pins] {
            lappend miswired "$name has no signal pin $pin"
        }
        if {!$driven} {
            lappend miswired "$name is listed with no output net"
        }
        puts $spare_list [join [list $name $master $final_x $final_y [$inst getOrient] used] ,]
        continue
    }

    # Free spare: output open, inputs on its own group's tie cells
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        set net   [$term getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] ne "INPUT"} {
            if {$net ne "NULL"} {
                lappend touched "$name output [$mterm getName] is connected"
            }
            continue
        }
        if {$net eq "NULL"} {
            lappend touched "$name input [$mterm getName] is unconnected"
            continue
        }
        set sources [llength [$net getBTerms]]
        set ties    0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                incr sources
                if {[regexp "^${group}_tie_\\d+\$" [[$other getInst] getName]]} {
                    incr ties
                }
            }
        }
        if {$sources == 0 || $ties != $sources} {
            lappend touched "$name input [$mterm getName] is on [$net getName], not on a tie cell of its group"
        }
    }
    puts $spare_list [join [list $name $master $final_x $final_y [$inst getOrient] free] ,]
}
close $spare_list
foreach name [dict keys $used] {
    if {![dict exists $spare_names $name]} {
        lappend miswired "$name is listed as used and is not a spare cell"
    }
}

foreach cell [lsort [dict keys $inserted_kinds]] {
    set count [expr {[dict exists $final_kinds $cell] ? [dict get $final_kinds $cell] : 0}]
    set taken [expr {[dict exists $used_kinds $cell] ? [dict get $used_kinds $cell] : 0}]
    puts $report [format "%-40s %5d inserted %5d final %5d used" "spare cells, $cell" \
        [dict get $inserted_kinds $cell] $count $taken]
}
puts $report [format "%-40s %5d inserted %5d final %5d used" "spare cells" [llength $lines] \
    [tcl::mathop::+ 0 {*}[dict values $final_kinds]] [tcl::mathop::+ 0 {*}[dict values $used_kinds]]]
puts $report [format "%-40s %12d" "spare groups with a used cell" [dict size $used_groups]]
puts $report [format "%-40s %12d" "spare cells touched after placement" [llength $touched]]
puts $report [format "%-40s %12d" "used spare faults against the list" [llength $miswired]]
close $report
if {![llength $lines]} {
    error "finish: no spare cells in $::env(SPARE_LIST)"
}
if {[llength $touched] || [llength $miswired]} {
    puts [join [lrange [concat $touched $miswired] 0 49] \n]
    error "finish: [llength $touched] spare cells touched after placement,\
        [llength $miswired] used spare faults against the list"
}
