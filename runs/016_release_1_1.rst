=====================================================
016: Release 1.1: clock network, resets and repair
=====================================================

Release 1.0 (run R10) spent much of its standard-cell power and area on
the clock network and on repair cells. Its sign-off reports gave
``clock_power_mw`` 10.16 of 42.48 mW, 1,966 clock buffers for 6,196 sinks,
core sink arrivals from 1.810 to 3.040 ns at the slow corner, and 9,431
cells put in by repair. This record follows the changes that led to run
R13, the layout of release 1.1, and lists what they did not reach.

Latency and gating
==================

In run R10 the worst setup path was launched from the read register of
lane 2's calibration SRAM, whose clock passed 15 cells: the port, the test
mux, five levels of the root tree, the lane gate and three levels below it,
the read gate and three more. Every register of a lane sat behind two
gates, each with a tree of its own below it.

Commit 82797aa put every group gate on its unit's root clock, with the
outer gate's enable ANDed into its own. The gate passes the same edges as
before: the kit's gate is ``CLK & latch(GATE | SCE)``, and an inner gate on
the lane clock passes an edge exactly when both enables, or ``scan_en``,
were high before it. The 110 gates kept their names and count. The
sign-off bench, the bench build with the bound checks (idle run: 85 gates
shut and 17 opened by swaps, as before), the three planted faults and the
equivalence proof of the synthesized netlist passed on it, and the sign-off
mutation check gave 26 of 30 and 17 of 20 (``signoff run --only
lock,design,coverage,mutants``), with no survivor on the new enable terms.

The layout of that netlist, run R12, failed the idle power target.
``make check-idle-power`` read::

    group (mW)            idle   workload
    Clock                2.881     10.130
    standard cells       4.464     28.731
    FAIL idle standard-cell power 4.464 mW is 15.5% of the workload's 28.731 mW, limit 15%

With one gate level, the 102 core gates and the whole tree up to them run
while the block idles, where the four lane gates and the other unit gates
had stopped them. A second trial placed each unit's gates together at the
centre of its registers, so that the running tree would end at eleven
spots, and read 17.2% (3.306 mW of clock power idle). The same flow on the
nested gates of release 1.0 read 11.1% (3.101 of 27.931 mW). Commit 7554d12
therefore puts the nested gates back, and the clock latency target of this
release is left to the tree.

Clock tree
==========

Three different trees were built on the netlist with one gate level and
judged at the clock stage, by ``make check-clocks`` on the slow corner with
the 5% derates.

1. The tree builder with a larger cluster diameter (250 um) gave 1,520
   buffers and latencies of 1.71 to 2.52 ns by its own report, and 1,365
   buffers at 2.32 to 2.49 ns with a skew limit of 0.15 ns. Its top levels
   branch by two: seven levels of ``sg13g2_buf_16`` lie between the test
   mux and the gates, 1.44 ns in all.
2. A tree built by script to a fixed depth (root levels of at most eight
   loads, then a drive buffer beside each gate, a middle level and leaves,
   each buffer sized for an edge of 120 ps) reached the gates 0.35 ns
   earlier, but its leaves, cut by count, spanned registers on both sides
   of an SRAM, whose wires run round the macro. The sinks arrived from 1.63
   to 2.62 ns (0.99 ns apart) with 1,298 buffers, and 2,193 buffers when
   the leaves were held to 80 um.
3. The script's root levels with the builder's trees below each gate, not
   balanced against each other by the builder, needed 780 delay buffers in
   front of the small groups and still arrived from 1.69 to 2.79 ns.

The tree of release 1.1 is the builder's, with each clock gate first moved
to the centre of its registers, a cluster diameter of 200 um from the
measured sink spacing (physical design, section 7.1), a skew limit of
0.10 ns and no skew spent on data paths. On the one-level netlist its core
sinks arrived at the clock stage from 2.05 to 2.44 ns, 0.40 ns apart, with
1,411 core buffers. On the nested gates of run R13 it built 1,333 core
buffers, and the registers alone arrive from 2.537 to 2.728 ns by their
late arrival at the slow corner (3.043 ns at most in run R10).

SRAM hold
=========

With the registers and the SRAMs balanced, hold repair at the clock stage
put in 1,553 cells, most of them ``sg13g2_dlygate4sd3_1`` on the SRAM
inputs. Before repair, 717 ends on ``A_DIN`` missed hold at the fast corner
by up to 0.343 ns, and 265 on ``A_BIST_DIN`` and 110 on ``A_BIST_ADDR`` by
up to 0.33 ns. The kit's SRAM asks for 0.17 to 0.41 ns of hold there, and
the data register beside the pin gives about 0.1 ns. In release 1.0 the
nested gates had put the SRAMs some 0.5 ns ahead of their registers by
chance.

The tree builder now reads run-time copies of the SRAM views whose clock
pins carry an insertion delay, so it reaches the macros earlier than the
registers. The timer does not apply those arcs, which was checked by timing
the same database with both views (equal hold report). Three amounts were
built through the whole flow, as given in the following table.

====================== ============ ============ ============
Early clock, slow/fast 0 / 0        0.45 / 0.25  0.75 / 0.40
====================== ============ ============ ============
hold cells, to routing 2,136        1,495        1,920
standard-cell area     777,536 um2  777,799 um2  765,731 um2
setup slack, flow      +0.086 ns    +0.167 ns    +0.101 ns
====================== ============ ============ ============

