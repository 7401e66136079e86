================================================================
022: Bench: window limit during a memory BIST hold
================================================================

No bench case entered memory BIST while a bank was being clustered and
let the window timer, which runs on while CTRL.RUN is set, pass
WINDOW_LIMIT during the hold. The entry during traffic clears the counters
before it reads them, and its traffic leaves no seed waiting. A fault in
the seed dispatcher's slot clear, given in the following table, passed
every run.

============== ===============================================
RTL            Condition at line 404 that empties the seed slot
============== ===============================================
design         ``datapath_clear || cl_start || slot_drop``
planted fault  ``datapath_clear || cl_start && slot_drop``
============== ===============================================

With the fault the slot keeps its seed after the limit, and while the hold
keeps the search running the drop is counted in every core cycle until the
clear at the exit.

Case
====

The mbist run now has the case ``limit_during_bist``. Thirty-two isolated
seeds go into one bank with WINDOW_LEN and WINDOW_LIMIT at 0xFFFF and the
output held, a forced boundary starts their clustering, and WINDOW_LIMIT is
set to 2000. Once a record waits at the held output, BIST is entered, done
362 to 405 cycles after the swap, and held until the timer is 3000 cycles
past the limit. BIST is then left without a March. DROP_COUNT is read
before the entry and after the exit, before any CLEAR. Its step must not
exceed the seeds that gave no record, because the specification counts a
seed only as it is marked used, sets no used bit twice in a window and
keeps the counters at the exit (sections 6.5, 6.3 and 7.4). The
specification does not say whether the seed held at the limit is dropped
while the dispatcher is stopped for BIST, so the step is bounded and not
fixed.

Results
=======

The fault was put into a copy of the RTL outside the tree and built with
the port bench. Only the mbist run failed, on the new check::

    MBIST held across WINDOW_LIMIT: DROP_COUNT stepped by 3060, 32 seeds gave no record
    ERROR 954610.0 ns cycle 126977 [mbist] DROP_COUNT stepped by 3060 over a BIST hold across WINDOW_LIMIT, above the 32 seeds without a record

On the unchanged RTL the port bench passed 12 of 12 runs and the build with
the bound checks 13 of 13, with a step of 1. The layout rebuilt from commit
a8c9eee matched run R17 (DEF e70d54f9..., GDS 06df7a98...), and the sign-off
command's function group (``signoff run --only
lock,design,bench,coverage,mutants,gatesim``, 8 threads, at a8c9eee) gave::

    PASS  coverage     3 of 3 items passed, 956 s
    PASS  bench        17 of 17 items passed, 960 s
    PASS  gatesim      24 of 24 items passed, 1161 s
    PASS  mutants      2 of 2 items passed, 1219 s

The mbist run printed a step of 1 on the RTL and in all eight gate-level
runs of both netlists. Coverage stays at 98.0% of lines and 96.2% of
branches, and the port bench alone catches 29 of 30 and 18 of 20 of the
drawn mutants, as before. The mbist run took 2.98 s of wall time in the
sign-off bench, and its simulated time grew from 1.09 to about 1.27 ms,
within the bench's 3 ms limit. The planted fault was not built with the
bound checks, and no release run was made, since the RTL did not change.
