===================================
Cluster timer: integration notes
===================================

1. Block
========

The cluster timer is one flat block, ``cluster_timer``, in IHP SG13G2. It
takes calibrated SiPM hits from one detector half of 256 pixels on four hit
lanes, pairs the two ends of each pixel, grows clusters along the positron
track and sends one 64-bit record per cluster to the trigger decision logic.
It contains 16 SRAM macros and runs at 133 MHz on the core clock. Registers
are reached through a 32-bit AHB-Lite slave on the fabric clock, and test
access is through a 1500-style wrapper serial port and eight scan chains.
The ports, handshakes and register map are given in *Cluster timer:
interface*, sections 1 to 3, and the function in *Cluster timer: block
implementation specification*.

The outline is a 3:2 rectangle of 2075.04 x 1383.48 um, fixed at RTL freeze
from 54% starting utilization. Signals are routed on Metal1 to Metal5 inside
the block, and Metal5, TopMetal1 and TopMetal2 carry its power grid. Every
figure in these notes comes from run R18, the block's current layout, from
the sign-off run on it and from the project's checks on it, unless another
run is named. Run R18 is ``make gds views`` with 8 threads at commit
6ddd7fa, a full run of the flow from the RTL of revision 0x04, so its base
layers are new (section 15). Run R17 is the layout of release 1.5, run R16
that of release 1.4, and run R15 that of release 1.3, the base layers of
release 1.2 (run R14) with a metal patch. Runs R13 and R10 are the layouts
of releases 1.1 and 1.0.

``make signoff`` builds the layout and views from this tree's RTL, then runs
the whole sign-off command and the project's checks on them. Release 1.6 is
R18: the release run, ``make signoff SIGNOFF_FLAGS=--release`` on commit
4a99964 in a fresh clone with 8 threads, rebuilt R18 with the same final
DEF, database and GDS as the project folder and ended with ``SIGNOFF PASS``
(30 checks passed). The clone lay outside the project's parent folder, so
its lock check found no locked files to compare and was not applicable. The
lock check passed on the same locked files in the project folder. In the
release run the testbench passed on the RTL and on the synthesized and
final netlists, the three planted faults were caught, and the figures
equalled the record. The kit's deck of 862 rules found no marker, and LVS
matched 130,195 instances, 46,027 nets and 356 ports, with the SRAM macros
as the kit's black boxes. The project's checks in the same run passed:
floorplan, scan shift, four-state, memory BIST, clock trunk, current
density, idle power, views, spare cells, revision and event counters.

2. Pins
=======

The hit ports sit on the west edge, one group per lane in the lane's own
stripe, and the cluster port on the east edge. AHB-Lite, the test ports, the
clocks and the resets sit on the south edge, with the clocks and resets near
its centre. The north edge carries only supply taps. The abstract of run
R18 is written from its new layout, and its signal pins are given in the
following table, with the span of their shapes along the edge. Coordinates
are in um from the die's lower left corner.

============================================ ====== ====== ===== ======================
Ports                                        Edge   Layer  Pins  Span (um)
============================================ ====== ====== ===== ======================
``hit0_*``                                   west   Metal3 42    y 188.54 to 282.82
``hit1_*``                                   west   Metal3 42    y 413.18 to 543.94
``hit2_*``                                   west   Metal3 42    y 839.42 to 968.26
``hit3_*``                                   west   Metal3 42    y 1100.54 to 1193.86
``clu_*``                                    east   Metal3 66    y 652.22 to 796.42
``ahb_*`` except ``ahb_htrans[0]``           south  Metal2 89    x 1300.64 to 1524.28
``ahb_htrans[0]``                            south  Metal2 1     x 447.20 to 447.40
``scan_in[7:0]``                             south  Metal2 8     x 448.04 to 454.12
``scan_en``                                  south  Metal2 1     x 1048.64 to 1048.84
``clk_core``, ``hclk``, ``hresetn``,         south  Metal2 6     x 1132.64 to 1137.04
``rst_core_n``, ``wrck``, ``wrstn``
``test_mode``                                south  Metal2 1     x 1149.44 to 1149.64
wrapper serial port (``wsi``, ``wso``,       south  Metal2 6     x 1141.04 to 1145.44
``selectwir``, ``capturewr``, ``shiftwr``,
``updatewr``)
``scan_out[7:0]``                            south  Metal2 8     x 1340.96 to 1386.52
============================================ ====== ====== ===== ======================

Every pin is 0.20 um wide and reaches 0.72 um into the die from its edge.
The 354 signal pins are 242 inputs and 112 outputs. ``ahb_htrans[0]`` is
not read, because the slave treats SEQ and NONSEQ alike. The placer put it
and the scan inputs at the west end of the south pins, beside the region
that lane 0's calibration SRAM closes to pins (x below 446.80 um).

3. Supply taps
==============

