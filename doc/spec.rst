=================================================
Cluster timer: block implementation specification
=================================================

1. Function
===========

The cluster timer is the part of the Portlandite-TCT trigger ASIC that turns
calibrated SiPM hits from one detector half into timed clusters. The half has
256 scintillator pixels in a grid of 16 rows by 16 columns, and each pixel is
read by a SiPM at both ends. Four input lanes take the hits, calibrate them
and pair the two ends of each pixel in a hit bank. Cluster engines then start
from seed pixels, follow the positron track from column to column, and fit a
weighted mean time for each cluster. One 64-bit record per cluster leaves on
the east edge.

The block is one flat level, ``cluster_timer``, in IHP SG13G2. It has 16 SRAM
macros and runs at 133 MHz on the core clock. Registers are reached through a
32-bit AHB-Lite port on the fabric clock, and test access follows the 1500
core-wrapper scheme described in *Basics of SOC Testing* (section "1500
Wrapper") and in *Design-for-Testability Techniques for 3D ICs* (section
"IEEE 1500 Test Wrapper").

The number of cluster engines is the parameter ``NUM_ENGINES`` (1 to 3). Its
value is fixed at the first synthesis, as the value whose cell count comes
nearest the planned 32,000.

1.1 Throughput
--------------

The four lanes together accept two hits per cycle, one hit every two cycles
in each lane. A lane never drops ready because of a bank. Without contention
an engine finishes an N-pixel cluster in at most 5N cycles of growth and a
fit of at most 24 cycles. The fit of one cluster runs while the engine grows
the next one.

2. Pixel grid and lanes
=======================

Pixel (row r, column c) belongs to lane r mod 4. Its word address in the
lane's banks and delay SRAM is w = 16 (r div 4) + c, and its two channels are
2w (end 0, upstream SiPM) and 2w + 1 (end 1, downstream SiPM). The pixel
identifier used in records is {r[3:0], c[3:0]}.

The track direction d is +1 or -1 in the column (register CTRL). The three
pixels that a track can reach next from (r, c) are (r-1, c+d), (r, c+d) and
(r+1, c+d). They lie in three different lanes and are read in one cycle.
Candidates outside the grid (row -1 or 16, column -1 or 16) are masked and
never read.

3. Record formats
=================

3.1 Hit
-------

Each lane takes a 40-bit hit on ``hitL_data`` with a valid/ready handshake.
The fields are given in the following table.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
6:0     channel   2w + end within the lane
24:7    time      18-bit time stamp, modulo 2^18
35:25   charge    11-bit charge
39:36   flags     front-end flags, carried as their OR into pixel and cluster
======= ========= ==========================================================

3.2 Calibration word
--------------------

The calibration SRAM of a lane holds two sets of 128 words, one per channel.
The address is {set, channel}. Each word has the fields below.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
15:0    offset    signed time offset in time units
31:16   gain      unsigned gain, 8 integer and 8 fraction bits (1.0 = 0x0100)
======= ========= ==========================================================

The calibrated time is (time + offset) mod 2^18. The calibrated charge is
(charge x gain) >> 8, saturated at 4095, so it has 12 bits.

3.3 Bank word
-------------

A bank word holds one pixel record. While only one end has arrived it holds
that end. When the second end arrives, the lane merges it into the full
record below. Which ends are present is kept in the lane's bitmaps (section
4.3), never in the word.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
17:0    time      one end: its calibrated time. Both ends: the mean time
35:18   diff      both ends: (t1 - t0) mod 2^18 as a signed number, else 0
48:36   charge    one end: its calibrated charge. Both ends: the sum
50:49   bin       position bin, both ends only, else 0
54:51   flags     OR of the flags of the ends present
63:55   zero      written as 0
======= ========= ==========================================================

With t0 and t1 the calibrated times of end 0 and end 1, the mean time is
(t0 + (diff >>> 1)) mod 2^18, where >>> is an arithmetic shift of the signed
18-bit difference. The position bin compares diff with the register
POS_THRESHOLD (T): bin 0 for diff < -T, bin 1 for -T <= diff < 0, bin 2 for
0 <= diff < T and bin 3 for diff >= T.

3.4 Delay word
--------------

The delay SRAM of a lane holds one word for each of its 64 pixels and four
position bins, at address {w, bin}.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
15:0    delay     unsigned position-dependent delay in time units
31:16   weight    unsigned weight of the pixel in the fit
======= ========= ==========================================================

3.5 Cluster record
------------------

