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

The block is built with ``NUM_ENGINES`` = 1. The figures in this document
come from run R9, one ``make gds views`` with 8 threads on the RTL and flow
of commit 2ededc7, and from the whole sign-off run on its final layout.
Figures of earlier runs are kept only where a derivation or a comparison
needs them, and each is marked with its run. The SRAM figures rest on the
kit's Liberty views, which are characterized at the slow, typical and fast
corners.

1.1 Outline
-----------

The outline is sized from the measured area at 54% starting utilization.
Every flop is counted at the area of its scan twin (``sg13g2_dfrbpq_1`` at
48.99 um2 counts as ``sg13g2_sdfrbpq_1`` at 63.50 um2), so the scan step
that follows does not crowd the rows. The area of run R9 at its floorplan
stage is given in the following table.

==================================== ============
Item                                 Area (um2)
==================================== ============
standard cells as synthesized        581,796
standard cells, flops as scan flops  671,486
16 SRAM macros                       799,821
core at 54%                          2,724,643
==================================== ============

The die is 3:2, and the core lies inside it with a margin of at least 20 um.
The margins round up to whole sites (0.48 um) in x and whole rows (3.78 um)
in y, which gives 20.16 um and 22.68 um. With the die height H, the core
area is (1.5 H - 40.32)(H - 45.36), and solving for 2,724,643 um2 and
rounding the core to whole rows and sites gives the sizes in the following
table.

======= ================== ===============
Item    Size (um)          Area (mm2)
======= ================== ===============
die     2075.04 x 1383.48  2.871
core    2034.72 x 1338.12  2.723
======= ================== ===============

The die ratio is 1.4999 and the starting utilization is 54.04%. The outline
was frozen with the RTL at commit 2ededc7. Run P1 at two engines gave a die
of 2148.96 x 1432.62 um from 780,178 um2 of cells, so the second engine
costs about 0.20 mm2 of core. The floorplan script computes the outline from
the netlist, so a later change of the RTL would move it.

1.2 Stripes
-----------

A lane stripe is 69 rows (260.82 um) high. That holds the bank pair
(2 x 64.36 um with an 83.06 um channel, 211.78 um in all) with about 24 um of
rows above and below it. Beside each 118.78 um calibration or delay SRAM it
leaves 142 um, or 34 rows past the 10 um halo, for the lane's logic. The
engine band takes the rest of the core height. The stripes of run R9 are
listed in the following table, with the cell density that each reached at
the place stage against the budget of 60% of its free rows.

======= =================== ========= =========
Stripe  y (um)              Height    Density
======= =================== ========= =========
lane 0  22.68 to 283.50     260.82    25.5%
lane 1  283.50 to 544.32    260.82    41.1%
engine  544.32 to 839.16    294.84    53.0%
lane 2  839.16 to 1099.98   260.82    41.0%
lane 3  1099.98 to 1360.80  260.82    20.5%
======= =================== ========= =========

Lanes 0 and 3 stay sparse because the placer pulls each lane's logic toward
the engine band, which reads every lane. With one engine the band is
49.14 um lower than in run P1 at two engines.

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
bank A         645.12    45.36      MX       784.48 x 64.36
bank B         645.12    192.78     R0       784.48 x 64.36
delay          1638.24   162.54     MX       416.64 x 118.78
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
run R9 this removed 172 buffers and moved 768 registers, and after repair
every ``A_DOUT`` pin had its register within 50 um.

2. Pins
=======

The signal pins are placed by edge and stripe as given in the following
table. West and east pins are on Metal3 and south pins on Metal2.

================================ ====== ===================================
Ports                            Edge   Span in run R9 (um)
================================ ====== ===================================
``hit0_*``                       west   y 151.46 to 283.50
``hit1_*``                       west   y 412.28 to 544.32
``hit2_*``                       west   y 839.16 to 969.02
``hit3_*``                       west   y 1099.98 to 1229.84
``clu_*``                        east   y 544.32 to 839.16 (engine band)
clocks and resets                south  x 937.52 to 1137.52 (centre)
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
to Metal5 stay free for signals over the logic. The grid of run R9 is listed
in the following table.