The block has one supply, with the rails ``VDD`` and ``VSS`` at 1.2 V
nominal. The SRAM array supply is joined to ``VDD`` inside the block. Each
rail enters at six taps on TopMetal2, three on the north edge and three on
the south, where the chip's TopMetal2 straps join the block. A tap is a
stub 20 um wide from the die edge to the rail's own ring, and the pin
covers the stub. The taps of run R18, the same as in release 1.5, are given
in the following table.

===== ========= ============================ ==================== ====================
Rail  Layer     Centres (x, um)              South pin (y, um)    North pin (y, um)
===== ========= ============================ ==================== ====================
VDD   TopMetal2 325.84, 1017.52, 1709.20     0 to 11.18           1372.30 to 1383.48
VSS   TopMetal2 365.84, 1057.52, 1749.20     0 to 18.18           1365.30 to 1383.48
===== ========= ============================ ==================== ====================

The ``VDD`` and ``VSS`` taps stand side by side, 40 um apart, and each one
is open to the die edge, so a chip strap of 20 um on TopMetal2 reaches every
tap from the edge without crossing the other rail. ``make check-views`` on
run R18 routed such a strap from the nearer chip edge to each of the six
taps of each rail with no router violation.

4. Clocks
=========

The block has the three clocks listed in the following table, each supplied
by the chip through its own pin. They are asynchronous to each other, and
each crossing between them is synchronized inside the block, so the chip's
constraints must treat them as asynchronous groups. Hold uncertainty is
50 ps on each clock.

========= ========= ======== ================= ====================================
Clock     Frequency Period   Setup uncertainty Reaches
========= ========= ======== ================= ====================================
clk_core  133 MHz   7.518 ns 0.226 ns          lanes, engines, crossbar, banks,
                                               memory BIST
hclk      50 MHz    20 ns    0.6 ns            AHB-Lite slave and the fabric half
                                               of the bridge
wrck      20 MHz    50 ns    1.5 ns            WIR, WBY, MBIST data register, and
                                               every scan flop in scan shift
========= ========= ======== ================= ====================================

``clk_core`` passes through the block's core clock mux and ``hclk`` through
its fabric clock mux, where ``test_mode`` selects ``wrck`` in scan shift.
``wrck`` also reaches the wrapper registers directly. ``test_mode`` is
static and must be 0 in every mode but scan shift. The clocks that each
mode needs are given in the following table.

======= ========= ============ ============ ==============================
Mode    test_mode clk_core     hclk         wrck
======= ========= ============ ============ ==============================
func    0         133 MHz      50 MHz       20 MHz, wrapper registers only
mbist   0         133 MHz      50 MHz       20 MHz, wrapper registers only
shift   1         not used     not used     20 MHz, every scan flop
======= ========= ============ ============ ==============================

In memory BIST the WIR holds the MBIST instruction, and the March runs on
``clk_core`` at 133 MHz. The mean arrival of each clock at its registers,
from the pin, is given in the following table, from the sign-off run on
R18. The chip's clock tree can balance the block against it.

=============== ========== ========== ==========
Clock (mode)    Slow       Typical    Fast
=============== ========== ========== ==========
clk_core (func) 2.932 ns   1.867 ns   1.249 ns
hclk (func)     1.044 ns   0.663 ns   0.447 ns
wrck (func)     2.720 ns   1.712 ns   1.161 ns
wrck (shift)    3.019 ns   1.921 ns   1.289 ns
=============== ========== ========== ==========

The mbist mode has the arrivals of the func mode. R18 has a clock tree of
its own, so every arrival differs from release 1.5 (run R17). The
``clk_core`` arrivals are 0.044 ns (slow) to 0.034 ns (fast) earlier, those
of ``hclk`` 0.02 ns earlier at each corner, and those of ``wrck`` 0.119 to
0.054 ns earlier in the func mode and 0.050 to 0.035 ns earlier in the
shift mode, so a chip that was balanced against release 1.5 must be
balanced again.

5. Resets
=========

Each reset is active low and asserts asynchronously. They are released as
given in the following table.

=========== ========= =========================================================
Reset       Clock     Release
=========== ========= =========================================================
rst_core_n  clk_core  Through a two-flop synchronizer on ``clk_core``, which
                      ``test_mode`` bypasses. The registers that drive SRAM
                      pins see the reset at ``clk_core`` edges only, so
                      ``clk_core`` must run while the reset is low and until
                      the fourth rising edge after it rises. The path from
                      the pin is bounded by one core period.
hresetn     hclk      Taken directly, as AHB-Lite releases it at a rising edge
                      of ``hclk``. Its input budget is 9 ns after that edge,
                      and the slave takes a transfer in the first cycle after
                      the release.
wrstn       wrck      Taken directly, between ``wrck`` edges, with the test
                      ports' input budget of 20 ns.
=========== ========= =========================================================

