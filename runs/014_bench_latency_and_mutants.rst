=====================================================
014: Latency bounds in the bench, mutation survivors
=====================================================

Two bounds of the specification had no check in the bench: hit port to
bank write in at most 9 cycles, and an N-pixel cluster finished without
contention in at most 5N cycles of growth (steps of at most five cycles)
plus a 24-cycle fit. Run R9's mutation check also left five survivors.

Latency checks
==============

The bench now has a second build, ``make -f tb/bench.mk bench-checks``
(define ``BOUND_CHECKS``), with checks bound into every lane and engine.
In each lane a hit is followed from its transfer at the port to the bank
write that carries it, which must come in stage L5 and at most 9 cycles
after the transfer. In each engine every growth step is timed from its
request to the next, every cluster's growth against 5N cycles and every
fit against 24 cycles. The sign-off bench, which sees only the ports, adds
a directed case that grows eight straight tracks alone in one bank, once
with 16 pixels and once with 8, and takes the difference of the record
spans over the extra steps, so that the seed handover drops out. The
twelve runs of the bound build gave the following worst figures, and the
port case measured 567 cycles at 16 pixels against 287 at 8, 5.00 cycles a
step.

============================== ============ ==================================
Bound                          Limit        Worst in the bound build
============================== ============ ==================================
Hit port to bank write         9 cycles     5 cycles, every hit in stage L5
Growth step                    5 cycles     5 cycles
Growth of an N-pixel cluster   5N cycles    5N (16 pixels in 80 cycles)
Fit                            24 cycles    24 cycles
============================== ============ ==================================

Three faults in the sign-off configuration plant an extra pipeline stage,
each as a patch marked as a deliberate test bug. One more cycle in every
growth step is caught by the sign-off bench's pace case. One more register
between the hit port and L1 leaves the latency at 6 cycles, within the
bound, and is caught by the bound check's stage rule ("not in stage L5").
Five more registers break the bound itself ("over the bound of 9"). The
two hit-path faults run the bound build as their command, because no port
shows the hit latency.

Mutation survivors
==================

The bench gained three cases for the survivors of R9. The idle run watches
the enable of every clock gate in the bound build: 85 gates that only hits,
clusters or register accesses open must stay shut, and the 17 that a
window swap opens may stay open for the grace period and two cycles per
swap (at most 260 cycles over 4 swaps). A March with one read-data bit
stuck on chosen macros, forced from the bench on the macro's output, must
report fail on exactly those and done on all 16; the runs force macro 10
alone and every macro but 10. A case sends the two ends of one word 2 to 6
cycles apart in every lane, so that the second end meets the first in each
of L3 to L5 and in the bitmaps.

The sign-off mutation check runs the port bench, not the bound build. On
run R10 it caught 26 of 30 mutants in all logic and 18 of 20 in control
logic (86.7% and 90.0%, against 26 of 30 and 14 of 20), and these survived:

======================================== ===============================================
Mutant                                   Why no test of the port bench catches it
======================================== ===============================================
``lost_pair`` term of the event-counter  power only; the idle run's gate-enable check
gate enable stuck at 1                   sees it in the bound build alone
``cluster_sent`` of the output without   not yet shown at the ports
reset
``complete`` of a neighbour inverted in  not yet shown at the ports
the dispatcher's pass-2 seed rule
the L4 term of the lane's forwarding     not yet shown at the ports
(hit_lane.sv line 228) stuck at 0
``cl_done`` term of a lane's             power only (a clock-gate enable)
``cluster_active`` stuck at 0
BIST read enable of lane 2's             the stuck-bit March forces other macros; not
calibration collar stuck on a write bit  yet shown
======================================== ===============================================

The mutation check draws its mutants anew on each run, so the list differs
from R9's. The bench's twelve runs took 13.8 s of simulation in the
sign-off runs on R10, against the 40 s that the check allows.
