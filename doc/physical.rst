==================================
Cluster timer: physical design
==================================

1. Floorplan
============

The block is a 3:2 die with four lane stripes and a central engine band.
Lanes 0 and 1 lie south of the band and lanes 2 and 3 north of it. In each
lane stripe the calibration SRAM sits at the west end beside the lane's hit
pins, banks A and B are stacked in the middle with their pin edges facing a
shared channel, and the delay SRAM sits at the east end with its pins toward
the engine band. The engines, crossbar, seed dispatcher, used bitmap and
output FIFO fill the band, whose east edge carries the cluster pins.

Every figure in this document comes from run P1, one ``make place`` (and
``make clock`` for section 5) on the RTL of commit 9947ff5 with
``NUM_ENGINES`` = 2. Its netlist has the SHA-256 prefix 02e5ec0fc0e5. The
SRAM figures rest on the kit's Liberty views, which are characterized at the
slow, typical and fast corners.

1.1 Outline
-----------

The outline is sized from the measured area at 54% starting utilization.
Every flop is counted at the area of its scan twin (``sg13g2_dfrbpq_1`` at
48.99 um2 counts as ``sg13g2_sdfrbpq_1`` at 63.50 um2), so the scan step
that follows does not crowd the rows. The area of run P1 is given in the
following table.

==================================== ============
Item                                 Area (um2)
==================================== ============
standard cells as synthesized        680,081
standard cells, flops as scan flops  780,178
16 SRAM macros                       799,821
core at 54%                          2,925,923
==================================== ============

The die is 3:2, and the core lies inside it with a margin of at least 20 um.
The margins round up to whole sites (0.48 um) in x and whole rows (3.78 um)
in y, which gives 20.16 um and 22.68 um. With the die height H, the core
area is (1.5 H - 40.32)(H - 45.36), and solving for 2,925,923 um2 and
rounding the core to whole rows and sites gives the sizes below.

======= ================== ===============
Item    Size (um)          Area (mm2)
======= ================== ===============
die     2148.96 x 1432.62  3.079
core    2108.64 x 1387.26  2.925
======= ================== ===============

The die ratio is 1.5000 and the starting utilization is 54.01%. The outline
is computed by the floorplan script from the netlist, so it follows the RTL
until the outline is frozen.

1.2 Stripes
-----------

A lane stripe is 69 rows (260.82 um) high. That holds the bank pair
(2 x 64.36 um with an 83.06 um channel, 211.78 um in all) with about 24 um of
rows above and below it. Beside each 118.78 um calibration or delay SRAM it
leaves 142 um, or 34 rows past the 10 um halo, for the lane's logic. The engine band takes the rest
of the core height. The stripes of run P1 are listed in the following table,
with the cell density that each reached after placement against the budget
of 60% of its free rows.

======= =================== ========= =========
Stripe  y (um)              Height    Density
======= =================== ========= =========
lane 0  22.68 to 283.50     260.82    21.3%
lane 1  283.50 to 544.32    260.82    42.5%
engine  544.32 to 888.30    343.98    44.0%
lane 2  888.30 to 1149.12   260.82    36.7%
lane 3  1149.12 to 1409.94  260.82    20.3%
======= =================== ========= =========

Lanes 0 and 3 stay sparse because the placer pulls each lane's logic toward
the engine band, which reads every lane.

1.3 Macros
----------

Every macro has all of its signal pins on its bottom edge in R0 (Metal2),
and its supply pins run north on Metal4. MX therefore turns the pins to face
north. The placement script finds the macros by master and assigns each to
its lane and role by instance path (``g_lane[L]``, ``g_bank[0]`` for bank A,
``g_bank[1]`` for bank B, ``u_cal_sram`` and ``u_delay_sram``). The rules
that it applies are given in the following table.

============== ====================== ================ ================
Macro          x                      Lanes 0 and 1    Lanes 2 and 3
============== ====================== ================ ================
calibration    west core edge         stripe bottom,   stripe top, R0
                                      MX
bank A         centred in the core    lower, MX        lower, MX
bank B         centred in the core    upper, R0        upper, R0
delay          east core edge         stripe top, MX   stripe bottom,
                                                       R0
============== ====================== ================ ================

So the calibration and delay SRAMs face the engine band, and the two banks
of a lane face each other. The resulting places of lane 0 are listed in the
following table. The other lanes repeat them at their own stripe.

