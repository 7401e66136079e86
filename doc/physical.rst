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

The block is built with ``NUM_ENGINES`` = 1. Run R18, the layout of
release 1.6, is its current layout: ``make gds views`` with 8 threads at
commit 6ddd7fa, a full run of the flow described here on the RTL of
revision 0x04, so its base layers are new. The sizes of its synthesized
netlist, placement and final layout (sections 1.1, 5, 6 and 10.1), its
stripe densities and read registers (sections 1.2 and 1.5), its pins
(section 2), its ECO stage (section 9) and its views and decks (sections
10.3 and 10.4) come from the flow's reports and logs, the abstract, the
floorplan and view checks and the sign-off run of R18. The other figures in
this document come from run R13, the layout of release 1.1, and from the
whole sign-off run and the project's checks on its final layout. Run R13
is one ``make gds views`` with 8 threads on the RTL of release 1.0, frozen
at commit 2ededc7. Figures of runs other than R18 and R13 are kept only
where a derivation or a comparison needs them, or where neither run
measured them again, and each is marked with its run. Run R10 is the
layout of release 1.0. Run R14, the layout of release 1.2, adds the spare
cells and revision ties of section 6 and the models of every mode of
section 10.3 to R13's flow, with a setup repair margin of 0.15 ns. Run R15,
the layout of release 1.3, is R14 with a metal patch. Run R16, the layout
of release 1.4, differs from R14 in two steps: placement takes out buffer
chains on tie nets, and the test bypass of each reset synchronizer is a
cell of its own in the RTL (section 6). Run R17, the layout of release 1.5,
differs from R16 in two steps of the flow: the read registers take two rows
(section 1.5), and the ECO stage holds a cell that it moves at a router
marker while the legalizer makes room (section 9). R18 has the outline,
floorplan settings and flow scripts of R17. Its RTL differs from that of
R17 in the seed dispatcher alone, whose hand-off of a held seed changes no
output of a block with one engine. The sign-off figures of R18 are given in
*Cluster timer: integration notes*. The SRAM figures rest on the kit's
Liberty views, which are characterized at the slow, typical and fast
corners.

1.1 Outline
-----------

The outline was sized at RTL freeze from the measured area at 54% starting
utilization. Every flop is counted at the area of its scan twin
(``sg13g2_dfrbpq_1`` at 48.99 um2 counts as ``sg13g2_sdfrbpq_1`` at
63.50 um2), so the scan step that follows does not crowd the rows. The area
at the floorplan stage of run R13, the same as in run R10, is given in the
following table.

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

======= ================== ==================================== ===========
Item    Size (um)          Box (um)                             Area (mm2)
======= ================== ==================================== ===========
die     2075.04 x 1383.48  (0, 0) to (2075.04, 1383.48)         2.871
core    2034.72 x 1338.12  (20.16, 22.68) to (2054.88, 1360.80) 2.723
======= ================== ==================================== ===========

The die ratio is 1.4999 and the starting utilization is 54.04% in run R13.
The outline was frozen with the RTL at commit 2ededc7, and both boxes now
stand as numbers in the block settings, so a change of the netlist no
longer moves them. On the RTL of commit 6ddd7fa the floorplan stage of run
R18 measured 579,581 um2 of standard cells as synthesized and 669,329 um2
with flops as scan flops, a starting utilization of 53.96% in the same
core. The floorplan stage still measures the area and reports the starting
utilization, and the floorplan check holds the boxes to the ratio of 1.5,
the 20 um margin and 54%. Run P1 at two engines gave a die of
2148.96 x 1432.62 um from 780,178 um2 of cells, so the second engine costs
about 0.20 mm2 of core.

1.2 Stripes
-----------

A lane stripe is 69 rows (260.82 um) high. That holds the bank pair
(2 x 64.36 um with an 83.06 um channel, 211.78 um in all) with about 24 um of
rows above and below it. Beside each 118.78 um calibration or delay SRAM it
leaves 142 um, or 34 rows past the 10 um halo, for the lane's logic. The
engine band takes the rest of the core height. The stripes are listed in the
following table, with the cell density that each reached at the place stage
of run R18 against the budget of 60% of its free rows, as measured by the
floorplan check.

======= =================== ========= =========
Stripe  y (um)              Height    Density
======= =================== ========= =========
lane 0  22.68 to 283.50     260.82    29.2%
lane 1  283.50 to 544.32    260.82    38.5%
engine  544.32 to 839.16    294.84    49.6%
lane 2  839.16 to 1099.98   260.82    38.8%
lane 3  1099.98 to 1360.80  260.82    30.4%
======= =================== ========= =========

Lanes 0 and 3 stay sparse because the placer pulls each lane's logic toward
the engine band, which reads every lane. With one engine the band is
49.14 um lower than in run P1 at two engines.

1.3 Macros
----------

Every macro has all of its signal pins on its bottom edge in R0 (Metal2),
and its supply pins run north on Metal4. MX therefore turns the pins to face
north. The floorplan script finds the macros by master and assigns each to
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

1.4 Channels, lane gaps and row gaps
------------------------------------

Bank A ends at y = 109.72 um in lane 0 and bank B starts at 192.78 um, so
the channel is 83.06 um high. A hard placement blockage of 10 um covers the
pin edge of every macro, which leaves 63.06 um, or 16 full rows, for the
read registers, hold cells and BIST collars. The channel has no soft
blockage.

Where two lanes meet, bank B of the lower lane and bank A of the upper lane
leave a gap of 49.04 um between their back edges (y = 257.14 to 306.18 um
between lanes 0 and 1, and 1073.62 to 1122.66 um between lanes 2 and 3). A
soft blockage over each gap, as wide as the banks (x = 645.12 to
1429.60 um), keeps global placement out of it, so the gap stays a routing
channel. Repair and the clock tree can still put cells there. In run R9 the
placer filled the gaps with lane logic at 50% to 80% density, and their
ends ran short of horizontal tracks.

The rows are cut 32 um beyond the east and west ends of every macro and 4 um
above and below it. The end gap keeps cell pins out of the gcells where the
lane and crossbar wiring turns round the bank ends. The cut of 4 um above
and below keeps the N-well of the nearest row 1.8 um from the macro's own
N-well (rule NW.b1), which a 2 um gap missed by 0.01 um in run R5. The end
gap was chosen from the trials in the run record "Global-route overflow at
the bank ends", section "Trials", whose first global routes are summarized
in the following table.

=============================================== ====================
Floorplan                                       Overflow (tracks)
=============================================== ====================
run R9, no blockage, 2 um at the macro ends      245
soft blockage over the lane gaps alone          120
the same, 8, 12 or 16 um round every macro      65, 164, 8
the same, 16 um at the macro ends               110
the same, 24 um at the macro ends               21 to 31
the same, 32 um at the macro ends (run R10)     11
=============================================== ====================