The three resets can be released in any order, and the bridge between the
fabric and the core passes transfers only once both sides are out of reset.
The testbench releases all three together, at an ``hclk`` edge with every
clock running. Each reset can also be asserted alone. Its effect, with what
it does to an AHB transfer in progress, is given in *Cluster timer: block
implementation specification*, section 7.2, and how software recovers in
section 7.3 below.

6. Port timing
==============

At sign-off each port is driven by an ``sg13g2_buf_4`` and loaded with
20 fF, the clock and reset ports included. The external delays are given in
the following table, from the rising edge of the port's clock, with the part
of the period that is left to the block. The test group is the wrapper
serial port and the scan ports. The budgets of the hit, cluster and AHB-Lite
ports hold in the modes func and mbist, and those of the test group in all
modes. In scan shift the hit, cluster and AHB-Lite ports take the test
group's budget on ``wrck``. The minimum external delay is 0 ns on all ports.

================ ========= ======== ======== =============
Interface        Clock     Input    Output   Left to block
================ ========= ======== ======== =============
hit lanes        clk_core  3.0 ns   3.0 ns   4.518 ns
cluster output   clk_core  4.0 ns   4.0 ns   3.518 ns
AHB-Lite         hclk      9.0 ns   9.0 ns   11.0 ns
hresetn          hclk      9.0 ns            11.0 ns
test, wrstn      wrck      20.0 ns  20.0 ns  30.0 ns
test_mode        static
rst_core_n       async
================ ========= ======== ======== =============

The cluster output has the larger budget because the trigger decision logic
that takes it lies across the chip. The port delays of the hand-off
constraints refer to register clock pins inside the block, so they follow
the block's own clock arrival (section 13).

7. Software
===========

7.1 Start
---------

After reset, CTRL.RUN and CAL_VALID are clear and every hit ready is low.
Software brings the block into operation with the accesses given in the
following table. The register offsets and reset values are those of
*Cluster timer: interface*, section 3.1.

==== ================================== ========================================
Step Access                             Notes
==== ================================== ========================================
1    read ID                            bits 7:0 give NUM_ENGINES
2    write CTRL with RUN = 0 and DIR    DIR sets the track direction d
3    write WINDOW_LEN, WINDOW_LIMIT,    only where the reset value does not suit
     GRACE, TIME_WINDOW,
     SEED_THRESHOLD, POS_THRESHOLD
4    write CAL, 128 words for each lane the words go to the shadow set
5    write DELAY, 256 words for each    the delay SRAM has one set only
     lane
6    write COMMIT with bit 0 set        with RUN clear the shadow set becomes
                                        active at once
7    read STATUS until CAL_VALID is 1   COPY_BUSY may still be 1
8    write CTRL with RUN = 1 and DIR    hit ready rises in each lane
==== ================================== ========================================

Because the delay SRAM has no shadow set, a DELAY write takes effect for the
next fit that reads the word, also while RUN is set.

A track along one row puts its 32 hits into one lane, which takes them in no
fewer than 64 cycles. A GRACE below that can split such a track at a swap.

7.2 Calibration update
----------------------

While the block runs, new calibration words are written to the shadow set
and COMMIT is written once they are all in. STATUS.COMMIT_PENDING stays set
until the active set changes at a window boundary. Each lane then copies the
new active set into the shadow set while STATUS.COPY_BUSY is set, and an AHB
access to CAL waits with HREADYOUT low until every copy has ended (*Cluster
timer: block implementation specification*, section 5.4).

A lane copies one word in five core cycles: the read, three cycles to the
write, and the write. A hit transferred in the cycle of a copy read or write
delays that access by one cycle, and no hit can follow in the next cycle. A
copy of 128 words therefore takes the times given in the following table,
which are derived from the lane's copy sequence in the RTL.

================================== =========== =======
Hits in the lane during the copy   Core cycles Time
================================== =========== =======
none                               640         4.81 us
one every two cycles (full rate)   768         5.77 us
any pattern, longest               896         6.74 us
================================== =========== =======

A monitor on the lanes measured 640 cycles for each of the 18 copies with
no hit in the testbench's calibration run, and 643 to 708 cycles for its
six copies with hits below full rate. The figures at full rate and for the
longest pattern were not measured in the testbench. An AHB access to CAL
that arrives during a copy waits for the rest of it, at most 896 core cycles
(6.74 us), and then for its own SRAM cycle.

7.3 After a reset or BIST
-------------------------

After a core reset CAL_VALID is clear, and software must reload the
calibration and delay SRAMs in full and then commit before the lanes take
hits again. Software recovers from each event in the following table as
shown. The effects of the resets are those of *Cluster timer: block
implementation specification*, section 7.2.

====================== ======================================================
Event                  Software
====================== ======================================================
rst_core_n alone       Repeat steps 2 to 8, writing every register of step 3
                       and reloading both SRAMs in full. A write answered
                       with ERROR around the reset may have been executed,
                       so the configuration is not known to hold its reset
                       values.
