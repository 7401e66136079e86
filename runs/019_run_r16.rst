================================================================
019: Run R16: six repairs and a new base-layer revision
================================================================

Six faults were found at the ports of release 1.3 with legal input, on one
and on three engines. Each has a bench case that fails on the RTL of release
1.3 and passes on the repaired RTL. The repairs add registers (the bank's
DIR, the MBIST start flag and a second request stage in the bridge), so
they were built as a new run of the whole flow, R16, and not on the spares.
The ID revision is 0x03.

Repairs
=======

The causes and repairs are given in the following table.

=================================== ==========================================
Fault                               Cause and repair
=================================== ==========================================
grace: rule 2 taken before rule 1   the lane's bank choice took the old bank
                                    whenever the old bank held the lone other
                                    end, also when the new bank did. The new
                                    bank now wins
MBIST capture right after a start   bit 0 captured the running flag, which
                                    comes back through the core many test
                                    clocks after the start, so a capture read
                                    no run or the previous run's results. The
                                    wrapper now holds a start flag from the
                                    update until the flag is seen
COMMIT during BIST                  a commit written in BIST, or pending at
                                    entry, started a calibration copy on
                                    macros that the BIST owned. COMMIT is now
                                    ignored while BIST_ACTIVE is set, and no
                                    copy starts while the BIST holds
DIR written during clustering       the dispatcher and the engines read the
                                    live DIR, so a change in mid-bank put a
                                    pixel in two clusters. The window control
                                    now takes DIR with the window number
boundary time after an idle lane    each lane kept its newest time until a
                                    clear, and a time more than 2^17 old
                                    compared as later. Each lane's newest time
                                    now starts again one cycle after the swap
held word at a fabric reset         ``fabric_alive`` fell two core edges after
                                    the request synchronizer could take the
                                    word. The core now takes a word only after
                                    the synchronized request has been high for
                                    two cycles
=================================== ==========================================

The bridge repair makes every core-side register access one core cycle
longer. That moved events of two bench runs against the windows. In the
``wrap`` run one pixel's ends fell on both sides of a grace end (63 and 65
cycles after the swap with GRACE 64), which splits the pair as
specification 5.3 requires. Each event of that run now waits for a grace
end. In the bound-check bench's ``counters`` run the expected count was
taken while two cycles of repeated ends were still in the lanes, and it is
now taken after them.

Layout
======

The first run of the flow on the repaired RTL passed the flow's own checks
(setup +0.365 ns, hold +0.088 ns in the final report). Its sign-off run
found 14 paths from ``rst_core_n`` to lane clock requests and SRAM enables
in the functional and BIST modes::

    fail unlisted/func: 14 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to g_lane[3].u_hit_lane.u_lane_gate.u_cell.GATE (clk_core)

Synthesis had merged the test bypass of the synchronously asserted core
reset, a mux from the port or the last stage, into the lanes' logic as an
AND-OR in which the port is masked only by reconvergence, so case analysis
of ``test_mode`` could not cut it. The bypass of each reset synchronizer is
now a mux cell of its own.

The next run failed the electrical check on three write mask pins of lane
3's bank B::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst g_lane[3].u_hit_lane.g_bank[1].u_sram.u_macro/A_BM[34] 1.099 ns (at most 0.5952)

The pins are tied high. The timed placement had hung a chain of ten
buffers and inverters on that tie net, and the router took the last one,
a one-x buffer 90 um from the pins, 769 um round the macro. The flow's
timer sees a tie net as a constant and gives it no slew. The placement now
takes such chains out (304 to 324 cells) and ties each load to a tie of its
value.

The bound-check bench then failed its idle run on every lane's pipeline
clock gate, which the newest-time restart opened once a window with no
hits. It now opens only when the lane holds a newest time.

Results
=======

