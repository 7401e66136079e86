# ----------------------------------------------------------------------------
# xprop_no_reset.tcl : netlist whose output FIFO has no reset
# ----------------------------------------------------------------------------

# The reset pins of every flop in the output FIFO are tied high, as if the
# reset had been left out of the unit, so its count starts and stays unknown.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] xprop_case_tie]
set tie_net [odb::dbNet_create $block xprop_case_tie_net]
[$tie findITerm L_HI] connect $tie_net

set count 0
foreach inst [$block getInsts] {
    if {![string match {u_cluster_output.*} [$inst getName]]} {
        continue
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        continue
    }
    $reset disconnect
    $reset connect $tie_net
    incr count
}
if {$count == 0} {
    error "no flop of the output FIFO found"
}
puts "reset removed from $count flops of the output FIFO"

write_verilog $::env(OUTPUT_NETLIST)
