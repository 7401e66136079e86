# ----------------------------------------------------------------------------
# spares_wire.tcl : database with spare pins moved as a list gives
# ----------------------------------------------------------------------------

# Each line of USED_SPARES (instance,pin,net) moves one spare pin onto its
# net, which is made when the database lacks it. Only the connections change,
# and no wire is drawn, which is enough for the spare checks.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set file [open $::env(USED_SPARES)]
set lines [split [string trim [read $file]] \n]
close $file
if {[string trim [lindex $lines 0]] ne "instance,pin,net"} {
    error "$::env(USED_SPARES) does not start with instance,pin,net"
}

# Listed spares
# A spare that already drives a net is in use, and the case stops.
set moves {}
foreach line [lrange $lines 1 end] {
    lassign [split [string trim $line] ,] name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "$name is not a spare cell of the database"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "$name has no pin $pin"
    }
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            error "$name is in use already: [[$other getMTerm] getName] drives [[$other getNet] getName]"
        }
    }
    lappend moves $inst $term $net_name
}

# Connections
foreach {inst term net_name} $moves {
    $inst setDoNotTouch 0
    set old [$term getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $term disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $net setDoNotTouch 0
    $term connect $net
    puts "[$inst getName]/[[$term getMTerm] getName] on [$net getName]"
}
foreach {inst term net_name} $moves {
    $inst setDoNotTouch 1
}

if {[info exists ::env(OUTPUT_DB)]} {
    write_db $::env(OUTPUT_DB)
}
if {[info exists ::env(OUTPUT_DEF)]} {
    write_def $::env(OUTPUT_DEF)
}
