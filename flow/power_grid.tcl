# ----------------------------------------------------------------------------
# power_grid.tcl : supply nets, grid and supply pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails join TopMetal1 straps directly, so Metal2 to Metal5 stay free
# for signals over the logic.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths   $::env(GRID_RING_WIDTH) \
    -spacings $::env(GRID_RING_SPACING) \
    -core_offsets $::env(GRID_RING_OFFSET)
add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 \
    -width  $::env(GRID_TM1_WIDTH) \
    -pitch  $::env(GRID_TM1_PITCH) \
    -offset [expr {$::env(GRID_TM1_PITCH) / 2.0}] \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 \
    -width  $::env(GRID_TM2_WIDTH) \
    -pitch  $::env(GRID_TM2_PITCH) \
    -offset [expr {$::env(GRID_TM2_PITCH) / 2.0}] \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run north on Metal4, so Metal5 straps cross them and
# climb to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$::env(HALO_OTHER_EDGES) / 2.0}]]
add_pdn_stripe -grid sram_grid -layer Metal5 \
    -width  $::env(GRID_MACRO_M5_WIDTH) \
    -pitch  $::env(GRID_MACRO_M5_PITCH) \
    -offset [expr {$::env(GRID_MACRO_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Each rail takes three taps on the north and three on the south edge, where
# the chip's TopMetal2 straps meet the block. A tap is a TopMetal2 stub from
# the die edge to the rail's own ring, and the pin covers it. The two rails'
# taps stand side by side, and the outer ring is cut where the inner ring's
# stub crosses it, so that every tap is reached from the edge without
# crossing the other rail.
set layer   [$tech findLayer TopMetal2]
set count   $::env(SUPPLY_PINS_PER_EDGE)
set half    [expr {round($::env(SUPPLY_PIN_LENGTH) * $dbu / 2.0)}]
set gap     [expr {round($::env(GRID_RING_SPACING) * $dbu)}]
set die     [$block getDieArea]

proc edge_rings {net layer die} {
    set rings {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer && [$wire getDX] > [$wire getDY] && [$wire getDX] > [$die dx] / 2} {
                lappend rings $wire
            }
        }
    }
    set rings [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $rings]
    return [list south [lindex $rings 0] north [lindex $rings end]]
}

set offset [dict create VDD [expr {-2 * $half}] VSS [expr {2 * $half}]]
set rings  [dict create]
foreach net_name {VDD VSS} {
    dict set rings $net_name [edge_rings [$block findNet $net_name] $layer $die]
}

foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSpecial
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set swire [lindex [$net getSWires] 0]
    foreach {edge wire} [dict get $rings $net_name] {
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {round([$die xMin] + [$die dx] * (2 * $index + 1) / (2.0 * $count)) + [dict get $offset $net_name]}]
            set x0 [expr {$x - $half}]
            set x1 [expr {$x + $half}]
            if {$edge eq "south"} {
                set y0 [$die yMin]
                set y1 [$wire yMax]
            } else {
                set y0 [$wire yMin]
                set y1 [$die yMax]
            }

            # The other rail's ring, where it lies between this ring and the
            # edge, is cut around the stub. Taps go from west to east, so the
            # east piece is the one to cut next.
            foreach other {VDD VSS} {
                if {$other eq $net_name} {
                    continue
                }
                set outer [dict get [dict get $rings $other] $edge]
                if {[$outer yMin] < $y0 || [$outer yMax] > $y1} {
                    continue
                }
                set outer_wire [$outer getSWire]
                set ring_y0 [$outer yMin]
                set ring_y1 [$outer yMax]
                set ring_x0 [$outer xMin]
                set ring_x1 [$outer xMax]
                odb::dbSBox_destroy $outer
                set left  [odb::dbSBox_create $outer_wire $layer $ring_x0 $ring_y0 [expr {$x0 - $gap}] $ring_y1 RING]
                set right [odb::dbSBox_create $outer_wire $layer [expr {$x1 + $gap}] $ring_y0 $ring_x1 $ring_y1 RING]
                dict set rings $other [dict replace [dict get $rings $other] $edge $right]
                foreach other_wire [[$block findNet $other] getSWires] {
                    foreach box [$other_wire getWires] {
                        if {[$box isVia] && [$box xMax] > $x0 - $gap && [$box xMin] < $x1 + $gap
                                && [$box yMax] > $ring_y0 && [$box yMin] < $ring_y1} {
                            odb::dbSBox_destroy $box
                        }
                    }
                }
            }

            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
        }
    }
}
