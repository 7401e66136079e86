================================================================
023: Run R18: the last first-pass seed and idle engines
================================================================

With ``NUM_ENGINES`` above 1, the seed dispatcher held the last pass-1
seed of every bank in its slot until every engine had stopped growing,
although an engine was idle. Its track was then grown after the others
instead of beside them, against specification 6.1, which hands pass-1
seeds to any idle engine. The hand-off was gated by
``(!second_pass || !any_busy)``, where ``second_pass`` is the search's
current pass. The search reports pass 1 exhausted in the cycle in which the
last pass-1 seed reaches the slot, so that seed waited like a pass-2 seed.
The block is built with one engine, where an engine that grows is never
ready, so no output of the built block changed.

Mend
====

Pass-2 seeds already wait for every engine to be idle at their claim, and
no engine starts between a claim and its hand-off except by that hand-off,
so the term was dropped from ``hand_off`` (commit 6ddd7fa). The seed claim
is the only other place that reads the pass, and it reads it for the seed
being claimed, which is right.

Bench
=====

The testbench sets the instance's ``NUM_ENGINES`` from the define
``BENCH_ENGINES`` when it is given and reads the engine count from ID bits
7:0. The bench target of ``tb/bench.mk`` builds it with three engines in
``build/tb_engines3``, without optimization, and runs its races and
workload runs there after the twelve one-engine runs. CI runs the same
build by ``make -f tb/bench.mk bench-engines3``. The sign-off command does
not run it, because its benches keep the design's parameters. As an extra
bench of the sign-off configuration it was left out of the bench check,
which runs only the design's own bench, and run by the coverage check, but
the mutation check, which writes the design without its parameters, could
not build it::

    ERROR mutants      0 of 1 items passed, 1380 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/cluster_timer_tb.sv:236:28: Parameter not found: 'NUM_ENGINES'

The new case ``idle_engine_handoff`` of the races run sends two 16-pixel
tracks, A in row 6 and B in row 11, from the first column in search order,
with unit calibration, TIME_WINDOW 12 and SEED_THRESHOLD 0, and forces a
boundary. A second window adds a lone pixel C in row 15 and the last
column, which is then the last pass-1 seed of the bank. Both windows run
with DIR 0 and DIR 1. The bounds come from the 5-cycle growth step and the
24-cycle fit of specification 6.2 and 6.4. With two or more engines B's
record must leave within 5 + 24 = 29 cycles of A's, since B grown after A
would leave at least 16 x 5 - 24 = 56 cycles later. With three engines C's
record must leave more than 24 - 5 + 1 = 20 cycles before the later of A's
and B's. With one engine B must follow A by 56 to 109 cycles.

With the seed dispatcher of commit 189473c, the three-engine build of this
bench (commit 675f782, 4 jobs, 10 min 39 s) failed the races run on all
four windows and on the two older checks that had found the fault::

    ERROR 206072.1 ns cycle 27410 [races] two tracks from column 2 were grown one after the other (records 71 cycles apart)
    ERROR 216050.0 ns cycle 28738 [races] growth steps take 7.50 cycles each (spans 244 and 124 cycles), over the 5 of the specification
    ERROR 317128.0 ns cycle 42182 [races] idle engines, DIR 0, window with A and B: B's record left 81 cycles after A's, over 29, so its pass-1 seed waited for A's growth while an engine was idle
    ERROR 319451.1 ns cycle 42491 [races] idle engines, DIR 0, window with A, B and C: C's record left -16 cycles before the later of A's and B's, not more than 20, so the last pass-1 seed waited for their growth while an engine was idle

With the mend both runs of that build passed (races 5.5 s, workload
14.7 s), with B's record 4 cycles after A's in the first window and 3 in
the second, and C's 66 cycles before A's. The one-engine port bench passed
its twelve runs, with B 81 cycles after A and C 20 after B.

Layout
======

With one engine the mend changes no output, but synthesis of the new RTL
gave 35,993 cells against R17's 35,929, so it was built as a new run of the
whole flow and not as an ECO on R17. Run R18 is ``make gds views`` with 8
threads at commit 6ddd7fa, with the flow scripts and settings of R17. The
outline, floorplan and ID (0x5443_0401) are unchanged.

Global routing ended with overflow on 136 gcell edges before its repair on
global routes and 236 after it, every one within the free tracks, and the
detailed router left no marker. The ECO stage routed
one core clock trunk net again (``clknet_2_0_0__3553_``) after its port
diode step and ended at setup +0.273 ns by the flow's timer.

