==========================================
007: DRC at the macro edges and ECO passes
==========================================

The kit's decks (``signoff run --only drc,lvs``, build/signoff_decks) passed
LVS on run R5 (138,933 instances, 47,897 nets, 356 ports) and failed DRC with
269 markers, all at macro edges::

    fail rule/M1.e: 3 at (1642.88, 542.23), (1932.68, 542.23), (1937.68, 542.23)
    fail rule/NW.b1: 266 at (1801.43, 1219.65), (1928.22, 1219.65), (2043.43, 1219.65)
         and 263 more

The NW.b1 markers lie above the top edges of two SRAMs of 256 words (the
delay SRAM of lane 3 and the calibration SRAM of lane 2), which are not pin
edges and keep the 2 um halo of the floorplan. The N-well of the first row
above reached 1220.55 um, 1.79 um from the macro's N-well at 1218.76 um,
against 1.8 um. The M1.e markers are router Metal1 wires 0.18 um above the
top edge of lane 1's delay SRAM, where the macro's wide Metal1 needs
0.22 um.

For run R6 the clock stage cuts the rows within 4 um above and below every
macro before the tree, and the route stage puts a Metal1 obstruction of
0.5 um round every macro. The placement had also changed upstream, and the
single ECO round of R5's script then left setup at -0.063 ns by its own
extraction, with the shift pass's hold cells taking the last of it. The ECO
now runs as two sessions, the shift pass first and the functional pass last,
and the functional pass repeats repair and route while setup fails, at most
three times. It closed in one round.

=============================== ============ ============
Figure                          R5           R6
=============================== ============ ============
Setup WNS, func, slow           +0.116 ns    +0.091 ns
Hold WNS, func, fast            +0.089 ns    +0.082 ns
Hold WNS, shift, fast           +0.089 ns    +0.082 ns
Global-route overflow           889          1,152
Router violations               0            0
Antenna nets                    0            0
DRC markers                     269          0
LVS                             pass         pass
Standard-cell area              777,298 um2  770,325 um2
=============================== ============ ============

The slack, electrical, clock, routing and antenna checks passed on R6
(build/signoff_route6), and so did DRC (main and extra rules, 1,280 s) and
LVS (403 s) in build/signoff_decks6. The SRAMs are the kit's black boxes in
both, and density was not checked, because no metal fill is placed.