The gap of 16 um round every macro cut the bank channel to 12 rows, below
the 15 that the read registers, hold cells and collars are planned for, so
it was not kept. The figures scatter by tens of tracks between neighbouring
settings, because each setting gives a new placement, so no single trial
decides. The end gap lowered the overflow at each width tried, from 16 um to
32 um, and 32 um was kept.

1.5 Read registers
------------------

``A_DOUT`` allows 0.064 pF, about 350 um of wire, and the read data must be
registered beside the macro. After global placement the flow removes any
buffer on an ``A_DOUT`` net and moves each read register just past the halo
at its pin. A read register is 16.80 um wide (17.28 um at drive 2), more
than the pin pitch of 11.24 um, so in a single row legalization pushes the
registers of a group of pins along the edge, away from their pins. The
registers of each macro therefore take the two rows next to the halo,
alternating between them in the order of their pins, and legalization then
spreads them along the edge. In run R18 this removed 81 buffers and moved
768 registers, and the floorplan check found every ``A_DOUT`` pin of the
placed design with its register within 50 um.

2. Pins
=======

The signal pins are placed by edge and stripe as given in the following
table. West and east pins are on Metal3 and south pins on Metal2. The north
edge carries only supply pins.

================================ ====== ===================== =====================
Ports                            Edge   Region (um)           Pins in run R18 (um)
================================ ====== ===================== =====================
``hit0_*``                       west   y 151.46 to 283.50    y 188.54 to 282.82
``hit1_*``                       west   y 412.28 to 544.32    y 413.18 to 543.94
``hit2_*``                       west   y 839.16 to 969.02    y 839.42 to 968.26
``hit3_*``                       west   y 1099.98 to 1229.84  y 1100.54 to 1193.86
``clu_*``                        east   y 544.32 to 839.16    y 652.22 to 796.42
clocks and resets                south  x 937.52 to 1137.52   x 1132.64 to 1137.04
``ahb_*``, wrapper, scan,        south  x 446.80 to the east  x 447.20 to 1524.28
``test_mode``                           corner
================================ ====== ===================== =====================

Each hit region is the part of its stripe that the calibration SRAM and its
halo leave free, so the input registers sit between the pins and the SRAM.
The south pins stay clear of lane 0's calibration SRAM, which stands on the
south core edge from x = 20.16 um to 436.80 um. The spans in run R18 are
those of the pin shapes, so a pin centred at the end of its region reaches
0.1 um past it.

3. Power grid
=============

3.1 Structure
-------------

The grid uses Metal1 rails, TopMetal1 and TopMetal2 straps over the core and
Metal5 straps over the SRAMs. The rails join TopMetal1 directly, so Metal2
to Metal5 stay free for signals over the logic. The grid of run R13 is
listed in the following table.

============== ============ ========= ========= ================================
Layer          Direction    Width     Pitch     Use
============== ============ ========= ========= ================================
Metal1         horizontal   0.44 um   rows      cell rails
Metal5         horizontal   2.0 um    20 um     over the SRAMs, crossing their
                                                Metal4 supply pins
TopMetal1      vertical     4.0 um    50 um     core straps, 40 or 41 per net
TopMetal2      horizontal   4.0 um    50 um     core straps, 26 or 27 per net
TopMetal1/2    ring         5.0 um    2 um gap  4.5 um outside the core,
                                                ``VSS`` inside ``VDD``
TopMetal2      vertical     20 um               supply taps, three per rail on
                                                the north and south edges
============== ============ ========= ========= ================================

``VDD!`` and ``VDDARRAY!`` of every SRAM join ``VDD``, and ``VSS!`` joins
``VSS``.

3.2 Supply pins
---------------

Each rail has six taps on TopMetal2, three on the south edge and three on
the north, at 1/6, 1/2 and 5/6 of the die width (x = 345.84, 1037.52 and
1729.20 um). A tap is a stub 20 um wide that runs from the die edge to the
rail's own ring, and the pin covers the stub. At each of the three places
the ``VDD`` tap lies 20 um west of the place and the ``VSS`` tap 20 um east
of it, so the two stand 40 um apart. The taps of run R13 are listed in the
following table.

====== ============================ ==================== ====================
Rail   Centres (x, um)              South stub (y, um)   North stub (y, um)
====== ============================ ==================== ====================
VDD    325.84, 1017.52, 1709.20     0 to 11.18           1372.30 to 1383.48
VSS    365.84, 1057.52, 1749.20     0 to 18.18           1365.30 to 1383.48
====== ============================ ==================== ====================

The ``VDD`` ring is the outer one, so each ``VSS`` stub crosses it. The
``VDD`` ring is cut 2 um clear of either side of the stub, and the grid's
vias under the cut are removed. The pieces of the ``VDD`` ring stay joined
through the TopMetal1 and TopMetal2 straps, and the place stage's power-grid
check and the sign-off grid check of run R13 find every shape of both nets
connected. In run R9 each ``VSS`` pin lay on the inner ring behind a ``VDD``
pin at the same x, and a chip strap from the edge could not reach it without
crossing ``VDD`` (the run record "Port diodes after the ECO, supply taps",
section "Supply taps").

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
then holds up to 0.29 A per rail, or 0.35 W at 1.2 V. The cuts in the
``VDD`` ring beside the ``VSS`` taps leave some ring pieces fed from one end
only, which the model does not cover. The sign-off analysis below includes
them.

The sign-off run on R13 measured 41.74 mW on the testbench's workload run
(mode ``func``, typical corner), which is 34.8 mA per rail at 1.2 V. The
activity comes from a simulation without cell delays, so glitch power is
left out. The parts of that power are given in the following table, beside
those of run R10.

================================ ============ ============
Part (mW)                        Run R10      Run R13
================================ ============ ============
internal                         33.00        32.49
switching                        9.47         9.24
leakage                          0.01         0.01
clock network                    10.16        9.50
registers                        13.70        13.63
combinational logic              4.83         4.82
SRAM macros                      13.79        13.79
total                            42.48        41.74
================================ ============ ============

The model above gives 2.3 mV at that current. The sign-off analysis is
static, with the supply held ideal at the six TopMetal2 pins of each rail.
Its worst drop on each rail is given in the following table, at the
workload's power and scaled by 1.25, which the linear analysis allows.

====== ===================== ===================== ====================================
Rail   Workload power        1.25 times            Place of the worst drop (um)
====== ===================== ===================== ====================================
VDD    0.238% (2.85 mV)      0.297% (3.57 mV)      leaf clock buffer in the engine band
                                                   at (1090.80, 601.53)
VSS    0.168% (2.01 mV)      0.210% (2.51 mV)      leaf clock buffer in the engine band
                                                   at (876.72, 589.29)
