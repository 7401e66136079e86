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
foreach macro $::env(MACRO_MASTERS) {
    read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_fast_1p32V_m55C.lib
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
