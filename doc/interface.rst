==========================
Cluster timer: interface
==========================

1. Ports
========

Every port is a scalar or a packed vector. The ports are listed by interface
in the following table, with the edge on which each group sits and the clock
that times it.

================== ====== ========= ============ ==============================
Port               Dir    Width     Clock        Meaning
================== ====== ========= ============ ==============================
hitL_valid         in     1         clk_core     hit valid, lane L = 0 to 3
hitL_ready         out    1         clk_core     lane L accepts
hitL_data          in     40        clk_core     hit record (spec section 3.1)
clu_valid          out    1         clk_core     cluster record valid
clu_ready          in     1         clk_core     receiver accepts
clu_data           out    64        clk_core     cluster record (spec 3.5)
ahb_hsel           in     1         hclk         slave select
ahb_haddr          in     16        hclk         byte address
ahb_htrans         in     2         hclk         transfer type
ahb_hwrite         in     1         hclk         write
ahb_hsize          in     3         hclk         transfer size
ahb_hwdata         in     32        hclk         write data
ahb_hready         in     1         hclk         bus ready in
ahb_hreadyout      out    1         hclk         slave ready out
ahb_hrdata         out    32        hclk         read data
ahb_hresp          out    1         hclk         0 OKAY, 1 ERROR
wsi                in     1         wrck         wrapper serial input
wso                out    1         wrck         wrapper serial output
selectwir          in     1         wrck         select the WIR
capturewr          in     1         wrck         capture
shiftwr            in     1         wrck         shift
updatewr           in     1         wrck         update
scan_in            in     8         wrck         scan chain inputs
scan_out           out    8         wrck         scan chain outputs
scan_en            in     1         wrck         scan shift enable
test_mode          in     1         static       1 in scan shift only
clk_core           in     1                      core clock, 133 MHz
rst_core_n         in     1         async        core reset, active low
hclk               in     1                      fabric clock, 50 MHz
hresetn            in     1         async        fabric reset, active low
wrck               in     1                      test clock, 20 MHz
wrstn              in     1         async        wrapper reset, active low
================== ====== ========= ============ ==============================

Hit ports sit on the west edge, lane L in its own stripe. The cluster port
sits on the east edge. AHB-Lite, the wrapper serial port, scan, clocks and
resets sit on the south edge.

What each reset does alone, and the shortest low pulse that each reset port
must see, are given in *Cluster timer: block implementation
specification*, section 7.2.

2. Handshakes
=============

A transfer on a hit or cluster port happens at a rising edge of
``clk_core`` at which valid and ready are both high. The sender holds valid
and data until the transfer. ``hitL_ready`` is low for exactly one cycle
after each transfer, so a lane takes at most one hit every two cycles.
``clu_valid`` never falls without a transfer, except by a reset or BIST entry.

3. AHB-Lite
===========

The slave takes one transfer at a time. Only 32-bit transfers (HSIZE = 2) to
word-aligned addresses are accepted. Every other transfer, an address outside
the map, any access while the core is in reset, and an SRAM access during
memory BIST, is answered with the two-cycle ERROR response. Writes to
read-only registers are ignored with OKAY. IDLE and BUSY transfers get a
zero-wait OKAY. Addresses 0x028 to 0x038, above 0x064 in the register page,
0x1800 to 0x1FFF and from 0x3000 on are unmapped. HRDATA holds the data of
the last read answered with OKAY. Writes and ERROR responses leave it
unchanged, and ``hresetn`` clears it to 0.

A transfer to the core domain holds HREADYOUT low until the core has
answered. At the rated clocks (``hclk`` 50 MHz, ``clk_core`` 133 MHz) a
register access has the wait cycles given in the following table, which
depend on where its address phase falls. The previous end is the ``hclk``
edge at which the data phase of the previous transfer to the core domain
ends. Where that transfer was answered with ERROR, it is the edge that ends
the first cycle of the two-cycle response, because the core has answered
one cycle before the response ends. A register access whose address phase
falls in the second cycle of that response therefore waits 5 or 6 cycles.

============================================ ===========
Address phase of the register access         Wait cycles
============================================ ===========
two or more cycles after the previous end    5
one cycle after the previous end             5 or 6
at the previous end (pipelined)              6 or 7
first cycle after ``hresetn`` is released    6
============================================ ===========

These counts are derived from the synchronizers of the slave and the bridge
in the RTL. A monitor on the port during the testbench's ahb run saw five
wait cycles on each of its 159 register accesses, all of the first row. An
SRAM word waits longer, for a free SRAM cycle and for the calibration copy
(*Cluster timer: integration notes*, section 7.2). A transfer that follows
a fabric reset can also wait for one that the core had taken, and core-side
transfers around a core reset end with ERROR, as given in *Cluster timer:
block implementation specification*, section 7.2.

``hresetn`` is released synchronously to ``hclk``, as the AHB-Lite protocol
requires, and the slave takes a transfer in the first cycle after it.

3.1 Register map
----------------

The registers are listed in the following table. Reset values are those
after ``rst_core_n``. The counters are specified in section 3.2.

======== ================== ==== ======== =====================================
Offset   Name               Type Reset    Fields
======== ================== ==== ======== =====================================
0x000    ID                 RO   see text [31:16] 0x5443, [15:8] REVISION,
                                          [7:0] NUM_ENGINES
0x004    CTRL               RW   0        [0] RUN, [1] DIR (0: d = +1,
                                          1: d = -1)
0x008    STATUS             RO   0        [0] CAL_VALID, [1] COMMIT_PENDING,
                                          [2] COPY_BUSY, [3] ACTIVE_SET,
                                          [4] BIST_ACTIVE, [15:8] WINDOW_COUNT
                                          bits 7:0