The third run already had the scan enable tree and the shared tie cells, so
its area is not comparable. The middle amount was kept. The early SRAM
clock widens the core sink arrivals by that much at the slow corner, since
``make check-clocks`` counts the SRAM clock pins among the sinks. In run
R13 the SRAMs arrive from 2.059 to 2.221 ns (late arrival, slow corner) and
the registers from 2.537 to 2.728 ns.

Resets, scan enable and ties
============================

The synchronized core reset reached its 2,386 pins through 474 buffers up
to 21 deep, and the synchronous core reset through 114 up to 23 deep,
because repair had buffered them by fanout alone. ``flow/reset_tree.tcl``
now removes those buffers after placement and builds each reset, and the
scan enable, as a tree by location with at most eight loads a buffer, the
top buffer beside its driver. The trees are kept from the repairs until
routing. On the clock stage of the first trial the core reset took 343
buffers in 4 levels, the synchronous reset 35 in 6, and the recovery slack
rose from +1.59 to +4.46 ns. The scan enable now reaches its 6,240 pins
through 894 buffers in 5 levels.

In run R10 one tie cell from synthesis held the reset pins of every
register without reset, and the timed placement buffered that constant net
with 760 buffers before repair split it into 1,554 ties. Every pin now gets
its own tie before placement, and after placement the ties are shared by up
to eight pins within 60 um, 1,063 ``sg13g2_tiehi`` for 3,624 pins, kept as
built. Extraction leaves out nets under ``dont_touch``, so the ECO stage
takes the marks off before its first extraction. A tie net that had the
same name as its tie cell could not be annotated from the SPEF by the idle
power check, so the tie nets are named ``tie_high_N`` and ``tie_low_N``.

Repair
======

The launch register of release 1.0's worst path (an ``sg13g2_sdfrbpq_1``
driving 62 fF) stayed at drive 1 because the path met the repair's setup
margin of 0.1 ns, not because the repair leaves scan flops alone: the
repairs took 146 ``sg13g2_sdfrbpq_2`` from synthesis to 394 in one of the
trials above. Extraction read up to 0.27 ns below the global-route
estimate (+0.436 ns on global routes against +0.167 ns after routing in the
0.45/0.25 trial), so both repairs now aim for a setup margin of 0.3 ns.

The hold cells of release 1.0 served the SRAM inputs (about 500 reached
through them) and the scan inputs in shift (433), and 252 other data
inputs. The hold margin stays at 0.1 ns in the functional mode and 0.05 ns
in shift.

Trunk rule
==========

With every gate next to the root (run R11), 78 nets were trunk nets,
against 35 in release 1.0, and ``make check-clocks`` failed on two tapers
of 0.22 um on Metal4, 27.2 and 17.6 um from any pin of their nets. Both
were the via where a trunk wire stepped down or across just beyond an
SRAM's Metal4 band, where the rule's spacing does not fit. The ECO stage's
reroute moved them by only a few tracks in five rounds, with closures of
0.6 um, 2 um and 10 um and with a closure on Metal3 as well, and a band of
1.6 um moved the fault to another net. Closing Via3 and Via4 1.7 um round
every SRAM keeps the vias 0.7 um clear of the band, and the check passed on
the first trial and on runs R12 and R13.

Reset removal
=============

The wrapper reset ``wrstn`` reaches its eight registers through one buffer,
while their clock ``wrck`` is delayed by 34 buffers to match the core tree
in shift. In the first build of run R13 its removal slack at the fast
corner was 0.066 ns, below the hold margin, and hold repair after routing
pads only to 0.05 ns. The ECO stage now puts a delay cell
(``sg13g2_dlygate4sd3_1``) behind each reset port whose removal slack is
under 0.1 ns, which took ``wrstn`` to 0.308 ns. A hold margin of 0.1 ns
for all ends after routing took 1,170 hold cells in the functional mode and
1,271 in shift and left a router marker, so it was not kept.

Results
=======

Run R13 is the layout of release 1.1 (``make gds views``, 8 threads, commit
dd6b774), and a fresh clone rebuilt its final DEF byte for byte.
``signoff run --record`` on it ended ``SIGNOFF PASS cluster_timer: 30
passed``. On commit 139b3e6, ``make signoff`` in a fresh clone with HOME
unset ended ``SIGNOFF PASS`` (30 passed) with every project check passing,
and ``signoff run --release`` ended ``SIGNOFF PASS cluster_timer: 31
passed`` with faults 3 of 3 and record 24 of 24. The figures of release 1.0
(R10) and 1.1 (R13) are given in the following table.

=================================== ============ ============ ==========
Figure                              1.0 (R10)    1.1 (R13)    1.1 target
=================================== ============ ============ ==========
clock buffers, all clocks           1,966        1,386        1,200
``clock_power_mw``                  10.16        9.50         7.5
``power_mw``                        42.48        41.74        40.0
clk_core arrival, slow, max (ns)    3.040        2.730        2.2
clk_core arrival spread, slow (ns)  1.230        0.870        0.40
``clock_skew_ns``                   0.485        0.337        0.25
repair-inserted cells               9,431        7,493        5,000
standard-cell area (um2)            766,121      760,137      740,000
setup slack, slow (ns)              +0.224       +0.417       +0.224
hold slack, fast (ns)               +0.082       +0.090       +0.082
idle power share                    11.2%        11.1%        15%
=================================== ============ ============ ==========

The last three are met and the first eight are missed, with the causes
given in the sections above and in the README. The global-route overflow
fell from 9 to 5 tracks, the current density ratio is 0.443 and the IR drop
0.238%.
