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

## Releases

Each release is named by its commit.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | d662b9c | run R10 | `SIGNOFF PASS`, from a fresh clone and with `--release` (run record "Sign-off of run R10 and release 1.0") |
| 1.1 | 139b3e6 | run R13 | `SIGNOFF PASS`: `signoff run --record` on R13 (30 passed), `make signoff` from a fresh clone run with HOME unset (30 passed, every project check passing), `signoff run --release` (31 passed, faults 3 of 3, record 24 of 24) (run record "Release 1.1: clock network, resets and repair") |
| 1.2 | e1da8ad | run R14 | `SIGNOFF PASS`: `signoff run --release` on e1da8ad in a fresh clone, layout rebuilt byte for byte (31 passed, lock, faults 3 of 3 and record 24 of 24 passing, mutants 29 of 30 and 18 of 20 by the port bench); `make signoff SIGNOFF_FLAGS=--record` from a fresh clone at 0d2e041 (29 passed, every project check passing). The first release commit, b35f53b, failed its release run on LVS alone, started without a writable HOME (run record "Release 1.2: spare cells, revision field and views in every mode") |
| 1.3 | 118c77d | run R15 | `SIGNOFF PASS`: `make signoff SIGNOFF_FLAGS=--release` on 118c77d in a fresh clone with HOME set, base rebuilt to release 1.2's sums and patch rebuilt byte for byte (32 passed, frozen 10 of 10, faults 3 of 3, record 24 of 24, mutants 29 of 30 and 17 of 20 by the port bench, every project check passing); `--record` on R15 at 57b8e55 (31 passed). A first release run at 57b8e55 failed on the record check alone, made before R15's record was committed (run record "Release 1.3: metal change on the base layers of release 1.2") |

Release 1.3 is commit 118c77d, on run R15, and its release run passed. It is a change in metal alone on the base layers of release 1.2: revision bits 0 and 1 move between their tie cells, so that the ID register reads 0x5443_0201, and the synchronously asserted core reset takes the core reset tree in place of the port, so that any `rst_core_n` pulse that the asynchronous registers take resets the whole core, the SRAM enables and the memory BIST included. Every cell of release 1.2 stays where it is, and only Metal1 to Metal5 and Via1 to Via4 change. The saturating event counters that were planned for this release did not fit the spare cells within the timing and spare-coverage limits (54 gates in 9 groups, setup slack between -0.05 and -1.6 ns at global route against +0.30 ns), so they move to the next base-layer revision and the counters wrap as before (run record "Release 1.3: metal change on the base layers of release 1.2").

Release 1.2 is commit e1da8ad, on run R14, and its release run passed. Its first release commit, b35f53b, failed its release run on LVS alone, because the run was started without a writable HOME. The release was then moved to the commit that adds the bench with the bound checks to the sign-off configuration, with the same layout. Every target of the specification holds at sign-off, the memory BIST simulation on the final netlist passes on all 16 macros, and `signoff/pending` is empty. The function is that of release 1.1. Release 1.2 adds 63 spare cell groups for metal-only changes, a revision field of the ID register set in metal by tie-cell pairs (reading 0x01), timing models in every mode, the floorplan, spare and revision checks in `make signoff`, bench cases that kill three of the six mutation survivors of release 1.1, and the bound-check bench in the sign-off mutation check, which catches the other three. Of its targets, the mutation survivors are met only in part: the port bench, which is what a release counts, still leaves three. The others are met. No git tag is kept, since tags do not travel with the main branch.

Release 1.1 (commit 139b3e6, run R13) recovered area, repair cells and some clock power from release 1.0. Its flow shares the tie cells, builds the resets and the scan enable as buffer trees by location, places each clock gate among its registers, builds the clock tree with larger leaf clusters and a skew limit, and reaches the SRAM clock pins early for hold at their inputs. Eight of its eleven targets were missed (run record "Release 1.1: clock network, resets and repair").

The outline is fixed in the flow settings: a die of 2075.04 x 1383.48 um
(2.871 mm2, the locked goal) with a core of 2034.72 x 1338.12 um, at 54.04%
starting utilization of the synthesized cells with scan flops and the
macros.

## Targets of release 1.3

