==================================
006: Via resistance and ECO closing
==================================

The ECO of run R4 read the shift-mode hold path from
``u_ahb_bridge.request`` at +0.16 ns, sign-off at -0.029 ns. The capture
clock made the difference, 1.08 ns in the flow against 1.31 ns at sign-off,
on the trunk nets of the core tree. The two extractions of one trunk net
(``clknet_2_0_0__3551_``) disagreed by 3.6 times in resistance, 335 against
1,218 ohm. The kit's file of wire estimates sets every via to 2 ohm a cut,
and the session keeps that value in the database, where extraction reads
it. The technology LEF gives 20 ohm for Via1 to Via4, 4 for TopVia1 and 2.2
for TopVia2, and sign-off takes those. With the LEF's values put back, the
flow read the same net at 947 ohm.

For run R5 the clock, route, ECO and final stages put back the LEF's via
resistances after the estimates are loaded. The ECO also adds antenna diodes
with a 10% margin before its detailed route, and moves a new cell by two
sites, with its nets routed again, where a router marker stays next to it.

R5 (``make gds views``) passed every check of the run (build/signoff_route3):

=============================== ============ ============
Figure (sign-off)               R4           R5
=============================== ============ ============
Setup WNS, func, slow           +0.157 ns    +0.116 ns
Hold WNS, func, fast            +0.030 ns    +0.089 ns
Hold WNS, shift, fast           -0.029 ns    +0.089 ns
Hold WNS, shift, slow           +0.282 ns    +0.229 ns
Router violations               1            0
Antenna nets                    1            0
Clock latency (largest mean)    2.613 ns     2.599 ns
Clock skew                      0.493 ns     0.339 ns
Port skew                       0.285 ns     0.145 ns
Clock-pin slew, typical         60.7 ps      60.7 ps
=============================== ============ ============

The flow's own figures for R5 were +0.090 ns of setup and +0.077 ns of hold
in the functional mode, within 0.03 ns of sign-off. The ECO repaired setup
from -0.181 ns on the routed design by resizing 27 cells. Design repair
resized 9 cells and added 5 buffers for two slew or load misses, hold repair
in the shift mode added 256 delay cells, and the router closed in one call.

Global routing of R5 still overflowed by 889 tracks at the bank-pair ends
(record 004). The DRC and LVS decks on R5 follow in record 007, and power and
IR drop were not run.
