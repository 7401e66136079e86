# Cluster timer

The cluster timer is the block of the Portlandite-TCT trigger ASIC that
turns calibrated SiPM hits from one detector half (256 scintillator pixels,
two SiPMs each) into timed clusters. Four lanes calibrate the hits and pair
the two ends of each pixel in ping-pong hit banks, a cluster engine follows
the positron track from a seed pixel and fits a weighted mean time, and one
64-bit record per cluster leaves on the east edge. It is one flat block,
`cluster_timer`, in IHP SG13G2 at 133 MHz, with 16 SRAM macros, an AHB-Lite
register port on the fabric clock and a 1500-style test wrapper with memory
BIST. `NUM_ENGINES` is 1, the value whose cell count lies nearest the
planned 32,000 (run record `runs/001_engine_count.rst`).

![Layout](runs/layout.png)

The block is **not signed off**: the last whole sign-off run ended SIGNOFF
FAIL, and its open items stand in `signoff/pending`.

## Targets and results

Every figure comes from the whole sign-off run R7 (`signoff run
signoff/cluster_timer.toml` on the routed block of commit 94ee678, before the
last configuration entries) unless the table names another run. The
structure and crossings checks were run again on the same layout after the
crossing entries were added, and pass.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 133 MHz, slow corner, 5% OCV | setup slack >= 0 | +0.158 ns (func, mbist), +7.16 ns (shift) | R7 |
| Hold, every mode, fast and slow | >= 0 | +0.085 ns fast, +0.158 ns slow | R7 |
| Fabric 50 MHz, test 20 MHz, uncertainty 3%, hold 50 ps | constraints | sdc, constrained, exceptions pass | R7 |
| Port budgets: hit 3.0 ns, cluster 4.0 ns, AHB 9 ns | at mean clock arrival | sdc passes, port skew 0.246 ns | R7 |
| Scan: eight chains within 2% | lengths | 774 to 775 flops, shift simulation passes | `make check-scan` on P4 |
| Static IR drop | 1.6% at workload power (2% at 1.25x) | 0.217% (2.60 mV) at 49.87 mW | R7 |
| Current density, 60% of LEF limit at 1.25x | own check | not yet measured | pending |
| Core clock trunk at double width and spacing | own check | 153 trunk nets carry the rule | `make check-clocks` |
| Idle standard-cell power | <= 15% of full load | not yet measured | pending |
| Hits accepted, four lanes | >= 1,950 per 1,000 cycles | 2,000 | R7 bench |
| Clusters per engine | >= 8 per 1,000 cycles | 11.5 | R7 bench |
| Memory BIST on the final netlist, 16 macros | done, no fail | passes with a wrstn abort (placed netlist); gatesim of the mbist run passes on the final netlist | `make check-mbist`, R7 |
| Outline 3:2 from 54% starting utilization | ratio and utilization | 2075.04 x 1383.48 um, 54.12% | P4 |
| Cells | planned 32,000 (limit 1.5 x 64,000) | 34,009 without buffers and ties at synthesis | S1 |
| Coverage | 90% lines and branches | 97.7% lines, 95.7% branches | R7 |
| Mutants | 26 of 30 and 14 of 20 | check cannot start (pending) | R7 |
| Router, antenna, DRC, LVS | no marker | 0, 0, pass, pass | R7 |

The run table and the records are in `runs/`.

## What is in the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking top-level bench (twelve runs) |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | the Tcl flow: floorplan, power grid, scan, placement, clock, routing, ECO, finish, views |
| `scripts/` | the floorplan check, the netlist checks and the GDS merge |
| `tests/` | benches of the project's own checks and their bad inputs |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, physical design, integration notes, review table |
| `runs/` | run table, run records and the layout picture |
| `tools/` | the team tools' commands and notes, see `tools/README.rst` |

## Building

`make place` runs synthesis, floorplan and placement with scan, `make gds
views` takes the block to GDS and the hand-off views (LEF, Liberty per
corner, netlist, SPEF per corner, SDC) in `build/flow/`, and `make checks`
runs the project's own checks. `.ci/run` is the CI entry: the sign-off
command's lock, design and bench checks, the flow through placement, the
floorplan check, the equivalence proof and the early sign-off run.

The tools needed are the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Verilator, KLayout, Python 3 and make, and the team's
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. The kit is IHP SG13G2 in `$PDK_ROOT`.