============== ========= ========== ======== ====================
Macro          x (um)    y (um)     Orient   Size (um)
============== ========= ========== ======== ====================
calibration    20.16     22.68      MX       416.64 x 118.78
bank A         682.08    45.36      MX       784.48 x 64.36
bank B         682.08    192.78     R0       784.48 x 64.36
delay          1712.16   162.54     MX       416.64 x 118.78
============== ========= ========== ======== ====================

1.4 Bank channels and halos
---------------------------

Bank A ends at y = 109.72 um in lane 0 and bank B starts at 192.78 um, so
the channel is 83.06 um high. A hard placement blockage of 10 um covers the
pin edge of every macro, which leaves 63.06 um, or 16 full rows, for the
read registers, hold cells and BIST collars. The channel has no soft
blockage. The other macro edges keep 2 um, by cutting the rows.

1.5 Read registers
------------------

``A_DOUT`` allows 0.064 pF, about 350 um of wire, and the read data must be
registered beside the macro. After global placement the flow removes any
buffer on an ``A_DOUT`` net and moves each read register to the row just
past the halo at its pin, where legalization spreads them along the edge. In
run P1 this moved 768 registers, and after repair every ``A_DOUT`` pin had
its register within 50 um.

2. Pins
=======

The signal pins are placed by edge and stripe as given in the following
table. West and east pins are on Metal3 and south pins on Metal2.

================================ ====== ===================================
Ports                            Edge   Span in run P1 (um)
================================ ====== ===================================
``hit0_*``                       west   y 151.46 to 283.50
``hit1_*``                       west   y 412.28 to 544.32
``hit2_*``                       west   y 888.30 to 1018.16
``hit3_*``                       west   y 1149.12 to 1278.98
``clu_*``                        east   y 544.32 to 888.30 (engine band)
clocks and resets                south  x 974.48 to 1174.48 (centre)
``ahb_*``, wrapper, scan,        south  x 446.80 to the east corner
``test_mode``
================================ ====== ===================================

Each hit span is the part of its stripe that the calibration SRAM and its
halo leave free, so the input registers sit between the pins and the SRAM.
The south pins stay clear of lane 0's calibration SRAM, which stands on the
south core edge from x = 20.16 um to 436.80 um.

3. Power grid
=============

3.1 Structure
-------------

The grid uses Metal1 rails, TopMetal1 and TopMetal2 straps over the core and
Metal5 straps over the SRAMs. The rails join TopMetal1 directly, so Metal2
to Metal5 stay free for signals over the logic. The grid is listed in the
following table.

============== ============ ========= ========= ================================
Layer          Direction    Width     Pitch     Use
============== ============ ========= ========= ================================
Metal1         horizontal   0.44 um   rows      cell rails
Metal5         horizontal   2.0 um    20 um     over the SRAMs, crossing their
                                                Metal4 supply pins
TopMetal1      vertical     4.0 um    50 um     core straps, 42 per net
TopMetal2      horizontal   4.0 um    50 um     core straps, 27 or 28 per net
TopMetal1/2    ring         5.0 um    2 um gap  4.5 um outside the core
============== ============ ========= ========= ================================

``VDD!`` and ``VDDARRAY!`` of every SRAM join ``VDD``, and ``VSS!`` joins
``VSS``.

3.2 Supply pins
---------------

Each rail has six TopMetal2 pins, three on the north side of its ring and
three on the south, centred at 1/6, 1/2 and 5/6 of the die width (x =
358.16, 1074.48 and 1790.80 um) and 20 um long. The chip's TopMetal2 straps
join the block there.

3.3 IR drop
-----------

Static drop must stay within 2% at 1.25 times the workload's power, which
is 1.6% or 19.2 mV at the workload's power. With the rail current I, the
sheet resistances of the technology LEF and the current drawn evenly over
the core, the drop divides as given in the following table.

================================ ================================ ============
Path                             Model                            Drop
================================ ================================ ============
TopMetal2 ring                   pin to the midpoint between      0.0433 I
                                 pins, 358 um at 2.9 mohm/um,
                                 I/12 each way
TopMetal1 straps                 1387 um at 5.25 mohm/um, fed     0.0217 I
                                 at both ends, I/42 each
via stacks Metal1 to TopMetal1   7,728 crossings per net at       0.0013 I
                                 about 10 ohm
Metal1 rails                     25 um to the nearest strap       0.0002 I
================================ ================================ ============