====== ===================== ===================== ====================================

The limits are 1.6% (19.2 mV) at the workload's power and 2% (24.0 mV) at
1.25 times. In run R10 the worst drops were 2.90 mV on ``VDD`` and 2.08 mV
on ``VSS``. In run R9, before the taps were moved and the ``VDD`` ring was
cut, the worst drops were 2.12 mV on ``VDD`` and 2.11 mV on ``VSS``.

Standard-cell idle power must stay within 15% of the power at full load.
``make check-idle-power`` runs the testbench's idle run (no hits, the block
configured, every clock running) and its workload run on the final netlist,
and computes the power of each interval with the nominal parasitics of the
ECO stage at the typical corner. Its figures for run R13 are given in the
following table.

================================ ============ ============
Group (mW)                       Idle         Workload
================================ ============ ============
registers                        1.561        13.442
combinational logic              0.020        4.809
clock network                    1.520        9.683
SRAM macros                      0.008        13.773
total                            3.109        41.705
standard cells                   3.101        27.932
================================ ============ ============

The idle standard-cell power is 11.1% of that at full load, so the check
passes. In run R10 it was 11.2% (3.217 of 28.688 mW). The intervals are
8,596.8 to 38,668.8 ns of the idle run and 150,040.5 to 180,112.5 ns of the
workload run. In run R8, before the unit clock gates were added, the share
was 49.8%, because the free core tree and its flops kept switching. With
one gate level in run R12 it was 15.5% (section 7.1).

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

The current files of the grid analysis leave out many short Metal1 links of
each net, mostly 0.3 to 0.4 um long where the pin stubs of the cells meet
the rails, and the currents at the Metal1 nodes do not balance. The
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
R13 and the whole sign-off run on it. That run's per-instance powers add up
to its standard-cell power of 27.95 mW over 130,144 instances. The worst
segment or via of each row is given in the following table, with the
current already scaled by 1.25.

========== ========== ======== ======== ======= ======= ===================================
Layer      Shapes     Worst    Limit    Unit    Ratio   Place (um)
========== ========== ======== ======== ======= ======= ===================================
Metal1     rail bound 0.117    0.264    mA      0.443   ``VSS`` rail at y = 619.92 between
                                                        the stacks at x = 1445.16 and
                                                        1495.16, 26 cells, 112.3 uW
Metal1     rail links 0.133    0.600    mA/um   0.222   ``VDD`` rail at (759.4, 434.70)
Metal1     cell pins  0.226    0.600    mA/um   0.376   ``VDD`` pin of a lane 1 leaf clock
                                                        buffer at (759.6, 434.3)
Via1       stacks     0.0048   0.240    mA/cut  0.020   ``VDD`` stack at (720.16, 434.70)
Metal2     via pads   0.0032   1.200    mA/um   0.003   ``VDD`` at (5.1, 419.58)
Via2       stacks     0.0048   0.240    mA/cut  0.020   same stack as Via1
Metal3     via pads   0.0004   1.200    mA/um   0.000   ``VDD`` at (5.0, 419.58)
Via3       stacks     0.0048   0.240    mA/cut  0.020   same stack as Via1
Metal4     via pads   0.0002   1.200    mA/um   0.000   ``VDD`` at (5.1, 419.58)
Metal4     SRAM pins  0.066    1.200    mA/um   0.055   ``VDD`` pin of the lane 0
                                                        calibration SRAM at (215.6, 79.9)
Via4       vias       0.0049   0.240    mA/cut  0.020   ``VDD`` SRAM strap at
                                                        (318.74, 37.68)
Metal5     straps     0.114    1.200    mA/um   0.095   ``VDD`` SRAM strap at (1022.3, 60.36)
TopVia1    vias       0.097    0.840    mA/cut  0.115   ``VDD`` SRAM strap to TopMetal1 at
                                                        (320.16, 37.68)
TopMetal1  straps     0.598    9.000    mA/um   0.066   ``VDD`` strap at x = 320.16 where
                                                        it meets the north ring
TopVia2    vias       0.598    6.000    mA/cut  0.100   ``VDD`` strap to ring at
                                                        (320.16, 1374.80)
TopMetal2  ring       1.065    9.600    mA/um   0.111   ``VDD`` south ring at y = 8.68,
                                                        x = 992.84 to 1007.52, beside
                                                        the tap at x = 1017.52
========== ========== ======== ======== ======= ======= ===================================

The worst of all rows is the rail bound at 0.443, on a segment in the engine
band east of the banks, so the check passes. The same check gave 0.418 on
run R10, 0.610 on the rail bound of run R9, and 0.389 on the final layout of
run R8, before the unit clock gates. With the current scaled by 6.25 instead
of 1.25 (``make check-em-bad``, run on R8) the check fails on the rail
bound, and on the rail links and cell pins as well.

The bound leaves out current that passes through a segment from one stack to
the next, driven by the difference in voltage between the stacks. The listed
rail links show such current, so their row is still judged, but in the links
that the files leave out it is not seen. One comparison of the listed rail
links with the bound of their segments, made on run R8 outside the check,
found links that carry up to 27 uA more than the cells of their segment draw
at the workload's power, which is 0.126 of the limit at 1.25 times. The
cell pin row is not a bound either, because the listed links into cell pins
do not follow the power of the cells around them (38.6 uA reached the pin
node of ``u_ahb_bridge._0928_`` in run R8, whose neighbours each drew less
than 1 uW).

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
unit and register group (``sg13g2_slgcp_1``, 110 in run R13), the SRAMs and
the flops behind them.

The kit's fanout limit of 8 holds on clock nets too, so leaf clusters have
at most 8 sinks. The nets from the ``clk_core`` port through the mux and the
tree down to the clock gates nearest the root take a rule of double width
and spacing (``clock_trunk``). Nets that reach registers or macros keep the
default rule. Section 7.2 gives the rule and the tapers where a trunk wire
enters a pin.

5. Results
==========

The synthesis and placement of run R18 gave the figures in the following
table, beside those of runs R10 and R13. Cells are counted without the 16
macros, and the count without buffers leaves out buffers, delay cells and
tie cells. Runs R10 and R13 synthesize the RTL frozen at commit 2ededc7,
and synthesis gave the same counts and area. Run R18 synthesizes the RTL of
commit 6ddd7fa, and its placement also holds the 756 spare cells and 16
revision ties of section 6.