0x00C    COMMIT             WO   0        [0] write 1 to commit the shadow set
0x010    WINDOW_LEN         RW   1024     [15:0] cycles
0x014    WINDOW_LIMIT       RW   4096     [15:0] cycles
0x018    GRACE              RW   64       [7:0] cycles
0x01C    TIME_WINDOW        RW   16       [15:0] time units, below 8192
                                          (spec 5.2)
0x020    SEED_THRESHOLD     RW   0        [12:0] pixel charge
0x024    POS_THRESHOLD      RW   64       [15:0] time units
0x03C    CLEAR              WO   0        any write clears the counters
0x040    HIT_COUNT0         RO   0        [31:0] hits accepted by lane 0
0x044    HIT_COUNT1         RO   0        lane 1
0x048    HIT_COUNT2         RO   0        lane 2
0x04C    HIT_COUNT3         RO   0        lane 3
0x050    REPEAT_COUNT       RO   0        [15:0] repeated ends dropped
0x054    LOST_COUNT         RO   0        [15:0] pairs split by a swap
0x058    DROP_COUNT         RO   0        [15:0] seeds dropped at the limit
0x05C    CLUSTER_COUNT      RO   0        [31:0] cluster records sent
0x060    ZERO_WEIGHT_COUNT  RO   0        [15:0] fits with a zero weight sum
0x064    WINDOW_COUNT       RO   0        [31:0] bank swaps
0x1000   CAL                RW   none     lane L, channel ch at
                                          0x1000 + 0x200 L + 4 ch
0x2000   DELAY              RW   none     lane L, word w, bin b at
                                          0x2000 + 0x400 L + 4 (4 w + b)
======== ================== ==== ======== =====================================

Bits outside the fields read as 0 and ignore writes. A read of a write-only
register returns 0. A read of CAL returns the shadow set.

The revision field ID[15:8] is set in metal by eight tie-cell pairs, one for
each bit, and reads 0x04 in this revision. With one cluster engine, ID
therefore reads 0x5443_0401. The revisions are listed in *Cluster timer:
block implementation specification*, section 11.

3.2 Counters
------------

Each counter steps by the number of its events in one core cycle and wraps
modulo 2 to the power of its width. The counters are listed in the following
table, with the largest step in one cycle.

================== ===== ============
Counter            Bits  Largest step
================== ===== ============
HIT_COUNT0 to 3    32    1
CLUSTER_COUNT      32    1
WINDOW_COUNT       32    1
REPEAT_COUNT       16    4
LOST_COUNT         16    4
DROP_COUNT         16    1
ZERO_WEIGHT_COUNT  16    NUM_ENGINES
================== ===== ============

A write to CLEAR sets every counter except WINDOW_COUNT to zero, and an event
in the cycle of that write is not counted in them. WINDOW_COUNT numbers the
windows, and only a core reset clears it.

4. Meeting requests
===================

The outcome where two requests can meet on one address or resource is given
in the following table.

====================================== ========================================
Requests                               Outcome
====================================== ========================================
AHB access and a functional read of    the functional read takes the cycle. The
the same SRAM                          AHB access waits for a free cycle
AHB access to CAL and the copy         the access waits until every copy ends
COMMIT and a running copy              the commit stays pending until every
                                       copy has ended and then takes the next
                                       window boundary
Two engines on one pixel               the engine whose G5 comes first takes
                                       it. The other masks it in its G5
Engine and dispatcher on one pixel     cannot meet in one cycle (spec 6.3).
                                       A claim from an earlier cycle wins
A hit and a swap                       the hit takes the bank of the rules in
                                       spec section 5.3
A reset during an AHB transfer         as given in *Cluster timer: block
                                       implementation specification*,
                                       section 7.2
BIST entry and an AHB SRAM access      ERROR
COMMIT and memory BIST                 the commit is ignored, as given in
                                       *Cluster timer: block implementation
                                       specification*, section 7.4
A core reset and a running memory      the March stops and its results are
BIST                                   cleared. With the WIR still at MBIST
                                       the core enters BIST again, and a
                                       start bit still at 1 begins a new run
Two engine records in one cycle        round robin. Both are sent, one after
                                       the other
====================================== ========================================

5. Test access
==============

The wrapper serial port follows the 1500 scheme of *Design-for-Testability
Techniques for 3D ICs* (section "Wrapper Interface Ports"). Every operation,
update included, takes effect at a rising edge of ``wrck``, and capture wins
over shift, which wins over update. The instructions are listed in the
following table. Every other code selects the bypass register.

======== ============ ========================================================
Code     Instruction  Selected register
======== ============ ========================================================
3'b000   BYPASS       WBY, one bit, captures 0. Reset value of the WIR
3'b001   MBIST        the 33-bit MBIST data register, and the core enters BIST
======== ============ ========================================================

The MBIST data register shifts out least significant bit first. Its fields
are given in the following table.

======== ============ ========================================================
Bits     Field        Meaning
======== ============ ========================================================
0        running      captures 1 from the update that starts a run until the
                      run has ended, else 0. Update: start, a run begins at
                      each change from 0 to 1
16:1     done         bit n + 1 is done of macro n = 4L + k, captured as 0
                      while bit 0 captures 1
32:17    fail         bit n + 17 is the sticky fail of macro n, captured as 0
                      while bit 0 captures 1
======== ============ ========================================================

A run takes 2,560 core cycles of March C- plus about 80 cycles of lead and
settle. The results of a run stay until the next start or a core reset,
and a core reset clears them on the shortest pulse that *Cluster timer:
block implementation specification*, section 7.2, allows.
