=================================================================
018: Release 1.3: metal change on the base layers of release 1.2
=================================================================

Release 1.3 is a change in metal alone on the layout of release 1.2 (run
R14). Every cell of the base stays where it is, and only wires, vias and
the connections of existing pins change. The change was planned to make
the four 16-bit event counters saturate, to give the full core reset on
any ``rst_core_n`` pulse that the asynchronous reset registers take, and to
set the revision field to 0x02. The saturating counters did not fit the
spare cells, so release 1.3 carries the reset fix and the revision, and the
counters wrap as in release 1.2. Run R15 is its layout.

Saturating counters on the spares
=================================

The counters' adders in the base are ripple chains in which the event, or
the step of up to four, enters at the low end, so no carry out of bit 15
and no prefix AND of the count bits alone survives. A counter that holds at
0xFFFF therefore needs an AND of the count bits beside the chain. For
DROP_COUNT and ZERO_WEIGHT_COUNT the AND of all 16 bits stops the event at
the chain's input. For REPEAT_COUNT and LOST_COUNT the AND of bits 15 to 3
stops the carry into bit 3 on an overflow, and three multiplexers set bits
2 to 0 unless a CLEAR is written. ``scripts/metal_patch.py saturation``
finds the chain nets in the base netlist, maps this logic onto the spare
cells of the nine groups nearest the counters, and places it by annealing
on a delay model. Its count (``eco/saturation.txt``)::

    gates 54, base pins moved 19
    gates by function: AND2 2, AOI21 2, INV 2, MUX2 6, NAND2 26, NAND3 6, NOR2 2, NOR3 8
    spare cells by kind: a21oi_1 9, inv_2 1, mux2_1 8, nand2_1 7, nand3_1 9, nor2_1 2, nor3_1 8, o21ai_1 9, xnor2_1 1
    groups used 9: spare_15 5, spare_22 6, spare_23 7, spare_27 5, spare_28 8, spare_29 6, spare_34 6, spare_35 6, spare_42 5

A group holds one NAND3, one NOR3 and one multiplexer, and the patch needs
eight of each of the last two, so it spreads over nine groups 166 to 330 um
apart. Only group 28 lies within 200 um of the counters. The longest patch
nets span 500 to 830 um, and the counters' clear, which the multiplexers
take, grows to 1,161 um.

Each mapping was applied to release 1.2's final database by
``flow/patch.tcl`` and timed on the incremental global route. The base
timed the same way reads +0.488 ns, against +0.468 ns at sign-off. The
first three mappings came from earlier versions of the same script in the
same session (greedy, then annealing on other delay weights), which were
not kept.

================================= ================== =================================
Mapping                           Setup, slow, GR    Worst path
================================= ================== =================================
greedy by distance                -1.623 ns          DROP_COUNT[5] to DROP_COUNT[15]
annealing, first delay weights    -0.126 ns          lost_pair (lane 3) to LOST_COUNT[15]
annealing, second delay weights   -0.535 ns          repeat_end (lane 3) to REPEAT_COUNT[15]
final script, seed 1              -0.901 ns          DROP_COUNT[9] to DROP_COUNT[15]
final script, seed 2              -0.375 ns          lost_pair (lane 3) to LOST_COUNT[15]
final script, seed 3              -1.580 ns          ZERO_WEIGHT_COUNT[12] to [15]
final script, seed 4              -0.053 ns          REPEAT_COUNT[5] to REPEAT_COUNT[2]
================================= ================== =================================