=========================================== ============ ============ ============
Figure                                      Run R10      Run R13      Run R18
=========================================== ============ ============ ============
cells after synthesis                       36,094       36,094       35,993
cells after synthesis, without buffers      33,371       33,371       33,439
registers                                   6,179        6,179        6,183
cells after placement and repair            41,762       40,267       41,287
cells after placement, without buffers      35,569       34,819       35,580
standard-cell area after placement          708,191 um2  704,114 um2  715,962 um2
worst setup slack, slow corner, placed      -2.429 ns    -0.712 ns    -0.936 ns
total negative slack, placed                -15.220 ns   -7.440 ns    -29.569 ns
worst setup slack, slow corner, repaired    +0.258 ns    +0.664 ns    +0.969 ns
total negative slack after repair           0            0            0
worst hold slack, fast corner, placed       -0.289 ns    -0.261 ns    -0.234 ns
worst setup slack after the tree (slow)     +0.233 ns    +0.383 ns    +0.769 ns
worst hold slack after the tree (fast)      +0.100 ns    +0.100 ns    +0.100 ns
=========================================== ============ ============ ============

The placed slack is taken after global placement, design repair and
legalization, and the repaired slack after ``repair_timing -setup``, both
with ideal clocks, estimated wires, OCV derates and the clock uncertainty.
The repair closed the placed slack in every run. The hold slack before the
tree is left to the later stages. The figures after the tree come from the
clock stage of the same run, with propagated clocks and placement wire
estimates.

Area by unit after synthesis, as read at the floorplan stage of run R18, is
given in the following table. Synthesis optimizes across the module borders
and then groups each cell into one unit, so small glue such as the
crossbar's multiplexers lands in the units around it. The clock muxes and
reset synchronizers include the bypass cell of each synchronizer (section
6). In run R13 the units held 36,094 cells and 581,796 um2.

================================ ========= ================= ============
Unit                             Cells     Without buffers   Area (um2)
================================ ========= ================= ============
``g_engine[0].u_cluster_engine`` 6,436     6,070             87,215
``g_lane[0].u_hit_lane``         4,647     4,400             84,154
``g_lane[1].u_hit_lane``         4,583     4,357             83,938
``g_lane[2].u_hit_lane``         4,647     4,359             84,150
``g_lane[3].u_hit_lane``         4,618     4,352             84,152
``u_seed_dispatcher``            4,012     3,609             55,085
``u_control_registers``          1,381     1,312             26,833
``u_cluster_output``             905       836               18,703
``u_ahb_bridge``                 926       824               12,821
``u_window_control``             749       738               10,435
top level                        2,485     2,001             20,884
``u_mbist_controller``           265       265               4,251
``u_ahb_slave``                  180       166               3,558
``u_test_wrapper``               151       142               3,135
clock muxes and reset sync       8         8                 268
all units                        35,993    33,439            579,581
================================ ========= ================= ============

6. Flow
=======

The flow runs from the Makefile, and each stage saves its database as
``.odb`` and DEF under ``build/flow``. A stage runs again only when the
content of its inputs changes, which a SHA-256 stamp of the inputs records.
Every stage reads the same setup, which loads the kit, the corners and the
constraints and puts the technology LEF's via resistances back (section
7.3). The stages are listed in the following table.

=================== ============================== ==============================
Target              Script                         Result
=================== ============================== ==============================
``synth``           synthesis script, tools        netlist, area and timing
``floorplan``       ``flow/floorplan.tcl``,        outline, macros, row gaps,
                    ``flow/power_grid.tcl``        lane gap blockages, pins,
                                                   grid, supply taps
``place``           ``flow/place.tcl``             placed design and checks
``clock``           ``flow/clock.tcl``             port buffers, trees, trunk
                                                   rule, repair
``route``           ``flow/route.tcl``             global route, repair, fill,
                                                   detailed route
``eco``             ``flow/eco.tcl``               repair on extracted wires,
                                                   port diodes, trunk reroute
``final``           ``flow/finish.tcl``            final database, netlist, SPEF
``gds``             ``scripts/merge_gds.py``       GDS and layout picture
``views``           ``flow/views.tcl``             abstract, timing models,
                                                   constraints of each mode
``check-floorplan`` ``scripts/check_floorplan.py`` floorplan and scan rules
=================== ============================== ==============================

Every stage stops on a constraint that matches nothing. The place stage
also stops on an unconstrained endpoint, a macro that is not fixed, lies
outside the core, overlaps another or is off the placement grid, and on a
supply pin that is not connected or a supply net that ``check_power_grid``
rejects. Each of these was seen to stop the stage once on a broken input.
The ECO and final stages stop on a port diode fault (section 9.1), which
stopped the ECO stage in the first build of run R10a. The floorplan check
fails on a macro turned the wrong way, a missing halo and a pin on the
wrong edge, as seen once on a broken DEF.

The flops are swapped for their scan twins after the macros are placed and
before the grid is built, and the eight chains are stitched by location
after global placement. In run R18 6,141 flops took their scan twins (6,037
on the core tree and 104 on the fabric tree), and the chains hold 767 or 768
flops. Chain 7 passes from the core tree to the fabric tree through one
lockup latch.

Synthesis leaves one tie cell for all the reset pins of the registers
without reset. Before global placement every such pin gets a tie of its own.
The timed placement can hang a chain of buffers or inverters on a tie net,
and the router can then stretch such a chain round a macro with a slew that
the flow's timer never sees, because the net is constant. After placement
every such chain is therefore taken out, and each load that it reached goes
to a tie of the value that it carried. A buffer that drives a port stays.
The ties are then shared again by up to eight pins within 60 um, at the
centre of each group. In run R18 this took out 294 buffers and inverters
and left 1,350 ``sg13g2_tiehi`` for 5,104 pins and 34 ``sg13g2_tielo`` for
52 pins (1,050 for 3,617 pins and 31 for 52 pins in run R13, before chains
were taken out). The repairs would split the ties to one for every pin or
two, so the tie nets are kept as built until routing.

Each of the two reset synchronizers, ``u_core_reset`` and
``u_core_sync_reset``, drives its reset through a multiplexer cell of its
own (``sg13g2_mux2_1``), which the RTL instantiates and ``test_mode``
switches to the synchronizer's input in scan shift. As a cell, the bypass
cannot be folded by synthesis into the logic behind the reset, where
``test_mode`` = 0 would no longer cut the asynchronous ``rst_core_n`` off
in the functional and memory BIST modes.

After the scan chains are stitched, the synchronized core resets, the
fabric and wrapper resets and ``scan_en`` are rebuilt as buffer trees by
location (``flow/reset_tree.tcl``). The buffers that placement put on them
are removed by name, the loads are cut into groups of at most eight along
the longer side of each box, each group gets the smallest buffer whose
drive resistance times its load stays within 0.2 ns, and the top buffer
stands beside the driver. The driver of a synchronized reset is the output
of its bypass cell. Where synthesis drives part of a reset through an
inverter, one inverter beside the driver keeps its own tree. The trees are
kept from the repairs until routing, and the final report gives the
recovery slack at the slow corner and the removal slack at the fast corner
of each reset. The trees of run R18 are given in the following table.

