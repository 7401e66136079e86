=====================================================================
017: Release 1.2: spare cells, revision field and views in every mode
=====================================================================

Release 1.1 (run R13) had no spare cells, and the revision field of the ID
register came from a synthesis constant, so no functional change could be
made in metal alone. Release 1.2 adds spare cell groups and a revision
field of tie-cell pairs, tests for the six mutation survivors, timing
models for every mode and the floorplan check in ``make signoff``. The
function is that of release 1.1. Run R14 is its layout.

Revision field
==============

``revision_field`` holds eight ``revision_bit`` instances, each with one
``sg13g2_tiehi`` and one ``sg13g2_tielo`` and the bit net on one of them.
Synthesis keeps both ties of every bit and the bit nets (``dont_touch``),
so the read logic takes the eight nets. In the first placement of the new
netlist the tie repair and the tie sharing removed all 16 cells and moved
the bits onto shared ties (bit 0 on ``tie_high_397``, bits 1 to 7 on one
``tie_low``). The place stage now marks the 16 cells before the repair,
leaves them out of the sharing, and places the eight pairs in a column of
rows beside the gates that read the bits, fixed. In R14 the column stands
at x = 1499.0 um from y = 491.4 um.

``make check-revision`` reads the ID register at the AHB-Lite port of the
final netlist in the simulator, and ``make check-revision-bad`` moves bit 0
from its high tie to its low tie in a copy of the database::

    PASS ID read 0x54430101 with OKAY after 5 hclk cycles
    FAIL ID read 0x54430001, expected 0x54430101 (revision 0x0, expected 0x1)

The bad case first stopped on the layout's own ``dont_touch`` mark
(ODB-0370), and now takes the marks off its copy.

Spare cells
===========

Each group holds one cell of each of 12 kinds (physical design, section
6). A diamond lattice of 166 um pitch gave 69 points, each moved to the
nearest free site of three rows by 20.16 um, and 6 groups that the others
covered were dropped::

    spare sites: 63 groups (69 from the lattice, 0 added, 6 dropped), worst row point 184.2 um from a group centre, limit 185.1 um
    spare cells: 63 groups of 12 cells and 4 tie cells

Coverage was tried first in a model of the floorplan's rows. With 13 cells
a group (two inverters), 63 to 70 groups were needed at every pitch from
160 to 200 um, which is more than 800 cells allow, so a group holds one
inverter. The final report compares every spare with its place at
insertion, and ``make check-spares`` reads the final DEF:

============================ ================== ==================
Figure                       Inserted           Final database
============================ ================== ==================
spare cells                  756                756
each of the 12 kinds         63                 63
spares touched after place   none               0
complete groups              63                 63
row points beyond 200 um     n/a                0 of 945,109
worst row point              n/a                196.6 um (group 43)
============================ ================== ==================

The place stage's own constraint check listed the 63 spare flop clock pins
as unclocked, and stopped. These pins are tied low on purpose, so the
check now passes them by name and still fails on any other unclocked pin.
The sign-off command's structure, crossings, constrained and clocks checks
passed on a trial DEF with a tied spare flop, and its equiv and gatesim
checks passed on R14. ``make check-spares-bad`` removes the group nearest
the centre and fails on 19,778 row points beyond 200 um.

Repair margin
=============

With the spares and the setup repair margin of 0.3 ns, the first layout
read +0.520 ns of setup slack and 772,677 um2, over the release's limit of
770,000 um2. A margin of 0.15 ns gave +0.351 ns and 765,561 um2 in the
flow's final report, and +0.468 ns and +0.086 ns of hold in the sign-off
timing check (``--only slack,electrical,power``, 41.72 mW).

========================== =============== ===============
Figure                     margin 0.3 ns   margin 0.15 ns
========================== =============== ===============
setup WNS, flow, slow      +0.520 ns       +0.351 ns
hold WNS, flow, fast       +0.094 ns       +0.090 ns
standard-cell area         772,677 um2     765,561 um2
rebuffer cells             4,320           4,192
cells rebuilt by repair    1,865           924
========================== =============== ===============

Views in every mode
===================

