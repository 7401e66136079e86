=======================================
015: Sign-off of run R10 and release 1.0
=======================================

Run R10 is the layout that the floorplan, trunk, diode and tap changes of
the run records 011 to 013 led to, built by ``make gds views`` with 8
threads in the main build folder. A fresh clone at a later commit rebuilt
it with the same thread count, and its final DEF was identical byte for
byte.

Runs
====

The first whole ``signoff run signoff/cluster_timer.toml`` on R10 passed
all 29 checks that judge the design and failed only its record check,
because three figures had moved since R9 by more than the record allows
(wire length 3,963,081 to 3,863,696 um, excepted endpoints 2,072 to 2,076,
start of the idle interval 8,311.1 to 8,596.8 ns). Two runs with
``--record`` and ``--only`` renewed the figures of the bench, coverage,
mutants, routing, exceptions, size, slack, power and constrained checks,
and ``runs/signoff.csv`` was committed with them.

Release 1.0 is commit d662b9c, which differs from the commits after it
only in documents and run records. Two runs were made on it, side by side,
each from a fresh clone with 8 threads for the flow.

``signoff run signoff/cluster_timer.toml --release`` ran in a clone whose
build folder held the flow's results from a fresh clone at commit 5916071
(whose flow inputs equal those of d662b9c, so make found every stage up to
date). It took 57 minutes and ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1996 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 31 passed; not applicable: frozen, rebuilt, levels

The three planted faults of the configuration (one more cycle in the growth
step, one and five more stages in the hit path) were each caught.

``make signoff`` ran in a fresh clone made at commit 452206e, which was
moved to d662b9c (a change to ``signoff/pending`` alone) after synthesis,
floorplan and placement had run in it. It built the rest of the flow and
the views, ran the sign-off command and then the project's checks, and
took 82 minutes. The lock check had nothing to compare there, since the
clone stood outside the project's folder. It ended::

    PASS  faults       3 of 3 items passed, 1928 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 30 passed; not applicable: lock, frozen, rebuilt, levels
    check_scan: PASS
    check_xprop: PASS
    check_mbist: PASS
    check_clocks: PASS
    PASS worst ratio 0.418 of the derated limit
    check_idle_power: PASS
    check_views: 0 checks failed
    make signoff exit 0

The memory BIST simulation on the final netlist reported done on all 16
macros and no fail, in a first run, after a ``wrstn`` abort and in a second
run.

Figures
=======

The main figures of R10 are given in the following table, from the
sign-off run, except where a project check is named.

====================================== ==================================
Figure                                 R10
====================================== ==================================
Setup slack, slow, func and mbist      +0.224 ns
Setup slack, slow, shift               +7.361 ns
Hold slack, fast / slow                +0.082 ns / +0.224 ns
Clock latency, skew, port skew         3.005 ns, 0.485 ns, 0.365 ns
Clock slew                             64.3 ps
Workload power (macros)                42.48 mW (13.79 mW)
Static IR drop, VDD / VSS              0.242% (2.90 mV) / 0.174%
Current density, worst (check-em)      0.418 of the derated limit
Idle power (check-idle-power)          3.22 mW, 11.2% of 28.69 mW
Cells: synthesis, logic, placed        36,094, 33,371, 46,073
Standard-cell area, utilization        766,121 um2, 57.51%
Die area                               2,870,776 um2 (goal 2,871,000)
Wire length                            3,863,696 um
Coverage, lines and branches           98.1%, 95.8%
Mutants caught                         26 of 30, 18 of 20
Bench simulation                       13.8 s
DRC, LVS, antenna, router              0, matched, 0, 0
====================================== ==================================

Not checked
===========

The sign-off command does not run the kit's extra DRC rules on a release
of over 10,000 cells, nor the density rules. The SRAM macros are black
boxes to DRC and LVS. The equivalence proof holds 84 of 22,101 compare
points to 20,000 random cycles only.
