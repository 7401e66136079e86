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
planned 32,000 (run record "Engine count at first synthesis"). The bench
target of `tb/bench.mk` and CI also build the bench with three engines and
run its races and workload runs on it. The sign-off command does not run
that build, because its benches keep the design's parameters.

![Layout](runs/layout.png)

## Releases

Each release is named by its commit. The figures and targets of each
release stand in its run record.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | d662b9c | run R10 | `SIGNOFF PASS`, from a fresh clone and with `--release` (run record "Sign-off of run R10 and release 1.0") |
| 1.1 | 139b3e6 | run R13 | `SIGNOFF PASS` with `--release` (run record "Release 1.1: clock network, resets and repair") |
| 1.2 | e1da8ad | run R14 | `SIGNOFF PASS` with `--release` in a fresh clone (run record "Release 1.2: spare cells, revision field and views in every mode") |
| 1.3 | 118c77d | run R15 | `SIGNOFF PASS` with `--release` in a fresh clone, a metal patch on the base layers of 1.2 (run record "Release 1.3: metal change on the base layers of release 1.2") |
| 1.4 | 9aca1f1 | run R16 | `SIGNOFF PASS`: `make signoff SIGNOFF_FLAGS=--release` on 9aca1f1 in a fresh clone with HOME set, layout rebuilt byte for byte (31 passed, faults 3 of 3, record 24 of 24, mutants 29 of 30 and 17 of 20 by the port bench, every project check passing) (run record "Run R16: six repairs and a new base-layer revision") |
| 1.5 | 19cde4d | run R17 | `SIGNOFF PASS`: `make signoff SIGNOFF_FLAGS=--release` on 19cde4d in a fresh clone with HOME set, layout rebuilt byte for byte (31 passed, faults 3 of 3, record 24 of 24, mutants 29 of 30 and 18 of 20 by the port bench, every project check passing) (run record "Run R17: rule 3 after a window with no hit") |
| 1.6 | 4a99964 | run R18 | `SIGNOFF PASS`: `make signoff SIGNOFF_FLAGS=--release` on 4a99964 in a fresh clone with HOME set, layout rebuilt byte for byte (30 passed, lock not applicable in the clone and passing in the project folder, faults 3 of 3, record 24 of 24, mutants 29 of 30 and 17 of 20 by the port bench, every project check passing) (run record "Run R18: the last first-pass seed and idle engines") |

Release 1.6 is commit 4a99964, on run R18, and its release run passed.
Every target of the specification holds at sign-off, the memory BIST
simulation on the final netlist passes on all 16 macros, and
`signoff/pending` is empty.