The sum is 0.067 ohm times I, leaving out the TopMetal2 straps, which only
lower it. The budget of 19.2 mV then holds up to 0.29 A per rail, or
0.34 W at 1.2 V. The workload's power is not yet measured, because it needs
the routed netlist and the testbench's activity.

``analyze_power_grid`` on the placed design of run P1, with the timer's
default activity (4.3 mW at the slow corner), read a worst drop of 0.77%
beside the core clock mux. Before the tree is built that mux drives every
clock pin of the core, so this drop is an artefact of the ideal clock and
the sign-off analysis after routing decides.

3.4 Current density
-------------------

The technology LEF's DC limits are derated to 60% and held at 1.25 times
the workload's current. At 0.29 A per rail a ring branch carries at most
24 mA against 48 mA on 5 um of TopMetal2, a TopMetal1 strap end 3.4 mA
against 36 mA, and a Metal1 rail 19 uA against 0.26 mA. The via arrays
under the SRAM straps (Via4, 0.24 mA per cut after derating) are not yet
checked and wait for the sign-off current report.

4. Clocks
=========

Each clock enters on the south edge near the centre. ``clk_core`` passes
through ``u_core_clock_mux`` and ``hclk`` through ``u_fabric_clock_mux``,
where ``test_mode`` selects ``wrck`` in scan shift. ``wrck`` also reaches the
wrapper registers directly. The core tree feeds the clock gates of each
unit and register group (``sg13g2_slgcp_1``, 78 in run P1), the SRAMs and
the flops behind them.

The kit's fanout limit of 8 holds on clock nets too, so leaf clusters have
at most 8 sinks. The nets from the ``clk_core`` port through the mux and the
tree down to the clock gates nearest the root take a rule of double width
and spacing (``clock_trunk``). Nets that reach registers or macros keep the
default rule.

5. Results
==========

Run P1 gave the figures in the following table. Cells are counted without
the 16 macros, and the count without buffers leaves out buffers, delay
cells and tie cells.

=========================================== ==================
Figure                                      Run P1
=========================================== ==================
cells after synthesis                       44,196
cells after synthesis, without buffers      41,302
registers                                   6,896
cells after placement and repair            48,362
cells after placement, without buffers      42,603
worst setup slack, slow corner, placed      -1.269 ns
worst setup slack, slow corner, repaired    +0.503 ns
total negative slack after repair           0
worst setup slack after the tree (slow)     +0.793 ns
worst hold slack after the tree (fast)      +0.100 ns
=========================================== ==================

The placed slack is taken after global placement, design repair and
legalization, and the repaired slack after ``repair_timing -setup``, both
with ideal clocks, estimated wires, OCV derates and the clock uncertainty.
The worst placed path runs through the merge of a lane, from ``l4_word`` to
the bank write register ``bank_din``, where three gates of drive 1 each
drive a long wire. Repair sizes and buffers them. The figures after the tree
come from ``make clock`` on the same run, with propagated clocks and
placement wire estimates. Its core tree reaches the latest flop after
2.58 ns and the SRAM clock pins about 1 ns earlier, which the later stages
must balance.

Area by unit after synthesis is given in the following table. Synthesis
optimizes across the module borders and then groups each cell into one
unit, so small glue such as the crossbar's multiplexers lands in the units
around it.

================================ ========= ================= ============
Unit                             Cells     Without buffers   Area (um2)
================================ ========= ================= ============
``g_engine[0].u_cluster_engine`` 6,411     6,018             86,549
``g_engine[1].u_cluster_engine`` 6,396     5,981             86,474
``g_lane[L].u_hit_lane``, each   5,332     5,024             90,328
``u_seed_dispatcher``            4,395     4,035             56,930
``u_control_registers``          1,370     1,301             26,761
``u_cluster_output``             977       878               19,126
``u_ahb_bridge``                 687       615               10,694
``u_window_control``             790       782               10,549
top level                        1,258     1,035             10,640
``u_mbist_controller``           244       244               4,048
``u_ahb_slave``                  186       172               3,594
``u_test_wrapper``               144       135               3,052
``u_bank_crossbar``              4         4                 120
clock muxes and reset sync       6         6                 232
all units                        44,196    41,302            680,081
================================ ========= ================= ============

6. Flow
=======