The figures of release 1.3 come from run R15, the patch on release 1.2's
final database made by `make signoff` (the base rebuilt from commit
e1da8ad with the SHA-256 sums of run record 017, the patch, the final stage,
GDS and views, all with 8 threads), the whole sign-off run on it with
`--record` and the project checks of the same make. A fresh clone rebuilt
the base and the patched layout byte for byte. The 1.2 figures are those of
run R14.

| Figure | 1.2 (R14) | 1.3 target | 1.3 (R15) | Met | Measured by |
|---|---|---|---|---|---|
| Counter function | wraps | saturates at 0xFFFF | wraps: the saturating logic took 54 spare gates in 9 groups and read -0.053 ns of setup slack at global route at best, so it moves to the next base-layer revision | no | `eco/saturation.txt`, run record 018 |
| Core reset | a sub-cycle pulse misses the synchronous reset | full reset on any pulse, by the port bench | full reset on pulses between two clock edges, in the bench's reset run and on the final netlist | yes | bench run `resets`, `make check-counter-top` |
| Revision | 0x01 | 0x02 on the final netlist | ID reads 0x5443_0201 | yes | `make check-revision` |
| Base layers | n/a | sign-off `frozen` PASS; cells added, removed, moved, resized: 0 | `frozen` 10 of 10; 0, 0, 0, 0 | yes | sign-off `frozen` |
| Masks changed | n/a | metal and via layers only, listed; TopMetal1 and TopMetal2 unchanged | Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer unchanged | yes | `make check-masks` |
| Release run | n/a | `SIGNOFF PASS` with `--release` | `SIGNOFF PASS` on 118c77d, 32 passed, in a fresh clone (see the releases table) | yes | sign-off `--release` |
| Spares used | 0 of 756 | by kind, with the longest patch net and its slew and delay | 0 of 756; the longest patch net, the core reset net to the synchronizer, is 2,183 um with 0.18 ns slew and 0.04 ns wire delay (slow) | yes | final report, run record 018 |
| Setup slack, slow, func and mbist | +0.468 ns | at least +0.30 ns | +0.468 ns | yes | sign-off |
| Hold slack, fast | +0.086 ns | at least +0.06 ns | +0.086 ns | yes | sign-off |
| `power_mw` | 41.72 mW | at most 42.2 mW | 41.72 mW | yes | sign-off power check |
| Idle power share | 11.1% | at most 15% | 11.1% (3.098 of 27.931 mW) | yes | `make check-idle-power` |

## Targets of release 1.2

The figures of release 1.2 come from run R14 (`make gds views` with 8
threads at commit abbf041, rebuilt byte for byte in a second fresh clone
and in the main build: the same final DEF, database and GDS), the whole
sign-off run on it with `--record` made by `make signoff` in a fresh clone,
and the project checks of the same `make signoff`. That record was made
again on a new machine at commit 0d2e041, with the extra bench, from a
fresh clone whose final DEF, database and GDS equal the main build's byte
for byte (`SIGNOFF PASS`, 29 passed, every project check passing, the same
recorded figures). The 1.1 figures are those of run R13.

| Figure | 1.1 (R13) | 1.2 target | 1.2 (R14) | Met | Measured by |
|---|---|---|---|---|---|
| Spare cells in the final database | none | 550 to 800, at least 45 complete groups, every row point within 200 um | 756 in 63 complete groups, worst row point 196.6 um | yes | `make check-spares` |
| Spares touched after placement | none | none | none of 756 | yes | final report, `build/flow/final/final.rpt` |
| Revision field | synthesis constants | eight metal-programmable bits, 0x01 on the final netlist | eight tie pairs, ID reads 0x5443_0101 | yes | `make check-revision` |
| Mutation survivors | 6 (26 of 30, 18 of 20) | none, or each proved equivalent | none with the bound-check bench (30 of 30, 20 of 20); the port bench alone, which counts at a release, leaves 0, 90 and 108 (29 of 30, 18 of 20), and mutant 0 is proved equivalent by `make proofs` | in part | sign-off mutants, `make proofs` |
| Liberty views read back | functional mode | every mode, slow and fast | func, shift, mbist at slow and fast, func at typical, worst arc 8.5 ps | yes | `make check-views` |
| Setup slack, slow, func and mbist | +0.417 ns | at least +0.30 ns | +0.468 ns | yes | sign-off |
| Hold slack, fast | +0.090 ns | at least +0.08 ns | +0.086 ns | yes | sign-off |
| `power_mw` | 41.74 mW | at most 42.2 mW | 41.72 mW | yes | sign-off power check |
| Standard-cell area | 760,137 um2 | at most 770,000 um2 | 765,561 um2 | yes | sign-off `cell_area_um2` |
| Idle power share | 11.1% | at most 15% | 11.1% (3.098 of 27.929 mW) | yes | `make check-idle-power` |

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

