# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and power grid
# ----------------------------------------------------------------------------

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc snap {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

write_unit_area $stage/area.rpt

set scan_twin  [dict create {*}$::env(SCAN_FLOP_MAP)]
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set scan_area [expr {$scan_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The outline is fixed in the settings, so it no longer follows the netlist.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

lassign $::env(DIE_AREA)  die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan \
    -die_area  $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA) \
    -site      $::env(PLACE_SITE)

source $platform/make_tracks.tcl

# ----------------------------------------------------------------------------
# Stripes
# ----------------------------------------------------------------------------

# Lane stripes have a fixed height, and the engine band takes what is left.
set lane_height [expr {round($::env(LANE_STRIPE_HEIGHT) / $row_height) * $row_height}]
set band_height [expr {$core_height - 4 * $lane_height}]
set y $core_y0
foreach stripe $::env(STRIPE_ORDER) {
    set height [expr {$stripe eq "engine" ? $band_height : $lane_height}]
    set stripe_box($stripe) [list $y [expr {$y + $height}]]
    set y [expr {$y + $height}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro has its pins on its bottom edge in R0, so MX turns them north.
# Calibration and delay SRAMs face the engine band, and the two banks of a
# lane face each other across the pin channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 16} {
    error "expected 16 macros, found [llength $macros]"
}

set placed {}
foreach inst $macros {
    set name   [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {![regexp $::env(LANE_PATTERN) $name -> lane]} {
        error "macro $name belongs to no lane"
    }
    set stripe lane$lane
    lassign $stripe_box($stripe) bottom top
    set south [expr {$lane < 2}]

    if {[$master getName] eq [lindex $::env(MACRO_MASTERS) 0]} {
        set pair_height [expr {2.0 * $height + $::env(BANK_CHANNEL)}]
        set lower [snap [expr {$bottom + ($top - $bottom - $pair_height) / 2.0}] $row_height $core_y0]
        set upper [snap [expr {$lower + $height + $::env(BANK_CHANNEL) + $row_height - 1e-3}] $row_height $core_y0]
        set x [snap [expr {$core_x0 + ($core_width - $width) / 2.0}] $site_width $core_x0]
        if {[regexp $::env(BANK_A_PATTERN) $name]} {
            set role bank_a
            set y $lower
            set orientation MX
        } elseif {[regexp $::env(BANK_B_PATTERN) $name]} {
            set role bank_b
            set y $upper
            set orientation R0
        } else {
            error "bank macro $name is neither bank A nor bank B"
        }
    } elseif {[regexp $::env(CAL_PATTERN) $name]} {
        set role calibration
        set x $core_x0
        set y [expr {$south ? $bottom : [snap [expr {$top - $height}] $row_height $core_y0]}]
        set orientation [expr {$south ? "MX" : "R0"}]
    } elseif {[regexp $::env(DELAY_PATTERN) $name]} {
        set role delay
        set x [snap [expr {$core_x1 - $width}] $site_width $core_x0]
        set y [expr {$south ? [snap [expr {$top - $height}] $row_height $core_y0] : $bottom}]
        set orientation [expr {$south ? "MX" : "R0"}]
    } else {
        error "macro $name is neither calibration nor delay SRAM"
    }
    if {[dict exists $placed $stripe,$role]} {
        error "two macros for $role in $stripe"
    }
    dict set placed $stripe,$role $inst
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and halos
# ----------------------------------------------------------------------------

# The east and west ends of every macro keep a wide row gap, because the
# crossbar and lane wiring turns round the bank ends there and ran out of
# tracks with rows up to the macro. Above and below a macro, rows within
# 4 um are cut, because the N-well of such a row stood 1.79 um from the
# macro's own, short of the 1.8 um of rule NW.b1.
cut_rows -halo_width_x $::env(HALO_SIDE_EDGES) -halo_width_y 4

# The pin edge keeps a wider hard halo for the macro's own wiring. The bank
# channel between two halos stays open for the read registers.
set halo $::env(HALO_PIN_EDGE)
foreach inst $macros {
    set x0 [microns [[$inst getBBox] xMin]]
    set y0 [microns [[$inst getBBox] yMin]]
    set x1 [microns [[$inst getBBox] xMax]]
    set y1 [microns [[$inst getBBox] yMax]]
    if {[$inst getOrient] eq "MX"} {
        set box [list $x0 $y1 $x1 [expr {$y1 + $halo}]]
    } else {
        set box [list $x0 [expr {$y0 - $halo}] $x1 $y0]
    }
    odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
}

# ----------------------------------------------------------------------------
# Gaps between lanes
# ----------------------------------------------------------------------------

# Where two lanes meet, the bank pairs leave a gap of about 46 um between
# their back edges. Filled with cells, it ran out of horizontal tracks at both
# ends, and the global router then dropped the trunk rule on clock nets there.
# A soft blockage keeps global placement out of the gap, so it stays a
# routing channel. Repair and the tree may still put cells in it.
foreach {lower upper} {lane0 lane1 lane2 lane3} {
    set below [dict get $placed $lower,bank_b]
    set above [dict get $placed $upper,bank_a]
    set x0 [[$below getBBox] xMin]
    set x1 [[$below getBBox] xMax]
    set y0 [[$below getBBox] yMax]
    set y1 [[$above getBBox] yMin]
    set gap [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $gap setSoft
    set gap_box($lower) [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set constrained {}
foreach stripe {lane0 lane1 lane2 lane3} {
    set lane [string index $stripe end]
    lassign $stripe_box($stripe) bottom top
    set cal [dict get $placed $stripe,calibration]
    if {$lane < 2} {
        set bottom [expr {[microns [[$cal getBBox] yMax]] + $halo}]
    } else {
        set top [expr {[microns [[$cal getBBox] yMin]] - $halo}]
    }
    set ports [port_names hit${lane}_*]
    set_io_pin_constraint -pin_names $ports -region left:$bottom-$top
    lappend constrained {*}$ports
}

lassign $stripe_box(engine) bottom top
set ports [port_names $::env(EAST_PORTS)]
set_io_pin_constraint -pin_names $ports -region right:$bottom-$top
lappend constrained {*}$ports

set middle [expr {$die_width / 2.0}]
set span   [expr {$::env(CLOCK_PIN_SPAN) / 2.0}]
set ports  [port_names $::env(CLOCK_PORTS)]
set_io_pin_constraint -pin_names $ports -region bottom:[expr {$middle - $span}]-[expr {$middle + $span}]
lappend constrained {*}$ports

set ports [port_names $::env(SOUTH_PORTS)]
set_io_pin_constraint -pin_names $ports -region bottom:*
lappend constrained {*}$ports

foreach port [port_names *] {
    if {$port ni $constrained} {
        error "port $port has no edge"
    }
}

# Pins stay clear of the south calibration SRAM, which walls off the edge.
set cal [dict get $placed lane0,calibration]
set wall [expr {[microns [[$cal getBBox] xMax]] + $halo}]
place_pins \
    -hor_layers $::env(IO_PLACER_H) \
    -ver_layers $::env(IO_PLACER_V) \
    -exclude bottom:0-$wall

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The flops take their scan twins before the grid is built, and the chains
# are stitched by location after global placement.
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/power_grid.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report [open $stage/floorplan.rpt w]
puts $report [format "%-28s %10.2f x %8.2f um" die  $die_width $die_height]
puts $report [format "%-28s %10.2f x %8.2f um" core $core_width $core_height]
puts $report [format "%-28s %10.4f" "die ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.1f um2" "cells, flops as scan flops" $scan_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.2f %%" "starting utilization" [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]
foreach stripe $::env(STRIPE_ORDER) {
    lassign $stripe_box($stripe) bottom top
    puts $report [format "%-28s %10.2f to %8.2f um" "stripe $stripe" $bottom $top]
}
foreach {lower upper} {lane0 lane1 lane2 lane3} {
    puts $report [format "%-28s %s um" "gap $lower to $upper" [lmap value $gap_box($lower) {format %.2f $value}]]
}
foreach key [lsort [dict keys $placed]] {
    set inst [dict get $placed $key]
    puts $report [format "%-28s %-44s %5s %9.2f %9.2f" $key [$inst getName] [$inst getOrient] \
        [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}
close $report

write_db  $stage/$design.odb
write_def $stage/$design.def
