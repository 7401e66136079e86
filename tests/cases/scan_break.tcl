# ----------------------------------------------------------------------------
# scan_break.tcl : netlist with one chain cut at a flop
# ----------------------------------------------------------------------------

# The first flop whose scan input comes from another flop gets its scan input
# from its own output again, as before stitching, so its chain never passes
# the pattern on.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set cut ""
foreach inst [$block getInsts] {
    if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
        continue
    }
    set scan_data [$inst findITerm SCD]
    set net [$scan_data getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match {sg13g2_sdf*} [[[$driver getInst] getMaster] getName]]} {
            set cut $inst
            break
        }
    }
    if {$cut ne ""} {
        break
    }
}
if {$cut eq ""} {
    error "no stitched scan flop found"
}

set scan_data [$cut findITerm SCD]
$scan_data disconnect
$scan_data connect [[$cut findITerm Q] getNet]
puts "scan input of [$cut getName] tied to its own output"

write_verilog $::env(OUTPUT_NETLIST)
