====================================
004: Global-route reserve and router calls
====================================

Runs R1 and R2 took the clock-stage database of commit f6294e7 (netlist
SHA-256 prefix 4a12318fb6fe) through ``flow/route.tcl`` by hand, with 8
threads, to judge the layer reserve of the global router and the detailed
router's closing.

R1 kept 0.65 of Metal2, 0.50 of Metal3 and 0.15 of Metal4 and Metal5 in
reserve. Global routing ended far over capacity, and the overflow sat at the
ends of the bank pairs, where the 49 um gap between bank B of one lane and
bank A of the next meets the side columns::

    Total          1834512        682023           37.18%            12 / 14 / 13420
    [INFO GRT-9011] Tightest area (680.4, 239.4) (705.6, 264.6) um: 142% of what
                    detailed routing can fill; 3.0% of the die is above 100%.

The demand there is above the real track count even with no reserve, so the
reserve only spread the overflow over more edges. R2 reserved 0.05 on every
layer, and the overflow fell to 877 tracks, still at the same corners. One
call of the detailed router then stopped after two rounds with 471
violations, most of them shorts and spacing at the bank corners and at the
east end of the engine band. A second call went on from those wires and
closed with no violation, and its antenna cure left no antenna violation.

The route stage therefore keeps a reserve of 0.05 and calls the router again
while the count of violations falls, at most four times.

=================================== ========== ==========
Figure                              R1         R2
=================================== ========== ==========
Global-route overflow (tracks)      13,420     877
Setup WNS on global routes (slow)   -0.010 ns  -0.681 ns
Setup WNS after repair (slow)       +0.113 ns  +0.211 ns
Router violations, first call       406        471
Router violations, second call      not run    0
Antenna nets after routing          272        0
Detailed routing, first call        42 s       50 s
=================================== ========== ==========

The overflow at global route is not cured by this change. Detailed routing
is started on it, against the rule of starting only from a route without
overflow, because the router closes it. The cure belongs to placement: a
soft blockage or a lower density over the ends of the bank pairs, which was
not tried here.