Run R16 is ``make gds views`` with 8 threads at commit ab3f6d2. A sign-off
run of its logic, layout, deck and timing groups passed all 22 checks, DRC
and LVS among them, and every project check passed on it (``make checks``).
After the bench cases were merged, ``signoff run --record`` over every check
but DRC and the planted faults at commit 58aae76 gave::

    PASS  bench        17 of 17 items passed, 510 s
    PASS  coverage     3 of 3 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 707 s
    SIGNOFF PARTIAL cluster_timer (not signed off): 28 passed; not applicable: frozen, record; not run: drc, rebuilt, levels, faults

Its figures are in ``runs/signoff.csv``. The mutation draw of the new RTL
left mutant 109 alive on both benches (``rtl/hit_lane.sv``, line 490,
``!newest_valid`` inverted in the newest-time update), and the port bench
alone missed mutants 0, 90 and 110 as well. The sign-off command proved
mutants 92, 96 and 97 equivalent.

The table compares R15 and R16.

============================== =============== ===============
Figure                         R15 (1.3)       R16
============================== =============== ===============
setup slack, slow              +0.468 ns       +0.251 ns
hold slack, fast               +0.086 ns       +0.089 ns
``power_mw``                   41.72 mW        43.48 mW
``clock_power_mw``             9.61 mW         10.72 mW
standard-cell area             765,561 um2     773,014 um2
idle power share               11.1%           10.9%
clock latency, slow            3.219 ns        3.352 ns
clock skew                     0.511 ns        0.720 ns
port skew                      0.388 ns        0.537 ns
IR drop at the workload        0.239%          0.240%
current density, worst ratio   0.436           0.475
ID register                    0x54430201      0x54430301
coverage, lines and branches   98.1%, 96.2%    98.0%, 96.2%
mutants, port bench            29/30, 17/20    29/30, 17/20
============================== =============== ===============

R16 is a new synthesis, placement and tree, with 7,453 um2 more cell area
than R15, which was not broken down into the repairs' logic and the flow's
repair cells. Power rose by 1.76 mW, of which 1.1 mW is clock power, and
the core clock arrives 0.13 ns later with more skew. No limit of the
specification is near: the idle share, the drop and the current density
stay well inside theirs. The release targets of 1.3 on setup slack and
power (at least +0.30 ns, at most 42.2 mW) were targets of that metal
change and were not set for R16; R16 misses both.

Release run
===========

The release run was made on commit 9aca1f1, which carries R16's record,
in a fresh clone with HOME set and 8 threads, by ``make signoff
SIGNOFF_FLAGS=--release``. The flow rebuilt R16 byte for byte::

    5bed33c6398426c0e802b2b6730381e283bdd730ba85f2ae5ba40cc6f31c83dc  cluster_timer.def
    eca8036ebb64e0ddfd85de89148ad9d2d2891a797242eb7cae165109e42711e5  cluster_timer.odb
    d121e744106d7cea4474782553eddb4aff19a69091ecc679e6bbb7c7dd5e8fca  cluster_timer.gds

The sign-off command ended::

    PASS  drc          3 of 3 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  faults       3 of 3 items passed, 4549 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 31 passed; not applicable: frozen, rebuilt, levels

At the release bars the port bench caught 29 of 30 mutants and 17 of 20
control mutants (bars 26 and 14), with 0, 90, 109 and 110 surviving. Every
project check of the same make passed: floorplan, scan, four-state, memory
BIST, clocks, current density 0.475, idle power 10.9%, views, spares (756
unused, worst row point 196.56 um), revision 0x54430301 and the counters
at 0xFFFF. Release 1.4 is commit 9aca1f1.


After the release
=================

A case of the swap run added after the release (commit d26ee1c) sends one
lane two pixels out of time order, T + 100 and then T + 10, and a pixel at
T + 300 in the grace period, which must stay in the old window with T_b at
T + 357. With mutant 109 it went to the new window::

    ERROR 516069.4 ns cycle 68644 [swap] out-of-order boundary: pixel (9,12) at T + 300 in a record of window 0, expected 3 with T_b at T + 357 (T = 219796)

``signoff run --only design,bench,mutants`` at commit 1906f41 then caught
30 of 30 and 20 of 20 mutants, and 29 of 30 and 18 of 20 by the port bench
alone. The layout is unchanged.