BIST exit or abort     Clear RUN, then repeat steps 4 to 8 in full, because
                       BIST leaves test patterns in the macros.
                       Configuration and counters are kept.
hresetn alone          The transfer that was in progress when the reset fell
                       was executed only if the core had taken it. Repeat
                       it, except a COMMIT, which is repeated only if STATUS
                       shows neither COMMIT_PENDING nor a change of
                       ACTIVE_SET. The core keeps running.
====================== ======================================================

While RUN is clear a commit takes effect at once. With RUN set it waits for
the next window boundary, which is why RUN is cleared after BIST.

8. Test access
==============

8.1 Wrapper serial port
-----------------------

The wrapper serial port (``wsi``, ``wso``, ``selectwir``, ``capturewr``,
``shiftwr``, ``updatewr``) reaches the wrapper instruction register (WIR),
the bypass register (WBY) and the MBIST data register. All three are
clocked by ``wrck``, are reset by ``wrstn`` and lie on no scan chain. After
``wrstn`` the WIR holds the bypass instruction. Every operation takes effect
at a rising edge of ``wrck``, and capture wins over shift, which wins over
update.

8.2 Instructions and MBIST data register
----------------------------------------

The WIR is three bits long and shifts in least significant bit first. Its
instructions are given in *Cluster timer: interface*, section 5.

The MBIST data register is 33 bits long and shifts from ``wsi`` at bit 32
toward ``wso`` at bit 0, so bit 0 leaves first. Its bits are given in
*Cluster timer: interface*, section 5.

8.3 Memory BIST
---------------

On entry to BIST every hit ready drops, the lanes finish the hits they
hold, the engines stop, ``clu_valid`` is held low and AHB accesses to the
SRAMs are answered with ERROR. Leaving BIST, or an abort by ``wrstn``,
clears the datapath and leaves CAL_VALID clear (section 7.3). The macros are
numbered 4L + k in lane L, with k as given in the following table.

=== ================================== ============================
k   Macro                              Use
=== ================================== ============================
0   RM_IHPSG13_1P_64x64_c2_bm_bist     bank A of lane L
1   RM_IHPSG13_1P_64x64_c2_bm_bist     bank B of lane L
2   RM_IHPSG13_1P_256x32_c2_bm_bist    calibration SRAM of lane L
3   RM_IHPSG13_1P_256x32_c2_bm_bist    delay SRAM of lane L
=== ================================== ============================

A test program runs the March C- on all 16 macros at once with the steps in
the following table. Every clock runs, ``test_mode`` is 0 and every reset
is released. Controls change between ``wrck`` edges.

==== ========================================= ===================================
Step Wrapper operation                         Expected result
==== ========================================= ===================================
1    selectwir = 1, shift 001 in (bit 0        STATUS.BIST_ACTIVE reads 1 and
     first), update                            every hit ready is low
2    selectwir = 0, shift 33 bits with bit 0   the March starts on every macro
     = 1 (shifted first), update
3    capture, shift 33 bits out, repeated      bit 0 reads 1 and bits 32:1 read 0
     while bit 0 reads 1                       from the update of step 2 until
                                               the run has ended
4    the first capture with bit 0 = 0          bits 16:1 read all ones (done on
                                               all 16 macros) and bits 32:17
                                               read 0 (no fail), the 33-bit
                                               word 0x1FFFE
5    update bit 0 = 0, then step 2 again       a further run, if wanted
6    selectwir = 1, shift 000 in, update       the core leaves BIST. Software
                                               then reloads the SRAMs (section
                                               7.3)
==== ========================================= ===================================

STATUS.BIST_ACTIVE is set at the third or fourth rising edge of ``clk_core``
after the update edge of step 1, and every hit ready falls at the next edge,
which can still transfer a hit. After the update of step 6, BIST_ACTIVE
clears by the ninth rising edge of ``clk_core``, and hit ready stays low
until a calibration set is committed again. These edges are derived from
the mode synchronizer and the BIST sequence in the RTL. A monitor in the
testbench's mbist run saw BIST_ACTIVE rise at the third edge and hit ready
fall at the fourth on each of its three entries, and BIST_ACTIVE clear at
the eighth on each of its two exits.

A run takes 2,560 core cycles of March C- and about 80 cycles of lead and
settle, about 20 us at 133 MHz. A macro with a fault sets its fail bit
(bit n + 17). ``wrstn`` asserted during a run aborts it, returns the WIR to
BYPASS and clears STATUS.BIST_ACTIVE.

The procedure above, with an abort by ``wrstn`` in mid-March and a second
full run, is what ``make check-mbist`` simulates on the final netlist.
On the final netlist of run R18 it passed. In both full runs the captures
read bit 0 as 1, with done and fail at 0, up to the first capture with bit
0 = 0, which read done on all 16 macros and no fail. Each run ended within
2,926 core cycles of the start update, polling included, and the abort left
the WIR in BYPASS and STATUS.BIST_ACTIVE clear.

