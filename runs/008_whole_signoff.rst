===============================================
008: Whole sign-off runs and the mutation check
===============================================

Run R7 was the first whole ``signoff run signoff/cluster_timer.toml`` on the
routed block, built by ``make gds views`` with 8 threads on commit 94ee678's
RTL and flow. It passed 26 checks and failed four: structure and crossings
(entries missing from the configuration), record (no row yet), and
mutants, which could not judge any mutant because one run failed with no
mutant on::

    with no mutant on, run test=workload fails on the RTL as the mutation
    check reads it (extra and wrong cluster records in windows 1 and 2)

The same twelve runs passed on the RTL in the bench check and on both
netlists in gatesim. The mutation check reads the RTL through Yosys and
simulates the Verilog that Yosys writes. Three writes at a variable offset
(``cl_addr[disp_lane*6 +: 6]`` in the crossbar, the delay-read address in
the crossbar, and the candidate read fields in the engine) came out as
part-selects with a negative start, and the simulator returned wrong bits
for them. Commit 5c35f95 writes the same fields at constant offsets under a
lane compare. The check's no-mutant bench then passed all twelve runs, and
the equivalence check of the rebuilt placed netlist against the new RTL
passes.

Run R8 rebuilt the block from an empty build folder on commit 03f5bd5,
which also places a diode beside every gate that an input pin drives (246
diodes, route stage), because the block's abstract carries no antenna data
for the chip's check. ``make gds views`` took about 6 minutes with 8
threads. The whole sign-off run on it (build/signoff/cluster_timer) ended
``SIGNOFF FAIL`` with 27 checks passed::

    FAIL  crossings    11 of 12 items passed, 175 s
        fail qualified/u_ahb_bridge.held_addr: scan_out[7] takes
        u_ahb_bridge.held_wdata with no select, enable or clock gate that
        follows from a listed synchroniser out of hclk
    OPEN  mutants      1 of 2 items passed, 802 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  record       0 of 1 items passed, 0 s
    PASS  drc          (0 markers)
    PASS  lvs          11 of 11 items passed, 944 s

The new stitch put ``u_ahb_bridge.held_wdata[1]`` at the end of chain 7,
and the held-transfer entry, listed ahead of the scan-output entry, took the
crossing. Commit ac227d2 lists the scan-output entry first, and ``signoff
run --only crossings`` passes on R8 (12 of 12, build/lead/cross1).

The main figures of both runs are given in the following table.

=================================== ============== ==============
Figure (sign-off)                   R7             R8
=================================== ============== ==============
Setup WNS, func and mbist, slow     +0.158 ns      +0.161 ns
Setup WNS, shift, slow              +7.16 ns       +7.52 ns
Hold WNS, fast                      +0.085 ns      +0.083 ns
Global-route overflow (flow)        1,152          381
Router violations, DRC markers      0, 0           0, 0
Workload power                      49.87 mW       48.91 mW
Static IR drop                      0.217%         0.207% (2.49 mV)
Clock latency, largest mean         2.655 ns       2.637 ns
Clock skew                          0.499 ns       0.395 ns
Port skew                           0.246 ns       0.274 ns
Clock-pin slew                      48.5 ps        64.7 ps
Placed cells                        46,364         45,963
Standard-cell area                  766,482 um2    761,408 um2
Utilization                         57.53%         57.34%
Coverage, lines and branches        97.7%, 95.7%   97.7%, 95.7%
Mutants, all and control draws      not judged     25 of 30, 17 of 20
=================================== ============== ==============

The survivors of the draw over all modules are in the window control
(clustering start against a busy old bank, and the latest-time compare) and
in the lanes' idle condition (copy and AHB state), plus one seed candidate
bit of the dispatcher. Better tests for them are the next step, with the
design left as it is.