=============================== ======== ======== ========
Net                             Pins     Buffers  Levels
=============================== ======== ======== ========
core reset                      2,391    343      4
synchronous core reset          193      30       3
the same, after its inverter    5        1        1
``hresetn``                     42       7        2
``wrstn``                       9        3        2
``scan_en``                     6,243    895      5
=============================== ======== ======== ========

In the final layout of run R18 the smallest recovery slack is +4.309 ns, on
the core reset, and the smallest removal slack +0.158 ns, on ``wrstn``, as
the final stage's own extraction gives them. In run R13 they were
+1.506 ns, on the synchronous core reset, and +0.245 ns.

Spare cells are placed for metal-only changes. Each group holds one
inverter (``sg13g2_inv_2``), ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``,
``sg13g2_mux2_1``, a buffer of drive 4 (``sg13g2_buf_4``) and a scan flop
with reset (``sg13g2_sdfrbp_1``). The gates cover the usual repairs of a
decode, an enable or a compare, the multiplexer a changed select, the
buffer a long repair wire, and the flop an added state bit of the same kind
as the block's registers. One cell of each kind keeps the groups small
enough that 63 of them stay under 800 cells, and the count of groups, not
their size, sets how far a repair must reach.

The groups stand on a diamond lattice of 166 um pitch over the core: rows
of lattice points 166 um apart, the points of a row 332 um apart, and every
other row shifted by 166 um. The diamonds of such a lattice tile the plane,
so that every point lies within 166 um (Manhattan) of a lattice point.
Each lattice point moves to the nearest free site, three rows high and
20.16 um wide, clear of macros, halos and hard blockages
(``scripts/spare_sites.py``), and a group that the others already cover is
dropped. The farthest cell of a group lies 13 um from its centre, so every
row point must lie within 185 um of a group centre. The groups are placed
after global placement and scan stitching and before legalization
(``flow/spare_cells.tcl``), on legal sites and fixed, so legalization moves
the other cells round them.

Every input of a spare is held low by a ``sg13g2_tielo`` of its own group
(four ties for the 30 inputs of a group, at most eight pins each), and every
output is left open. The spare flop therefore rests in reset with its
clock, data, scan data and scan enable low, and it is on no scan chain. To
use it, a metal change takes its clock pin off the tie and joins it to the
nearest leaf net of the clock tree of the logic that it serves, takes
``RESET_B`` to the nearest buffer of that logic's reset tree, and wires
``D`` and ``Q``. The spares are kept from every repair by ``dont_touch``, and
the final stage compares each spare's cell, place, orientation and fixed
status with the list written when it was placed, and stops on any
difference.

The eight bits of the revision field in the ID register each hold one
``sg13g2_tiehi`` and one ``sg13g2_tielo``, and the bit net is joined to one
of them. The tie repair and the sharing of ties leave these 16 cells alone.
After global placement the eight pairs are placed in a column of eight
rows, high tie on the left, beside the gates that read the bits, and are
fixed there, so that a later revision can move a bit from one tie to the
other in Metal1 to Metal5 and vias alone.

The floorplan check passed on the floorplan and placed databases of run
R18, with the outline, margins, utilization, stripe densities, macro
orientations, halos, bank channels, lane gap blockages, read registers, pin
sides, supply pins, layers and scan chains. The stripe densities ran from
29.2% (lane 0) to 49.6% (engine) of the free rows, the bank channels are
83.06 um, and the eight chains hold 767 or 768 flops with the 63 spare
flops apart. The check was not run on R13, and it passed on R10, R14, R16
and R17. It runs in ``make checks`` as ``check-floorplan``.

7. Clock tree
=============

The figures of sections 7 to 10 come from run R13 and from the whole
sign-off run and the project's checks on its final layout, unless another
run is named.

7.1 Build
---------

The clock stage first puts a buffer (``sg13g2_buf_1``) on every input and
output port that switches, 230 inputs and 112 outputs in run R13, so that
the boundary sees one known load. The clock inputs keep no port buffer.

Each lane, the seed dispatcher, the engine and the BIST sequence have a
clock gate of their own, and the gates of their register groups sit below
it, so that a unit at rest stops its whole tree. Only the configuration,
the AHB crossing, the window timer and the synchronizers stay on the free
clock. A trial with every group gate on the root clock, its unit's enable
ANDed into its own, cut the gates from the clock paths but read 15.5% idle
power against the limit of 15% (run R12), because the group gates and the
tree up to them then run while the block idles.

Before the tree is built, each gate is moved to the centre of its
registers, so that its tree starts among them and not beside its enable
logic. The tree builder then builds the three trees from ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``, with ``sg13g2_buf_16`` at the root,
balanced to a skew limit of 0.10 ns and without skew spent on data paths.

Leaf clusters hold at most 8 sinks, because the kit's fanout limit of 8
holds on clock nets too. Their diameter of 200 um follows from the sink
density. On the placed database of run R12 the median distance from a
register to its seventh nearest register on the same gate is 39 um (75% of
the registers within 55 um, 90% within 109 um), so a cluster of eight spans
about twice that. With 200 um about nine registers in ten can share a full
leaf, while the old 60 um left most leaves with four or five sinks (1,530
leaf buffers for 6,067 sinks in run R10, against 1,023 in run R13).