The paths run through the AND of the count bits, or the carry's detour
through a spare group, and then the chain, 2.6 ns for the 16 stages of
DROP_COUNT, or through the multiplexers of bits 2 to 0. A NOR3 or NAND3 of the x1 spares
driving 330 um took 1.8 to 2.4 ns, so the hops between groups, not the
gates, use up the period. The best mapping missed the 1.3 target of
+0.30 ns by 0.35 ns. The used cells also leave their groups incomplete. The
spare check counts coverage from complete groups only, and with the nine
groups of the best mapping 180,869 of 945,109 row points lie beyond 200 um
of a complete group (worst 631.3 um, from ``check_spares.py`` with that
mapping's list). The saturation therefore moves to the next base-layer
revision, whose RTL can carry the saturating adders, and the RTL of this
tree keeps the wrapping counters.

Patch
=====

The patch moves five pins (``eco/base_pins.csv``). Revision bits 0 and 1
swap the nets of their two tie cells, so that bit 0 goes low and bit 1 high.
The first stage of ``u_core_sync_reset`` takes its data from
``reset_u_core_reset_inverted_4_0``, the first net of the core reset tree
behind the test bypass (five loads), in place of ``net15442``, the buffered
``rst_core_n``, which keeps the bypass multiplexer as its load. No base gate
is left without a load, and no spare cell is used.

``flow/patch.tcl`` reads release 1.2's final database, locks every cell,
starts the incremental global route, checks each pin against its base net
and moves it, removes the wires of the six touched nets, ends the
incremental route and routes them::

    base pins moved                                       5
    spare pins connected                                  0
    nets routed again                                     6
    router violations                                     0
    antenna violations                                    0

The detailed route took 3.6 s. The final stage then compared every cell and
spare with the base (none moved or resized, 756 spares unused in 63
complete groups) and wrote the final database, netlist and parasitics.

The router rewired the six touched nets and moved the wires of 27
neighbouring nets, so the sign-off comparison with the base counts 33
rerouted nets. The masks that changed are Metal1 to Metal5 and Via1 to
Via4 (``make check-masks``)::

    Metal1            8/0 drawing          76469       76473       12       16         42  cluster_timer
    Metal5           67/0 drawing         34071       34067      110      106         85  cluster_timer
    9 GDS layers changed on 9 masks (Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4), 0 outside the metal-only set, 9.9 s
    compare_masks: PASS

TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged,
and the abstract written from the patch equals release 1.2's
(``make check-lef``). The longest patch net is the core reset net that
reaches the synchronizer, 2,183 um against 1,749 um in the base, with a
slew of 0.18 ns and a wire delay of 0.04 ns at the synchronizer's input at
the slow corner, a setup slack of +6.04 ns and a hold slack of +0.35 ns.

Results
=======

``make signoff SIGNOFF_FLAGS=--record`` with 8 threads and HOME set at
commit 57b8e55 found the base, patch and views already built (the base's
three sums checked) and ran the whole sign-off command and every project
check::

    PASS  frozen       10 of 10 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 1607 s
    PASS  rtl          7 of 7 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 3502 s
    SIGNOFF PASS cluster_timer: 31 passed; not applicable: rebuilt, levels, record

Every project check passed: floorplan of the base, scan, four state,
memory BIST on all 16 macros, clocks, current density, idle power 11.1%,
views, spares (756 unused in 63 complete groups, worst row point
196.56 um), revision 0x54430201, masks, abstract and the counters at 0xFFFF.
A fresh clone at 57b8e55 built the base from release 1.2's commit, which
gave the sums of run record 017, and the patch, whose final files equal the
main build's byte for byte::

    8491aa111028bfe525e6a6e2739fd69f6162a32865a6fdaaecf7b66d4819315a  cluster_timer.def
    800f417cb0176f5e656bd82d3c65a188ce6b5f038bd1d9178706133d0b1f915b  cluster_timer.odb
    4b4ae24d6d5e92793f89717442c1e8eb00c3c0f71c3441b1df455e43f99e2e73  cluster_timer.gds

The table compares R14 and R15.

============================== =============== =================================
Figure                         R14 (1.2)       R15 (1.3)
============================== =============== =================================
setup slack, slow              +0.468 ns       +0.468 ns
hold slack, fast               +0.086 ns       +0.086 ns
``power_mw``                   41.72 mW        41.72 mW
idle power share               11.1%           11.1%
cells added, removed, moved    n/a             0, 0, 0
nets rerouted                  n/a             33
spare cells used               0 of 756        0 of 756
ID register                    0x54430101      0x54430201
mutants, all, with extra bench 30 of 30        30 of 30
mutants, control, with extra   20 of 20        19 of 20 (95 undecided)
coverage, lines and branches   98.1%, 96.0%    98.1%, 96.2%
============================== =============== =================================

Release run
===========

The first release run was made in a fresh clone at 57b8e55, before R15's
record was committed, so its record check compared R15 with release 1.2's
figures and failed on that alone::

    FAIL  record       23 of 24 items passed, 0 s
            fail excepted_endpoints: 2080, recorded as 2084 (within 0.02)

Why four fewer endpoints are excepted on R15 than on R14 was not traced.

The release run was made again on 118c77d, the commit that carries R15's
record, in a fresh clone with HOME set and 8 threads, by
``make signoff SIGNOFF_FLAGS=--release``. The base rebuilt from release
1.2's commit and matched run record 017's sums, and the patch rebuilt byte
for byte (DEF 8491aa11...315a, ODB 800f417c...915b, GDS 4b4ae24d...2e73, as
listed above)::

    PASS  frozen       10 of 10 items passed, 420 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 1088 s
    PASS  faults       3 of 3 items passed, 3940 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 32 passed; not applicable: rebuilt, levels

Every project check of the same make passed, among them the spare check
(0 of 756 used, worst row point 196.56 um), the revision check (ID
0x54430201), the mask list (Metal1 to Metal5 and Via1 to Via4 only), the
abstract's comparison with release 1.2 and the counter check at 0xFFFF. The
release figures equal R15's: setup +0.468 ns, hold +0.086 ns at the fast
corner, 41.72 mW, idle share 11.1%, coverage 98.1% of lines and 96.2% of
branches.

At the release bars the port bench caught 29 of 30 mutants and 17 of 20
control mutants (bars 26 and 14). Mutants 0, 90 and 108 survive as in
release 1.2, and mutant 95 (``rtl/seed_dispatcher.sv``, line 276, in logic
that 1.3 does not change) survived because the sign-off command's proof did
not decide it in its time, as in the recording run.

Targets
=======

The targets of release 1.3 against run R14 are given in the following table.

================================= ============ ================ ====================== === =======================
Figure                            1.2 (R14)    1.3 target       1.3 (R15)              Met Measured by
================================= ============ ================ ====================== === =======================
Counter function                  wraps        saturates at     wraps: the saturating  no  ``eco/saturation.txt``,
                                               0xFFFF           logic took 54 spare        run record 018
                                                                gates in 9 groups and
                                                                read -0.053 ns of
                                                                setup slack at global
                                                                route at best, so it
                                                                moves to the next
                                                                base-layer revision
Core reset                        a sub-cycle  full reset on    full reset on pulses   yes bench run ``resets``,
                                  pulse misses any pulse, by    between two clock          ``make
                                  the          the port bench   edges, in the bench's      check-counter-top``
                                  synchronous                   reset run and on the
                                  reset                         final netlist
Revision                          0x01         0x02 on the      ID reads 0x5443_0201   yes ``make check-revision``
                                               final netlist
Base layers                       n/a          sign-off         ``frozen`` 10 of 10;   yes sign-off ``frozen``
                                               ``frozen`` PASS; 0, 0, 0, 0
                                               cells added,
                                               removed, moved,
                                               resized: 0
Masks changed                     n/a          metal and via    Metal1 to Metal5 and   yes ``make check-masks``
                                               layers only,     Via1 to Via4; TopVia1,
                                               listed;          TopMetal1, TopVia2,
                                               TopMetal1 and    TopMetal2 and every
                                               TopMetal2        base layer unchanged
                                               unchanged
Release run                       n/a          ``SIGNOFF PASS`` ``SIGNOFF PASS`` on    yes sign-off ``--release``
                                               with             118c77d, 32 passed, in
                                               ``--release``    a fresh clone (see the
                                                                releases table)
Spares used                       0 of 756     by kind, with    0 of 756; the longest  yes final report, run
                                               the longest      patch net, the core        record 018
                                               patch net and    reset net to the
                                               its slew and     synchronizer, is 2,183
                                               delay            um with 0.18 ns slew
                                                                and 0.04 ns wire delay
                                                                (slow)
Setup slack, slow, func and mbist +0.468 ns    at least +0.30   +0.468 ns              yes sign-off
                                               ns
Hold slack, fast                  +0.086 ns    at least +0.06   +0.086 ns              yes sign-off
                                               ns
``power_mw``                      41.72 mW     at most 42.2 mW  41.72 mW               yes sign-off power check
Idle power share                  11.1%        at most 15%      11.1% (3.098 of 27.931 yes ``make
                                                                mW)                        check-idle-power``
================================= ============ ================ ====================== === =======================
