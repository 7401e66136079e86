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
planned 32,000 (run record "Engine count at first synthesis").

![Layout](runs/layout.png)

Release 1.0 is commit d662b9c (tag `release-1.0`). From a fresh clone, `make signoff`
rebuilt the block and its views, and the sign-off command ended
`SIGNOFF PASS` with the project's checks passing, and `signoff run
signoff/cluster_timer.toml --release` on the same commit passed too (run record
"Sign-off of run R10 and release 1.0"). The block is
signed off: every target of the specification holds at sign-off, and the
memory BIST simulation on the final netlist passes on all 16 macros.
`signoff/pending` is empty. The commits after the release change only
documents and run records.

The RTL is frozen at commit 2ededc7, and the outline is fixed in the flow
settings: a die of 2075.04 x 1383.48 um (2.871 mm2, the locked goal) with a
core of 2034.72 x 1338.12 um, at 54.04% starting utilization of the
synthesized cells with scan flops and the macros.

## Targets and results

Every figure comes from run R10 (`make gds views` with 8 threads, flow of
commit 44b6cff, reproduced exactly from a fresh clone) and the whole sign-off run on it (run record "Sign-off of run
R10"), unless the table names a project check, which ran on the same
layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 133 MHz, slow corner, 5% OCV | setup slack >= 0 | +0.224 ns (func, mbist), +7.36 ns (shift) | sign-off |
| Hold, every mode, fast and slow | >= 0 | +0.082 ns fast, +0.224 ns slow | sign-off |
| Fabric 50 MHz, test 20 MHz, uncertainty, hold 50 ps | constraints | sdc, constrained, exceptions pass | sign-off |
| Port budgets: hit 3.0 ns, cluster 4.0 ns, AHB 9 ns | at mean clock arrival | sdc passes, port skew 0.365 ns | sign-off |
| Clocks | sign-off clock check | latency 3.005 ns, skew 0.485 ns, clock slew 64.3 ps | sign-off |
| Core clock trunks at double width and spacing | every trunk segment off the pin tapers | 35 trunk nets, 0 of 645 segments narrow, 272 tapers within 1.26 um of a pin, 0 spacing faults | `make check-clocks` |
| Scan: eight chains within 2% | lengths | 767 to 768 flops (0.13%), shift simulation passes | `make check-scan` |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | VDD 0.242% (2.90 mV), VSS 0.174% at 42.48 mW | sign-off |
| Current density, 60% of LEF limit at 1.25 x peak | ratio <= 1 | worst 0.418 (Metal1 rail bound) | `make check-em` |
| Idle standard-cell power | <= 15% of full load | 3.22 mW against 28.69 mW, 11.2% | `make check-idle-power` |
| Hits accepted, four lanes | >= 1,950 per 1,000 cycles | 2,000 | bench |
| Clusters per engine | >= 8 per 1,000 cycles | 11.5 | bench |
| Hit port to bank write | <= 9 cycles | at most 5 cycles, every write in stage L5 (bound checks) | bench |
| Cluster of N pixels | <= 5N cycles of growth + 24-cycle fit | steps of at most 5 cycles, 16 pixels in 80 cycles, fit 24 cycles (bound checks); 5.00 cycles a step at the ports | bench |
| Memory BIST on the final netlist, 16 macros | done, no fail | passes, with a wrstn abort and a second run | `make check-mbist`, gatesim |
| No unknown control output after reset | four-state | passes on the final netlist | `make check-xprop` |
| Hand-off views read back | model within 25 ps of the netlist | largest difference 5.3 ps; LEF, GDS and taps pass | `make check-views` |
| Outline 3:2 from 54% starting utilization | die area <= 2,871,000 um2 | 2,870,776 um2, 54.04% | goals |
| Cells | planned 32,000 (limit 64,000) | 33,371 logic cells, 36,094 at synthesis | sign-off |
| Coverage | 90% lines and branches | 98.1% lines, 95.8% branches | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off |
| Router, antenna, DRC, LVS | no marker | 0, 0, pass, pass | sign-off |

The run table and the run records are in `runs/`.

## Open items

- Global routing still ends with 9 tracks of overflow on single gcell
  edges at the west end of lane 2's bank channel, each within the raw track
  count, and the detailed router closes them with no violation. The goal of
  no overflow before detailed routing is not met after the trials in the
  run record "Global-route overflow at the bank ends" (from 245 and 300
  tracks in R9).
- Six mutants survive the sign-off mutation check (26 of 30 and 18 of 20
  are caught, above the limits): two change only clock-gate enables, which
  the idle run's gate check sees in the bench build with the bound checks
  but the sign-off bench does not, and four (the output's `cluster_sent`
  without reset, a neighbour term of the pass-2 seed rule, the L4 term of
  the lane's forwarding, and a write bit in the read enable of lane 2's
  calibration collar) have no test at the ports yet. They are listed in the
  run record "Latency bounds in the bench, mutation survivors".
- The latency bounds of the hit path are checked only in the bench build
  with the bound checks, because no port shows when a hit reaches its bank.
- The hand-off SDC of each mode refers to internal register clock pins
  (`-reference_pin`), and the timing models were read only by the router's
  timer, in the functional mode (run record "Hand-off views of runs R9 and
  R10, read back").

## What is in the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking top-level bench |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | the Tcl flow: floorplan, power grid, scan, placement, clock, routing, ECO, finish, views |
| `scripts/` | the floorplan, clock, view, current-density and idle-power checks, the netlist checks and the GDS merge |
| `tests/` | benches of the project's own checks, their bad inputs, and the planted faults of the sign-off configuration |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, physical design, integration notes, review table |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tools/` | the team tools' commands and notes, see `tools/README.rst` |

## Building

`make signoff` builds the block from the RTL to GDS and the hand-off views
(LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) in
`build/flow/`, runs the sign-off command on it and then the project's own
checks (`make checks`), and fails if either fails. `make place` runs
synthesis, floorplan and placement with scan, `make gds views` stops after
the views, and each `make check-...` target has a `-bad` twin that is seen
to fail on a bad input. `.ci/run` is the CI entry: the sign-off command's
lock, design, bench, coverage and mutation checks, the flow through
placement, the floorplan check, the equivalence proof and the early
sign-off run.

The tools needed are the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Verilator, KLayout, Python 3 and make, and the team's
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. The kit is IHP SG13G2 in `$PDK_ROOT`.
