#!/usr/bin/env tclsh
# ---------------------------------------------------------------------------
# prove.tcl : equivalence proofs for mutants hidden from the ports
# ---------------------------------------------------------------------------

# Run from the project root: tclsh tests/proofs/prove.tcl WORK_DIR
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh tests/proofs/prove.tcl WORK_DIR"
  exit 2
}
set root [pwd]
set work [file normalize [lindex $argv 0]]
file mkdir $work

# ===========================================================================
# Helpers
# ===========================================================================

# Copy of an RTL module under the name MODULE_mutant, with one piece of
# text replaced. The text must occur exactly once.
proc mutate {source module from to target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set count 0
  set start 0
  while {[set at [string first $from $text $start]] >= 0} {
    incr count
    set start [expr {$at + 1}]
  }
  if {$count != 1} {
    error "$source: '$from' found $count times, expected once"
  }
  set text [string map [list $from $to] $text]
  if {[regsub -line "^module $module\$" $text "module ${module}_mutant" text] != 1} {
    error "$source: no line 'module $module'"
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

# One SBY job. Returns PASS or FAIL as the prover found, or ERROR.
proc prove {name files script} {
  global work
  set folder [file join $work $name]
  file delete -force $folder
  file mkdir $folder
  set handle [open [file join $folder $name.sby] w]
  puts $handle "\[options\]\nmode prove\nmulticlock on\n"
  puts $handle "\[engines\]\nabc pdr\n"
  puts $handle "\[script\]\n$script\n"
  puts $handle "\[files\]\n[join $files \n]"
  close $handle
  set status ERROR
  if {[catch {exec sby -f [file join $folder $name.sby] >& [file join $folder sby.log]}]} {
    # sby exits non-zero on FAIL as well, so the log decides
  }
  set handle [open [file join $folder sby.log]]
  foreach line [split [read $handle] \n] {
    if {[regexp {DONE \((PASS|FAIL)} $line -> found]} {
      set status $found
    }
  }
  close $handle
  return $status
}

set results {}

proc expect {name wanted found} {
  global results
  set verdict [expr {$wanted eq $found ? "ok" : "WRONG"}]
  lappend results [format "%-28s expected %-5s got %-5s %s" $name $wanted $found $verdict]
}

# ===========================================================================
# Event counter gate
# ===========================================================================

# Mutant: lost_pair[0] stuck at 1 in the enable of u_event_count_gate, so
# the gate never closes. With every term of the original enable low there
# is no register request, so no CLEAR, and every step input of the event
# counters is zero, so each counter's next value is its present one. The
# proof compares every output of control_registers against the mutant
# from a start of zeros, for all inputs, with NUM_ENGINES as in the block.
set rtl [file join $root rtl]
set proofs [file join $root tests proofs]
set event_files [list $rtl/ct_pkg.sv $rtl/clock_gate.sv $proofs/cells.sv $rtl/revision_bit.sv \
                      $rtl/revision_field.sv $rtl/control_registers.sv \
                      $work/control_registers_mutant.sv]
set event_script {
read_slang --top control_registers --top control_registers_mutant -G NUM_ENGINES=1 ct_pkg.sv clock_gate.sv cells.sv revision_bit.sv revision_field.sv control_registers.sv control_registers_mutant.sv
proc
chformal -remove
miter -equiv -flatten -make_assert control_registers control_registers_mutant miter
hierarchy -top miter
setundef -init -zero
}

mutate $rtl/control_registers.sv control_registers {(|lost_pair)} {(|{lost_pair[LANES-1:1], 1'b1})} \
  $work/control_registers_mutant.sv
expect event_count_gate PASS [prove event_count_gate $event_files $event_script]

# The same proof must fail on a gate that closes too often: here the enable
# loses cluster_sent, so a record that leaves alone is not counted.
mutate $rtl/control_registers.sv control_registers {seed_dropped || cluster_sent ||} {seed_dropped ||} \
  $work/control_registers_mutant.sv
expect event_count_gate_short FAIL [prove event_count_gate_short $event_files $event_script]

# ===========================================================================
# Verdict
# ===========================================================================

puts [join $results \n]
set wrong [llength [lsearch -all $results *WRONG]]
puts "$wrong of [llength $results] proofs gave the wrong verdict"
exit [expr {$wrong == 0 ? 0 : 1}]