Each cluster leaves on ``clu_data`` with a valid/ready handshake, one record
per cluster, in the order in which fits end.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
17:0    time      fitted cluster time, modulo 2^18
25:18   seed      pixel identifier {r, c} of the seed
33:26   last      pixel identifier of the last pixel accepted, the seed
                  in a one-pixel cluster
38:34   size      number of pixels, 1 to 16
55:39   charge    sum of the pixel charges (17 bits, never saturates)
56      zero_wt   the weight sum was zero, and time is the seed's time
57      capped    growth stopped because the cluster reached 16 pixels
61:58   flags     OR of the flags of all pixels
63:62   window    window number modulo 4 of the bank that was clustered
======= ========= ==========================================================

4. Lanes
========

4.1 Pipeline
------------

A lane accepts one hit every two cycles. ``hitL_ready`` is a register. After
a transfer it is low for exactly one cycle, and it is high in every other
cycle in which the lane is enabled (section 7.3). The pipeline has five
stages from the input register to the bank write, as the following table
shows.

======= =====================================================================
Stage   Work
======= =====================================================================
L1      input register. Bank choice (section 5.3). Calibration address
        {active set, channel} to the macro
L2      calibration word out of the macro, registered beside it. Bank read
        address to the macro
L3      bank word out of the macro, registered beside it. Time plus offset,
        charge times gain
L4      merge with the bank word or with a word still in flight, mean,
        difference and position bin
L5      bank write, bitmaps updated
======= =====================================================================

The bank is single-port. The read of one hit and the write of the previous
hit fall three cycles apart, so reads and writes alternate. A second hit on
the same bank word inside the read-to-write window takes the merged word by
forwarding, never the stale bank word. Forwarding compares bank and word.

4.2 Pairing rules
-----------------

The first end of a pixel in a window is written as it is. The second end is
merged into the full record of section 3.3. An end that is already present
in the bank being written (a repeated channel in one window) is dropped, the
earlier hit is kept, and the counter REPEAT_COUNT steps.

4.3 Bitmaps
-----------

Each lane keeps three 64-bit bitmaps for each bank: end 0 present, end 1
present and seedable. A pixel is complete when both ends are present. It is
seedable when it is complete and its charge (the sum) is at least
SEED_THRESHOLD. The bitmaps of a bank are cleared when the bank becomes the
write bank at a swap. Bank words themselves are never cleared, so only the
bitmaps tell whether a word belongs to the current window.

5. Event windows
================

5.1 Swap
--------

Each lane has bank A and bank B. In each window the lanes write one bank
while the cluster engines read the other. The window timer counts core cycles
from 0 after each swap while CTRL.RUN is set, so a window lasts at least
WINDOW_LEN + 1 cycles. The banks swap in the first cycle in which the
clustering side has finished the previous bank and either of the following
holds:

* the timer has reached WINDOW_LEN and the clustering side has finished its
  bank (section 6.5), or
* the timer has reached WINDOW_LIMIT. The dispatcher then stops, the engines
  finish their current growth, the seeds left are counted in DROP_COUNT, and
  the swap follows once that is done. Fits and records waiting for the
  output do not hold the swap, so a receiver that holds ``clu_ready`` low
  cannot stop the windows.

The banks change at the clock edge that ends that cycle, the swap edge.
Until a swap, the lanes go on writing the current bank, so hit ready never
depends on the clustering side. Each swap steps WINDOW_COUNT, which only a
core reset clears. The window number of a bank is WINDOW_COUNT after the step
at the swap that ends its writing, so the first window is number 1.

5.2 Boundary time
-----------------

Tracks cross the boundary in the hits' own time base, not in the order in
which hits arrive. A lane takes the 32 hits of a track along one row over 64
cycles, but their time stamps lie within the track's own duration. At each
swap the window control takes the boundary time T_b = t_last + 16 x
TIME_WINDOW + 1. Here t_last is the latest time stamp (before calibration)
of the hits accepted in the window that the swap ends, in all four lanes,
the latest by signed modular difference. Those hits are the ones
transferred from the previous swap edge up to the edge before this one. A
track that started before the swap ends within 15 x TIME_WINDOW of its
seed, so all its hits fall before T_b. A hit belongs to the old window when
its time stamp t satisfies signed(t - T_b) < 0. A window with no hit in any
lane holds no track, so after it no hit belongs to the old window and rule 3
takes the new bank.

