=====================================
001: Engine count at first synthesis
=====================================

The specification sets ``NUM_ENGINES`` at the first synthesis to the value
whose cell count lies nearest the planned 32,000. The whole block was
synthesized at each value with the project's synthesis script (registers
kept by name, clock gates kept and inferred, slow-corner Liberty). Cells
are counted without the 16 macros, buffers, delay cells and ties.

The counts are given in the following table (runs S1, at commit 9947ff5
with the top's parameter default changed in a scratch copy).

=========== ============ ============================== ==========
Engines     All cells    Without buffers, delay, ties   Flops
=========== ============ ============================== ==========
1           36,515       34,009                         6,236
2           44,196       41,302                         6,896
3           52,813       49,065                         7,545
=========== ============ ============================== ==========

Each engine adds about 7,300 cells, against the plan's estimate of 5,000,
mostly for its 630 flops, the fit multiplier and the divider. One engine
gives 34,009 cells, 6% over the plan, and is the nearest value, so
``NUM_ENGINES`` is 1. Two engines would be 29% over.

The area by unit at one engine, from the floorplan stage of run P4, is given
in the following table.

============================= ======= ================ ============
Unit                          Cells   Without buffers  Area (um2)
============================= ======= ================ ============
cluster engine                6,468   6,070            87,461
hit lane (each of four)       4,642   4,383            84,990
                              to      to               to
                              4,693   4,413            85,591
seed dispatcher               3,971   3,545            54,624
control registers             1,366   1,297            26,723
cluster output                904     818              18,483
AHB bridge                    917     820              12,761
window control                750     744              10,446
top level glue                2,444   1,924            20,505
MBIST controller, AHB slave,  574     550              10,747
test wrapper
============================= ======= ================ ============

Run P1, the first placement at two engines without scan, gave +0.503 ns of
setup slack after repair on a 2,149 x 1,433 um die. It is kept as the
reference for the two-engine variant.