The sign-off command over the lock, logic, layout, decks and timing groups
at commit 0af6c00 passed every check, and ``make checks`` on the same
layout passed every project check. The record was renewed from R18 by
``signoff run --only size,placement,routing,power,slack,constrained,exceptions,record
--record`` (commit 4a99964).

The table compares R17 and R18.

============================== =============== ===============
Figure                         R17 (1.5)       R18
============================== =============== ===============
setup slack, slow              +0.201 ns       +0.357 ns
hold slack, fast               +0.088 ns       +0.086 ns
``power_mw``                   43.48 mW        42.77 mW
``clock_power_mw``             11.39 mW        10.68 mW
synthesized cells              35,929          35,993
standard-cell area             772,165 um2     772,464 um2
idle power share               11.2%           12.0%
clock latency, slow            3.069 ns        3.019 ns
clock skew                     0.543 ns        0.504 ns
port skew                      0.331 ns        0.322 ns
IR drop at the workload        0.286%          0.309%
current density, worst ratio   0.552           0.415
views, worst arc               -5.4 ps         -5.5 ps
core clock trunk nets          30              60
============================== =============== ===============

Release run
===========

The release run was made on commit 4a99964, which carries R18's record
but not yet the bench case above, in a fresh clone with HOME set and 8
threads, by ``make signoff SIGNOFF_FLAGS=--release``. The flow rebuilt R18
byte for byte::

    19a16c1ad37a226453ea123474cd2b96ea1d73ca002b1c8ea672a0ad477d68a1  cluster_timer.def
    6ebf2f69a6c3abd8cc4d3d8b16c74a90bde9e76748ae351929a7e8a4e55f2998  cluster_timer.odb
    9d2945cb027e1a7b1389d9c810588a995268c4ae526470a6d8286c66c5a1b8d1  cluster_timer.gds

The sign-off command ended::

    PASS  mutants      2 of 2 items passed, 1090 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 9213 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_timer: 30 passed; not applicable: lock, frozen, rebuilt, levels

The clone lay outside the folder that holds the locked limits, so its lock
check had nothing to compare. The lock check passed on the same limits in
the project folder, in the sign-off runs at commits 0af6c00 and 675f782.
Coverage was 98.0% of lines and 96.2% of branches. At the release bars the
port bench caught 29 of 30 mutants and 17 of 20 control mutants (bars 26
and 14), with 0, 90, 96 and 110 surviving. Mutant 96 (``!cl_start`` stuck
at 1 in ``slot_drop``) was set aside by the sign-off command's rule at
R17 and stayed a survivor here. ``make proofs`` proves it equivalent on
this RTL, with its failing copy failing (0 of 4 wrong verdicts). Every
project check of the same make passed: floorplan, scan, four-state, memory
BIST, clocks, current density 0.415, idle power 12.0%, views (worst arc
-5.5 ps), spares (756 unused, worst row point 196.56 um), revision
0x54430401 and the counters at 0xFFFF. Release 1.6 is commit 4a99964.

Function group with the case
============================

The sign-off command's function group (``signoff run --only
lock,design,bench,coverage,mutants,gatesim,record``, 8 threads) at commit
675f782, which holds the case and the three-engine build, gave::

    PASS  bench        17 of 17 items passed, 1168 s
    PASS  coverage     3 of 3 items passed, 1168 s
    PASS  gatesim      24 of 24 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 1379 s
    PASS  record       9 of 9 items passed, 0 s

Coverage was 98.2% of lines and 96.4% of branches with the bound-check
bench, 98.0% and 96.2% by the port bench alone. The mutation check caught
30 of 30 and 19 of 20, with 96 surviving, and the port bench alone 29 of
30 and 17 of 20. In the one-engine races run B's record left 81 cycles
after A's and C's 101 cycles after A's, in both directions. The bench
build with the bound checks (``tb/bench.mk bench-checks``) passed 13 of 13
runs with the case, on the bench of commit 36dad8b with the mend applied,
and the optimized three-engine build of that commit failed the races run
on the RTL of 189473c with the same lines as above.

Not run
=======

The three-engine build runs only the races and workload runs. No build with
two engines was made. The release run was made before the case was merged,
so the case is not part of the release's bench check, and the three-engine
build is not part of any sign-off run.