A hit transferred one edge before the swap edge takes the old bank by
arrival and counts in t_last. A hit transferred at the swap edge is the
first hit of the grace period and of the new window. It does not count in
the t_last of this swap, and section 5.4 gives the calibration set that it
uses. The time stamps of one window are expected to span less than 2^17.
Where they span more, t_last is one of them, but which one is left open.

TIME_WINDOW must be below 8192. From 8192 on, 16 x TIME_WINDOW + 1 reaches
2^17, so T_b falls behind t_last, and rule 3 of section 5.3 sends the old
window's own late ends to the new bank.

5.3 Grace period and bank choice
--------------------------------

The grace period is the GRACE cycles that follow the swap edge, and both
banks stay open to the lanes during it. A hit chooses its bank by these
rules, in this order, with grace taken in the cycle in which the hit is in
L1:

1. if the new bank holds only the other end of its pixel, the new bank;
2. during the grace period, if the old bank holds only the other end of its
   pixel, the old bank;
3. during the grace period, the old bank if the hit belongs to the old
   window, and otherwise the new bank;
4. otherwise the new bank.

The checks of rules 1 and 2 include the hits still in L2 to L5 with their
bank, so that an end written a few cycles earlier counts. Rules 1, 2 and 4
are decided in L1. A hit left to rule 3 holds no other end in either bank, so
it is the first end of its pixel and needs no bank word. Its time stamp is
compared with T_b in L2, and the bank is applied in L3. A hit that takes
the new bank by rule 4 while the old bank holds only the other end of its
pixel, and the new bank holds neither end, steps LOST_COUNT, because that
pair is split. A hit that is a repeated end counts as a repeat only.

GRACE must cover the longest arrival spread of one track's hits in a lane.
A track along one row sends 32 hits to one lane, which take 64 cycles, so
GRACE resets to 64.

The clustering side starts on the old bank only when the grace period has
ended and no lane still holds a hit for the old bank in L1 to L5. A hit that
writes the old bank therefore never meets a read from a cluster engine.

5.4 Calibration set swap
------------------------

AHB-Lite writes to the calibration SRAM go to the shadow set. Software writes
COMMIT to make the shadow set active. COMMIT then reads as pending
(STATUS.COMMIT_PENDING). The active set changes at the first window boundary
at which a commit is pending and no lane is copying or, while CTRL.RUN is
clear, in the first cycle in which a commit is pending and no lane is
copying. At that change CAL_VALID is set.

After the change each lane copies the new active set into the new shadow set
in cycles in which its calibration SRAM is free, 128 reads and 128 writes.
STATUS.COPY_BUSY is set while any lane is copying, and AHB calibration
accesses wait for the copies as *Cluster timer: interface*, section 4,
gives. A commit written during a copy is
held, and takes effect at the first boundary after all copies have ended, so
a set is never made active half-copied. AHB reads of the calibration SRAM
return the shadow set.

The set is chosen for each hit at its transfer. A hit transferred at the
edge at which the active set changes, the swap edge when the change takes a
window boundary, still uses the old set. Every later hit uses the new set,
also one that the grace rules place in the old bank. Every hit is calibrated
from one set, never from a mix of words of both.

6. Clustering
=============

6.1 Seeds
---------

The seed dispatcher looks for seeds in the bank being clustered. The search
runs in two passes, each over the columns in direction d (column 0 first for
d = +1, column 15 first for d = -1) and over the rows from 0 up within a
column.

A bank is clustered with the CTRL.DIR in force when its clustering starts,
which the window control takes in the cycle before ``cl_start``. A DIR
written during clustering applies from the next bank on.

* Pass 1: a pixel is a seed if it is seedable, unused, and none of its three
  predecessors (r-1, c-d), (r, c-d), (r+1, c-d) is complete. Seeds are handed
  to any idle engine, so several engines grow at once.
* Pass 2 starts when pass 1 finds no seed. A pixel is a seed if it is
  seedable and unused. A seed is claimed and handed out only while no engine
  is growing, so one cluster grows at a time and no pass-2 seed is taken
  from a track that is still growing. This recovers a track whose first
  pixel is below the threshold or outside the time window.

A seed goes to the lowest-numbered engine that is ready for one.

The dispatcher sets the used bit of a seed when it claims it, and reads the
seed's bank word in a cycle in which the lane's bank port is free, before it
hands the seed to an engine. The used bitmap is cleared when clustering
starts on a bank. A pixel below the seed threshold can join a cluster as a
grown pixel, never as a seed, so pass 2 leaves a weak first pixel of a track
out of the track's cluster.

