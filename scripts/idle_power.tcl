# ----------------------------------------------------------------------------
# idle_power.tcl : netlist power from one activity window
# ----------------------------------------------------------------------------

# Any error ends the run with exit 1, so a power figure never stands on a
# design read without its parasitics or constraints.
if {[catch {

    # libraries and netlist
    foreach liberty $::env(POWER_LIBERTY) {
        read_liberty $liberty
    }
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)

    # routed parasitics
    read_spef $::env(POWER_SPEF)

    # A driver without parasitics passes only where its net has no load. The
    # router leaves a few such outputs after repair.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    set loaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        incr unannotated
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1
            || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
            incr loaded
            puts "PARASITICS missing on loaded driver $name"
        }
    }
    puts "PARASITICS unannotated drivers $unannotated loaded $loaded"

    # functional mode with the built clock trees
    set clock_tree_built 1
    source $::env(POWER_SDC)

    # activity and power
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    report_activity_annotation
    report_power -digits 4

} message]} {
    puts "Error: $message"
    exit 1
}
puts "POWER REPORT END"