The SRAM data inputs need a hold time of 0.17 to 0.41 ns at the fast corner,
more than a register beside the pin gives. With the registers and the macros
balanced, hold repair put 1,553 cells, most of them delay cells, on the
macro inputs at the clock stage of a trial (run record "Release 1.1: clock
network, resets and repair", section "SRAM hold"). The tree builder
therefore reads run-time copies of the macro views in which the clock pins
``A_CLK`` and ``A_BIST_CLK`` carry an insertion delay of 0.45 ns at the slow
and 0.25 ns at the fast corner (``scripts/macro_clock_lib.py``), and it
reaches the macros that much earlier than the registers. The timer does not
apply those arcs, so every stage and the sign-off command time the macros
from the kit's own views.

The trees of run R13 are listed in the following table.

=========== ======= ======== =====================================
Clock       Sinks   Buffers  Note
=========== ======= ======== =====================================
clk_core    6,067   1,333    through ``u_core_clock_mux``
hclk        104     19       through ``u_fabric_clock_mux``
wrck        43      34       wrapper registers, delayed to match
                             the muxed trees in scan shift
=========== ======= ======== =====================================

7.2 Trunk rule and tapers
-------------------------

The nets from ``clk_core`` through the mux and the upper tree down to the
clock gates nearest the root take the ``clock_trunk`` rule of double width
and double spacing (0.40 um and 0.42 um on Metal2 to Metal5). The walk stops
at a clock gate and at any net that reaches a register or a macro, so leaf
nets keep the default rule. Because the unit gates sit near the root, the
walk ends after a few levels, and run R13 has 34 trunk nets.

The detailed router routes the trunk nets first, so that their width and
spacing find room before the signal nets fill the pin edges. A Metal4
obstruction of 1.0 um runs round every macro. Without it a trunk wire that
came down from Metal5 over a bank could land on Metal4 just beyond the
bank's edge, where the rule's width and spacing do not fit beside the
macro's own Metal4, and the router then wrote the landing at the default
width (runs R10a to R10d in the run record "Clock trunk rule and the taper
check", section "Narrowing away from pins"). In run R11 a landing just
beyond the band still narrowed at its via, where the rule's spacing to the
band did not fit, so Via3 and Via4 are closed 1.7 um round every macro,
0.7 um beyond the Metal4 band (run record "Release 1.1: clock network,
resets and repair", section "Trunk rule").

The kit's cell pins are drawn for the default width, so the router narrows
a trunk wire where it enters a pin and writes that stretch as a taper,
without the rule. A taper must lie over a pin's shape of its own net and at
most three routing tracks beyond it, which is 1.26 um on Metal3 and Metal5
and 1.44 um on Metal2 and Metal4. The reach follows from the pin's access
geometry, since the router reaches a cell pin at the default width from
access points on the tracks over and beside its shape. The length of a
taper is held to the half perimeter of the pin's box grown by those three
tracks. On the widest pin of the trunk's cells, the 7.40 x 2.55 um output
of ``sg13g2_buf_16``, the longest allowed taper on Metal2 is therefore
15.71 um, and a straight one along the pin 10.28 um (the pin's extent plus
six tracks of 0.48 um).

The router cannot be kept from narrowing a trunk wire away from any pin.
After the port diodes are in, the ECO stage therefore looks for such a
stretch, closes the spot on its layer with an obstruction 0.6 um wider than
the stretch, routes the net again and removes the obstruction, at most
three times. In runs R13 and R18 one round routed one net again
(``clknet_leaf_7__3551_`` and ``clknet_2_0_0__3553_``).

``make check-clocks`` holds the trunk to these rules. Every trunk net must
carry the rule, every segment away from the tapers must be at least twice
the default width, every taper must stay within three tracks of a pin of its
net, and no wire, via or obstruction of another net, the supply wires
included, may lie closer to the wide trunk wire than the rule's spacing.
The check's figures are given in the following table, for run R9 as read by
the same rules and for runs R10 and R13.

=========================================== ============ ============ ============
Figure                                      Run R9       Run R10      Run R13
=========================================== ============ ============ ============
trunk nets                                  43           35           34
nets whose rule the global router dropped   4            0            0
segments narrower than the rule, off tapers 0            0 of 645     0 of 516
tapers                                      301          272          189
tapers beyond three tracks of a pin         0            0            0
longest taper                               5.67 um      4.41 um      3.59 um
farthest reach beyond a pin                 1.23 um      1.26 um      1.26 um
taper wire in all                           169.0 um     203.1 um     127.0 um
spacing faults to the wide trunk wire       not checked  0            0
=========================================== ============ ============ ============

The check passes on runs R13 and R18. On run R18 it found 60 trunk nets,
every one with the rule, none of their 752 segments off the tapers narrower
than the rule, 316 tapers, all within three tracks of a pin, the longest
4.41 um and 200.5 um of taper wire in all, and no spacing fault. The first
global route of R18 set the rule aside on one trunk net
(``clknet_4_1__f__3553_``) to ease congestion, and the final layout holds
that net with the rule and its wide wires. The spacing part of the check
leaves out the vias of the supply grid, which the router keeps apart by its
own rules. The sign-off routing check holds these nets to the LEF's spacing,
not to the rule's, so the rule's spacing rests on the project's check.

7.3 Via resistance
------------------

The kit's file of wire estimates sets every via to 2 ohm a cut, which the
session keeps in the database, while the technology LEF gives 20 ohm for
Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2. The setup that every stage
reads puts the LEF's values back after the estimates are loaded. With the
estimate's values in run R4, the extraction of a trunk net came to 335 ohm
against 1,218 at sign-off, and the core tree's latency to the crossing
registers came out 0.23 ns early.

7.4 Results
-----------

After the tree the constraints are read again, so that port budgets count
from the built tree, and the stage repairs slew, load, setup and hold with
a hold margin of 0.1 ns. The sign-off figures of the clocks in run R13 are
given in the following table, beside those of run R10.

=============================== =========== =========== ==============
Figure                          Run R10     Run R13     Limit
=============================== =========== =========== ==============
mean arrival, clk_core, slow    2.916 ns    2.631 ns
mean arrival, clk_core, typical 1.860 ns    1.673 ns
mean arrival, clk_core, fast    1.250 ns    1.118 ns
largest mean arrival            3.005 ns    2.720 ns
clock skew                      0.485 ns    0.337 ns
port register skew, clk_core    0.105 ns    0.094 ns    0.500 ns
port register skew, worst       0.365 ns    0.238 ns    1.500 ns
clock-pin slew, typical         64.3 ps     55.9 ps     150 ps
=============================== =========== =========== ==============

The port register skew is the largest distance of a register on a port path
from the mean arrival of its clock. In run R13 it is found for ``clk_core``
at the register ``entries[2][0]`` of ``u_cluster_output`` at the slow
corner. The worst of all clocks, and the largest mean arrival, are on
``wrck`` in scan shift at the slow corner, where the port register is
``mbist_shift[30]`` in ``u_test_wrapper``.

8. Routing
==========

8.1 Layers and reserve
----------------------

Signals and clocks route on Metal2 to Metal5. Metal1 carries only the ways
into cell pins and short jogs, and Metal5, TopMetal1 and TopMetal2 carry the
grid. A Metal1 obstruction of 0.5 um runs round every macro, because the
router kept Metal1 wires 0.18 um from an SRAM edge, where the macro's wide
Metal1 needs 0.22 um (rule M1.e). The Metal4 obstruction of 1.0 um of
section 7.2 runs beside it. The macros' signal pins are all on Metal2, so
neither band closes a pin. The global router keeps 0.05 of every layer in
reserve. A larger reserve (0.65 on Metal2 and 0.5 on Metal3) left 13,420
tracks of overflow in run R1, because the ends of the bank pairs are short
of tracks whatever the reserve.

8.2 Steps
---------

The route stage runs the steps below in this order.

1. Global route, with up to 100 rounds against congestion.
2. Repair of slew and load, of setup up to 0.3 ns and of hold up to 0.1 ns,
   on the global routes, which follow every edit.
3. Antenna diodes (``sg13g2_antennanp``) on the global routes, with 10% of
   the allowed ratio in hand.
4. Fill with ``sg13g2_fill_1`` to ``sg13g2_fill_8``. Decap cells are left
   out, because they break the Metal1 rule M1.b next to some cells.
5. The Metal1 and Metal4 obstructions round the macros.
6. Detailed route on Metal1 to Metal5, with the trunk nets first. One call
   stops once a round gains little, and the stage calls the router again
   while the count of violations falls, at most four times.

The setup margin of 0.3 ns covers the difference between the global-route
estimate and extraction, which came to as much as 0.27 ns in the trials of
release 1.1 (run record "Release 1.1: clock network, resets and repair",
section "Repair"). The port diodes are no longer placed here. They go in at
the ECO stage, after every repair (section 9.1).

8.3 Results
-----------

The routing figures of run R13 are given in the following table, beside
those of runs R9 and R10. The overflow and run times are those of the route
stage, the trunk nets without the rule are counted by ``make check-clocks``
on the final layout, and the wire lengths and vias are those of the final
layout as read by the sign-off run.

=================================== ============== ============== ==============
Figure                              Run R9         Run R10        Run R13
=================================== ============== ============== ==============
overflow, first global route        245 tracks     11 tracks      6 tracks
overflow, end of global route       300 tracks     9 tracks       5 tracks
edges over the raw track count      37             0              0
trunk nets without the rule         4              0              0
router violations, first call       0              0              0
antenna violations                  0              0              0
signal wire length                  3,963,081 um   3,863,696 um   3,865,713 um
Metal1                              113,372 um     92,907 um      82,610 um
Metal2                              759,548 um     788,183 um     768,966 um
Metal3                              1,375,222 um   1,335,292 um   1,321,433 um
Metal4                              731,996 um     736,319 um     772,898 um
Metal5                              982,944 um     910,996 um     919,806 um
vias                                387,660        382,198        381,661
global route run time               73.8 s         5.3 s          2.5 s
detailed route run time             68.8 s         25.9 s         31.3 s
=================================== ============== ============== ==============

The first figure is the overflow at the end of the first global route and
the second at the end of the incremental global route after repair, in
tracks against the capacity less the reserve. The detailed router closes the
overflow with no violation, but the goal of a global route free of overflow
is not met. The five tracks of run R13 lie on single gcell edges, each one
track over the capacity less the reserve and within the raw track count.
Four are at the west end of lane 1's bank channel, two beside the bank ends
at x = 643 to 649 um and two about 15 um above the pin edge of bank A at x =
687 to 699 um. The fifth is at the south edge of the engine band, just west
of the banks (x = 636 to 643 um, y = 567 to 573 um). In run R10 the nine
tracks lay at the west end of lane 2's bank channel and along the pin edge
of its bank B. Trials of the channel height, of the cell density at the
channel ends, of the supply vias there and of the alignment of the bank
edges to the routing grid did not reach zero (the run record "Global-route
overflow at the bank ends", section "Trials").

In run R18 the congestion reports of the route stage list 103 gcells over
the capacity less the reserve, by 136 tracks in all, at the end of the
first global route, and 189 gcells, by 236 tracks, at the end of the global
route after repair. Three edges of the first global route held more wires
than they had free tracks, and none after the repair. The detailed router
closed the overflow with no violation, in 60.4 s, after a first global
route of 27.5 s.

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
load, setup up to 0.3 ns and hold up to 0.05 ns in the functional mode. It
routes again after each round and goes round again while the functional mode
fails, at most three times, because the repair judges the wires that it
removes by estimate. The functional pass comes last, so that the hold cells
of the shift pass cannot take the last setup slack. Each round places
antenna diodes with a 10% margin and fills the rows before it routes. The
functional pass then places the port diodes and routes again any trunk net
that narrows away from a pin (section 7.2).

A cell at which a router marker stays is moved along its row and held there
while the legalizer makes room, because in a full row the legalizer would
put it back where it stood. The nets of every cell that moved are then
routed again, with the antennas checked in the same round. The rounds place
the cell two sites right of its first spot, then two sites left and then
four sites right, at most three rounds, so that no round tries a spot that
an earlier one left with a marker. Run R18 needed no such round, because
every route of its ECO stage ended with no marker. The ECO of run R13 is
summarized in the following table.

======================================= ========= =========
Figure (stage's own extraction)         Routed    After ECO
======================================= ========= =========
hold WNS, shift, fast                   -0.046 ns +0.063 ns
hold WNS, shift, slow                   -0.065 ns +0.249 ns
setup WNS, func, slow                   +0.157 ns +0.333 ns
hold WNS, func, fast                    +0.095 ns +0.095 ns
slew and load misses, func              0         0
router violations                       0         0
======================================= ========= =========

The shift pass added 198 hold buffers and resized 121 cells. The functional
figures on the routed layout are read after the delay cell behind
``wrstn`` (below). Their setup slack was under the margin of 0.3 ns, so the
functional pass made one repair round, which added 743 buffers and resized
561 cells. The stage fails if a router or antenna violation remains.

A reset port reaches registers whose clock comes late through the balanced
test clock tree, and hold repair pads such paths only to the pass's margin
of 0.05 ns. Before its repair rounds the functional pass therefore puts a
delay cell (``sg13g2_dlygate4sd3_1``) behind every reset port whose removal
slack at the fast corner is under the flow's hold margin of 0.1 ns. In run
R13 one went behind ``wrstn``, whose removal slack in the final layout is
+0.308 ns.

9.1 Port diodes
---------------

The chip's wire into an input pin charges the gates that the pin drives
inside the block. Each gate on an input port's own net therefore gets a
diode (``sg13g2_antennanp``) of its own, placed as the last placement step
of the functional pass, after every repair, so that no buffer or delay cell
comes between a diode and its port. A diode is placed at its gate and
legalized with only the cells within 6 um and one row of it free to move,
so that its branch stays short, and the nets of the cells that moved are
routed again. The ECO and final stages stop if an input port net has fewer
diodes than the gates that it drives, or if a port diode sits on another
net. ``ahb_htrans[0]`` drives no gate and has none.

Run R13 placed 248 port diodes and moved 152 cells to make room. Neither
the ECO nor the final stage found an input port net with fewer diodes than
gates, or a port diode on another net. In run R9 the diodes
went in before the repairs, which later put delay cells or buffers behind
73 input pins and left four diodes of ``test_mode`` on an internal net (the
run record "Port diodes after the ECO, supply taps", section "Port
diodes"). The abstract states the gate and diffusion areas on every input
pin's net, diodes included (section 10.3).

10. Final layout and hand-off
=============================

10.1 Results
------------

The sign-off figures of run R13 are given in the following table. Setup is
at the slow corner and hold at the fast corner, with 5% derates, the locked
uncertainties and extracted parasitics. Mode ``mbist`` shares the functional
constraints and gives the same figures as ``func``.

=================================== ============ ============ ============
Figure                              func         shift        mbist
=================================== ============ ============ ============
setup WNS, slow                     +0.417 ns    +7.483 ns    +0.417 ns
hold WNS, fast                      +0.090 ns    +0.090 ns    +0.090 ns
hold WNS, slow                      +0.243 ns    +0.243 ns    +0.243 ns
=================================== ============ ============ ============

No setup or hold endpoint fails in any mode, so every TNS is 0. The checks
of slew, capacitance and fanout, port buffers, clocks, routing, antennas,
placement, macros, the supply grid, power and IR drop passed. The final
stage's own extraction read +0.333 ns of setup and +0.095 ns of hold. In run
R10 sign-off read +0.224 ns of setup and +0.082 ns of hold in the functional
mode. The size of the final layout of run R18, from its final report, is
given in the following table, beside those of runs R10 and R13.

=================================== ============== ============== ==============
Figure                              Run R10        Run R13        Run R18
=================================== ============== ============== ==============
standard cells, fill excluded       46,073         44,463         45,198
buffers, delay and tie cells        9,988          9,126          9,554
standard-cell area                  766,121 um2    760,137 um2    772,464 um2
SRAM area                           799,821 um2    799,821 um2    799,821 um2
core area                           2,722,700 um2  2,722,700 um2  2,722,700 um2
utilization                         57.51%         57.29%         57.75%
fill cells                          85,025         85,681         84,981
=================================== ============== ============== ==============

The final layout of run R18 holds 826 delay cells (``sg13g2_dlygate4sd*``),
246 ``sg13g2_antennanp`` cells, 245 of them port diodes, 1,680 clock buffers
and inverters, and the 756 spare cells and 16 revision ties of section 6,
which runs R10 and R13 did not have. The final report counts 6,631 cells
put in by the repairs, 1,441 of them for hold, and 109 cells rebuilt by
repair. The final layout of run R13 held 629 delay cells, 251
``sg13g2_antennanp`` cells, 248 of them port diodes, and 1,386 clock
buffers and inverters, and its final report counted 7,493 cells put in by
the repairs, 1,190 of them for hold, and 849 cells rebuilt by repair. In
run R10 the final layout held 382 delay cells and 249 ``sg13g2_antennanp``
cells, and the cells put in for hold were not counted.

The whole sign-off run on R13 was made with ``--record`` and ended ``SIGNOFF
PASS`` with 30 checks passed and the three planted faults caught. It wrote
its 22 figures to the record and compared none, so its record check was not
applicable, and it was not a release run. The project's own checks on run
R13 passed: scan shift, four-state, memory BIST, clock trunk, current
density, idle power and views. The floorplan check was not run on R13. On
run R10 the release run of the sign-off command ended ``SIGNOFF PASS`` with
31 checks passed and the record within its bounds, and the project's own
checks passed, the floorplan and current density checks included.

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

``make views`` writes the hand-off views to ``build/flow/views``, listed in
the following table. The abstract and the constraints of each mode are
written first, and then each timing model in a session of its own with one
corner loaded, because with several loaded the fast model took the slow
clock-to-output. The constraints are written after the clock tree without
the boundary drivers (``set_driving_cell``), so the chip's own drivers are
not counted twice into the input arcs, and their port delays refer to
register clock pins inside the block (``-reference_pin``).

=================================== =======================================
File                                Content
=================================== =======================================
``cluster_timer.gds``               layout with the SRAM layouts merged
``cluster_timer.lef``               abstract, pins, supply taps,
                                    obstructions and antenna data
``cluster_timer.v``                 final netlist, fill cells left out
``cluster_timer_power.v``           the same with supply pins
``cluster_timer_func_slow.lib``     functional timing model, 1.08 V, 125 C
``cluster_timer_func_typical.lib``  functional timing model, 1.20 V, 25 C
``cluster_timer_func_fast.lib``     functional timing model, 1.32 V, -40 C
``cluster_timer_shift_slow.lib``    scan shift timing model, slow
``cluster_timer_shift_fast.lib``    scan shift timing model, fast
``cluster_timer_mbist_slow.lib``    memory BIST timing model, slow
``cluster_timer_mbist_fast.lib``    memory BIST timing model, fast
``cluster_timer.slow.spef``         parasitics, capacitance +12%
``cluster_timer.typical.spef``      parasitics, nominal
``cluster_timer.fast.spef``         parasitics, capacitance -12%
``cluster_timer_func.sdc``          functional constraints
``cluster_timer_shift.sdc``         scan shift constraints
``cluster_timer_mbist.sdc``         memory BIST constraints
``cluster_timer_spares.csv``        spare cells with their places
=================================== =======================================

The abstract writer closes every layer in use over the whole die. The stage
keeps its obstructions on Metal1 to Metal5 and lists TopMetal1 and
TopMetal2 shape by shape from the grid, with the supply pins cut out, so
that the chip's straps can reach the taps. Every signal pin carries antenna
data, ANTENNAGATEAREA and ANTENNADIFFAREA on the inputs and ANTENNADIFFAREA
on the outputs. The timing models leave out path exceptions with
``-through`` or ``-to``, so the crossing bounds of the functional
constraints are not in them.

``make check-views`` reads every view the way the chip will. It reads the
abstract into the router in a chip die, routes every signal pin from a chip
port that faces it and a TopMetal2 strap from the nearer die edge to every
supply tap, and holds the antenna figures to the areas of the cells on each
port net. It reads the GDS for its top cell, outline and pin shapes, and
compares each timing model with the final netlist and its parasitics at the
same corner and mode, within 25 ps on every port arc, for the seven models.
On run R18 the check passed, with the largest difference between a model
and the netlist at -5.5 ps. *Cluster timer: integration notes*, section 13,
gives the figures of each corner.

10.4 Decks
----------

The kit's DRC deck, 862 rules, found no marker in the GDS of run R13, and
LVS matched all 130,160 instances, 45,224 nets and 356 ports. On run R18 the
deck found no marker either, and LVS matched 130,195 instances, 46,027 nets
and 356 ports, in the sign-off run on R18. The SRAMs are the kit's black
boxes in both, and density was not checked, because no metal fill is placed.
Power and IR drop are given in section 3.3 and current density in section
3.4.

10.5 Open items
---------------

The following remain open on run R18.

- The global route ends with an overflow of 236 tracks in 189 gcells
  (section 8.3), against 5 tracks in run R13. The goal of no overflow is
  not met, although the detailed router closes it with no violation.
- The rule's double spacing of the clock trunk is checked by the project's
  clock check alone, which leaves out the vias of the supply grid (section
  7.2).
- The floorplan rules were not checked on run R13, whose figures sections
  3, 4 and 7 to 10 give (section 6). The floorplan check passed on run
  R18.
