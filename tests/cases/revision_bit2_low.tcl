# ----------------------------------------------------------------------------
# revision_bit2_low.tcl : netlist with revision bit 2 on its low tie
# ----------------------------------------------------------------------------

# Revision 0x04 holds bit 2 on its high tie. Its read logic is moved to the
# low tie, as a metal change to revision 0x00 would do, so ID reads
# 0x5443_0001.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set bit {u_control_registers.u_revision.g_bit[2].u_bit}
set high ""
set low  ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq "$bit.u_tie_high"} {
        set high $inst
    } elseif {$name eq "$bit.u_tie_low"} {
        set low $inst
    }
}
if {$high eq "" || $low eq ""} {
    error "no tie pair of $bit in the database"
}

# The bit must be read from its high tie, or the case would test nothing.
set high_pin [$high findITerm L_HI]
set low_pin  [$low findITerm L_LO]
set bit_net  [$high_pin getNet]
if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
    error "[$high getName] drives no load, so bit 2 is not on its high tie"
}

# The layout keeps the pair from every repair. This copy takes the marks off
# so that the bit can be moved.
$high setDoNotTouch 0
$low setDoNotTouch 0
$bit_net setDoNotTouch 0

# The low tie's own net must have no loads, and goes with it.
set unused [$low_pin getNet]
if {$unused ne "NULL"} {
    if {[llength [$unused getITerms]] > 1 || [llength [$unused getBTerms]] > 0} {
        error "[$low getName] already drives [$unused getName]"
    }
    $low_pin disconnect
    odb::dbNet_destroy $unused
}
$high_pin disconnect
$low_pin connect $bit_net
puts "net [$bit_net getName] moved from [$high getName] to [$low getName]"

write_verilog $::env(OUTPUT_NETLIST)