## Targets of release 1.1

The figures of release 1.1 come from run R13 (`make gds views` with 8
threads, flow of commit dd6b774, rebuilt byte for byte from a fresh clone)
and the whole sign-off run on it with `--record`, and the project checks on
the same layout. The 1.0 figures are those of run R10.

| Figure | 1.0 (R10) | 1.1 target | 1.1 (R13) | Met | Measured by |
|---|---|---|---|---|---|
| Clock buffers, all clocks | 1,966 | at most 1,200 | 1,386 | no | final report, `build/flow/final/final.rpt` |
| `clock_power_mw` (workload) | 10.16 mW | at most 7.5 mW | 9.50 mW | no | sign-off power check |
| `power_mw` (workload, with macros) | 42.48 mW | at most 40.0 mW | 41.74 mW | no | sign-off power check |
| clk_core sink arrival, slow, max | 3.040 ns | at most 2.2 ns | 2.730 ns | no | `make check-clocks` |
| clk_core sink arrival spread, slow | 1.230 ns | at most 0.40 ns | 0.870 ns (SRAMs early on purpose) | no | `make check-clocks` |
| `clock_skew_ns` | 0.485 ns | at most 0.25 ns | 0.337 ns | no | sign-off clocks check |
| Repair-inserted cells | 9,431 | at most 5,000 | 7,493 | no | final report, by name prefix |
| Standard-cell area | 766,120 um2 | at most 740,000 um2 | 760,137 um2 | no | sign-off `cell_area_um2` |
| Setup slack, slow, func and mbist | +0.224 ns | at least +0.224 ns | +0.417 ns | yes | sign-off |
| Hold slack, fast | +0.082 ns | at least +0.082 ns | +0.090 ns | yes | sign-off |
| Idle power share | 11.2% | at most 15% | 11.1% | yes | `make check-idle-power` |

The missed targets and their causes:

- Clock buffers and clock power: the tree still needs about 1,050 leaf
  buffers, because the kit's fanout limit of 8 holds on clock nets and the
  registers of one gate lie up to 100 um apart. Most clock power is spent at
  the registers' clock pins and the leaf wires, which fewer upper buffers do
  not change: 9.68 mW at the workload against 10.13 mW with 1,439 buffers
  and one gate level (run R12), and 10.16 mW in release 1.0. Three trees
  were built on the one-level netlist (the builder with larger clusters, a
  tree of fixed depth by script, and the script's root over the builder's
  gate trees, run record 016).
- Clock arrival and spread: the nested gates put a gate and a tree below
  it on every lane register's path, and the one-level gates that removed
  them broke the idle limit. The SRAM clock pins are reached 0.45 ns early
  on purpose, for hold at their inputs, and `make check-clocks` counts them
  among the sinks: the registers alone arrive from 2.54 to 2.73 ns at the
  slow corner.
- Repair cells and area: about 1,250 of the remaining buffers are the
  reset and scan enable trees, which the fanout limit needs, and about
  5,300 come from the timed placement's buffering of long nets across the
  lane stripes. Hold cells fell from 1,200 to 1,190 while the tree was
  balanced, which the early SRAM clock made possible.

## Targets of the specification

