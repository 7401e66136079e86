# ---------------------------------------------------------------------------
# scan_stitch.tcl : stitch eight balanced chains by location
# ---------------------------------------------------------------------------

set chain_count $::env(SCAN_CHAINS)
set band_height 40.0

# First stages of the two-flop synchronizers and of the reset synchronizers
set first_stage {\.first\$|\.stages\[0\]}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock root of a pin, through clock gates and buffers
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [[lindex $bterms 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {[string match {*clock_mux*} [$inst getName]]} {
      return [$inst getName]
    }
    set next ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return [$inst getName]
    }
    set net $next
  }
  return ""
}

# Scan flops by domain
set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set entry [list $inst [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  if {[string match {*u_core_clock_mux*} $root]} {
    lappend core_flops $entry
  } elseif {[string match {*u_fabric_clock_mux*} $root]} {
    lappend fabric_flops $entry
  } else {
    error "scan: [$inst getName] is clocked from '$root', which is neither core nor fabric clock"
  }
}

# Serpentine order in horizontal bands
proc scan_serpentine {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_order   [scan_serpentine $core_flops $band_height]
set fabric_order [scan_serpentine $fabric_flops $band_height]
set total        [expr {[llength $core_order] + [llength $fabric_order]}]
puts "scan: [llength $core_order] core flops, [llength $fabric_order] fabric flops"

# Chain lengths differ by one at most; the last chain ends in the fabric flops
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {$chain == $chain_count - 1} {
    set core_part [lrange $core_order $start end]
    lappend chains [concat $core_part $fabric_order]
  } else {
    lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
  }
}

# A chain must not end on a synchronizer's first stage
proc scan_fix_end {members pattern} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp $pattern [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index == $last} {
    return $members
  }
  set keep [lindex $members $index]
  set members [lreplace $members $index $index]
  return [linsert $members end $keep]
}

# A net left without loads loses its driver, back through buffers to the tie
proc scan_remove_dead {net} {
  while {$net ne "NULL" && $net ne ""} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
      return
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Tie cell for the lockup latch reset
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [scan_fix_end [lindex $chains $chain] $first_stage]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  set previous ""
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect

    # Lockup latch from the core tree into the fabric tree
    if {$previous ne "" && [lsearch -exact $fabric_order $inst] >= 0 && [lsearch -exact $fabric_order $previous] < 0} {
      set location [$previous getLocation]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
      set latch_net [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation [lindex $location 0] [lindex $location 1]
        $cell setPlacementStatus PLACED
      }
      set net $latch_net
      puts "scan: lockup latch in chain $chain before [$inst getName]"
    }

    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # The port's tie from synthesis, and any buffers behind it, give way to
  # the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  scan_remove_dead $old
  puts "scan: chain $chain has [llength $members] flops, ends at [[lindex $members end] getName]"
}

# supplies of the lockup latches and their ties
global_connect
