==============================================
012: Global-route overflow at the bank ends
==============================================

Run R9 ended its first global route with 245 tracks of overflow on 240
gcell edges, 37 of them over the raw track count, and 300 tracks on 241
edges after the repair on global routes. The router's report placed the
tightest area at (1398.6, 264.6) um, and the overflow sat in two kinds of
place: the gap of about 46 um between the back edges of the bank pairs of
lanes 0 and 1 (and of lanes 2 and 3), and the ends of the bank channels,
where the lane and crossbar wiring turns round the banks. A density map of
the route stage's DEF showed the lane gap filled with cells at 50% to 80%,
like the rest of the stripe. With the trunk nets crossing the same places,
the router gave up the trunk rule on four of them (GRT-0273).

Cause and fixes
===============

The lane gap has no pins of its own, so the placer filled it with lane
logic whose wires then leave it at both ends. A soft blockage over each gap
keeps global placement out and leaves it as a routing channel (run R10a).
The remaining overflow lay at the west ends of the bank channels of lanes 1
and 2, the two lanes next to the engine band, on horizontal gcell edges in
the column that holds the macro's west edge. Cutting the rows beside the
east and west ends of every macro frees those gcells of cell pins.

Trials
======

Each trial (T) rebuilt the block from synthesis through global routing in a
build folder of its own with 4 threads, from the flow of the run named,
and runs R10a to R10c did the same in the main build folder with 8 threads.
All were judged at global route. The first figure is the overflow at the end of the
first global route, the second at the end of the incremental global route
after repair, in tracks against the adjusted capacity.

============ ================================================== ========= =========
Run, trial   Change                                             First     End
============ ================================================== ========= =========
R9           none                                               245       300
R10a         soft blockage over the two lane gaps               120       n/a
T1           R10a, placement density 0.50 instead of 0.60       217       n/a
T2           R10a, bank channel 90 um instead of 80 um          103       64
T3           R10a, placement density 0.70                       181       181
T4           R10a, row gap 8 um round every macro               65        34
T5           R10a, row gap 12 um round every macro              164       268
T6           R10a, row gap 16 um round every macro              8         15
R10b         R10a, row gap 16 um at macro ends, 2 um elsewhere  110       91
T7           R10a, 24 um at macro ends, 2 um elsewhere          31        9
T8           R10a, 24 um at macro ends, 4 um elsewhere          21        14
R10c         R10a, 32 um at macro ends, 4 um elsewhere          11        9
T9           R10c, bank channel 86 um                           16        18
T10          R10c, soft blockages over 30 um at channel ends    35        31
T11          R10c, no supply via stacks within 30 um of the     7         9
             channel ends
T12          R10c, bank west edges at 655.20 um (on the         8         16
             routing grid)
T13          R10c, bank west edges at 604.80 um                 133       159
============ ================================================== ========= =========

Trial T1 was stopped at global route, and R10a's second figure was not
kept. T6 cut the channel to 12 rows, below the 15 rows that the read
registers, hold cells and collars are planned for, so it was not kept. The
figures scatter by tens of tracks between neighbouring settings (T4 to T6),
because each setting gives a new placement, so no single trial decides.
Lower density spread the logic and lengthened the wires (T1, demand up from
585,000 to 681,000 tracks), and higher density crowded the channel ends
(T3). The row gap at the macro ends is the one change that lowered the
overflow in every trial that had it, and R10c took 32 um at the ends and
4 um above and below, the same 4 um that the clock stage already cut for
rule NW.b1.

Result
======

R10 (the layout of the run record "Sign-off of run R10 and release 1.0") keeps R10c's floorplan. Its
route stage reports::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

============================== ============== ==============
Figure                         R9             R10
============================== ============== ==============
Overflow, first global route   245 tracks     11 tracks
Overflow, end of global route  300 tracks     9 tracks
Edges over the raw track count 37             0
Trunk nets without the rule    4 (GRT-0273)   0
Global route, wall time        73.8 s         5.3 s
Detailed route, wall time      68.8 s         25.9 s
Router violations after route  0              0
============================== ============== ==============

The goal of no overflow at the end of global routing is not met. The nine
tracks lie on single gcell edges at the west end of lane 2's bank channel
and along the pin edge of its bank B, each one track over the capacity
less the router's 5% reserve and within the raw track count, and the
detailed router closes them with no violation. Trials T9 to T13 tried the
channel height, the cell density at the channel ends, the supply vias
there and the alignment of the bank edges to the routing grid, and none
reached zero.
