# ----------------------------------------------------------------------------
# setup.tcl : libraries, design and constraints of a stage
# ----------------------------------------------------------------------------

source flow/cluster_timer.tcl

set design   $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set stage    $::env(STAGE_DIR)
file mkdir $stage

# ----------------------------------------------------------------------------
# Physical views and design
# ----------------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $::env(MACRO_MASTERS) {
        read_lef $::env(SRAM_DIR)/lef/$macro.lef
    }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
# The clock stage reads run-time copies of the macro views that carry the
# early clock of the macros for the tree builder. Timing reads the same
# values from both, since the timer does not apply those arcs.
set macro_lib_dir $::env(SRAM_DIR)/lib
if {[info exists ::env(MACRO_LIB_DIR)]} {
    set macro_lib_dir $::env(MACRO_LIB_DIR)
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty -corner slow $macro_lib_dir/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $macro_lib_dir/${macro}_fast_1p32V_m55C.lib
}

if {![info exists ::env(INPUT_DB)]} {
    read_verilog $::env(NETLIST)
    link_design $design
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that matches nothing is only a warning to the timer, so the
# messages of the read are kept and any warning stops the stage.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_messages]
if {[llength $sdc_faults]} {
    puts [join $sdc_faults \n]
    error "[llength $sdc_faults] warnings while reading $::env(SDC_FILE)"
}

source $platform/setRC.tcl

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

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Area by unit
# ----------------------------------------------------------------------------

# Cells carry the path of their unit, as in g_lane[2].u_hit_lane.
proc write_unit_area {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    array set cells {}
    array set logic {}
    array set area  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set unit top
        regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)[./]} $name -> unit
        if {![info exists cells($unit)]} {
            set cells($unit) 0
            set logic($unit) 0
            set area($unit)  0.0
        }
        incr cells($unit)
        if {![regexp $::env(BUFFER_TIE_PATTERN) [$master getName]]} {
            incr logic($unit)
        }
        set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    set report [open $path w]
    puts $report [format "%-32s %8s %16s %12s" unit cells "without buffers" area_um2]
    set total_cells 0
    set total_logic 0
    set total_area  0.0
    foreach unit [lsort [array names cells]] {
        puts $report [format "%-32s %8d %16d %12.1f" $unit $cells($unit) $logic($unit) $area($unit)]
        incr total_cells $cells($unit)
        incr total_logic $logic($unit)
        set total_area [expr {$total_area + $area($unit)}]
    }
    puts $report [format "%-32s %8d %16d %12.1f" "all units" $total_cells $total_logic $total_area]
    close $report
}

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

# Nets of the input ports, supplies left out
proc input_port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Every input port net has a diode for each gate that it drives, and every
# port diode sits on an input port net. An input that drives no gate needs
# none.
proc port_diode_faults {} {
    set faults {}
    set port_nets [lmap net [input_port_nets] {$net getName}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match port_diode_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getName] ni $port_nets} {
            lappend faults "diode [$inst getName] is not on an input port net"
        }
    }
    foreach net [input_port_nets] {
        set gates  0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[string match port_diode_* [[$iterm getInst] getName]]} {
                incr diodes
            } elseif {[$iterm isInputSignal]} {
                incr gates
            }
        }
        if {$diodes < $gates} {
            lappend faults "input port net [$net getName] drives $gates gates and has $diodes diodes"
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Trunk tapers
# ----------------------------------------------------------------------------

# The router writes a path of a rule net without the rule where the wire
# enters a pin of default width, and such a taper carries no rule in the
# wire's encoding. Each path without the rule is returned with its layer,
# points, length and bounding box.
proc taper_paths {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths   {}
    set current {}
    set starts  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set points  [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE || $opcode in $starts} {
            if {[dict size $current] && [dict get $current taper] && [llength [dict get $current points]] > 1} {
                set xs [lmap point [dict get $current points] {lindex $point 0}]
                set ys [lmap point [dict get $current points] {lindex $point 1}]
                dict set current box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                lappend paths $current
            }
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            set current [dict create taper 1 layer [[$decoder getLayer] getName] points {} length 0]
            if {$opcode != $odb::dbWireDecoder_PATH} {
                dict set current points [list [lrange [$decoder getPoint] 0 1]]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            dict set current taper 0
        } elseif {$opcode in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            set known [dict get $current points]
            if {[llength $known]} {
                lassign [lindex $known end] x0 y0
                lassign $point x1 y1
                dict set current length [expr {[dict get $current length] + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            dict lappend current points $point
        }
    }
    return $paths
}

# A taper may run over a pin's shape of its net and TRUNK_TAPER_TRACKS
# routing tracks beyond it. Returns whether it does, and how far the taper
# reaches beyond the nearest pin.
proc taper_reach {net path} {
    set layer [[[ord::get_db] getTech] findLayer [dict get $path layer]]
    set grow  [expr {$::env(TRUNK_TAPER_TRACKS) * [$layer getPitch]}]
    lassign [dict get $path box] x0 y0 x1 y1
    set beyond 1e12
    set within 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set out [expr {max(0, [$box xMin] - $x0, $x1 - [$box xMax], [$box yMin] - $y0, $y1 - [$box yMax])}]
        set beyond [expr {min($beyond, $out)}]
        if {$out <= $grow && [dict get $path length] <= [$box dx] + [$box dy] + 4 * $grow} {
            set within 1
        }
    }
    return [list $within $beyond]
}