============== ============ ========= ========= ================================
Layer          Direction    Width     Pitch     Use
============== ============ ========= ========= ================================
Metal1         horizontal   0.44 um   rows      cell rails
Metal5         horizontal   2.0 um    20 um     over the SRAMs, crossing their
                                                Metal4 supply pins
TopMetal1      vertical     4.0 um    50 um     core straps, 40 or 41 per net
TopMetal2      horizontal   4.0 um    50 um     core straps, 26 or 27 per net
TopMetal1/2    ring         5.0 um    2 um gap  4.5 um outside the core
============== ============ ========= ========= ================================

``VDD!`` and ``VDDARRAY!`` of every SRAM join ``VDD``, and ``VSS!`` joins
``VSS``.

3.2 Supply pins
---------------

Each rail has six TopMetal2 pins, three on the north side of its ring and
three on the south, centred at 1/6, 1/2 and 5/6 of the die width (x =
345.84, 1037.52 and 1729.20 um in run R9) and 20 um long. The chip's
TopMetal2 straps join the block there.

3.3 Power and IR drop
---------------------

Static drop must stay within 2% at 1.25 times the workload's power, which
is 1.6% or 19.2 mV at the workload's power. With the rail current I, the
sheet resistances of the technology LEF and the current drawn evenly over
the core, the drop divides as given in the following table.

================================ ================================ ============
Path                             Model                            Drop
================================ ================================ ============
TopMetal2 ring                   pin to the midpoint between      0.0418 I
                                 pins, 346 um at 2.9 mohm/um,
                                 I/12 each way
TopMetal1 straps                 1338 um at 5.25 mohm/um, fed     0.0220 I
                                 at both ends, I/40 each
via stacks Metal1 to TopMetal1   7,080 crossings per net at       0.0014 I
                                 about 10 ohm
Metal1 rails                     25 um to the nearest strap       0.0003 I
================================ ================================ ============

The sum is 0.066 ohm times I for ``VDD``, which has 40 TopMetal1 straps,
leaving out the TopMetal2 straps, which only lower it. The budget of 19.2 mV
then holds up to 0.29 A per rail, or 0.35 W at 1.2 V.

The sign-off run on R9 measured 42.33 mW on the testbench's workload run
(mode ``func``, typical corner), which is 35.3 mA per rail at 1.2 V. The
activity comes from a simulation without cell delays, so glitch power is
left out. The parts of that power are given in the following table.

================================ ============
Part                             Power (mW)
================================ ============
internal                         32.79
switching                        9.53
leakage                          0.01
clock network                    10.08
registers                        13.73
combinational logic              4.73
SRAM macros                      13.79
================================ ============

The model above gives 2.3 mV at that current. The sign-off analysis, static
with the supply held ideal at the six TopMetal2 pins of each rail, read a
worst drop of 0.177% (2.12 mV) on ``VDD`` at a clock buffer of lane 0 above
bank B (1128.24, 268.89 um) and 0.176% (2.11 mV) on ``VSS`` beside it,
against the limit of 1.6%.

Standard-cell idle power must stay within 15% of the power at full load.
``make check-idle-power`` runs the testbench's idle run (no hits, the block
configured, every clock running) and its workload run on the final netlist,
and computes the power of each interval with the nominal parasitics of the
ECO stage at the typical corner. Its figures for run R9 are given in the
following table.

================================ ============ ============
Group (mW)                       Idle         Workload
================================ ============ ============
registers                        1.561        13.552
combinational logic              0.021        4.735
clock network                    1.611        10.267
SRAM macros                      0.008        13.773
total                            3.200        42.324
standard cells                   3.192        28.551
================================ ============ ============

The idle standard-cell power is 11.2% of that at full load, so the check
passes. The intervals are 8,311 to 38,383 ns of the idle run and 150,041 to
180,113 ns of the workload run. In run R8, before the unit gates were
added, the share was 49.8%, because the free core tree and its flops kept
switching.

