==============================
Cluster timer: run table
==============================

Every run that decided something is listed in the following table, with
the stage that it reached. Setup slack is at the slow corner (1.08 V,
125 C) with 5% derates and the locked uncertainty, hold at the fast corner.
Placement figures are with ideal clocks and estimated wires. Area is the
standard-cell area of the stage's database. For R1 and R2 the slack is the
flow's after repair on global routes. From R3 on it is the sign-off
command's, with the hold column giving the worst mode. The DRC column gives
the router's violations up to R4 and the kit's deck markers from R5 on. The
overflow is the first global route's, and from R9 on the figure after the
slash is the overflow at the end of global routing, after the repair on
global routes. Runs R10a to R10c were built while the floorplan and the
trunk routing changed and had no sign-off run, so their slack is the flow's
final report and their DRC count is not known.

===== ========== ============ ========= ========== ========= ======== ===== ============= ==========================
Run   Date       Stage        WNS (ns)  TNS (ns)   Hold (ns) Overflow DRC   Area (um2)    Record
===== ========== ============ ========= ========== ========= ======== ===== ============= ==========================
S1    2026-12-22 synthesis    n/a       n/a        n/a       n/a      n/a   see record    001_engine_count.rst
P1    2026-12-22 placement    +0.503    0          n/a       n/a      n/a   680,081       001_engine_count.rst
P2    2026-12-22 placement    -1.761    -3.521     -0.295    n/a      n/a   n/a           002_reset_release.rst
P3    2026-12-22 placement    -13.702   -211.874   -0.258    n/a      n/a   n/a           003_scan_ports.rst
P4    2026-12-22 placement    +0.405    0          -0.271    n/a      n/a   714,894       003_scan_ports.rst
R1    2026-12-22 route        +0.113    n/a        n/a       13,420   406   n/a           004_route_reserve.rst
R2    2026-12-22 route        +0.211    n/a        n/a       877      0     n/a           004_route_reserve.rst
R3    2026-12-22 GDS          -0.057    n/a        -0.023    n/a      0     n/a           005_first_route_signoff.rst
R4    2026-12-22 GDS          +0.157    0          -0.029    n/a      1     n/a           005_first_route_signoff.rst
R5    2026-12-22 GDS          +0.116    0          +0.089    889      269   777,298       006_via_resistance.rst
R6    2026-12-22 GDS          +0.091    0          +0.082    1,152    0     770,325       007_macro_edges.rst
R7    2026-12-22 sign-off     +0.158    0          +0.085    1,152    0     766,482       008_whole_signoff.rst
R8    2026-12-22 sign-off     +0.161    0          +0.083    381      0     761,408       008_whole_signoff.rst
R9    2026-12-22 sign-off     +0.242    0          +0.087    245/300  0     762,661       009_clock_gates.rst
R10a  2026-12-22 GDS          +0.121    0          +0.094    120      n/a   766,397       012_route_overflow.rst
R10b  2026-12-22 GDS          +0.197    0          +0.090    110/91   n/a   n/a           011_trunk_rule.rst
R10c  2026-12-22 GDS          +0.094    0          +0.093    11/9     n/a   n/a           012_route_overflow.rst
R10   2026-12-22 sign-off     +0.224    0          +0.082    11/9     0     766,121       015_signoff_r10.rst
R11   2026-12-23 GDS          +0.298    0          +0.107    56/30    n/a   763,420       016_release_1_1.rst
R12   2026-12-23 sign-off     +0.311    0          +0.107    56/30    n/a   763,367       016_release_1_1.rst
R13   2026-12-23 sign-off     +0.417    0          +0.090    6/5      0     760,137       016_release_1_1.rst
R14   2026-12-23 sign-off     +0.468    0          +0.086    19       0     765,561       017_release_1_2.rst
R15   2026-12-24 sign-off     +0.468    0          +0.086    0        0     765,561       018_release_1_3.rst
R16   2026-12-25 sign-off     +0.251    0          +0.089    143/136  0     773,014       019_run_r16.rst
R17a  2026-12-25 sign-off     +0.136    0          +0.064    143/156  n/a   776,924       020_run_r17.rst
R17   2026-12-25 sign-off     +0.201    0          +0.088    84/111   0     772,165       020_run_r17.rst
R18   2026-12-26 sign-off     +0.357    0          +0.086    136/236  0     772,464       023_run_r18.rst
===== ========== ============ ========= ========== ========= ======== ===== ============= ==========================