The timing models are now written for the functional, scan shift and
memory BIST modes at the slow and fast corner, and the functional mode at
the typical corner, each in a session of its own. ``make check-views``
compares each with the flat netlist in its own mode. The worst arc
differences on R14 lie between -8.5 ps (shift slow, clock to output) and
+0.0 ps, against the bound of 25 ps.

Mutation survivors
==================

The port bench gained cases that kill three of the six survivors of
release 1.1. The sign-off check on the bench (``--only
bench,coverage,mutants``, on the RTL of release 1.1) caught mutants 2, 20
and 30 and left 0, 90 and 108, which the extra bench with the bound checks
catches:

========= ============================================= ============ ==============
Mutant    Change                                        Port bench   Extra bench
========= ============================================= ============ ==============
2         ``cluster_sent`` of the output without reset  caught       not needed
20        ``complete[153]`` inverted in the pass-2 rule caught       not needed
30        L4 forwarding term of lane 3 stuck at 0       caught       not needed
0         event-counter gate enable term stuck at 1     survives     caught (idle)
90        ``cl_done`` term of ``cluster_active`` at 0   survives     caught (idle)
108       lane 2 calibration collar read on a write     survives     caught (mbist)
========= ============================================= ============ ==============

Mutant 0 holds the event counters' clock gate open. ``make proofs``
compares every output of ``control_registers`` with the mutant from a
start of zeros, for all inputs, and passes in about 170 s; a copy whose
gate enable loses ``cluster_sent`` fails in 12 s. The sign-off command's
own proof does not decide it within its time, even with its time-outs
raised fourfold (``patience`` 12 on a trial copy of the configuration).
Mutant 90 holds the lanes' gates open. A comparison of the hit lane with
its mutant found a real difference: a core reset pulse shorter than one
clock asserts the lane's asynchronous reset but not its synchronous one,
and a pending SRAM operation then runs at once in the mutant and one lane
clock later in the original. Whether the ports can show it was not
settled. Mutant 108 stops the BIST compare on macro 10, which a bench can
only see by injecting an SRAM fault.

The bench build with the bound checks sees all three. Its idle run fails on
a clock gate that opens with no hits, and its memory BIST run plants a
stuck-at bit on the read data of chosen macros and must read fail on
exactly those. The sign-off command's design check fails a bench that
reaches inside the design (``bench/inside``), so the port bench cannot
take these probes. A first try that moved them into the port bench was
reverted for that reason. The sign-off configuration now runs the bound
build as an extra bench with its idle and memory BIST runs. An extra bench
counts in the mutation check but not at a release, and the check reports
both figures::

    PASS  mutants      2 of 2 items passed, 530 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

With the extra bench all 30 and all 20 mutants are caught. The port bench
alone catches 29 of 30 and 18 of 20, so mutants 0, 90 and 108 survive
where a release counts.

The lane comparison also showed a weakness, by reasoning and not by a
top-level simulation: after such a short core reset during an AHB access
of a delay SRAM, ``ahb_delay_enable`` (synchronous reset only) stays set
until the next access, so the SRAM's enable stays high on every lane
clock. The RTL is unchanged and the weakness is listed as open.

Results
=======

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit abbf041
(HOME unset) rebuilt R14 with the same final DEF, database and GDS as the
main build and ended ``SIGNOFF PASS`` with 29 passed, and every project
check of the same make passed.

The configuration then gained the extra bench, and the whole record was
made again on a new machine. ``make gds views`` with 8 threads in a fresh
clone at commit eae15eb and in the main build gave the same final files::

    27991e1275b5022a16e8ed7a94c30320b6a177f8c8fd9b99987da0d3290fea71  cluster_timer.def
    85c86500370f1c212ad008e94b0cb795df96cd9a8bbed1727f50091ec61fad3c  cluster_timer.odb
    0d7ef0f686f934115eaf27c4bbfd4ef31753d0c33eb260b43d36ef19bcff3aa6  cluster_timer.gds

The clone was brought to commit 0d2e041, which changes only the sign-off
configuration, and ``make signoff SIGNOFF_FLAGS=--record`` (HOME set) ran
the whole sign-off command on it without rebuilding, then every project
check::

    PASS  mutants      2 of 2 items passed, 1237 s
    PASS  faults       3 of 3 items passed, 2506 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cluster_timer: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The recorded figures are the same as those of the first record, so
