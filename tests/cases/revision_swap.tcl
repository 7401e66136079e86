# ----------------------------------------------------------------------------
# revision_swap.tcl : netlist with revision bit 0 on its other tie
# ----------------------------------------------------------------------------

# The read logic of revision bit 0 is moved from the high tie to the low one,
# as a metal change to revision 0x00 would do, so ID reads 0x5443_0001.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set bit {u_control_registers.u_revision.g_bit[0].u_bit}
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

set high_pin [$high findITerm L_HI]
set low_pin  [$low findITerm L_LO]
set bit_net  [$high_pin getNet]
if {$bit_net eq "NULL"} {
    error "[$high getName] drives no net"
}

# The layout keeps the pair from every repair. This copy takes the marks off
# so that the bit can be moved.
$high setDoNotTouch 0
$low setDoNotTouch 0
$bit_net setDoNotTouch 0

# The low tie's own net must have no loads, and goes with it.
set spare [$low_pin getNet]
if {$spare ne "NULL"} {
    if {[llength [$spare getITerms]] > 1 || [llength [$spare getBTerms]] > 0} {
        error "[$low getName] already drives [$spare getName]"
    }
    $low_pin disconnect
    odb::dbNet_destroy $spare
}
$high_pin disconnect
$low_pin connect $bit_net
puts "net [$bit_net getName] moved from [$high getName] to [$low getName]"

write_verilog $::env(OUTPUT_NETLIST)