6.2 Growth step
---------------

Growth proceeds in steps of five cycles from the current pixel. The steps
are listed in the following table.

====== =====================================================================
Cycle  Work
====== =====================================================================
G1     the three candidate addresses from the engine's registers through the
       crossbar to the bank pins. The crossbar grants an engine all three
       lanes or none
G2     bank read, registered at the macro
G3     read data through the crossbar into the engine's candidate registers
G4     each candidate is accepted if it is in the grid, complete, unused and
       within the time window of the current pixel
G5     the next pixel is selected, its used bit is set, the delay word of
       the current pixel is read, and the next candidate addresses are
       registered
====== =====================================================================

A candidate is within the time window when ``|signed(t_cand - t_cur)| <=
TIME_WINDOW``, with the difference taken modulo 2^18 as a signed 18-bit
number. The next pixel is the accepted candidate with the smallest
``|signed(t_cand - t_cur)|``, and the lowest row wins a tie. Its time
becomes the current time. Growth ends when no candidate is accepted, or
when the cluster holds 16 pixels (the seed and 15 accepted pixels, with
``capped`` set). Each step reads the delay word of its current pixel in G5,
the seed's in the first step and the last pixel's in the step that ends
growth, so an N-pixel cluster takes exactly N steps. A step whose
candidates all lie outside the grid, or that follows the 16th pixel, still
takes its three-lane grant without reading, which keeps its G5 free for the
delay read.

6.3 Claims between engines
--------------------------

The used bitmap is a test-and-set. Because the crossbar grants all three
lanes at once, two engines are never in G1 in the same cycle, so they are
never in G5 in the same cycle either. In G5 an engine masks its accepted
candidates with the pixels that other engines and the dispatcher claimed in
the previous cycle, which the used bits read in G4 did not yet show.

An engine and the dispatcher never claim one pixel in the same cycle. Every
pixel that an engine claims has a complete predecessor, its current pixel,
so it is never a pass-1 seed, and pass-2 seeds are claimed only while no
engine grows. No used bit is ever set twice in one window.

6.4 Fit
-------

For each pixel i of a cluster, with the seed first, the engine reads the
delay word at {w_i, bin_i} of the pixel's lane. With dt_i the signed 18-bit
value of (t_i - t_seed) mod 2^18, it accumulates the weight sum
S_w = sum(weight_i) and S_wt = sum(weight_i x (dt_i - delay_i)). After the
last step a radix-2 divider forms Q = S_wt / S_w, truncated toward zero, and
the fitted time is (t_seed + Q) mod 2^18. The fit ends at most 24 cycles
after the last growth step. When S_w is zero the fitted time is t_seed,
``zero_wt`` is set and ZERO_WEIGHT_COUNT steps.

6.5 End of clustering
---------------------

The clustering side has finished its bank when pass 2 finds no seed and no
engine is growing. At WINDOW_LIMIT the dispatcher drops the seed that it
holds or is fetching, waits for growth to end, and then counts the seeds
left one by one, marking each used. The dropped seed counts in DROP_COUNT
too. The seeds left are the pixels that are seedable and unused when the
dispatcher stops, whichever pass it was in. Fits still running and records
in the output FIFO do not hold the swap, since they no longer read the
bank.

6.6 Output
----------

The engines' records go through a round-robin arbiter into a four-deep FIFO
that drives ``clu_valid`` and ``clu_data``. An engine holds at most one
cluster growing, one in its fit and one finished record. While the record
waits for the FIFO, the fit ahead of it waits, and the engine takes no new
seed, so no record is lost. CLUSTER_COUNT
steps for each record that leaves the block.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed in the following table. Every crossing between them is
a two-flop synchronizer, or a word held stable under a synchronized
four-phase request and acknowledge.

=========== ======== ============ =============================================
Clock       Period   Test mode    Reaches
=========== ======== ============ =============================================
clk_core    7.518 ns wrck         lanes, engines, crossbar, banks, MBIST
hclk        20 ns    wrck         AHB-Lite slave and the bridge's fabric half
wrck        50 ns    wrck         WIR, WBY, MBIST data register
=========== ======== ============ =============================================

7.2 Resets
----------

Each reset is active low and asserts asynchronously. ``rst_core_n`` is
released through a two-flop synchronizer on ``clk_core``, whose output is
the core reset tree. ``hresetn`` and ``wrstn`` are taken directly, because
the AHB system releases ``hresetn`` at a rising edge of ``hclk`` and the
test access releases ``wrstn`` between ``wrck`` edges. ``test_mode``
bypasses the synchronizers.