The flow runs from the Makefile, and each stage saves its database as
``.odb`` and DEF under ``build/flow``. A stage runs again only when the
content of its inputs changes, which a SHA-256 stamp of the inputs records.
The stages are listed in the following table.

=================== ============================ ==============================
Target              Script                       Result
=================== ============================ ==============================
``synth``           synthesis script, tools      netlist, area and timing
``floorplan``       ``flow/floorplan.tcl``,      outline, macros, pins, grid
                    ``flow/power_grid.tcl``
``place``           ``flow/place.tcl``           placed design and checks
``clock``           ``flow/clock.tcl``           port buffers, trees, trunk
                                                 rule, repair
``route``           ``flow/route.tcl``           global route, repair, fill,
                                                 detailed route
``eco``             ``flow/eco.tcl``             repair on extracted wires
``final``           ``flow/finish.tcl``          final database, netlist, SPEF
``gds``             ``scripts/merge_gds.py``     GDS and layout picture
``views``           ``flow/views.tcl``           abstract, timing models, SDC
``check_floorplan`` ``scripts/check_floorplan``  floorplan and scan rules
=================== ============================ ==============================

Every stage stops on a constraint that matches nothing. The place stage
also stops on an unconstrained endpoint, a macro that is not fixed, lies
outside the core, overlaps another or is off the placement grid, and on a
supply pin that is not connected or a supply net that ``check_power_grid``
rejects. Each of these was seen to stop the stage once on a broken input.
The floorplan check fails on a macro turned the wrong way, a missing halo
and a pin on the wrong edge, as seen once on a broken DEF.

Run P1 passed every floorplan check but the scan chains. Scan flops are not
yet inserted, so that check fails until they are. Their place in the flow is
fixed: the flops are swapped for their scan twins after the macros are
placed and before the grid is built, and the eight chains are stitched by
location after global placement, with a lockup latch where a chain passes
between the core and fabric trees.

The workload's power, IR drop and current density are not run yet.

7. Clock tree
=============

The figures of sections 7 to 10 come from run R6, ``make gds views`` with 8
threads on the netlist with the SHA-256 prefix 4a12318fb6fe, and from the
sign-off run on its final DEF (``signoff run --only
slack,electrical,clocks,routing,antenna``). The SRAM timing rests on the
kit's Liberty views at the slow, typical and fast corners.

7.1 Rows beside the macros
--------------------------

The clock stage first cuts the rows within 4 um above and below every macro,
and the cells on them move to the nearest free sites. With the 2 um halo of
the floorplan, the N-well of a row above a calibration or delay SRAM stood
1.79 um from the macro's own N-well, and rule NW.b1 asks for 1.8 um.

7.2 Build
---------

The stage then puts a buffer (``sg13g2_buf_1``) on every input and output
port that switches, 233 inputs and 112 outputs, so that the boundary sees
one known load. It builds the three trees from ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``, with ``sg13g2_buf_16`` at the root.
Leaf clusters hold at most 8 sinks within 60 um, because the kit's fanout
limit of 8 holds on clock nets too. The trees of run R6 are listed in the
following table.

=========== ======= ======== =====================================
Clock       Sinks   Buffers  Note
=========== ======= ======== =====================================
clk_core    6,124   1,835    through ``u_core_clock_mux``
hclk        104     41       through ``u_fabric_clock_mux``
wrck        43      40       wrapper registers, delayed to match
                             the muxed trees in scan shift
=========== ======= ======== =====================================

