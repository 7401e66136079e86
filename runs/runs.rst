==============================
Cluster timer: run table
==============================

Every run that decided something is listed in the following table, with
the stage that it reached. Setup slack is at the slow corner (1.08 V,
125 C) with 5% derates and the locked uncertainty, hold at the fast corner.
Placement figures are with ideal clocks and estimated wires. Area is the
standard-cell area of the stage's database.

===== ========== ============ ========= ========== ========= ======== ===== ============= ==========================
Run   Date       Stage        WNS (ns)  TNS (ns)   Hold (ns) Overflow DRC   Area (um2)    Record
===== ========== ============ ========= ========== ========= ======== ===== ============= ==========================
S1    2026-12-22 synthesis    n/a       n/a        n/a       n/a      n/a   see record    001_engine_count.rst
P1    2026-12-22 placement    +0.503    0          n/a       n/a      n/a   680,081       001_engine_count.rst
P2    2026-12-22 placement    -1.761    -3.521     -0.295    n/a      n/a   n/a           002_reset_release.rst
P3    2026-12-22 placement    -13.702   -211.874   -0.258    n/a      n/a   n/a           003_scan_ports.rst
P4    2026-12-22 placement    +0.405    0          -0.271    n/a      n/a   714,894       003_scan_ports.rst
===== ========== ============ ========= ========== ========= ======== ===== ============= ==========================