The registers that drive SRAM pins, the BIST collars and the BIST controller
take a core reset that is synchronous at both edges, so that a reset arriving
during a write cannot change the macro's inputs inside its hold window. It
comes from a second synchronizer, which samples the core reset tree rather
than the port. The tree falls on every pulse that the asynchronous registers
take and stays low until the second rising edge of ``clk_core`` after the
pulse, so a pulse shorter than a clock period still reaches the synchronous
reset. That reset is asserted from the second rising edge of ``clk_core``
after ``rst_core_n`` falls to the fourth after it rises, and ``clk_core``
must run until then.

A reset of one domain alone has the effect given in the following table. Each
reset port must see a low pulse of at least the width in the column Pulse,
and every such pulse gives the whole effect. The widths are the kit's minimum
pulse width for the reset pin of the flops (``sg13g2_sdfrbpq_1`` for
``rst_core_n`` and ``hresetn``, ``sg13g2_dfrbpq_1`` for ``wrstn``) at the
slow corner, at the transitions that the reset trees of run R14 deliver, plus
the narrowing of the pulse in those trees with 5% OCV, rounded up with at
least 0.5 ns to spare.

=========== ======== ==========================================================
Reset alone Pulse    Effect
=========== ======== ==========================================================
rst_core_n  1 ns     all core state returns to reset, configuration and
                     counters too, WINDOW_COUNT included. The SRAM enables,
                     those of AHB accesses included, the BIST collars and the
                     BIST controller return to reset at the clock edges given
                     above. A running memory BIST stops, and its results are
                     cleared (section 7.4). Every hit ready and ``clu_valid``
                     are low. CAL_VALID is clear, so hit ready stays low until
                     the next commit. Core-side AHB transfers end as given
                     below. Software must reload the calibration and delay
                     SRAMs before that commit
hresetn     1 ns     the AHB slave and the bridge's fabric half return to
                     reset. The core's configuration and traffic are
                     untouched, and a core-side AHB transfer ends as given
                     below
wrstn       2 ns     the WIR returns to bypass and the MBIST start bit is
                     cleared. A running memory BIST is aborted, and the
                     datapath is cleared as after BIST (section 7.4)
=========== ======== ==========================================================

The core takes a core-side AHB transfer if ``hresetn`` is still high at the
second rising edge of ``clk_core`` after the ``hclk`` edge that raises the
bridge's request (section 9.5). That edge ends the transfer's first
data-phase cycle, or a later one where the transfer waits for the previous
one (*Cluster timer: interface*, section 3).

A core reset makes the bridge end a pending core-side transfer with ERROR
and answer core-side accesses with ERROR until the release has reached the
fabric side, up to five ``hclk`` cycles after ``rst_core_n`` rises. A write
answered with ERROR in this way, its data phase overlapping the pulse or
following the release, may still be executed once the core is out of reset.

A transfer that the core has not taken when ``hresetn`` falls is not
executed. One that it has taken completes, and the first core-side transfer
after the release waits for it. For a calibration access that waits for the
copy, that is up to the rest of the copy (*Cluster timer: integration
notes*, section 7.2). A fall of ``hresetn`` inside the setup window of the
edge that takes the transfer can give either outcome.

7.3 Lane enable
---------------

A lane raises ``hitL_ready`` only when CTRL.RUN and CAL_VALID are set, no
memory BIST is active, and the core is out of reset.

The window timer and the hit ready registers of every lane take a new value
of CTRL.RUN at the same rising edge of ``clk_core``, the first after the edge
at which the write sets the register. When RUN is set, the timer takes its
first step at that edge and hit ready rises at it, so the first hit can be
transferred at the next edge. When RUN is cleared, the timer holds from that
edge on and hit ready falls at it, so a hit can still be transferred at that
edge.

7.4 Memory BIST
---------------

The WIR instruction MBIST puts the core in BIST mode. On entry every hit
ready drops, the lanes finish the hits they hold, the dispatcher and the
engines stop, ``clu_valid`` is held low, and AHB accesses to the SRAMs are
answered with ERROR. Every memory enable is low for at least one cycle on
each side of a change of ``A_BIST_EN``. A start bit in the MBIST data
register then runs March C- on all 16 macros at once, at 133 MHz. Each
macro's collar compares its read data locally and reports done and fail.

