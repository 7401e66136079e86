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

# Each rail takes three pins on the north and three on the south side of its
# TopMetal2 ring, where the straps of the chip above cross the block edge.
set layer [$tech findLayer TopMetal2]
set count $::env(SUPPLY_PINS_PER_EDGE)
set half  [expr {round($::env(SUPPLY_PIN_LENGTH) * $dbu / 2.0)}]
set die   [$block getDieArea]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rings {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer && [$wire getDX] > [$wire getDY] && [$wire getDX] > [$die dx] / 2} {
                lappend rings $wire
            }
        }
    }
    set rings [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $rings]
    set edges [list south [lindex $rings 0] north [lindex $rings end]]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSpecial
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    foreach {edge wire} $edges {
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {round([$die xMin] + [$die dx] * (2 * $index + 1) / (2.0 * $count))}]
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $layer [expr {$x - $half}] [$wire yMin] [expr {$x + $half}] [$wire yMax]
            $pin setPlacementStatus FIRM
        }
    }
}