``runs/signoff.csv`` and the layout picture did not change. Every project
check passed (floorplan, scan, four state, memory BIST, clocks, current
density 0.436, idle power 11.1%, views with the worst arc at -8.5 ps,
spares, revision 0x54430101). The table compares R13 and R14.

============================== =============== =================================
Figure                         R13 (1.1)       R14 (1.2)
============================== =============== =================================
setup slack, slow              +0.417 ns       +0.468 ns
hold slack, fast               +0.090 ns       +0.086 ns
``power_mw``                   41.74 mW        41.72 mW
``clock_power_mw``             9.50 mW         9.61 mW
standard-cell area             760,137 um2     765,561 um2
idle power share               11.1%           11.1%
clock latency (sign-off)       2.720 ns        3.219 ns
clock skew (sign-off)          0.337 ns        0.511 ns
port skew                      0.238 ns        0.388 ns
clock buffers                  1,386           1,449
repair cells                   7,493           6,654
static IR drop                 0.238%          0.239%
current density, worst         0.443           0.436
spare cells                    none            756 in 63 groups
mutants caught, all            26 of 30        30 of 30 (29 by the port bench)
mutants caught, control        18 of 20        20 of 20 (18 by the port bench)
coverage, lines and branches   98.1%, 95.8%    98.1%, 96.0%
global route overflow, end     5               19
============================== =============== =================================

The core clock arrives about 0.45 ns later at every sink than in R13
(``make check-clocks``, slow corner: 2.27 to 3.17 ns against 1.86 to
2.73 ns). R13 was rebuilt from its commit for a comparison, and its picture
came out byte for byte as committed. Walking both trees from ``clk_core``
with each run's slow SPEF puts 0.514 ns of the 0.543 ns mean difference
between the port and the first clock gate, 0.019 ns in the gate levels and
0.009 ns in the leaf nets. The tree builder gave the trunk more and shorter
stages (path depth 13 to 17 against 10 to 15, 15.8 cells from port to sink
against 13.2) with about the same trunk wire (13.0 against 13.3 mm), and
reaches the first lane gate after 7 cells at 1.570 ns against 5 cells at
1.115 ns. The clock settings and script are the same in both, and so are
the 6,067 sinks and 102 gates, but the placement is not. The revision
field changes the netlist, and the median sink lies 87 um from its R13
place before any spare is inserted. The spare groups take the site of only
1 of the 33 trunk cells of R13. The clock stage run unchanged on edited
copies of the placed databases gives:

==================================================== ================
Placed database                                      Builder latency
==================================================== ================
R13 as built                                         1.99 to 2.61 ns
R13, 50 logic cells moved by up to 3.8 um            1.99 to 2.61 ns
R13, 500 logic cells moved by up to 5.7 um           2.48 to 3.03 ns
R13 with R14's 63 spare groups                       2.35 to 2.94 ns
R13 with 16 of the spare groups                      2.30 to 2.92 ns
R14 as built                                         2.41 to 3.03 ns
R14 without spares, revision ties not fixed          2.34 to 2.92 ns
==================================================== ================

The short trunk of R13 is therefore not robust. Small changes of the
placement, with or without spares, lose it, and removing the spares from
R14 gains back only 0.11 ns. A trunk built by script from the clock mux to
the twelve top-level gates, with the builder balancing only the ungated
flops against it, would fix the latency, but it was not tried. The growth
of the sign-off skew and port skew was not broken down. Every clock and
port check passes. The global route overflow of 19 tracks lies on single
edges, each within the raw track count, and the detailed router and the
sign-off routing check found no violation.

Release run
===========

``signoff run signoff/cluster_timer.toml --release`` ran in a fresh clone
at b35f53b after ``make gds views``, which rebuilt the same final DEF,
database and GDS. It was started with HOME unset, and ended::

    ERROR lvs          5 of 6 items passed, 651 s
            error run: magic exited with -11: Switching to BOX tool.
    PASS  faults       3 of 3 items passed, 2359 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL cluster_timer (not signed off): 30 passed; failed: lvs; not applicable: frozen, rebuilt, levels