The testbench's memory BIST run passed on the synthesized and the final
netlist of R18 in the release run (section 1).

8.4 Scan
--------

In scan shift, ``test_mode`` and ``scan_en`` are 1 and ``wrck`` shifts eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at 20 MHz. The chains are
stitched by location after placement, and their lengths must lie within 2%
of each other. The chains of run R18 are given in the following table.

======= ============ ============ ==========================================
Chain   Scan flops   Lockup       Clock trees
======= ============ ============ ==========================================
0 to 4  768 each     none         core
5 and 6 767 each     none         core
7       767          one latch    core, then fabric
======= ============ ============ ==========================================

The chains hold 6,141 flops in all (6,037 on the core tree and 104 on the
fabric tree), a spread of 0.13%. In scan shift the tester holds ``rst_core_n``,
``hresetn`` and ``wrstn`` at 1, so that no chain is cleared while it loads,
and the reset synchronizers are bypassed. ``make check-scan`` shifted a
pattern through every chain of the final netlist of run R18 and compared
512 or 513 bits of each, all with true polarity. The 63 spare flops
(section 13) lie on no chain and drive no cell.

9. Power
========

Peak power is the power of the testbench's sustained run at full hit rate in
all four lanes, with the engine growing 16-pixel clusters. The sign-off run
on R18 computed it at the typical corner (1.2 V, 25 C) in mode ``func``,
over 165,339.6 to 195,411.6 ns of the workload run (4,000 core cycles).
The activity comes from a simulation without cell delays, so glitch power
is left out. The result is given in the following table.

================================ ============
Part                             Power (mW)
================================ ============
registers                        13.59
combinational logic              4.43
clock network                    10.68
standard cells                   28.70
SRAM macros                      14.07
total                            42.77
of it internal                   33.55
of it switching                  9.22
of it leakage                    0.01
================================ ============

The sign-off run on R17 gave 43.48 mW in all, 29.41 mW of it in the
standard cells.

Idle power is taken with the block configured, every clock running and no
hits, and the standard-cell part of it must stay within 15% of that at full
load. ``make check-idle-power`` simulates the testbench's idle and workload
runs on the final netlist of run R18 and computes the power of each
interval with the typical parasitics that the final stage extracted, at the
typical corner. Its figures are given in the following table.

================================ ============ ============
Group (mW)                       Idle         Full load
================================ ============ ============
registers                        1.574        13.433
combinational logic              0.019        4.386
clock network                    1.839        10.870
standard cells                   3.433        28.687
SRAM macros                      0.008        14.056
total                            3.441        42.743
================================ ============ ============

The idle standard-cell power is 12.0% of that at full load, against the
limit of 15%. The intervals are 8,860.0 to 38,932.0 ns of the idle run and
165,339.6 to 195,411.6 ns of the workload run. The full-load total differs
slightly from that of the sign-off run, because the check takes the final
stage's parasitics and the sign-off run extracts its own.

10. Static IR drop
==================

The static drop of each rail must stay within 2% of the supply at 1.25 times
peak power. The limit applies to the block's own drop, from its taps to its
cells, which is its share of the chip's drop. It corresponds to 1.6% at peak
power, the figure that sign-off checks. The drop in the chip's straps up to
the taps adds to it and must be budgeted at chip level. The sign-off run on
R18 analysed each rail statically, with the supply held ideal at its six
TopMetal2 taps, at the power of section 9. The drop scales with the current,
so the column at 1.25 times is the analysed drop times 1.25. The worst drop
of each rail is given in the following table.

====== ================= ================= ================= ====================
Rail   Peak power        1.25 times peak   Limit, 1.25 times Place (um)
====== ================= ================= ================= ====================
VDD    0.309% (3.70 mV)  0.386% (4.63 mV)  2% (24.0 mV)      (606.96, 896.37)
VSS    0.175% (2.10 mV)  0.218% (2.62 mV)  2% (24.0 mV)      (635.76, 853.89)
====== ================= ================= ================= ====================

The worst place of each rail is the root buffer of a gated clock tree of
lane 2, at the west end of its bank A. In run R17 the worst drops were
3.44 mV on ``VDD`` and 2.26 mV on ``VSS``.

11. Current density
===================

The supply current density in every strap, rail and via must stay under
60% of the technology LEF's DC limits at 1.25 times peak current.
``make check-em`` takes the currents of a sign-off run's grid analysis,
scales them by 1.25 and divides each by the width of the shape that
carries it, or by the cuts of its via. The Metal1 rails are judged by a
bound, the power of all the cells on a rail segment between two via stacks,
because the analysis leaves out many short rail links. The check ran on
the final layout of run R18 and the sign-off run on it. The worst place of
each layer and via layer is given in the following table.