The tree builder gives the SRAM clock pins a branch of their own, which
reaches them earlier than the flops (from 1.27 ns against up to 2.34 ns at
the slow corner, by the stage's wire estimate). The early SRAM clock adds to
the time of the read path and to the hold margin at the macro inputs, and
takes the same amount from the paths into the macro inputs.

7.3 Trunk rule
--------------

The nets from ``clk_core`` through the mux and the upper tree down to the
clock gates nearest the root take the ``clock_trunk`` rule of double width
and double spacing. The walk stops at a clock gate and at any net that
reaches a register or a macro, so leaf nets keep the default rule. Run R6
gave 153 trunk nets. The router writes 996 um of their wire at the default
width as a taper where it enters a pin, 9.0 um of it on 10 nets where the
pin's surroundings left no room for the wide rule. The sign-off routing
check holds these nets to the LEF's spacing, not to the rule's, so the
double spacing rests on the router alone.

7.4 Via resistance
------------------

The kit's file of wire estimates sets every via to 2 ohm a cut, which the
session keeps in the database, while the technology LEF gives 20 ohm for
Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2. The clock, route, ECO and
final stages put the LEF's values back after the estimates are loaded. With
the estimate's values, the extraction of a trunk net came to 335 ohm
against 1,218 at sign-off, and the core tree's latency to the crossing
registers came out 0.23 ns early.

7.5 Results
-----------

After the tree the constraints are read again, so that port budgets count
from the built tree, and the stage repairs slew, load, setup and hold with
a hold margin of 0.1 ns. The sign-off figures of the clocks in run R6 are
given in the following table.

=============================== =========== ==============
Figure                          Run R6      Limit
=============================== =========== ==============
mean arrival, clk_core, slow    2.399 ns
mean arrival, clk_core, typical 1.567 ns
mean arrival, clk_core, fast    1.088 ns
largest mean arrival            2.499 ns
clock skew                      0.328 ns
port register skew, clk_core    0.117 ns    0.500 ns
port register skew, worst       0.144 ns    1.500 ns
clock-pin slew, typical         60.6 ps     150 ps
=============================== =========== ==============

The port register skew is the largest distance of a register on a port path
from the mean arrival of its clock. For ``clk_core`` it is found at
``u_cluster_output`` at the slow corner, and the worst of all clocks at
``u_ahb_bridge`` on ``wrck`` in scan shift.

8. Routing
==========

8.1 Layers and reserve
----------------------

Signals and clocks route on Metal2 to Metal5. Metal1 carries only the ways
into cell pins and short jogs, and Metal5, TopMetal1 and TopMetal2 carry the
grid. A Metal1 obstruction of 0.5 um runs round every macro, because the
router kept Metal1 wires 0.18 um from an SRAM edge, where the macro's wide
Metal1 needs 0.22 um (rule M1.e). The global router keeps 0.05 of every
layer in reserve. A larger reserve (0.65 on Metal2 and 0.5 on Metal3) left
13,420 tracks of overflow, because the ends of the bank pairs are short of
tracks whatever the reserve.

8.2 Steps
---------

The route stage runs the steps below in this order.

1. Global route, with up to 100 rounds against congestion.
2. Repair of slew and load, of setup up to 0.1 ns and of hold up to 0.1 ns,
   on the global routes, which follow every edit.
3. Antenna diodes (``sg13g2_antennanp``) on the global routes, with 10% of
   the allowed ratio in hand.
4. Fill with ``sg13g2_fill_1`` to ``sg13g2_fill_8``. Decap cells are left
   out, because they break the Metal1 rule M1.b next to some cells.
5. Detailed route on Metal1 to Metal5. One call stops once a round gains
   little, and the stage calls the router again while the count of
   violations falls, at most four times.

8.3 Results
-----------

The routing figures of run R6 are given in the following table.

=================================== =============
Figure                              Run R6
=================================== =============
global-route overflow               1,152 tracks
router violations, first call       0
antenna violations                  0
signal wire length                  4,239,500 um
Metal1                              153,870 um
Metal2                              839,500 um
Metal3                              1,412,900 um
Metal4                              793,840 um
Metal5                              1,039,500 um
vias                                416,450
clock stage run time                24 s
route stage run time                4 min 33 s
=================================== =============

The overflow sits at the ends of the bank pairs, where the gap between
bank B of one lane and bank A of the next meets the side columns (the
tightest gcells at x = 680 to 706 um, y = 239 to 265 um). The detailed
router closes it, but detailed routing starts from a global route that is
not free of overflow. A soft blockage or a lower density over those corners
at placement has not been tried.

9. ECO stage
============

The ECO stage works on the routed database with extracted parasitics. The
extraction uses the kit's rules (``IHP_rcx_patterns.rules``), which hold one
nominal model. The slow and fast corners take its capacitance 12% higher and
lower, the spread of the kit's corner rules. Each pass first saves the
design, because extraction drops the router's patches.

The stage runs in two passes. The stages before time the functional mode
alone, so the first pass loads the shift constraints and repairs hold up to
0.05 ns there, where the scan inputs and the crossings between the core and
fabric trees have hold checks on ``wrck``. The second pass repairs slew and
load, setup up to 0.1 ns and hold up to 0.05 ns in the functional mode. It
routes again after each round and goes round again while the functional mode
fails, at most three times, because the repair judges the wires that it
removes by estimate. The functional pass comes last, so that the hold cells
of the shift pass cannot take the last setup slack. Each round places
antenna diodes with a 10% margin and fills the rows before it routes, and
any new cell at which a router marker stays is moved by two sites. The ECO
of run R6 is summarized in the following table.

======================================= ========= =========
Figure (stage's own extraction)         Routed    After ECO
======================================= ========= =========
hold WNS, shift, fast                   +0.007 ns +0.080 ns
hold WNS, shift, slow                   +0.208 ns +0.272 ns
setup WNS, func, slow                   -0.420 ns +0.005 ns
hold WNS, func, fast                    +0.091 ns +0.091 ns
slew and load misses, func              1         0
router violations                       0         0
======================================= ========= =========

The functional pass closed in one round. The stage fails if a router or
antenna violation remains.

10. Final layout and hand-off
=============================

10.1 Results
------------

The sign-off figures of run R6 are given in the following table. Setup is
at the slow corner and hold at the fast corner, with 5% derates, the locked
uncertainties and extracted parasitics. Mode ``mbist`` shares the functional
constraints and gives the same figures as ``func``.

=================================== ============ ============ ============
Figure                              func         shift        mbist
=================================== ============ ============ ============
setup WNS, slow                     +0.091 ns    +6.806 ns    +0.091 ns
hold WNS, fast                      +0.082 ns    +0.082 ns    +0.082 ns
hold WNS, slow                      +0.254 ns    +0.254 ns    +0.254 ns
=================================== ============ ============ ============

No setup or hold endpoint fails in any mode, so every TNS is 0. The checks
of slew, capacitance and fanout, port buffers, clocks, routing and antennas
passed. The final stage's own extraction read +0.005 ns of setup and
+0.091 ns of hold. The size of the final layout of run R6 is given in the
following table.

=================================== ==============
Figure                              Run R6
=================================== ==============
standard cells, fill excluded       46,561
buffers, delay and tie cells        10,808
standard-cell area                  770,325 um2
SRAM area                           799,821 um2
core area                           2,722,700 um2
utilization                         57.67%
fill cells                          89,741
=================================== ==============

Hold repair placed 1,663 cells over the clock, route and ECO stages (1,269
buffers and 394 delay cells), and 593 of them drive an SRAM input directly.

10.2 GDS
--------

The GDS is streamed by KLayout from the final DEF. The kit's standard-cell
and SRAM layouts are read in place from the kit and replace the LEF
abstracts, and the merge stops if a placed master has no layout of its own
or if the top cell has no pin shapes (seen once with an SRAM layout left
out). The kit's layer map puts pin shapes on datatype 2 and their text on
datatype 25, beside the drawing on datatype 0, so the pins need no copy to
another datatype. The same step draws ``runs/layout.png``.

10.3 Views
----------

The hand-off views are written to ``build/flow/views`` and listed in the
following table. Each timing model is written in a session of its own with
one corner loaded, because with several loaded the fast model takes the
slow clock-to-output. The views take the functional constraints without the
boundary drivers (``set_driving_cell``), so the chip's own drivers are not
counted twice into the input arcs.

=================================== =======================================
File                                Content
=================================== =======================================
``cluster_timer.lef``               abstract, pins and obstructions
``cluster_timer_slow.lib``          timing model, 1.08 V, 125 C
``cluster_timer_typical.lib``       timing model, 1.20 V, 25 C
``cluster_timer_fast.lib``          timing model, 1.32 V, -40 C
``cluster_timer.v``                 final netlist, fill cells left out
``cluster_timer.slow.spef``         parasitics, capacitance +12%
``cluster_timer.typical.spef``      parasitics, nominal
``cluster_timer.fast.spef``         parasitics, capacitance -12%
``cluster_timer.sdc``               functional constraints after the tree,
                                    without boundary drivers
=================================== =======================================

The timing models leave out path exceptions with ``-through`` or ``-to``,
so the crossing bounds of the functional constraints are not in them. The
input and output delays of the SDC refer to register clock pins inside the
block (``-reference_pin``). No run has yet read the models or the abstract.

10.4 Decks
----------

The kit's DRC deck, main and extra rules, found no marker in the GDS of run
R6, and LVS matched all 138,933 instances, 47,897 nets and 356 ports. The
SRAMs are the kit's black boxes in both, and density was not checked,
because no metal fill is placed. Power, IR drop and current density were not
run.