Every figure comes from run R15 and the whole sign-off run on it with
`--record`, unless the table names a project check, which ran on the same
layout in the same `make signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 133 MHz, slow corner, 5% OCV | setup slack >= 0 | +0.468 ns (func, mbist), +7.56 ns (shift) | sign-off |
| Hold, every mode, fast and slow | >= 0 | +0.086 ns fast, +0.217 ns slow | sign-off |
| Fabric 50 MHz, test 20 MHz, uncertainty, hold 50 ps | constraints | sdc, constrained, exceptions pass | sign-off |
| Port budgets: hit 3.0 ns, cluster 4.0 ns, AHB 9 ns | at mean clock arrival | sdc passes, port skew 0.388 ns | sign-off |
| Clocks | sign-off clock check | latency 3.219 ns, skew 0.511 ns, clock slew 56.5 ps | sign-off |
| Core clock trunks at double width and spacing | every trunk segment off the pin tapers | 37 trunk nets, none narrow off the tapers, every taper within 1.23 um of a pin, no spacing fault | `make check-clocks` |
| Scan: eight chains within 2% | lengths | 767 to 768 flops (0.13%), shift simulation passes | `make check-scan` |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.239% (2.87 mV) at 41.72 mW | sign-off |
| Current density, 60% of LEF limit at 1.25 x peak | ratio <= 1 | worst 0.436 | `make check-em` |
| Idle standard-cell power | <= 15% of full load | 3.098 mW against 27.929 mW, 11.1% | `make check-idle-power` |
| Hits accepted, four lanes | >= 1,950 per 1,000 cycles | 2,000 | bench |
| Clusters per engine | >= 8 per 1,000 cycles | 11.5 | bench |
| Hit port to bank write, growth step, fit | <= 9 cycles, 5N + 24 | as in release 1.0: datapath RTL unchanged, bench and bound checks pass | bench |
| Memory BIST on the final netlist, 16 macros | done, no fail | passes | `make check-mbist`, gatesim |
| No unknown control output after reset | four-state | passes on the final netlist | `make check-xprop` |
| Hand-off views read back | model within 25 ps of the netlist | passes | `make check-views` |
| Outline 3:2 from 54% starting utilization | die area <= 2,871,000 um2 | 2,870,776 um2 | goals |
| Cells | planned 32,000 (limit 64,000) | 33,728 logic cells in the synthesized netlist of this tree's RTL | sign-off |
| Coverage | 90% lines and branches | 98.1% lines, 96.2% branches | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 with the bound-check bench (mutant 95 undecided), 29 of 30 and 17 of 20 by the port bench alone in the release run | sign-off |
| Router, antenna, DRC, LVS | no marker | 0, 0, pass, pass | sign-off |

The run table and the run records are in `runs/`.

## Open items

- Mutants 0, 90, 95 and 108 survive the port bench, which is what a
  release counts (29 of 30 and 17 of 20 in the release run of 1.3, against
  bars of 26 and 14). The sign-off command's proof did not decide mutants 0
  and 95 in its time, and `make proofs` proves both equivalent. Mutant 95
  drops a held seed in a cycle with `cl_start`, and the proof takes the
  window control and the seed dispatcher wired as in the block, because
  only the window control keeps the search idle whenever `cl_start` rises;
  a copy that drops an empty slot must fail, and does. The bench build with
  the bound checks catches 0, 90 and 108 as an extra bench. A proof of
  mutant 90 was not completed.
- The saturating event counters planned for release 1.3 move to the next
  base-layer revision: mapped onto the spare cells they took 54 gates in
  9 groups, the best mapping read -0.053 ns of setup slack at global route
  against the target of +0.30 ns, and the used groups left 180,869 row
  points beyond 200 um of a complete group (run record "Release 1.3: metal
  change on the base layers of release 1.2"). The counters wrap.
- A weakness seen in the bench build with the bound checks, with the RTL
  unchanged: after a `rst_core_n` pulse between two clock edges, the lane
  clock gate stays shut until the synchronous reset reaches it, so a bank
  write that was in stage L5 at the pulse reaches the macro at the third
  clock edge, and the registers on the SRAM pins hold their old value until
  then. The written word is stale and nothing at the ports shows it. The
  bound hit-path check rests while either core reset is low, which is a
  loosening of that check.
- `hresetn` and `wrstn` are tested only with pulses of several clock
  periods, not at the shortest widths that the specification states (1 ns
  and 2 ns). A draft of the reset run with 1 ns `hresetn` pulses, not in
  the bench, found held core-side writes to WINDOW_LEN executed after a
  pulse 5.5 to 14.5 ns after the write data, before the core could take
  the word (10 of 18 such positions),
  and WINDOW_LEN and the hit counters off after pulses in mid-traffic. The
  specification says the held word is not executed. Whether the draft's
  timing or the bridge is wrong was not analysed. The `rst_core_n` pulses of 1 ns are tested on the RTL in the
  reset run and on the final netlist by `make check-counter-top`.
- Only REPEAT_COUNT passes 0xFFFF at the ports within the bench's time. The
  other three counters cross it only in the bound-check bench, where they
  are forced near 0xFFFF, and in `make check-counter-top`, where they are
  loaded through the scan chains.
- The new test-mode reset case of the bench was run on the RTL and, by the
  sign-off gate-level check, on the netlists; it was not run in the
  project's own netlist simulations.
- The core clock arrives later in R14 than in R13: sign-off latency 3.219
  against 2.720 ns, skew 0.511 against 0.337 ns, port skew 0.388 against
  0.238 ns. The tree builder gave the trunk up to the first clock gates
  more and shorter stages on a placement that the new netlist changed, and
  the same clock stage on R13's placement with 500 cells moved by a few um
  gave the same latency (run record "Release 1.2: spare cells, revision
  field and views in every mode"). A trunk built by script was not tried,
  and the growth of skew and port skew was not broken down.
- Global routing ends with 19 tracks of overflow on single gcell edges
  (5 in R13), each within the raw track count, and the detailed router
  closes them.
- The eight release 1.1 targets that were missed stay as listed below.
- The latency bounds of the hit path are checked only in the bench build
  with the bound checks, because no port shows when a hit reaches its bank.
- The hand-off SDC of each mode refers to internal register clock pins
  (`-reference_pin`).
- The ECO stage's port diode step counts the router's antenna diode on
  `scan_in[7]` as a gate, so that port has two diodes for one gate
  (integration notes, section 12). Every antenna and port check passes,
  and the flow is unchanged.

## What is in the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking top-level bench |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | the Tcl flow: floorplan, power grid, scan, placement, tie cells and reset trees, clock, routing, ECO, finish, views, and the metal patch |
| `eco/` | the metal patch of release 1.3 (moved pins, used spares) and the trial of the saturating counters on the spares |
| `scripts/` | the floorplan, clock, view, spare-cell, current-density and idle-power checks, the netlist checks, the spare site placement, the run-time SRAM views for the tree builder and the GDS merge |
| `tests/` | benches of the project's own checks, their bad inputs, the mutant proofs, and the planted faults of the sign-off configuration |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, physical design, integration notes, review table |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tools/` | the team tools' commands and notes, see `tools/README.rst` |

