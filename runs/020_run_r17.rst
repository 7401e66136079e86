================================================================
020: Run R17: rule 3 after a window with no hit
================================================================

After a window in which no lane took a hit, the window control kept the
boundary time T_b of the last window that had hits, or 0 after a core
reset or a BIST exit. Rule 3 of specification 5.3 still compared the grace
hits with it, so about half of the first ends that arrived in that grace
period took the empty old bank. Their other ends, arriving after the grace
period, took the new bank, the pairs were split and LOST_COUNT stepped. This
happens at start-up, when the first window passes before the beam, and
whenever the beam returns in a grace period after a beam-off period longer
than half the time range.

Repair
======

The window control now registers, in the cycle after the swap, whether
any lane held a newest time, which is whether the window that the swap
ended had a hit. The flag is cleared with the core and at every datapath
clear. A lane decides in L2 that a rule 3 hit belongs to the old window
only when the flag is set, so after a window with no hit every grace hit
takes the new bank. The ID revision is 0x04 (commit c7c002b). Specification
5.2 states the rule, and 11 lists the revision.

Three bench cases check it at the ports, each with the other ends of its
pixels after the grace period and each pixel's record checked against the
model, with LOST_COUNT and the other counters:

* ``empty_first_window`` (resets run): after a core reset, calibration
  loaded and RUN set, a window with no hit, then first ends in the grace
  period at eight times from 0x20000 to 0x3FFFF, among them 0x2E6C4, and
  four controls below 0x20000;
* the same after a full March and the BIST exit (mbist run);
* ``beam_return_boundary`` (swap run): one first end on each lane at time T
  in a window, a window with no hit, then nine first ends at T + 0x20400 to
  T + 0x3F400 and nine controls at T + 0x400 to T + 0x1F400.

With the bench files on the RTL of commit e47d4e9 every such pixel above
the controls lost its pair, for example::

    ERROR 252533.4 ns cycle 33590 [resets] empty first window after a core reset: pixel (8,0) with its first end at 0x2e6c4 in the grace period gave 0 records, expected one of window 2 with size 1, charge 250, flags 3 and time 0x2e6c4
    ERROR 506710.0 ns cycle 67400 [mbist] empty first window after a BIST exit: LOST_COUNT stepped by 8 when the other ends came, expected 0

and the swap run's case lost 9 pairs with T = 0x35cc0. Every control
paired. On the repaired RTL both benches passed every run, the port bench
12 of 12 and the bound-check bench 13 of 13.

The cases send the other ends a fixed number of cycles after the boundary
was forced, which assumes that the swap came at once. Had it come more than
about 20 cycles later, on the old RTL the other ends would have fallen in
the grace period and paired in the old bank by rule 2, and the cases would
have passed there. At the ports the clear of the flag at a core reset or a
BIST exit cannot be told apart from the empty-window rule, because a first
window with hits sets the flag from its own hits.

Layout
======

The repair adds one register and an AND gate, so it was built as a new run
of the whole flow and not on the spares.

The first run at commit 0d248ab stopped in the ECO stage with one marker
after its port diode step::

    violation type: Metal Spacing
        srcs: net:VDD net:net13691
        bbox = (39.6400, 261.9350) - (39.7950, 262.1450) on Layer Metal1

The router reached the output pin of an input delay cell
(``sg13g2_dlygate4sd1_1``, flipped) at its left edge, 0.155 um from the
cell's own VDD finger. The stage's marker rounds move the cells at a marker
two sites right, then left, then right, but the legalizer put the cell back
each time, because the row was full on both sides. The stage now holds the
moved cell while the legalizer makes room, routes every cell that the
legalizer shifts again, and moves two sites right, two left and four right
of the first spot, so that no round repeats one before it (commit 5b2d314).
The first round then cleared the marker.

With the ECO stage of commit 5b2d314 the run went on to its views. This
run, R17a, passed every sign-off check that was run on it (DRC, LVS and the
function group were not), with setup +0.136 ns. The flow's own timer read +0.296 ns before the port
diode step and +0.028 ns at the end of the stage. A run of the stage with
the timing read between its steps showed that the loss came with the
trunk rounds, which routed one tapered core clock net three times with
more of its surroundings closed each time. The worst path then ran through
a 1.28 mm net of lane 1, driven by a two-x repair buffer, whose capacitance
rose from 0.198 to 0.347 pF and whose delay rose from 0.59 to 0.88 ns.

The floorplan check failed on R17a's placement::

    FAIL  read registers               2 A_DOUT pins without a register within 50.0 um, such as g_lane[0].u_hit_lane.u_delay_sram.u_macro/A_DOUT[6]

