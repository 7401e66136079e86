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
# Seed slot drop
# ===========================================================================

# Mutant: '!cl_start' stuck at 1 in slot_drop of u_seed_dispatcher. The two
# differ only in a cycle with cl_start, cl_stop, a full slot and the search
# in SEARCH_RUN. The search leaves SEARCH_DONE only at cl_start, which the
# window control raises once per swap, and a swap waits until cl_done has
# ended the clustering of the previous bank, so the search is in SEARCH_DONE
# in every cycle with cl_start. That holds only with the window control in
# the loop, so the proof takes both units wired as in the block, with every
# other input free.
set cluster_files [list $rtl/ct_pkg.sv $proofs/cells.sv $rtl/clock_gate.sv $rtl/window_control.sv \
                        $rtl/seed_dispatcher.sv $proofs/clustering_control.sv \
                        $work/seed_dispatcher_mutant.sv $work/clustering_control_mutant.sv]
set cluster_script {
read_slang --top clustering_control --top clustering_control_mutant ct_pkg.sv cells.sv clock_gate.sv window_control.sv seed_dispatcher.sv clustering_control.sv seed_dispatcher_mutant.sv clustering_control_mutant.sv
proc
chformal -remove
miter -equiv -flatten -make_assert clustering_control clustering_control_mutant miter
hierarchy -top miter
setundef -init -zero
}

mutate $proofs/clustering_control.sv clustering_control {seed_dispatcher #(} {seed_dispatcher_mutant #(} \
  $work/clustering_control_mutant.sv
mutate $rtl/seed_dispatcher.sv seed_dispatcher {cl_stop && !cl_start && (slot_state} {cl_stop && 1'b1 && (slot_state} \
  $work/seed_dispatcher_mutant.sv
expect seed_slot_drop PASS [prove seed_slot_drop $cluster_files $cluster_script]

# The same proof must fail on a drop that ignores the slot, which counts a
# seed at the limit that the dispatcher never held.
mutate $rtl/seed_dispatcher.sv seed_dispatcher {cl_stop && !cl_start && (slot_state != SLOT_EMPTY)} {cl_stop && !cl_start} \
  $work/seed_dispatcher_mutant.sv
expect seed_slot_drop_empty FAIL [prove seed_slot_drop_empty $cluster_files $cluster_script]

# ===========================================================================
# Verdict
# ===========================================================================

puts [join $results \n]
set wrong [llength [lsearch -all $results *WRONG]]
puts "$wrong of [llength $results] proofs gave the wrong verdict"
exit [expr {$wrong == 0 ? 0 : 1}]
