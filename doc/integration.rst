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

The outline is a 3:2 rectangle, sized at RTL freeze from the measured cell
area. The hit ports sit on the west edge, one stripe per lane, and
the cluster port on the east edge. AHB-Lite, the test ports, the clocks and
the resets sit on the south edge, with the clocks and resets near its
centre. Signals are routed on Metal1 to Metal5 inside the block, and
Metal5, TopMetal1 and TopMetal2 carry its power grid.

2. Clocks
=========

The block has the three clocks listed in the following table. They are
asynchronous to each other, and each crossing between them is synchronized
inside the block, so the chip's constraints must treat them as asynchronous
groups. Hold uncertainty is 50 ps on each clock.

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

In scan shift, ``test_mode`` is 1 and ``wrck`` drives the core and fabric
clock trees through the block's clock muxes. ``test_mode`` is static and
must be 0 in the other modes. The clocks that each mode needs are given in
the following table.

======= ========= ============ ============ ==============================
Mode    test_mode clk_core     hclk         wrck
======= ========= ============ ============ ==============================
func    0         133 MHz      50 MHz       20 MHz, wrapper registers only
mbist   0         133 MHz      50 MHz       20 MHz, wrapper registers only
shift   1         not used     not used     20 MHz, every scan flop
======= ========= ============ ============ ==============================

In memory BIST the WIR holds the MBIST instruction, and the March runs on
``clk_core`` at 133 MHz.

3. Resets
=========

Each reset is active low. It asserts asynchronously and is released through
a synchronizer on the domain's clock, which ``test_mode`` bypasses, so the clock
must run for the domain to leave reset. Each reset can be asserted alone,
with the effect given in the following table.

=========== ========= ========================================================
Reset       Clock     Effect when asserted alone
=========== ========= ========================================================
rst_core_n  clk_core  All core state returns to reset, configuration and
                      counters too. Every hit ready and clu_valid are low.
                      CAL_VALID is clear, so hit ready stays low until the
                      next commit. A pending AHB transfer to the core ends
                      with ERROR, and AHB accesses to the core get ERROR until
                      the core is out of reset.
hresetn     hclk      The core's configuration and traffic are untouched. The
                      bridge drops its handshake, and a transfer still held in
                      it is not executed.
wrstn       wrck      The WIR returns to bypass. A running memory BIST is
                      aborted, and the datapath is cleared as after a BIST
                      exit.
=========== ========= ========================================================

No hit or cluster transfer takes place while ``rst_core_n`` is asserted.

4. Port timing
==============

At sign-off each port is driven by an ``sg13g2_buf_4`` and loaded with
20 fF, the clock and reset ports included. The external delays are given in
the following table, from the rising edge of the port's clock, with the part
of the period that is left to the block. The test group is the wrapper
serial port and the scan ports. The budgets of the hit, cluster and AHB-Lite
ports hold in the modes func and mbist, and those of the test group in all
modes. The minimum external delay is 0 ns on all ports.

================ ========= ======== ======== =============
Interface        Clock     Input    Output   Left to block
================ ========= ======== ======== =============
hit lanes        clk_core  3.0 ns   3.0 ns   4.518 ns
cluster output   clk_core  4.0 ns   4.0 ns   3.518 ns
AHB-Lite         hclk      9.0 ns   9.0 ns   11.0 ns
test             wrck      20.0 ns  20.0 ns  30.0 ns
test_mode        static
resets           async
================ ========= ======== ======== =============

The cluster output has the larger budget because the trigger decision logic
that takes it lies across the chip.

5. Software
===========

5.1 Start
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
fewer than 64 cycles. A GRACE below that, such as the reset value of 16
cycles, can split such a track at a swap.

5.2 Calibration update
----------------------

While the block runs, new calibration words are written to the shadow set
and COMMIT is written once they are all in. STATUS.COMMIT_PENDING stays set
until the active set changes at a window boundary. After the change each
lane copies the new active set into the shadow set in free SRAM cycles,
while STATUS.COPY_BUSY is set. An AHB access to CAL waits until every copy
has ended and holds HREADYOUT low meanwhile. At full hit rate a lane has one
free calibration cycle in two, so its copy of 128 reads and 128 writes can
take 512 core cycles (3.85 us). This bound is derived from the specification
and has not been measured.

5.3 After a reset or BIST
-------------------------

Software recovers from each event in the following table as shown.

====================== ======================================================
Event                  Software
====================== ======================================================
rst_core_n alone       Repeat steps 2 to 8, reloading both SRAMs in full.
                       Configuration and counters are at their reset values.
BIST exit or abort     Clear RUN, then repeat steps 4 to 8 in full, because
                       BIST leaves test patterns in the macros.
                       Configuration and counters are kept.
hresetn alone          Repeat the transfer that was in progress when the
                       reset fell, because it may not have been executed. The
                       core keeps running.
====================== ======================================================

While RUN is clear a commit takes effect at once. With RUN set it waits for
the next window boundary, which is why RUN is cleared after BIST.

6. Test access
==============

6.1 Wrapper serial port
-----------------------

The wrapper serial port (``wsi``, ``wso``, ``selectwir``, ``capturewr``,
``shiftwr``, ``updatewr``) reaches the wrapper instruction register (WIR),
the bypass register (WBY) and the MBIST data register. All three are
clocked by ``wrck``, are reset by ``wrstn`` and lie on no scan chain. After
``wrstn`` the WIR holds the bypass instruction.

6.2 Instructions and MBIST data register
----------------------------------------