The two pins were 50.4 and 50.3 um from their registers. Placement moves
each read register to its pin past the halo, but a register (17.28 um) is
wider than the 11.24 um pin pitch, so legalization pushed the registers of
a pin group along the edge. They now take two rows, alternating in the
order of their pins (commit b7ec435). The farthest register is then
46.4 um from its pin, and the floorplan check passes.

Run R17 is ``make gds views`` with 8 threads at commit b7ec435. Its ECO
stage had no marker and no trunk round, and ended at setup +0.135 ns by the
flow's timer. Global routing ended with overflow on 84 gcell edges before
its repair and 111 after it, each within the raw track count.

Results
=======

Three sign-off runs covered every check of R17 but the planted faults.
``signoff run --record`` over the logic, layout and timing groups at commit
bd99aea renewed their figures in ``runs/signoff.csv``; a run of DRC and LVS
alone passed both (the kit's deck found no marker, LVS matched 130,049
instances, 46,064 nets and 356 ports); and ``signoff run --record`` over
the function group after the bench cases were merged, at commit 2037d21,
gave::

    PASS  bench        17 of 17 items passed, 652 s
    PASS  coverage     3 of 3 items passed, 669 s
    PASS  gatesim      24 of 24 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 947 s
    N/A   record       9 figures were written to runs/signoff.csv, not compared

Its figures equalled the record's. Its goals check failed only because
that run did not measure the die area, which the layout run had checked.
The mutation check caught 30 of 30 and 20 of 20 mutants, and the port
bench alone 29 of 30 and 18 of 20: mutants 0, 90 and 110 are caught only by
the bound-check bench, as on R16. Every project check passed on R17
(``make -k checks``): floorplan, scan, four-state, memory BIST, clocks,
current density, idle power, views, spares, revision (0x54430401) and the
counters at 0xFFFF. ``make proofs`` gave 0 of 4 wrong verdicts.

The table compares R16 and R17.

============================== =============== ===============
Figure                         R16 (1.4)       R17
============================== =============== ===============
setup slack, slow              +0.251 ns       +0.201 ns
hold slack, fast               +0.089 ns       +0.088 ns
``power_mw``                   43.48 mW        43.48 mW
``clock_power_mw``             10.72 mW        11.39 mW
standard-cell area             773,014 um2     772,165 um2
idle power share               10.9%           11.2%
clock latency, slow            3.352 ns        3.069 ns
clock skew                     0.720 ns        0.543 ns
port skew                      0.537 ns        0.331 ns
IR drop at the workload        0.240%          0.286%
current density, worst ratio   0.475           0.552
ID register                    0x54430301      0x54430401
coverage, lines and branches   98.0%, 96.2%    98.0%, 96.2%
mutants, port bench            29/30, 17/20    29/30, 18/20
============================== =============== ===============

R17 is a new synthesis, placement and tree. Its setup slack is 0.05 ns
below R16's, with its worst path from ``hit0_valid`` to lane 0's bank
address, and its clock arrives 0.28 ns earlier with less skew. The drop and the current density
rose without coming near their limits (2% and 1).

Release run
===========

The release run was made on commit 19cde4d, which carries R17's record,
in a fresh clone with HOME set and 8 threads, by ``make signoff
SIGNOFF_FLAGS=--release``. The flow rebuilt R17 byte for byte::

    e70d54f9933dba35cfc0f125d9df372cb8c3f376797eeb4be9257978f1adc700  cluster_timer.def
    b58a97f9e2984a4f175be11746e0ca929bd284bbb0e1429d8b420680e3361d0f  cluster_timer.odb
    06df7a9823a32b4b97e21536db5350a02d75393db1034f8367dfb8f41a3bc878  cluster_timer.gds

The sign-off command ended::

    PASS  drc          3 of 3 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  faults       3 of 3 items passed, 6018 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 31 passed; not applicable: frozen, rebuilt, levels

At the release bars the port bench caught 29 of 30 mutants and 18 of 20
control mutants (bars 26 and 14), with 0, 90 and 110 surviving. Every
project check of the same make passed: floorplan, scan, four-state, memory
BIST, clocks, current density 0.552, idle power 11.2%, views, spares (756
unused, worst row point 196.56 um), revision 0x54430401 and the counters at
0xFFFF. Release 1.5 is commit 19cde4d.

Correction of the documents
===========================

Release 1.5's documents said in four places that rule 3 takes the new bank
at the first swap after a core reset or a BIST exit: specification 5.2 and
its revision table in 11, the bank-choice row of integration notes 15 and
the README. That holds only when the first window had no hit. A first
window with hits sets the flag from its own hits at its swap, and its grace
hits before T_b take the old bank, as the main rule of specification 5.2
requires. The RTL does this, and so the clause was dropped from the four
places. No RTL, bench or layout changed, and no run was made for it.
