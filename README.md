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

The sign-off command passes on run R9: `signoff run
signoff/cluster_timer.toml --record` ended `SIGNOFF PASS` with 29 checks
passed (commit 0982e0f holds its record, `runs/signoff.csv`). One of the
project's own checks still fails, the clock trunk's wire widths, and stands
in `signoff/pending` (see Open items).

The RTL is frozen at commit 2ededc7. The outline at freeze is a die of
2075.04 x 1383.48 um (2.871 mm2) with a core of 2034.72 x 1338.12 um, at
54.04% starting utilization of the synthesized cells with scan flops and the
macros.

## Targets and results

Every figure comes from run R9 (`make gds views` with 8 threads on the RTL
and flow of 2ededc7) and from the whole sign-off run on it,
unless the table names a project check (`make check-...` on the same
layout).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 133 MHz, slow corner, 5% OCV | setup slack >= 0 | +0.242 ns (func, mbist), +7.51 ns (shift) | R9 |
| Hold, every mode, fast and slow | >= 0 | +0.087 ns fast, +0.174 ns slow | R9 |
| Fabric 50 MHz, test 20 MHz, uncertainty, hold 50 ps | constraints | sdc, constrained, exceptions pass | R9 |
| Port budgets: hit 3.0 ns, cluster 4.0 ns, AHB 9 ns | at mean clock arrival | sdc passes, port skew 0.253 ns | R9 |
| Clocks | sign-off clock check | latency 2.891 ns, skew 0.473 ns, clock slew 53.2 ps | R9 |
| Scan: eight chains within 2% | lengths | 767 to 768 flops (0.13%), shift simulation passes | `make check-scan` |
| Static IR drop | 1.6% at workload power (2% at 1.25x) | 0.177% (2.12 mV) at 42.33 mW | R9 |
| Current density, 60% of LEF limit at 1.25x | ratio <= 1 | 0.610 (Metal1 rail bound), 0.323 from the grid analysis | `make check-em` |
| Core clock trunk at double width and spacing | every trunk segment | 43 trunk nets carry the rule; 301 of 742 segments narrower (open) | `make check-clocks` |
| Idle standard-cell power | <= 15% of full load | 3.19 mW against 28.55 mW, 11.2% | `make check-idle-power` |
| Hits accepted, four lanes | >= 1,950 per 1,000 cycles | 2,000 | R9 bench |
| Clusters per engine | >= 8 per 1,000 cycles | 11.5 | R9 bench |
| Memory BIST on the final netlist, 16 macros | done, no fail | passes, with a wrstn abort and a second run | `make check-mbist`, R9 gatesim |
| No unknown control output after reset | four-state | passes on the final netlist | `make check-xprop` |
| Outline 3:2 from 54% starting utilization | ratio and utilization | 2075.04 x 1383.48 um, 54.04% | R9 floorplan |
| Cells | planned 32,000 (limit 64,000) | 33,371 logic cells, 36,094 at synthesis | R9 |
| Coverage | 90% lines and branches | 97.7% lines, 95.4% branches | R9 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | R9 |
| Router, antenna, DRC, LVS | no marker | 0, 0, pass, pass | R9 |

The run table and the records are in `runs/`; record 009 covers R9.

## Open items

- The clock trunk's wire widths (`make check-clocks`): the global router
  dropped the double rule on 4 of the 43 trunk nets to relieve congestion
  (39 segments), and the detailed router writes 168 um of trunk wire at the
  default width as pin tapers. Routing the clock nets on Metal4 and Metal5
  alone did not keep the rule. The item is in `signoff/pending`.
- Mutation survivors of R9 that no test catches yet: the lost-pair term of
  the event-counter gate's enable held at 1 (a power-only change), the
  output's cluster_sent without reset, one term of a lane's pairing
  forwarding, the clustering-active term of a lane gate, and the BIST read
  enable of one calibration collar, which a fault-free macro cannot show at
  the ports.
- The bench's twelve runs took 60 s together in the R9 sign-off run on a
  loaded machine, over the 40 s that the sign-off command asks for; it
  passed, with a note.
- The port diodes are placed before the route stage's repair and the ECO,
  which later put delay cells or buffers behind 73 input pins, so on those
  pins the diode no longer sits on the net of the first gate (on
  `test_mode` four diodes ended on an internal net). Placing the diodes
  again after the ECO would cure this; it was not done.
- The outline is computed from the netlist by the floorplan script, so it
  stays fixed only as long as the frozen RTL does.
- Global routing leaves an overflow of 245 tracks at the bank-pair ends,
  which the detailed router closes (record 004).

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
runs the project's own checks (`check-em` reads the grid analysis of a
whole sign-off run in `build/signoff/cluster_timer`). `.ci/run` is the CI
entry: the sign-off command's lock, design, bench, coverage and mutation
checks, the flow through placement, the floorplan check, the equivalence
proof and the early sign-off run.

The tools needed are the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Verilator, KLayout, Python 3 and make, and the team's
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. The kit is IHP SG13G2 in `$PDK_ROOT`.