The WIR is three bits long. Its instructions are given in the following
table, from the block's RTL package, which defines no other codes.

============ ====== ==========================================================
Instruction  Code   Effect
============ ====== ==========================================================
BYPASS       000    WBY lies between wsi and wso. The WIR holds it after wrstn
MBIST        001    the core enters BIST mode, and the MBIST data register
                    lies between wsi and wso
============ ====== ==========================================================

The MBIST data register is 33 bits long and shifts from ``wsi`` at bit 32
toward ``wso`` at bit 0, so bit 0 leaves first. Its bits are given in the
following table, where n is the macro number of section 6.3.

========== ========================== ======================================
Bits       Capture                    Update
========== ========================== ======================================
0          1 while BIST runs, else 0  start: a change to 1 starts the March
                                      on every macro once, and a 0 must be
                                      updated before the next start
16:1       done of macro n at bit     none
           n + 1, while BIST is not
           running, else 0
32:17      fail of macro n at bit     none
           n + 17, sticky, while
           BIST is not running,
           else 0
========== ========================== ======================================

While the March runs, a capture returns only bit 0 set, so a test program
polls bit 0 until it reads 0 and then reads done and fail in a second
capture. The done and fail bits are stable from the end of the March until
the next start.

6.3 Memory BIST
---------------

On entry to BIST every hit ready drops, the lanes finish the hits they
hold, the engines stop, ``clu_valid`` is held low and AHB accesses to the
SRAMs are answered with ERROR. Leaving BIST, or an abort by ``wrstn``,
clears the datapath and leaves CAL_VALID clear (section 5.3). The macros are
numbered 4L + k in lane L, with k as given in the following table.

=== ================================== ============================
k   Macro                              Use
=== ================================== ============================
0   RM_IHPSG13_1P_64x64_c2_bm_bist     bank A of lane L
1   RM_IHPSG13_1P_64x64_c2_bm_bist     bank B of lane L
2   RM_IHPSG13_1P_256x32_c2_bm_bist    calibration SRAM of lane L
3   RM_IHPSG13_1P_256x32_c2_bm_bist    delay SRAM of lane L
=== ================================== ============================

6.4 Scan
--------

In scan shift, ``test_mode`` and ``scan_en`` are 1 and ``wrck`` shifts eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at 20 MHz. The chains are
stitched by location after placement, and their lengths must lie within 2%
of each other. In run R9 the chains hold 767 or 768 flops (6,138 in all),
a spread of 0.13%, and a shift simulation of the final netlist passes
through every chain. Chain 7 passes from the core tree to the fabric tree
through one lockup latch.

7. Power
========

The block has one supply, with the rails VDD and VSS at 1.2 V nominal. The
SRAM array supply is joined to VDD inside the block. The grid has Metal1
rails, Metal5 straps, TopMetal1 straps across them, and TopMetal2 straps
that end in the taps given in the following table. The chip's TopMetal2
straps must reach each tap.

===== ================= ================= ============ ===================
Rail  North edge (y)    South edge (y)    Layer        Centres (x)
===== ================= ================= ============ ===================
VDD   3 taps, 1374.80   3 taps, 8.68      TopMetal2    345.84, 1037.52,
                                                       1729.20
VSS   3 taps, 1367.80   3 taps, 15.68     TopMetal2    345.84, 1037.52,
                                                       1729.20
===== ================= ================= ============ ===================

Each tap is 20 um along the edge and 5 um wide, and the coordinates are in
um from the die's lower left corner.

Peak power is the power of the testbench's sustained run at full hit rate in
all four lanes, with the engine growing 16-pixel clusters. The static drop
and current limits below hold at 1.25 times peak power, and idle power is
taken with the block configured, clocks running and no hits. The drop limit
applies to the block's own drop, from its taps to its cells, which is its
share of the chip's drop. It corresponds to 1.6% at peak power, the figure
that sign-off checks. The drop in the chip's straps up to the taps adds to
it and must be budgeted at chip level. The limits and the figures of run R9
are given in the following table, at the typical corner, from activity
without cell delays.

============================== ============================ ====================
Quantity                       Limit                        Measured (R9)
============================== ============================ ====================
static drop at peak power      1.6% of the supply (19.2 mV) 0.177% (2.12 mV)
strap and via current density  60% of the LEF's DC limits   0.610 of the
                               at 1.25 times peak           derated limit
peak power                                                  42.33 mW, 13.79 mW
                                                            of it in the macros
standard-cell idle power       15% of full load             3.19 mW, 11.2% of
                                                            28.55 mW
============================== ============================ ====================

8. Hand-off views
=================

``make gds views`` builds the views handed to chip integration from the
repository, in ``build/flow/final`` and ``build/flow/views``. Each timing
view is written in a session of its own with one corner loaded. The views
are listed in the following table.

========= ============================================== ==========================
View      Content                                        File
========= ============================================== ==========================
GDS       layout of the block with the SRAM macros       final/cluster_timer.gds
          merged
LEF       outline, pins, supply taps and blockages       views/cluster_timer.lef
Liberty   timing views at the slow, typical and fast     views/cluster_timer_*.lib
          corners
netlist   final Verilog netlist with scan                views/cluster_timer.v
SPEF      extracted parasitics, one file per corner      views/cluster_timer.*.spef
SDC       functional constraints of the block            views/cluster_timer.sdc
========= ============================================== ==========================

The constraints of the three modes stand in ``constraints/``. The drop,
current-density and idle-power results are those of section 7, from the
sign-off run and the checks ``make check-em`` and ``make check-idle-power``.