Run R18 is a new base-layer revision: the whole flow from the RTL of commit
6ddd7fa, whose seed dispatcher hands the seed that it holds to an idle
engine in either search pass, as specification 6.1 requires. With one engine
no output changes, so the ID still reads 0x5443_0401. The flow scripts and
settings are those of R17 (run record "Run R18: the last first-pass seed
and idle engines").

The metal patch of release 1.3 (`flow/patch.tcl`, `eco/`,
`scripts/metal_patch.py`, `scripts/compare_masks.py` and the bad case
`tests/cases/gds_activ_shape.py`) is no longer built. It runs at commit
118c77d, where `make signoff` builds release 1.2's base and applies it.

The outline is fixed in the flow settings: a die of 2075.04 x 1383.48 um
(2.871 mm2, the locked goal) with a core of 2034.72 x 1338.12 um, at 54.04%
starting utilization of the synthesized cells with scan flops and the
macros.

## Targets of the specification

Every figure comes from run R18 and the release run on it, `make signoff
SIGNOFF_FLAGS=--release` on commit 4a99964 in a fresh clone, whose sign-off
figures equal those of the record in `runs/signoff.csv`. A table row that
names a project check gives that check in the same `make signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 133 MHz, slow corner, 5% OCV | setup slack >= 0 | +0.357 ns (func, mbist), +7.41 ns (shift) | sign-off |
| Hold, every mode, fast and slow | >= 0 | +0.086 ns fast, +0.234 ns slow | sign-off |
| Fabric 50 MHz, test 20 MHz, uncertainty, hold 50 ps | constraints | sdc, constrained, exceptions pass | sign-off |
| Port budgets: hit 3.0 ns, cluster 4.0 ns, AHB 9 ns | at mean clock arrival | sdc passes, port skew 0.322 ns | sign-off |
| Clocks | sign-off clock check | latency 3.019 ns, skew 0.504 ns, clock slew 59.1 ps | sign-off |
| Core clock trunks at double width and spacing | every trunk segment off the pin tapers | 60 trunk nets, none narrow off the tapers, every taper within 1.26 um of a pin, no spacing fault | `make check-clocks` |
| Scan: eight chains within 2% | lengths | 767 to 768 flops (0.13%), shift simulation passes | `make check-scan` |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.309% (3.70 mV) at 42.77 mW | sign-off |
| Current density, 60% of LEF limit at 1.25 x peak | ratio <= 1 | worst 0.415 | `make check-em` |
| Idle standard-cell power | <= 15% of full load | 3.433 mW against 28.687 mW, 12.0% | `make check-idle-power` |
| Hits accepted, four lanes | >= 1,950 per 1,000 cycles | 2,000 | bench |
| Clusters per engine | >= 8 per 1,000 cycles | 11.5 | bench |
| Hit port to bank write, growth step, fit | <= 9 cycles, 5N + 24 | bound checks and bench pass | bench with the bound checks, sign-off faults |
| Memory BIST on the final netlist, 16 macros | done, no fail | passes | `make check-mbist`, gatesim |
| No unknown control output after reset | four-state | passes on the final netlist | `make check-xprop` |
| Hand-off views read back | model within 25 ps of the netlist | passes, worst arc -5.5 ps | `make check-views` |
| Outline 3:2 from 54% starting utilization | die area <= 2,871,000 um2 | 2,870,776 um2 | goals |
| Cells | planned 32,000 (limit 64,000) | 33,439 logic cells in the synthesized netlist | sign-off |
| Coverage | 90% lines and branches | 98.0% lines, 96.2% branches | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 with the bound-check bench (92 and 97 proved equivalent), 29 of 30 and 17 of 20 by the port bench alone at the release | sign-off |
| Router, antenna, DRC, LVS | no marker | 0, 0, pass, pass | sign-off |
| Planted faults | each caught | 3 of 3 | sign-off |

The run table and the run records are in `runs/`.

## Open items

- The saturating event counters that were planned for release 1.3 are not
  in run R18. The counters wrap at 0xFFFF (`make check-counter-top`).
- Mutants 0 and 90 (a clock gate held open) and 110 (a collar read
  enable) are caught only by the bench build with the bound checks, which
  counts in the mutation check but not at a release. Mutant 96 (`!cl_start`
  stuck at 1 in the seed dispatcher's `slot_drop`) survives every bench:
  the sign-off command set it aside by its rule at R17 but not in the runs
  on R18, and `make proofs` proves it equivalent on this RTL, with a copy
  that must fail and does. At commit 675f782 the mutation check caught 30
  of 30 and 19 of 20 with the bound-check bench, and at the release the
  port bench alone caught 29 of 30 and 17 of 20 (bars 26 and 14). The
  sign-off command proves mutants 92 and 97 equivalent, and `make proofs`
  also proves the event-count gate mutant equivalent.
- The ID revision stays 0x04 across the seed dispatcher's mend of commit
  6ddd7fa, because no output of the one-engine block changes. A block built
  with two or three engines cannot tell by its ID whether it holds the
  mend.
- The DIR case's 150-pixel cloud is checked by the sums of sizes and
  charges and the list of seeds, not by each cluster's members; its rows
  are checked exactly against the model.
- The bench's MBIST start-capture case starts each run with the core
  idle. A start update that comes while the core still drains at BIST
  entry, for example during a calibration copy, has no case.
- The mbist run's case with WINDOW_LIMIT passed during a BIST hold checks
  that DROP_COUNT steps by no more than the seeds that gave no record, not
  by exactly one as specification 7.4 gives. The step was 1 in run record
  "Bench: window limit during a memory BIST hold".
- The bench finds the swap of a forced boundary by reading WINDOW_COUNT
  until it steps, so the grace-period cases of rule 3 place the swap only
  within one register read (about 20 core cycles). Their timing assumes
  that WINDOW_COUNT steps within about two cycles of the swap, which the
  interface description does not state. At the ports, the clear of the
  window's hit flag at a core reset or a BIST exit cannot be told apart
  from the rule for a window with no hit, because every swap sets the flag
  again from the window's own hits.
- Several of the reset run's 1 ns `hresetn` pulses are released 10 to
  17 ns after an `hclk` edge, later than the 9 ns that integration notes
  section 5 allows. In the simulation, which has no cell delays, their
  outcome depends only on when they fall. The held word case releases
  within the 9 ns.
- A weakness seen in the bench build with the bound checks: after a
  `rst_core_n` pulse between two clock edges, the lane clock gate stays
  shut until the synchronous reset reaches it, so a bank write that was in
  stage L5 at the pulse reaches the macro at the third clock edge, and the
  registers on the SRAM pins hold their old value until then. The written
  word is stale and nothing at the ports shows it. The bound hit-path check
  rests while either core reset is low.
- The earlier draft of the reset run with 1 ns `hresetn` pulses is now part
  of the reset run, with 2 ns `wrstn` pulses, and passes on the repaired
  RTL. Of its failures on release 1.3, the held writes executed before the
  second `clk_core` edge after their request edge were the bridge's fault,
  which the repair removes. The others were the draft's: it took pulses
  after that edge, where the word is taken, as early, and counted a summary
  line of ERROR answers as a failure. The run now checks that a held write
  whose fabric reset falls before that edge is not executed and one after
  it is, and accepts either outcome only within 0.5 ns of the edge.
- The bench's `races` run passes, but where its events fall against the
  grace periods is set by the timing of earlier steps, not by the run. In
  the run on R16's RTL one event arrived across a grace end, and two ends of
  one pixel arrived at 63 and 65 cycles after the swap with GRACE 64, newer
  end first. In the other order the pair would be split as specification
  5.3 requires, and the run would fail on LOST_COUNT. The `edges` and `ahb`
  runs have events whose times are older than the boundary and that depend
  on timing for their margin of 76 and 22 cycles. The `wrap` run waits for
  a grace end before each event.
- Only REPEAT_COUNT passes 0xFFFF at the ports within the bench's time. The
  other three counters cross it only in the bound-check bench, where they
  are forced near 0xFFFF, and in `make check-counter-top`, where they are
  loaded through the scan chains.
- The test-mode reset case of the bench runs on the RTL and, in the sign-off
  gate-level check, on the netlists. It is not run in the project's own
  netlist simulations.
- The core clock arrives late: sign-off latency 3.019 ns, skew
  0.504 ns, port skew 0.322 ns in R18, against 2.720, 0.337 and
  0.238 ns in R13. A trunk built by script was not tried.
- Global routing ends with overflow on 136 gcell edges before its repair
  and 236 after it in R18, each within the free tracks, and the detailed
  router closes them (19 in R14).
- The ECO stage does not time the design after its trunk rounds, which
  route a tapered core clock trunk net again with more of its surroundings
  closed each round. In run R17a three such rounds cost 0.27 ns of setup
  by the flow's timer, because a 1.28 mm lane net's capacitance rose from
  0.198 to 0.347 pF, and sign-off read +0.136 ns. R18 needed one trunk
  round, after which the flow's timer was not read again, and sign-off
  read +0.357 ns.
- The hand-off SDC of each mode refers to internal register clock pins
  (`-reference_pin`).
- The ECO stage's port diode step counts the router's antenna diode on a
  port net as a gate, so `test_mode` has five port diodes for its four
  gates in R18 (integration notes, section 12). Every antenna and port
  check passes.
- Release 1.1's eight missed targets on clock buffers, clock power, clock
  arrival and repair cells (run record "Release 1.1: clock network, resets
  and repair") were not taken up again. R18's clock power is 10.68 mW.
- The latency bounds of the hit path are checked only in the bench build
  with the bound checks, because no port shows when a hit reaches its bank.

## What is in the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking top-level bench |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | the Tcl flow: floorplan, power grid, scan, placement, tie cells and reset trees, clock, routing, ECO, finish, views, and the metal patch of release 1.3 (not built) |
| `eco/` | the metal patch of release 1.3 (moved pins, used spares) and the trial of the saturating counters on the spares, not built |
| `scripts/` | the floorplan, clock, view, spare-cell, current-density and idle-power checks, the netlist checks, the spare site placement, the run-time SRAM views for the tree builder and the GDS merge |
| `tests/` | benches of the project's own checks, their bad inputs, the mutant proofs, and the planted faults of the sign-off configuration |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, physical design, integration notes, review table |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tools/` | the team tools' commands and notes, see `tools/README.rst` |

## Building

`make signoff` builds the layout from this tree's RTL and judges it:
synthesis, floorplan, placement with scan, clock tree, routing, the ECO
stage, the final stage, the GDS and the hand-off views (LEF, Liberty per
mode and corner, netlists, SPEF per corner, SDC per mode, spare list) in
`build/flow/`, then the sign-off command and the project's own checks
(`make checks`), and it fails if either fails. `make place` runs
synthesis, floorplan and placement with scan, `make gds views` stops after
the views, and each `make check-...` target has a `-bad` twin that is seen
to fail on a bad input. `make proofs` runs the equivalence proofs of two
mutants and their failing copies (SBY, outside CI). `.ci/run` is the CI
entry: the sign-off command's lock, design, bench, coverage and mutation
checks, the bench with three engines (`make -f tb/bench.mk
bench-engines3`), the flow through placement, the floorplan check, the
equivalence proof and the early sign-off run.

The tools need a writable `HOME`: the extraction of the sign-off command's
LVS crashed without one. Where `HOME` is unset or not writable, the
Makefile and `.ci/run` give the run a temporary one.

The tools needed are the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Verilator, KLayout, Python 3 and make, and the team's
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. The kit is IHP SG13G2 in `$PDK_ROOT`.
