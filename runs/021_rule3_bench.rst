================================================================
021: Bench: rule 3 after a first window with hits
================================================================

Specification 5.2 compares every grace hit with the boundary time of the
window that the swap ended, and only a window with no hit sends every grace
hit to the new bank. The bench had cases for the window with no hit, but
none for a first window after power-up, a core reset or a BIST exit that
took hits. Its grace-period cases also sent their later ends a fixed number
of cycles after the write that forced the boundary, which assumed that the
swap came at once.

Changes
=======

A forced boundary now reads WINDOW_COUNT until it steps and fails after
5,000 cycles without a swap. The swap lies between the start of the last
read that returned the old count and the end of the first that returned
the new one, and the later ends of each grace-period case are timed from
that. The beam-return case forces its empty window's boundary in the grace
period of the window before, so that its swap waits for the clustering
side, and fails if the swap is seen inside that grace period.

The new case ``filled_first_window`` runs at power-up and after a core
reset (resets run), and after a BIST exit with a March (mbist run). The
first window holds one pixel per lane with both ends at T to T + 3
(T = 0x32E59), so T_b = T + 260. In the grace period four first ends at
T + 10, 96, 210 and 259 must take the old bank and four at T + 260, 261,
1000 and 0x1F000 the new one, with every other end one time unit later and
also in the grace period. Each record is checked whole, a stray record
fails, LOST_COUNT must not step and the counters must match the model.

Planted faults
==============

Each fault was put into a copy of the RTL outside the tree and built with
the port bench.

================================== =========================================
Fault                              Runs that failed
================================== =========================================
lane ignores the hit flag          resets, mbist (empty first window), swap
(``l3_old_window`` from the        (beam return, with the delayed swap)
boundary comparison alone)
hit flag never set at the swap     resets (power-up and core reset), mbist
                                   (BIST exit), swap (older idle-lane cases)
================================== =========================================

Lines from those runs::

    ERROR 559950.0 ns cycle 74481 [swap] beam return, T = 0x35cc0: LOST_COUNT stepped by 9 when the other ends came, expected 0
    ERROR 124915.3 ns cycle 16615 [resets] first window with hits after power-up: pixel (8,5) at 0x32eb9: time 208569 seed (8,5) last (8,5) size 1 charge 250 zero 0 cap 0 flags 3 win 2, expected window 1, size 1, charge 250, flags 3 and time 0x32eb9 (T_b 0x32f5d)
    ERROR 666752.6 ns cycle 88687 [mbist] first window with hits after a BIST exit: pixel (8,5) at 0x32eb9: ... win 3, expected window 2 ...

The new case alone does not catch the first fault, because its first
window has hits. The empty-window cases catch it.

Results
=======

On the RTL of revision 0x04 the port bench passed 12 of 12 runs and the
build with the bound checks 13 of 13. The sign-off command's function group
(``signoff run --only lock,design,bench,coverage,mutants,gatesim``, 8
threads, at commit 0505399) gave::

    PASS  bench        17 of 17 items passed, 807 s
    PASS  coverage     3 of 3 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 1090 s

Coverage stays at 98.0% of lines and 96.2% of branches, and the mutants at
30 of 30 and 20 of 20 (29 of 30 and 18 of 20 by the port bench alone).

The release run (``make signoff SIGNOFF_FLAGS=--release`` with 8 threads
and HOME set, in a fresh clone at commit ab382d5, which holds these bench
cases) rebuilt run R17 byte for byte (DEF e70d54f9..., ODB b58a97f9...,
GDS 06df7a98...) and ended::

    PASS  bench        17 of 17 items passed, 473 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  faults       3 of 3 items passed, 6939 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 31 passed; not applicable: frozen, rebuilt, levels

At the release bars the port bench caught 29 of 30 and 18 of 20 mutants,
with 0, 90 and 110 surviving as before, and every project check of the
same make passed.

The swap is placed only within one register read, about 20 core cycles,
and the cases assume that WINDOW_COUNT steps within about two cycles of
the swap, which the interface description does not state. The resets run
grew from 1.56 to 1.82 ms of simulated time and the mbist run from 0.94 to
1.09 ms, within the bench's 3 ms limit. No layout was built for this
change, since the RTL did not change.