The window timer runs on during BIST while CTRL.RUN is set. If it reaches
WINDOW_LIMIT while the dispatcher is stopped, the dispatcher drops the seed
that it holds or is fetching, which counts in DROP_COUNT, and counts no other
seed. The exit clears the rest of the bank.

A COMMIT written while BIST_ACTIVE reads 1 is ignored. It does not set
COMMIT_PENDING, and no copy starts. A commit that is pending when BIST is
entered starts no copy during BIST and is cleared at the exit, so the active
set does not change. A copy that started before BIST_ACTIVE rose ends
during the drain, before the March.

On exit from BIST, or on an abort by ``wrstn``, the datapath is cleared as by
a core reset, except that configuration, counters, WINDOW_COUNT and the
active set bit are kept. CAL_VALID and COMMIT_PENDING are clear, the lanes
write bank A next, and hit ready stays low until software has reloaded the
SRAMs and committed a calibration set.

A core reset stops a running March at the second rising edge of ``clk_core``
after ``rst_core_n`` falls. The controller and the collars return to reset,
so done and fail read 0, and ``A_BIST_EN`` falls at the same edge as the
memory enables, not a cycle after them. If the WIR still holds MBIST when the
reset ends, the core enters BIST again, and a start bit still at 1 begins a
new run.

The macros are numbered 4L + k in lane L, with k = 0 for bank A, 1 for bank
B, 2 for the calibration SRAM and 3 for the delay SRAM.

7.5 Scan
--------

In mode ``shift``, ``test_mode`` is 1 and ``wrck`` clocks every scan flop
through the clock muxes. Eight chains run from ``scan_in`` to ``scan_out``.
They are stitched by location after placement, balanced within 2%, and carry
a lockup latch where a chain passes between the core and fabric trees. No
chain ends on a synchronizer's first stage. The WIR, WBY and MBIST data
register are on no chain.

8. Memories
===========

All macros are the kit's single-port parts with the BIST port, behind a
wrapper that ties ``A_DLY`` to 1 and the bit masks to all ones, and registers
the read data beside the macro with no logic in between. They are listed in
the following table.

================================= ===== ====================== ===============
Macro                             Count Use                    Size (um)
================================= ===== ====================== ===============
RM_IHPSG13_1P_64x64_c2_bm_bist    8     banks A and B per lane 784.48 x 64.36
RM_IHPSG13_1P_256x32_c2_bm_bist   4     calibration, per lane  416.64 x 118.78
RM_IHPSG13_1P_256x32_c2_bm_bist   4     delay, per lane        416.64 x 118.78
================================= ===== ====================== ===============

A functional read always wins an SRAM cycle over an AHB access, which waits.

9. Units
========

The RTL has one module per file. The top, ``cluster_timer``, holds the clock
muxes, the reset synchronizers and the wiring between the units below. All
core units run on the muxed core clock and take ``rst_n`` (asynchronous
assertion, synchronous release). The lanes also take ``sync_rst_n``, the core
reset of section 7.2 that is synchronous at both edges, for their registers
on SRAM pins and their collars, and the BIST controller takes that reset
alone. ``datapath_clear`` is a one-cycle or longer synchronous clear of all
datapath state, configuration and counters aside, raised by the BIST
controller on exit or abort.

9.1 Lane and window control
---------------------------

The signals between the lanes and the window control have the meanings
given in the following table.

================ ========= ====================================================
Signal           From      Meaning
================ ========= ====================================================
enable           top       RUN and CAL_VALID set and no BIST hold
write_bank       window    bank written by rule 4 (0 = A, 1 = B)
grace            window    high during the grace period after a swap
boundary_time    window    T_b of the last swap that ended a window with a
                           hit
boundary_valid   window    the window that the last swap ended had a hit
                           (cleared by datapath_clear)
swap             window    one cycle. write_bank changes at the same edge,
                           and the lanes clear the bitmaps of the bank that
                           becomes the write bank
cal_active_set   window    active calibration set
cal_copy_start   window    one cycle, at the edge at which cal_active_set
                           changes
window_start     window    one cycle, the cycle after swap
newest_time      lane      latest time stamp before calibration of the hits
                           in L1 since the window_start cycle, that one
                           included, valid when newest_valid is set
                           (cleared by datapath_clear)
old_bank_busy    lane      a hit for the bank that is not write_bank is in
                           L1 to L5
