===========================================
009: Clock gates for idle power, and run R9
===========================================

The project's idle-power check on R8 failed: idle standard-cell power
(bench run test=idle, lanes enabled, no hits, clocks running) was 17.60 mW,
49.8% of the workload's 35.35 mW, against 15%. A per-instance breakdown of
the idle window put 9.70 mW in 1,694 flops on the free core clock (the used
bitmap, the output FIFO entries, the hit counters, the BIST collars and
others) and 7.28 mW in the 549 buffers of the free core tree that reach
them. The tree only shrinks as its loads move behind gates.

Commit 2ededc7 adds 44 gates through the ``clock_gate`` wrapper. Gating the
register groups alone (build 1) reached 24.0%, because the free tree still
ran to gates and SRAM clock pins all over the die. Unit gates for each lane
(with its SRAM clock pins), the dispatcher, the engine and the BIST
sequence, with the group gates nested below them, reached 11.2% (build 3).
A build that moved ``hit_valid`` to the end of the lane enable measured
11.9% with less slack and was not kept. The builds ran in a separate build
folder with 8 threads.

============================== ========== ========== ========== ==========
Figure                         R8         build 1    build 3    R9
============================== ========== ========== ========== ==========
Idle standard-cell power       17.60 mW   7.15 mW    3.19 mW    3.19 mW
Workload standard-cell power   35.35 mW   29.81 mW   28.55 mW   28.55 mW
Ratio                          49.8%      24.0%      11.2%      11.2%
Flops on the free core clock   1,694      n/a        223        223
Setup WNS, slow (flow)         +0.105 ns  +0.132 ns  +0.125 ns  +0.125 ns
Hold WNS, fast (flow)          +0.078 ns  +0.078 ns  +0.092 ns  +0.092 ns
============================== ========== ========== ========== ==========

Run R9 rebuilt the block in build/flow from the frozen RTL with 8 threads
and reproduced build 3 exactly. The whole ``signoff run
signoff/cluster_timer.toml --record`` on it ended::

    PASS  mutants      2 of 2 items passed, 980 s
    PASS  lvs          11 of 11 items passed, 1022 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cluster_timer: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

with setup +0.242 ns at the slow corner, hold +0.087 ns at the fast corner,
42.33 mW on the workload (13.79 mW of it in the macros), an IR drop of
0.177% (2.12 mV), clock latency 2.891 ns, skew 0.473 ns and port skew
0.253 ns. The mutation check caught 27 of 30 and 18 of 20, with the bench
checks for the R8 survivors in place. The bench's runs took 60 s together
on a loaded machine, which the check notes.

The project's checks on R9 (check-idle-power, check-scan, check-em and
check-clocks, in that order) gave the following lines::

    PASS idle standard-cell power 3.192 mW is 11.2% of the workload's 28.551 mW, limit 15%
    PASS chain lengths 767 to 768, spread 0.13% against 2%
    PASS worst ratio 0.610 of the derated limit
    FAIL clk_core trunk: 301 of 742 routed segments narrower than twice the default width

The trunk now ends at the unit gates near the root, so 43 nets carry the
double rule, against 146 in R7. The global router dropped the rule on four
of them to relieve congestion (GRT-0273, 39 segments), and the detailed
router wrote 168 um of trunk wire at the default width as pin tapers. No
result of this check on an earlier routed layout is recorded. A global route
with the clock nets on Metal4 and Metal5 alone, tried on the clock-stage
database of R9, dropped the rule on four nets again, and was not kept. The
miss is listed in signoff/pending.