## Building

`make signoff` builds the signed-off layout of release 1.3 and judges it.
It synthesizes this tree's RTL (the sign-off command's `files.synth`),
builds release 1.2 from its own commit in `build/base/` and checks its
final DEF, database and GDS against the SHA-256 sums of run record 017,
applies the metal patch of `eco/` (`make patch patch-final patch-gds
patch-views`) and writes the hand-off views (LEF, Liberty per mode and
corner, netlists, SPEF per corner, SDC per mode, spare list) in
`build/patch/`. It then runs the sign-off command and the project's own
checks (`make checks`) on that layout, and fails if either fails. `make gds
views` still builds the full flow from this tree's RTL in `build/flow/`, for
the next base-layer revision. `make place` runs
synthesis, floorplan and placement with scan, `make gds views` stops after
the views, and each `make check-...` target has a `-bad` twin that is seen
to fail on a bad input. `make proofs` runs the equivalence proof of mutant 0 and its failing copy (SBY, outside CI). `.ci/run` is the CI entry: the sign-off command's
lock, design, bench, coverage and mutation checks, the flow through
placement, the floorplan check, the equivalence proof and the early
sign-off run.

The tools need a writable `HOME`: the extraction of the sign-off command's
LVS crashed without one. Where `HOME` is unset or not writable, the
Makefile and `.ci/run` give the run a temporary one.

The tools needed are the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Verilator, KLayout, Python 3 and make, and the team's
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. The kit is IHP SG13G2 in `$PDK_ROOT`.