copy_busy        lane      the lane is copying the active set
idle             lane      no hit in L1 to L5
hit_accepted     lane      one cycle per transfer on the hit port
repeat_end       lane      one cycle per repeated end dropped
lost_pair        lane      one cycle per pair split by a swap
================ ========= ====================================================

9.2 Bank and delay ports
------------------------

Each lane serves the clustering side through one bank port and one delay
port. ``cl_read`` and ``cl_addr`` presented in cycle n read the bank that is
not ``write_bank`` at the edge ending cycle n, and ``cl_rdata`` holds the
word from cycle n + 2 until the next read. ``complete`` and ``seedable`` are
that bank's bitmaps by word. ``dly_read`` and ``dly_addr`` work the same way
on the delay SRAM, with ``dly_rdata`` valid from cycle n + 2.

The crossbar drives ``cl_read`` only when the clustering side owns the bank,
which the window control guarantees by starting clustering after the grace
period and after ``old_bank_busy`` has fallen in every lane.

9.3 AHB SRAM port
-----------------

``sram_req`` to one lane is a level held with ``sram_write``,
``sram_select`` (0 calibration, 1 delay), ``sram_addr`` (the channel for
calibration, {w, bin} for delay) and ``sram_wdata`` until ``sram_ack``, a
one-cycle pulse that also marks ``sram_rdata`` valid. The lane serves the
request in a cycle in which the macro is free of functional accesses and, for
calibration, when no copy is running. A calibration write goes to the shadow
set and a calibration read comes from it.

9.4 Clustering band
-------------------

The signals between the seed dispatcher, the crossbar, the engines and the
output have the meanings given in the following table. Pixel vectors are
indexed by 16 r + c.

================ ============ =================================================
Signal           From         Meaning
================ ============ =================================================
cl_start         window       one cycle, the bank is ready for clustering
cl_stop          window       level, the window limit has been reached
cl_done          dispatcher   level, the bank is finished (section 6.5) or,
                              after cl_stop, the remaining seeds are counted;
                              falls at the next cl_start
cl_window        window       window number modulo 4 of the clustered bank
cl_dir           window       CTRL.DIR taken for the clustered bank, one
                              cycle before cl_start
seed_valid       dispatcher   a seed for that engine, with seed_pixel and
                              seed_word, taken when seed_ready is high
seed_ready       engine       the engine is idle and takes a seed
busy             engine       the engine is growing a cluster
claim_valid      engine       G5 claims claim_pixel
used             dispatcher   used bitmap, updated at the edge after a claim
prev_claim_*     dispatcher   the claims of the previous cycle, engines first,
                              the dispatcher's in the last slot
req              engine       G1 request, with req_lanes (the three lanes to
                              reserve), req_read (lanes with a candidate in
                              the grid) and req_addr (6 bits per lane)
grant            crossbar     same cycle, all three lanes or none
disp_req         dispatcher   a one-lane read for a seed word, granted last
dly_read         engine       delay read at {w, bin} of lane dly_lane
rec_valid        engine       a cluster record, taken when rec_ready is high
seed_dropped     dispatcher   one cycle per seed dropped at the limit
================ ============ =================================================

9.5 Bridge and registers
------------------------

The AHB slave presents one transfer at a time to the bridge as a level
``req`` with ``req_write``, ``req_addr`` and ``req_wdata``, held until the
one-cycle ``done`` with ``error`` and ``rdata``. The bridge carries it into
the core domain under a four-phase request and acknowledge. The core half
passes the held word to the registers at the fourth rising edge of
``clk_core`` after the ``hclk`` edge that raises the request, once the
synchronized request has been high for two cycles. A fabric reset clears
the request and reaches the core half through a synchronizer of the same
length, so a reset that falls before the second of those edges stops the
word, and one that falls after it finds the word taken (section 7.2). On
the core side ``reg_req`` is one cycle, and ``control_registers`` answers
with the one-cycle ``reg_done`` with ``reg_error`` and ``reg_rdata``, at once
for a register and after ``sram_ack`` for an SRAM word.

The revision field of the ID register (ID[15:8]) is set in metal and reads
0x04 in this revision (section 11). It comes from ``revision_field``
(instance ``u_revision`` of ``control_registers``), which holds one
``revision_bit`` for each bit (``g_bit[N].u_bit``). Every bit contains one
high tie cell (``u_tie_high``) and one low tie cell (``u_tie_low``) of the
kit, and its output is wired to exactly one of them, while the other drives
nothing. The read logic takes the eight bit nets, and both cells of every
pair must survive synthesis and layout, so that a later revision can change
the value by moving the bit net from one tie to the other in metal alone.