=========== ========== ======== ======== ======= ======= ================================
Layer       Shapes     Worst    Limit    Unit    Ratio   Place (um)
=========== ========== ======== ======== ======= ======= ================================
Metal1      rail bound 0.110    0.264    mA      0.415   ``VDD`` rail at y = 850.50,
                                                         x = 620.16 to 670.16
Metal1      rail links 0.145    0.600    mA/um   0.241   ``VDD`` at (1006.6, 941.22)
Metal1      cell pins  0.195    0.600    mA/um   0.326   ``VSS`` at (1035.1, 536.8)
Via1        stacks     0.0048   0.240    mA/cut  0.020   ``VSS`` at (645.16, 854.28)
Metal2      via pads   0.0031   1.200    mA/um   0.003   ``VSS`` at (12.1, 423.36)
Via2        stacks     0.0048   0.240    mA/cut  0.020   ``VSS`` at (645.16, 854.28)
Metal3      via pads   0.0004   1.200    mA/um   0.000   ``VSS`` at (12.0, 423.36)
Via3        stacks     0.0048   0.240    mA/cut  0.020   ``VSS`` at (645.16, 854.28)
Metal4      via pads   0.0002   1.200    mA/um   0.000   ``VSS`` at (12.1, 423.36)
Metal4      SRAM pins  0.068    1.200    mA/um   0.057   ``VDD`` at (215.6, 79.9)
Via4        vias       0.0050   0.240    mA/cut  0.021   ``VDD`` at (318.74, 37.68)
Metal5      straps     0.116    1.200    mA/um   0.097   ``VDD`` at (1022.3, 60.36)
TopVia1     vias       0.100    0.840    mA/cut  0.119   ``VDD`` at (320.16, 37.68)
TopMetal1   straps     0.612    9.000    mA/um   0.068   ``VDD`` at x = 320.16, y = 1354.84
                                                         to 1374.80
TopVia2     vias       0.612    6.000    mA/cut  0.102   ``VDD`` at (320.16, 1374.80)
TopMetal2   ring       1.089    9.600    mA/um   0.113   ``VDD`` at y = 8.68, x = 992.84
                                                         to 1007.52
=========== ========== ======== ======== ======= ======= ================================

The worst ratio is 0.415, on the Metal1 rail bound, so every layer and via
stays under the derated limit (0.552 in run R17, 0.475 in run R16, 0.436 in
runs R15 and R14, 0.443 in run R13 and 0.418 in run R10). The limits are
given per um of width on the metal layers and per cut on the via layers, and
the rail bound is compared with the limit at the rail width of 0.44 um. The
per-instance powers that the check read add up to the sign-off run's
standard-cell power of 28.70 mW. The worst rail bound lies on a ``VDD`` rail
in the rows below lane 2's bank A, at its west end, and the worst stack of
Via1 to Via3 joins a ``VSS`` rail beside it, near the worst ``VSS`` drop.
The worst rail link lies on ``VDD`` in lane 2's bank channel, and the worst
cell pin is the ``VSS`` pin of the root clock buffer of lane 1, just below
the engine band. The worst via pads of Metal2 to Metal4 lie under the
``VSS`` ring at the west edge, and the worst Via4 array joins a Metal5 strap
to a ``VDD`` pin of lane 0's calibration SRAM. The worst place of every
other row lies on ``VDD``.

12. Port diodes and keep-outs
=============================

Each gate that an input pin drives inside the block has an antenna diode
(``sg13g2_antennanp``) of its own on the port's net, placed beside the gate
after every repair, so no buffer or delay cell lies between a pin and its
diodes. Run R18 has 245 port diodes on 244 gates. ``test_mode`` has five
for its four gates, because the ECO stage also took the router's antenna
diode on its net (``ANTENNA_1``) for a gate. Every scan input has one.
``ahb_htrans[0]`` drives no gate and has none. The abstract states the
antenna data of every signal pin for the chip's antenna check:
ANTENNAGATEAREA and ANTENNADIFFAREA on each input, equal to the gate and
diffusion areas of the cells on the port's net with the diodes included, and
ANTENNADIFFAREA on each output. ``make check-views`` held these figures to
the cells on each port net of run R18.

The abstract closes Metal1 to Metal5 over the whole die, so the chip routes
no signal over the block below TopMetal1. On TopMetal1 and TopMetal2 it
lists the block's own grid shape by shape (the straps and rings of both
rails), with the supply taps left open. A chip wire on TopMetal1 or
TopMetal2 over the block must keep clear of those shapes by the layer's
spacing. The block has no signal pin on TopMetal1 or TopMetal2.

13. Hand-off views
==================

``make gds views`` wrote the views of run R18 from its final layout, in
``build/flow/views``. They are the netlists, the SPEF of each corner, the
Liberty model of each mode and corner, the abstract (LEF), the GDS, the
constraints of each mode and the spare cell list. The abstract and the
constraints of each mode are written first. Each timing model is then
written in a session of its own, with the libraries of one corner loaded
and the constraints of its mode as written beside it. With several corners
loaded, a fast model takes the slow corner's clock-to-output and hides hold
misses at the chip. The corners are given in the following table.