The extractor needs a writable HOME (README, Building). ``make signoff``
gives it one, and the recording run passed LVS that way. LVS run alone in
the same clone with HOME set passed (``--only lvs``: 11 of 11, 815 s).
Release 1.2 was then moved to commit e1da8ad, which carries the extra
bench and this record, with the same layout. In a fresh clone at e1da8ad
beside the project folder, ``make gds views`` with 8 threads rebuilt the
final DEF, database and GDS byte for byte (the SHA-256 sums given under
Results), and ``signoff run signoff/cluster_timer.toml --release`` with
HOME set ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  lvs          11 of 11 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1095 s
    PASS  faults       3 of 3 items passed, 2339 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 31 passed; not applicable: frozen, rebuilt, levels

At a release the extra bench does not count, and the mutation check read
29 of 30 and 18 of 20 (96.7% and 90%, against bars of 85% and 70%), with
mutants 0, 90 and 108 left. The DRC check noted that the kit's extra rules
were not run, as for every release of over 10,000 cells. The release run
took 65 minutes, the layout build included.

Targets
=======

The targets of release 1.2 against run R13 are given in the following table.

================================= ============ ================== ====================== ==== ==============================
Figure                            1.1 (R13)    1.2 target         1.2 (R14)              Met  Measured by
================================= ============ ================== ====================== ==== ==============================
Spare cells in the final database none         550 to 800, at     756 in 63 complete     yes  ``make check-spares``
                                               least 45 complete  groups, worst row
                                               groups, every row  point 196.6 um
                                               point within 200
                                               um
Spares touched after placement    none         none               none of 756            yes  final report,
                                                                                              ``build/flow/final/final.rpt``
Revision field                    synthesis    eight              eight tie pairs, ID    yes  ``make check-revision``
                                  constants    metal-programmable reads 0x5443_0101
                                               bits, 0x01 on the
                                               final netlist
Mutation survivors                6 (26 of 30, none, or each      none with the          in   sign-off mutants, ``make
                                  18 of 20)    proved equivalent  bound-check bench (30  part proofs``
                                                                  of 30, 20 of 20); the
                                                                  port bench alone,
                                                                  which counts at a
                                                                  release, leaves 0, 90
                                                                  and 108 (29 of 30, 18
                                                                  of 20), and mutant 0
                                                                  is proved equivalent
                                                                  by ``make proofs``
Liberty views read back           functional   every mode, slow   func, shift, mbist at  yes  ``make check-views``
                                  mode         and fast           slow and fast, func at
                                                                  typical, worst arc 8.5
                                                                  ps
Setup slack, slow, func and mbist +0.417 ns    at least +0.30 ns  +0.468 ns              yes  sign-off
Hold slack, fast                  +0.090 ns    at least +0.08 ns  +0.086 ns              yes  sign-off
``power_mw``                      41.74 mW     at most 42.2 mW    41.72 mW               yes  sign-off power check
Standard-cell area                760,137 um2  at most 770,000    765,561 um2            yes  sign-off ``cell_area_um2``
                                               um2
Idle power share                  11.1%        at most 15%        11.1% (3.098 of 27.929 yes  ``make check-idle-power``
                                                                  mW)
================================= ============ ================== ====================== ==== ==============================

Mutants 0 and 90 hold clock gates open, and mutant 108 stops the BIST
compare on one calibration SRAM. The bench build with the bound checks
catches all three: its idle run fails on a gate that opens with no hits,
and its memory BIST run plants a stuck-at bit on chosen macros. The
sign-off command's design check does not let the port bench reach inside
the design, so the sign-off configuration runs that build as an extra
bench (idle and memory BIST runs). An extra bench counts in the mutation
check but not at a release, where the port bench alone leaves the three
mutants. Mutant 0 is proved equivalent by the project's proof, which the
sign-off command's own proof does not decide in its time. Mutant 90 is not
equivalent at the lane level after a core reset pulse shorter than one
clock, and mutant 108 shows only with a faulty SRAM.