3.4 Current density
-------------------

The technology LEF's DC limits are derated to 60% and must hold at 1.25
times the workload's current. They are given per um of width on the metal
layers and per cut on the via layers. ``make check-em`` reads the grid
analysis and the power check of one sign-off run, which must have read the
final layout. Its rows rest on the following figures.

=================== =============================================================
Rows                Figures
=================== =============================================================
Metal1 rail bound   The power of every cell on a rail segment (below).
Metal1 rail links   The currents of the rail links that the grid analysis lists.
Metal1 cell pins    The currents of the links into cell supply pins that the
                    grid analysis lists.
Metal2 to TopMetal2 The currents of the grid analysis, each divided by the width
and SRAM pins       of the shape that holds it, measured across the current.
via layers          The currents of the resistors of each via array of the grid
                    analysis, added up and shared evenly over its cuts.
=================== =============================================================

The current files of the grid analysis leave out about 8,000 short Metal1
links of each net, mostly 0.3 to 0.4 um long where the pin stubs of the cells
meet the rails, and the currents at the Metal1 nodes do not balance. The
rails are therefore judged by a bound that does not rest on those links. A
rail takes current only from the via stacks that join it to TopMetal1, so
the cells on a rail segment between two adjacent stacks, or between a stack
and the end of the rail, draw all of their current through the segment's
ends. The segment is taken to carry at most the sum of their currents, and a
cell whose pin spans a stack counts on both sides. The cell's
current is its power in the sign-off power check (mode ``func``, typical
corner, the workload's interval, per instance) times 1.25, divided by the
supply voltage of 1.2 V. The bound is compared with 60% of the Metal1 limit
at the rail width of 0.44 um, which is 0.264 mA.

The check fails on a line of the current files or of the power table that it
cannot read, a run whose report names another layout, per-instance powers
that miss the run's standard-cell power by more than 2%, a segment that no
shape of the net holds, a via resistor that does not match exactly one via
of the net, a via without current, a rail without a via stack, and a cell
whose supply pin touches no rail, more than one rail, or no segment of its
rail.

The figures below come from ``make check-em`` on the final layout of run
R9 and the whole sign-off run on it. That run's per-instance powers add up
to its standard-cell power of 28.54 mW over 135,123 standard cells. The
worst segment or via of each row is given in the following table, with the
current already scaled by 1.25. Coordinates are in um.

========== ========== ======== ======== ======= ======= ===================================
Layer      Shapes     Worst    Limit    Unit    Ratio   Place
========== ========== ======== ======== ======= ======= ===================================
Metal1     rail bound 0.161    0.264    mA      0.610   ``VDD`` rail at y = 268.38 between
                                                        the stacks at x = 1120.16 and
                                                        1170.16, 34 cells, 154.5 uW
Metal1     rail links 0.194    0.600    mA/um   0.323   ``VSS`` rail at (595.4, 1164.24)
Metal1     cell pins  0.171    0.600    mA/um   0.284   ``VSS`` pin of the lane 2 delay
                                                        SRAM pin gate
Via1       stacks     0.0086   0.240    mA/cut  0.036   ``VDD`` stack at (1120.16, 268.38)
Metal2     via pads   0.0034   1.200    mA/um   0.003   ``VDD`` at (5.1, 963.90)
Via2       stacks     0.0086   0.240    mA/cut  0.036   same stack as Via1
Metal3     via pads   0.0004   1.200    mA/um   0.000   ``VDD`` at (5.0, 963.90)
Via3       stacks     0.0086   0.240    mA/cut  0.036   same stack as Via1
Metal4     via pads   0.0002   1.200    mA/um   0.000   ``VDD`` at (5.1, 963.90)
Metal4     SRAM pins  0.052    1.200    mA/um   0.044   ``VSS`` pin of the lane 3
                                                        calibration SRAM
Via4       vias       0.0086   0.240    mA/cut  0.036   same stack as Via1
Metal5     straps     0.065    1.200    mA/um   0.054   ``VDD`` SRAM strap at (1022.3, 60.36)
TopVia1    vias       0.063    0.840    mA/cut  0.075   ``VSS`` SRAM strap to TopMetal1 at
                                                        (345.16, 27.68)
TopMetal1  straps     0.412    9.000    mA/um   0.046   ``VSS`` strap at x = 345.16 where
                                                        it meets the south ring
TopVia2    vias       0.412    6.000    mA/cut  0.069   ``VSS`` strap to ring at
                                                        (345.16, 15.68)
TopMetal2  ring       0.846    9.600    mA/um   0.088   ``VDD`` south ring near the pin
                                                        at x = 345.84
========== ========== ======== ======== ======= ======= ===================================

The worst of all rows is the rail bound at 0.610, on a segment in the lane 0
stripe. On
the final layout of run R8, before the unit clock gates, the same check gave
0.389 on the rail bound. With the current scaled by 6.25 instead of 1.25
(``make check-em-bad``, run on R8) the check fails on the rail bound, and on
the rail links and cell pins as well.

The bound leaves out current that passes through a segment from one stack to
the next, driven by the difference in voltage between the stacks. The listed
rail links show such current, so their row is still judged, but in the links
that the files leave out it is not seen. One comparison of the listed rail
links with the bound of their segments, made on run R8 outside the check,
found links that carry up to 27 uA more than the cells of their segment draw
at the workload's power, which is 0.126 of the limit at 1.25 times. The
cell pin row is not a bound either, because the listed links into cell pins
do not follow the power of the cells around them (38.6 uA reaches the pin
node of ``u_ahb_bridge._0928_``, whose neighbours each draw less than 1 uW).

The analysis joins a via to a node of each layer that can lie off the via,
up to 4.4 um along a TopMetal1 strap in run R8, so a via resistor is
matched to the via that lies within 2.5 um of one end and within 10 um of
the other. No resistor matched two vias. A link from a rail node to a node
inside a cell pin runs at a slant and takes the width of the narrower
shape.

4. Clocks
=========

Each clock enters on the south edge near the centre. ``clk_core`` passes
through ``u_core_clock_mux`` and ``hclk`` through ``u_fabric_clock_mux``,
where ``test_mode`` selects ``wrck`` in scan shift. ``wrck`` also reaches the
wrapper registers directly. The core tree feeds the clock gates of each
unit and register group (``sg13g2_slgcp_1``, 110 in run R9), the SRAMs and
the flops behind them.

The kit's fanout limit of 8 holds on clock nets too, so leaf clusters have
at most 8 sinks. The nets from the ``clk_core`` port through the mux and the
tree down to the clock gates nearest the root take a rule of double width
and spacing (``clock_trunk``). Nets that reach registers or macros keep the
default rule.

5. Results
==========

The synthesis and placement of run R9 gave the figures in the following
table. Cells are counted without the 16 macros, and the count without
buffers leaves out buffers, delay cells and tie cells.

=========================================== ==================
Figure                                      Run R9
=========================================== ==================
cells after synthesis                       36,094
cells after synthesis, without buffers      33,371
registers                                   6,179
cells after placement and repair            41,831
cells after placement, without buffers      35,509
standard-cell area after placement          708,821 um2
worst setup slack, slow corner, placed      -0.415 ns
worst setup slack, slow corner, repaired    +0.535 ns
total negative slack after repair           0
worst hold slack, fast corner, placed       -0.242 ns
worst setup slack after the tree (slow)     +0.306 ns
worst hold slack after the tree (fast)      +0.098 ns
=========================================== ==================

The placed slack is taken after global placement, design repair and
legalization, and the repaired slack after ``repair_timing -setup``, both
with ideal clocks, estimated wires, OCV derates and the clock uncertainty.
The repair started on the bank write registers ``bank_din`` of the lanes
and ended on the lanes' charge pipeline. The hold slack before the tree is
left to the later stages. The figures after the tree come from the clock
stage of the same run, with propagated clocks and placement wire estimates.

Area by unit after synthesis, as read at the floorplan stage of run R9, is
given in the following table. Synthesis optimizes across the module borders
and then groups each cell into one unit, so small glue such as the
crossbar's multiplexers lands in the units around it.

================================ ========= ================= ============
Unit                             Cells     Without buffers   Area (um2)
================================ ========= ================= ============
``g_engine[0].u_cluster_engine`` 6,507     6,102             87,808
``g_lane[0].u_hit_lane``         4,631     4,359             84,330
``g_lane[1].u_hit_lane``         4,666     4,384             84,606
``g_lane[2].u_hit_lane``         4,686     4,423             84,909
``g_lane[3].u_hit_lane``         4,602     4,363             84,359
``u_seed_dispatcher``            3,977     3,553             54,935
``u_control_registers``          1,382     1,310             26,862
``u_cluster_output``             916       822               18,578
``u_ahb_bridge``                 918       826               12,672
``u_window_control``             782       774               10,848
top level                        2,432     1,883             20,750
``u_mbist_controller``           259       259               4,248
``u_ahb_slave``                  184       171               3,605
``u_test_wrapper``               146       136               3,057
clock muxes and reset sync       6         6                 232
all units                        36,094    33,371            581,796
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
``route``           ``flow/route.tcl``           port diodes, global route,
                                                 repair, fill, detailed route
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

The flops are swapped for their scan twins after the macros are placed and
before the grid is built, and the eight chains are stitched by location
after global placement. In run R9 6,138 flops took their scan twins (6,034
on the core tree and 104 on the fabric tree), and the chains hold 767 or 768
flops. Chain 7 passes from the core tree to the fabric tree through one
lockup latch.

The floorplan check passed on the floorplan and placed databases of run
R9.

7. Clock tree
=============

The figures of sections 7 to 10 come from run R9 and from the whole
sign-off run on its final layout.

7.1 Rows beside the macros
--------------------------

The clock stage first cuts the rows within 4 um above and below every macro,
and the cells on them move to the nearest free sites. With the 2 um halo of
the floorplan, the N-well of a row above a calibration or delay SRAM stood
1.79 um from the macro's own N-well in run R5, and rule NW.b1 asks for 1.8 um.

7.2 Build
---------

The stage then puts a buffer (``sg13g2_buf_1``) on every input and output
port that switches, 233 inputs and 112 outputs in run R9, so that the
boundary sees one known load. It builds the three trees from ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``, with ``sg13g2_buf_16`` at the root.
Leaf clusters hold at most 8 sinks within 60 um, because the kit's fanout
limit of 8 holds on clock nets too. The trees of run R9 are listed in the
following table.

=========== ======= ======== =====================================
Clock       Sinks   Buffers  Note
=========== ======= ======== =====================================
clk_core    6,067   1,866    through ``u_core_clock_mux``
hclk        104     23       through ``u_fabric_clock_mux``
wrck        43      48       wrapper registers, delayed to match
                             the muxed trees in scan shift
=========== ======= ======== =====================================

The tree builder gives the SRAM clock pins a branch of their own, which
reaches them earlier than the flops (from 0.77 ns against up to 2.81 ns in
run R9, by the clock stage's latency report on estimated wires). The early
SRAM clock adds to the time of the read path and to the hold margin at the
macro inputs, and takes the same amount from the paths into the macro
inputs.

Each lane, the seed dispatcher, the engine and the BIST sequence have a
clock gate of their own, and the gates of their register groups sit below
it. The unit gates are reached near the root of the core tree, and only the
configuration, the AHB crossing, the window timer and the synchronizers
stay on the free clock. A unit gate is clocked early (1.05 ns at the lane 0
gate against up to 2.81 ns at the flops in run R9), so its enable has less
of the period. Before repair at the clock stage the worst setup endpoint was
the enable of the lane 0 gate, at -1.775 ns, and the repair closed it.

7.3 Trunk rule
--------------

The nets from ``clk_core`` through the mux and the upper tree down to the
clock gates nearest the root take the ``clock_trunk`` rule of double width
and double spacing. The walk stops at a clock gate and at any net that
reaches a register or a macro, so leaf nets keep the default rule. Because
the unit gates sit near the root, the walk ends after a few levels, and
run R9 gave 43 trunk nets against 174 in run R8, whose first gates were
those of the register groups. The global router gave up the rule on 4 of
them to relieve congestion, so those nets are routed at the default width
and spacing. The detailed router wrote 168 um of trunk wire at the default
width as a taper where it enters a pin. The project's clock check therefore
fails on run R9, with 301 of 742 routed trunk segments narrower than twice
the default width (39 on the 4 nets without the rule, the rest in the
tapers). The sign-off routing check holds these nets to the LEF's spacing,
not to the rule's, so the double spacing rests on the router alone.

7.4 Via resistance
------------------

The kit's file of wire estimates sets every via to 2 ohm a cut, which the
session keeps in the database, while the technology LEF gives 20 ohm for
Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2. The clock, route, ECO and
final stages put the LEF's values back after the estimates are loaded. With
the estimate's values in run R4, the extraction of a trunk net came to 335
ohm against 1,218 at sign-off, and the core tree's latency to the crossing
registers came out 0.23 ns early.

7.5 Results
-----------

After the tree the constraints are read again, so that port budgets count
from the built tree, and the stage repairs slew, load, setup and hold with
a hold margin of 0.1 ns. The sign-off figures of the clocks in run R9 are
given in the following table.

=============================== =========== ==============
Figure                          Run R9      Limit
=============================== =========== ==============
mean arrival, clk_core, slow    2.797 ns
mean arrival, clk_core, typical 1.791 ns
mean arrival, clk_core, fast    1.208 ns
largest mean arrival            2.891 ns
clock skew                      0.473 ns
port register skew, clk_core    0.214 ns    0.500 ns
port register skew, worst       0.253 ns    1.500 ns
clock-pin slew, typical         53.2 ps     150 ps
=============================== =========== ==============

The port register skew is the largest distance of a register on a port path
from the mean arrival of its clock. For ``clk_core`` it is found at the lane
2 register ``bank_enable[1]`` at the slow corner. The worst of all clocks, and
the largest mean arrival, are on ``wrck`` in scan shift, where the port
register is ``hreadyout`` in ``u_ahb_slave``.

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
13,420 tracks of overflow in run R1, because the ends of the bank pairs are
short of tracks whatever the reserve.

8.2 Steps
---------

The route stage runs the steps below in this order.

1. Port diodes (below).
2. Global route, with up to 100 rounds against congestion.
3. Repair of slew and load, of setup up to 0.1 ns and of hold up to 0.1 ns,
   on the global routes, which follow every edit.
4. Antenna diodes (``sg13g2_antennanp``) on the global routes, with 10% of
   the allowed ratio in hand.
5. Fill with ``sg13g2_fill_1`` to ``sg13g2_fill_8``. Decap cells are left
   out, because they break the Metal1 rule M1.b next to some cells.
6. Detailed route on Metal1 to Metal5. One call stops once a round gains
   little, and the stage calls the router again while the count of
   violations falls, at most four times.

The block's abstract carries no antenna data for its pins, so the chip's
antenna check cannot see the gates that a chip wire into an input pin
charges. Every gate that an input pin drives therefore gets a diode
(``sg13g2_antennanp``) of its own, placed beside it on the same net before
the global route. Run R9 placed 246 port diodes. Later repairs do not keep
them beside their gates. In the final layout of run R9, 73 input pins drive
a hold delay cell that was inserted after the diodes, and 4 of the 8 diodes
of ``test_mode`` sit on a net behind a repair inverter, so that inverter has
no diode of its own.

8.3 Results
-----------

The routing figures of run R9 are given in the following table. The
overflow, violations and run times are those of the route stage, and the
wire lengths and vias are those of the final layout as read by the sign-off
run.

=================================== =============
Figure                              Run R9
=================================== =============
global-route overflow               245 tracks
router violations, first call       0
antenna violations                  0
signal wire length                  3,963,081 um
Metal1                              113,372 um
Metal2                              759,548 um
Metal3                              1,375,222 um
Metal4                              731,996 um
Metal5                              982,944 um
vias                                387,660
global route run time               74 s
detailed route run time             69 s
=================================== =============

The overflow is that left at the end of the global route, on 240 gcell
edges. It sits at the ends of the bank pairs, where the gap between bank B
of one lane and bank A of the next meets the side columns (the tightest
gcells at x = 1398.6 to 1423.8 um, y = 264.6 to 289.8 um, between lanes 0
and 1, at 130% of what the detailed router can fill). The detailed router
closes it, but detailed routing starts from a global route that is not
free of overflow. A soft blockage or a lower density over those corners at
placement has not been tried.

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
antenna diodes with a 10% margin and fills the rows before it routes. A
new cell at which a router marker stays is moved by two sites, to the right
in the first round and to the left in the next, and its nets are routed
again with the antennas checked in the same round, at most three rounds.
The ECO of run R9 is summarized in the following table.

======================================= ========= =========
Figure (stage's own extraction)         Routed    After ECO
======================================= ========= =========
hold WNS, shift, fast                   -0.046 ns +0.092 ns
hold WNS, shift, slow                   +0.053 ns +0.196 ns
setup WNS, func, slow                   +0.045 ns +0.125 ns
hold WNS, func, fast                    +0.092 ns +0.092 ns
slew and load misses, func              1         0
router violations                       0         0
======================================= ========= =========

The shift pass added 209 hold buffers. The functional pass closed in one
round. The stage fails if a router or
antenna violation remains.

10. Final layout and hand-off
=============================

10.1 Results
------------

The sign-off figures of run R9 are given in the following table. Setup is
at the slow corner and hold at the fast corner, with 5% derates, the locked
uncertainties and extracted parasitics. Mode ``mbist`` shares the functional
constraints and gives the same figures as ``func``.

=================================== ============ ============ ============
Figure                              func         shift        mbist
=================================== ============ ============ ============
setup WNS, slow                     +0.242 ns    +7.515 ns    +0.242 ns
hold WNS, fast                      +0.087 ns    +0.087 ns    +0.087 ns
hold WNS, slow                      +0.174 ns    +0.174 ns    +0.174 ns
=================================== ============ ============ ============

No setup or hold endpoint fails in any mode, so every TNS is 0. The checks
of slew, capacitance and fanout, port buffers, clocks, routing, antennas,
placement, macros, the supply grid, power and IR drop passed. The final
stage's own extraction read +0.125 ns of setup and +0.092 ns of hold. The
size of the final layout of run R9 is given in the following table.

=================================== ==============
Figure                              Run R9
=================================== ==============
standard cells, fill excluded       45,914
buffers, delay and tie cells        9,865
standard-cell area                  762,661 um2
SRAM area                           799,821 um2
core area                           2,722,700 um2
utilization                         57.39%
fill cells                          89,209
=================================== ==============

The same sign-off run gave ``SIGNOFF PASS``, with 29 checks passed and five
that had nothing to judge (frozen, rebuilt, levels, faults and record). Of
the project's own checks on run R9, the scan, four-state, memory BIST and
idle-power checks passed, and the clock check failed on the trunk width
(section 7.3). The final layout holds 376 delay cells
(``sg13g2_dlygate4sd*``). How many of the buffers serve hold alone was not
counted.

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

The kit's DRC deck, 862 rules, found no marker in the GDS of run R9, and
LVS matched all 135,139 instances, 46,678 nets and 356 ports. The SRAMs are
the kit's black boxes in both, and density was not checked, because no
metal fill is placed. Power and IR drop are given in section 3.3 and current
density in section 3.4.