========= ======== ============ ==================== ===================
Corner    Supply   Temperature  Cell library         SRAM library
========= ======== ============ ==================== ===================
slow      1.08 V   125 C        ``slow_1p08V_125C``  ``slow_1p08V_125C``
typical   1.20 V   25 C         ``typ_1p20V_25C``    ``typ_1p20V_25C``
fast      1.32 V   -40 C        ``fast_1p32V_m40C``  ``fast_1p32V_m55C``
========= ======== ============ ==================== ===================

The views are listed in the following table. A Liberty model is named
after its mode and corner, and its library name is the file name without
the extension. A view that serves every mode or every corner is marked
"any".

========= ========================================= ===== ======= ==============================
View      Content                                   Mode  Corner  File
========= ========================================= ===== ======= ==============================
GDS       layout with the SRAM layouts merged       any   any     cluster_timer.gds
LEF       outline, pins, supply taps, obstructions  any   any     cluster_timer.lef
          and antenna data
Liberty   timing model                              func  slow    cluster_timer_func_slow.lib
Liberty   timing model                              func  typical cluster_timer_func_typical.lib
Liberty   timing model                              func  fast    cluster_timer_func_fast.lib
Liberty   timing model                              shift slow    cluster_timer_shift_slow.lib
Liberty   timing model                              shift fast    cluster_timer_shift_fast.lib
Liberty   timing model                              mbist slow    cluster_timer_mbist_slow.lib
Liberty   timing model                              mbist fast    cluster_timer_mbist_fast.lib
netlist   final Verilog netlist with scan, fill     any   any     cluster_timer.v
          cells left out
netlist   the same with supply pins                 any   any     cluster_timer_power.v
SPEF      extracted parasitics, capacitance +12%    any   slow    cluster_timer.slow.spef
SPEF      extracted parasitics, nominal             any   typical cluster_timer.typical.spef
SPEF      extracted parasitics, capacitance -12%    any   fast    cluster_timer.fast.spef
SDC       functional constraints                    func  any     cluster_timer_func.sdc
SDC       scan shift constraints                    shift any     cluster_timer_shift.sdc
SDC       memory BIST constraints                   mbist any     cluster_timer_mbist.sdc
spares    spare cell list                           any   any     cluster_timer_spares.csv
========= ========================================= ===== ======= ==============================

The spare cell list has one line for each spare cell, with its instance
name, its cell, the lower left corner of its place in um and its
orientation. The names read ``spare_<group>_<cell>``, and the tie cells
that hold a group's inputs low are ``spare_<group>_tie_<n>`` on the nets
``spare_<group>_low_<n>``. The final stage writes the list from the final
database after it has checked every spare against its place at insertion,
and ``make check-spares`` checks the groups and their reach on the final
DEF. Physical design, section 6, gives the mix, the pattern and how a
spare flop is clocked in a metal-only change.

Releases 1.0 and 1.1 handed off the functional models alone, as
``cluster_timer_slow.lib``, ``cluster_timer_typical.lib`` and
``cluster_timer_fast.lib``. The view stage removes the models of an earlier
run before it writes its own, so no model of the older names is left
beside the new ones.

The constraints are written after the clock tree without the boundary
drivers (``set_driving_cell``), so the chip's own drivers are not counted
twice into the input arcs and no model reads a driver from the slow
library. Their port delays refer to register clock pins inside the block.
The models leave out path exceptions with ``-through`` or ``-to``, so the
crossing bounds of the functional constraints are not in them. The memory
BIST constraints are the functional ones unchanged, so each mbist model
equals the functional model of its corner in every arc and differs only in
its library name. In the shift models ``wrck`` clocks every register, and
``clk_core``, ``hclk``, the three resets, ``scan_en`` and ``test_mode``
have no arc, because the shift constraints hold them by case analysis or
the clock muxes pass ``wrck`` in their place. ``ahb_htrans[0]`` has no arc
in any model, because it is not read. The drop, current-density and power
results are those of sections 9 to 11.

``make check-views`` reads every view the way the chip will: the abstract
in a chip die with every signal pin routed from a chip port and a strap to
every supply tap, the GDS against the abstract, and each timing model
against the final netlist with its parasitics, in the model's own mode and
at its corner. Each model must be present, read without error and carry its
own library name and its corner's supply and temperature, and each port arc
must lie within 25 ps of the netlist. On the views of run R18 the check
passed. The largest differences, model slack less netlist slack, are given
in the following table. The ports are those with a delay on one clock and
no exception or case analysis of their own, and the arcs are their setup
and hold arcs that have a path in both analyses. Every model is slightly
pessimistic or exact.