9.6 Memory BIST
---------------

``bist_mode`` and ``bist_start`` are levels in the ``wrck`` domain and are
synchronized by the controller. ``bist_hold`` quiesces the datapath from BIST
entry until the clear after exit. ``bist_en`` drives ``A_BIST_EN`` of every
macro. ``bist_cmd`` carries the March step from the controller to the 16
collars, and each collar reports a sticky ``fail`` and a ``done``, which are
stable once ``bist_running`` has fallen and which the test wrapper captures.

9.7 Clock gates
---------------

Every clock gate is the kit's integrated gate with a test enable, behind the
``clock_gate`` wrapper, and ``scan_en`` opens every gate in scan shift. The
core clock reaches each unit through a gate of its own, and the register
groups of the unit sit behind further gates on the unit's gated clock. A
gate's enable is true in every cycle in which a register behind it can
change, including clears and AHB writes, and a register behind a closed
gate holds its value. The gates are listed in the following table.

================== ========================================================
Unit               Gates
================== ========================================================
hit lane           the lane (its registers and its four SRAM clock pins),
                   and below it the pipeline stages L1 to L5, the newest
                   time, the bank maps, the copy, the AHB access, and the
                   SRAM pin and read registers
seed dispatcher    the dispatcher, and below it the used bitmap, the search
                   registers and the seed slot
cluster engine     the engine, and below it the grow and fit registers
cluster output     the FIFO entries and the FIFO state
control registers  the hit counters and the event counters
window control     the window count, boundary time, grace and write bank
memory BIST        the sequence, and below it the March registers, and one
                   gate in each of the 16 collars
================== ========================================================

The configuration registers, the core half of the AHB bridge, the window
timer and the synchronizers stay on the free core clock. The block has 110
gates in all.

10. Outline and RTL freeze
==========================

The RTL was frozen at commit 2ededc7. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
RTL has changed since then for releases 1.2 and 1.3, for revisions 0x03 and
0x04 (section 11) and for the seed dispatcher's hand-off of a held seed
(section 6.1), which changes no output with one cluster engine. The current
layout, run R18, is built from the RTL of revision 0x04 at commit 6ddd7fa.

The outline was computed at freeze from the synthesized netlist of commit
2ededc7, with every flop counted at the area of its scan twin, and the 16
macros, at 54% starting utilization, with the die at 3:2 and the core inside
it. The derivation is given in *Cluster timer: physical design*, section
1.1. The outline stands as numbers in the block settings, so a change of
the RTL does not move it. The figures at freeze are given in the following
table.

============================== =====================================
Item                           Value
============================== =====================================
standard cells, scan flops     671,486 um2
16 SRAM macros                 799,821 um2
starting utilization           54.04%
die                            2075.04 x 1383.48 um, 2.871 mm2
core                           2034.72 x 1338.12 um, 2.723 mm2
============================== =====================================

The synthesized netlist of commit 6ddd7fa fills the same core at 53.96%
starting utilization in run R18, with 669,329 um2 of standard cells counted
as scan flops.

11. Revision history
====================

The revision field of the ID register (section 9.5) names the function. The
revisions are given in the following table, with the ID that a block with
one cluster engine reads.

======== =========== ==========================================================
Revision ID          Change
======== =========== ==========================================================
0x01     0x5443_0101 function of releases 1.0 to 1.2. A ``rst_core_n``
                     pulse that spans no rising edge of ``clk_core`` does not
                     reach the synchronous core reset
0x02     0x5443_0201 release 1.3, a change in metal on the layout of release
                     1.2. The synchronous core reset is taken from the core
                     reset tree, so every ``rst_core_n`` pulse that the
                     asynchronous registers take resets the whole core
                     (section 7.2)
0x03     0x5443_0301 a new base-layer revision. Rule 1 of section 5.3 is
                     taken before rule 2, t_last covers the window that the
                     swap ends (section 5.2), a bank keeps the DIR taken when
                     its clustering starts (section 6.1), a fabric reset
                     stops a core-side transfer that the core has not taken
                     (section 7.2), a COMMIT during BIST is ignored (section
                     7.4), and the MBIST data register reads a run as
                     running from its start update
0x04     0x5443_0401 a new base-layer revision. After a window with no hit,
                     rule 3 of section 5.3 takes the new bank (section 5.2)
======== =========== ==========================================================
