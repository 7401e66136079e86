# ----------------------------------------------------------------------------
# write_netlist.tcl : netlist of a stage database for the checks
# ----------------------------------------------------------------------------

read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