============== ====== ===== ============ =========== ================= =================
Model          Ports  Arcs  Input setup  Input hold  Clock to output,  Clock to output,
                                                     late              early
============== ====== ===== ============ =========== ================= =================
func slow      332    662   -0.9 ps      0.0 ps      -5.3 ps           -3.6 ps
func typical   332    662   -1.6 ps      0.0 ps      -1.5 ps           -2.2 ps
func fast      332    662   -1.6 ps      0.0 ps      -1.3 ps           -1.4 ps
shift slow     346    690   -0.9 ps      -0.2 ps     -5.5 ps           -4.0 ps
shift fast     346    690   -1.6 ps      -0.2 ps     -1.7 ps           -1.5 ps
mbist slow     332    662   -0.9 ps      0.0 ps      -5.3 ps           -3.6 ps
mbist fast     332    662   -1.6 ps      0.0 ps      -1.3 ps           -1.4 ps
============== ====== ===== ============ =========== ================= =================

The arcs of ``scan_en`` are compared in no mode, and those of
``scan_in[7:0]`` and ``scan_out[7:0]`` in the shift mode alone. The bad
cases of ``make check-views-bad`` were not run on the views of R18. On the
views of R16 they made the check fail on a folder without
``cluster_timer_shift_slow.lib``, on fast models of the func and shift
modes in which ``clu_valid`` leaves 50 ps early (52.4 and 52.3 ps over the
netlist), and on an mbist model cut short, which the timer refused to read.

14. Not checked
===============

The following were not checked for run R18.

- The timing models were compared with the netlist at one operating point
  per corner, with ideal input transitions and 20 fF loads. No shift or
  mbist model was written or compared at the typical corner. The ports
  under exceptions or case analysis in a mode (section 13), port paths
  into other clocks, the models' minimum period, clock tree paths and pulse
  widths were not compared.
- No wire of a chip was routed over the block on TopMetal1 or TopMetal2.
  The straps of ``make check-views`` run from the die edge to the taps only.
- No chip-level antenna check has read the abstract's antenna data.
- The drop at 1.25 times peak power is the analysed drop scaled, not a
  second analysis. The analysis is static at the typical corner, with ideal
  supplies at the taps, and leaves out the chip's straps. Dynamic drop was
  not analysed.
- Power rests on activity without cell delays, so glitch power is left out,
  and it was computed at the typical corner alone.
- Current density was judged for the DC limits of the supply grid alone.
  The Metal1 rails are judged by a bound (section 11), and signal and clock
  wires were not checked for current density.
- The SRAM macros are the kit's black boxes in DRC and LVS, and density was
  not checked, because no metal fill is placed.
- The calibration copy times of section 7.2 at full hit rate and for the
  longest hit pattern are derived and were not measured in the testbench.
- ``make check-views-bad`` was not run on the views of R18 (section 13).
- The abstract and the spare cell list of R18 were not compared pin by pin
  and cell by cell with those of release 1.5 (section 15).
- No metal-only change has used the spare cells of R18.
- The shortest reset pulses of *Cluster timer: block implementation
  specification*, section 7.2, rest on the reset trees of run R14 and were
  not derived again for the trees of R18.


15. Changes since release 1.5
=============================

Run R18 is a new layout of every layer from the RTL at commit 6ddd7fa, not
a change in metal on release 1.5. Its ports and registers behave as in
release 1.5. The RTL differs from that of release 1.5 in the seed
dispatcher alone, which hands a held seed to an idle engine in either pass
of its search (*Cluster timer: block implementation specification*, section
6.1). With the one cluster engine of this block no output changes, so the
revision field still reads 0x04. ``make check-revision`` read ID as
0x5443_0401 at the AHB-Lite port of the final netlist of run R18.

*Cluster timer: block implementation specification*, section 7.4, now
states what happens when the window timer reaches WINDOW_LIMIT while memory
BIST has stopped the seed dispatcher. The dispatcher drops the seed that it
holds or is fetching, which counts once in DROP_COUNT, and the BIST exit
clears the rest of the bank. That is an addition to the document. The block
behaves there as in release 1.5.

The base layers are new, so the chip must take every hand-off view of R18
(section 13). The abstract of R18 has the outline and supply taps of release
1.5, and its 356 pins have the same names, directions, edges and layers.
Signal pins have moved along their edges. Of the groups of section 2, only
``hit2_*``, ``ahb_htrans[0]``, ``scan_in[7:0]`` and the clocks and resets
span the same stretch as in release 1.5. The two abstracts were not compared
pin by pin, nor in their obstructions and antenna data. The clock arrivals
(section 4), the timing models, the power, the drop and the current density
are those of R18. The 756 spare cells take their sites from the rows and
blockages of the floorplan, which R18 shares with release 1.5, but the two
spare lists were not compared.

The port names and directions, the outline, the supply taps, the clocks,
the port budgets, the register map, ID included, and the effects of the
resets stay as in release 1.5.
