# ----------------------------------------------------------------------------
# trunk_strip.tcl : routed layout with the trunk rule taken off
# ----------------------------------------------------------------------------

# Every net with the trunk rule loses it and is routed again at the default
# width and spacing, as if the rule had never been given.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set stripped 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        continue
    }
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr stripped
}
puts "$stripped trunk nets set to the default rule"

global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0

write_db $::env(OUTPUT_DB)
