# ---------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by their scan twins
# ---------------------------------------------------------------------------

# The wrapper registers (WIR, WBY, MBIST data register) stay plain, because
# they are shifted by the wrapper serial port and belong to no scan chain.
set scan_excluded {u_test_wrapper.*}
set scan_twins    [dict create {*}$::env(SCAN_FLOP_MAP)]

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]

# Unused scan data pins are tied to their own output until the chains are
# stitched, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_excluded $name]} {
    continue
  }

  set twin [$db findMaster [dict get $scan_twins $plain]]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SCE] connect $scan_net
  [$scan findITerm SCD] connect [[$scan findITerm Q] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan: $swapped flops replaced by scan flops"
if {$swapped == 0} {
  error "scan: no flop was replaced"
}
