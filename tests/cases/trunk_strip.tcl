# ----------------------------------------------------------------------------
# trunk_strip.tcl : clock database with one trunk net on default rule
# ----------------------------------------------------------------------------

# The net that leaves the core clock mux loses the double rule, as if the
# trunk walk had stopped at the mux.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set mux  [$block findInst u_core_clock_mux.u_cell]
set net  [[$mux findITerm X] getNet]
$net setNonDefaultRule NULL
puts "[$net getName] set to the default rule"

write_db $::env(OUTPUT_DB)
