# Trammel-BCONV

Trammel-BCONV is the RNS basis-conversion tile (ModUp/ModDown) of an FHE
accelerator. It converts CKKS polynomials coefficient by coefficient from up
to 16 source limbs to up to 24 target limbs with 28-bit low-Hamming-weight
moduli, in ASAP7 at 1.0 GHz. The tile is a top (`bconv_tile`) with one
transpose partition (`bconv_xpose`, 16 SRAM banks and the bank scheduler) and
four identical lane partitions (`bconv_lane`, two table SRAMs each). It is
handed over in two revisions: revision 1 with the transpose partition as
designed (bank priority by fixed rotation), and revision 2, the same routed
top with the transpose partition after a functional ECO (oldest block
first, `bconv_xpose_eco`).

![Routed tile (run rel-11): transpose partition west, four lanes east, channels between them, M7 straps with the chip's bands between](runs/route/bconv_tile_rel11.png)

Routed pictures of the partitions, 800 pixels wide (their layouts of
rel-6, which rel-7 and rel-11 built again exactly):
`runs/route/bconv_lane_rel7.png` and `runs/route/bconv_xpose_rel7.png`.

## Release 1.1

Release 1.1 is commit af16bf1. Its figures come from one
`make signoff RELEASE=1` of that commit, started on 2026-12-30 at 02:41
from a clean checkout with an empty build folder (run rel-11,
`runs/release.rst` section 15, excerpt `runs/route/release_rel11_signoff.txt`).
The checkout was moved on to 41966ae while the partitions were built; the
commits between change only tests (the four-state check's rule for reset
flops, and the checks of the two mended layout steps), none of them an
input of a flow stage.

Release 1.1 carries two RTL mends over release 1.0 (`runs/release.rst`
section 14): configuration words past address 255 are dropped (they go out
in the reserved space 7), and a lane at two multipliers scales a
register-file entry only within 32 of its released count. The lane at one
multiplier, which the layout uses, is proved equal to release 1.0's, and
the lane and transpose partitions are release 1.0's layouts. The top is
new, laid out with two mended steps: the repair's port-skew step, which now
counts the load of the clock wires that it adds and gives registers on a
full net a buffer of their own, and the ECO step, which keeps the ECO
partition's input-port loads at those of the base views that the top is
built against.

Result: `SIGNOFF PASS` with the release bars (`signoff run --release`)
at all five configurations (`bconv_lane` 29 checks, `bconv_xpose` 29,
`bconv_xpose_eco` 30, `bconv_tile` 30, `bconv_tile_eco` 30, each with its
record), and every project check passed: scan shift of every chain,
four-state reset of the RTL and of the routed netlists, SLVT shares, flat
timing of both revisions with the views within 10 ps of it, the clock
reports of the three levels, the scheduler loop, the floorplan checks, the
ECO port loads and the port-skew replay. The run took 3 hours 13 minutes
(02:41 to 05:54). `signoff/pending` holds no row.

Release 1.0 (commit 55452c5, run rel-7) is superseded; its top writes
configuration words past address 255 from address 0 of their space.

## Targets and results

Every figure is from rel-11 (release 1.1, commit af16bf1) unless its row
names another source. Figures that rest on the SRAM's typical-only model
are estimates.

| Target | Requirement | Revision 1 | Revision 2 |
|---|---|---|---|
| Core clock, setup at SS | 1,000 ps, WNS >= 0 in every mode | lane +124.0 ps, xpose +10.1 ps, tile +4.3 ps (sign-off) | xpose ECO +8.5 ps, tile +4.3 ps |
| Hold at SS and FF | >= 0 | lane +6.1 ps, xpose +7.3 ps, tile +6.1 ps at FF and +13.2 ps at SS (sign-off, every mode and corner) | xpose ECO +7.6 ps; tile +6.1 ps at FF, +13.2 ps at SS |
| Input-port hold of the tile | >= 0 | flat timing +21.0 ps at SS (`in_data[142]`), +6.3 ps at FF (`out_ready`); the top alone on sign-off's database and parasitics, functional mode, +59.3 ps at SS and +20.5 ps at FF (`out_ready`; an STA session run after the release) | flat timing +21.6 ps at SS, +6.6 ps at FF |
| Flat timing, and views against it | flat setup and hold >= 0; views within 10 ps at every partition boundary | `FLAT TIMING PASS`: setup +2.1 ps at SS, hold +13.2 ps at SS and +5.1 ps at FF, no unconstrained endpoint, views within 10 ps at every boundary | `FLAT TIMING PASS`: setup +2.1 ps, hold +13.2 ps at SS and +5.1 ps at FF, views within 10 ps |
| Scheduler loop | closed at 1.0 GHz, room for the ECO | +361.7 ps (`make sched-loop`, minimum 100 ps) | +114.6 ps routed at SS with oldest first (the ECO's own timing session with the extracted parasitics; +509.4 ps at FF) |
| Grant trace against the model | cycle for cycle | 52,078 of 52,078 cycles (scheduler unit bench, `make test` and CI) | 52,078 of 52,078 cycles, oldest first |
| Granted read to lane input register | within 6 cycles | 5 cycles on every read of the nine tile cases (read latency bench, `make latency`) | 5 cycles on every read (`make latency-eco`, the patched RTL) |
| Sustained workload (S = 16, T = 24) | at most 102 tile cycles per coefficient (locked goal, one multiplier a lane) | 100 (sign-off bench, every level) | 100 |
| Lane period | (S + S T) / M plus stalls | within 0.4% for every S and T at M = 1 (`doc/period_table.rst`, from the model); at M = 2 the RTL gives every beat of two blocks at all 384 S and T in the model's cycle (`make m2-sweep`) | the same |
| Cells (estimate 126,000) | lane 24,000, xpose 19,000, top 11,000 | placed and routed: lane 24,121 (x4), xpose 12,801, top 15,336; 124,621 in all | xpose ECO 12,614; 124,434 in all |
| SRAMs | 24 | 24 (16 banks, 2 tables in each of 4 lanes) | 24 |
| Outline | 2:1; at most the freeze outline plus 0.5% | tile 299.16 x 149.58 um (44,748 um2, goal 44,975); lane 99.79 x 69.12 um (6,898 um2, goal 6,935); xpose 68.69 x 133.92 um (9,199 um2, goal 9,245) | the same outlines |
| Utilization (cells over core less macros) | lane 54%, xpose 46%, within 3 points | 53.2%, 46.3% (`make check-floorplan-LEVEL`) | xpose ECO 45.7% (the base's placed netlist with the cell area that the ECO changed; `make check-floorplan-bconv_xpose_eco`) |
| Top channels, M7 bands | at most 12 um; bands kept | channels 9.07 um, west strip 11.56 um, south 10.26 um; 25 bands of 4 um every 12 um, none crossed | the same top |
| Port-register skew | at most 50 ps from the mean at every corner | tile 38.3 ps at SS, 30.8 ps at TT, 26.8 ps at FF; lane 11.5 ps, xpose 26.1 ps at SS (`make clock-report-LEVEL`) | xpose ECO 26.2 ps |
| Clock (top's own registers) | reported; clock pin slew at most 60 ps at TT | insertion 540.1 ps mean at SS (390.7 at TT, 307.3 at FF), skew 135.0 ps at SS, clock pin slew 44.6 ps at TT | the same top |
| SLVT share | at most 35% at each level | lane 7.57%, xpose 9.61%, top 4.73% (`make own-checks`) | xpose ECO 10.24% (`make vt-share-eco`) |
| Scan | 16 chains, each shifts | lane 3 x 1,284, xpose 1,045 / 1,046, top 1,494 / 1,494; every chain shifts in simulation on the routed netlist | xpose ECO 1,045 / 1,046, both shift (`make scan-sim-eco`) |
| Four-state reset | no control output unknown after reset | passes on the RTL (1,118 cycles after a reset of 1 cycle, 1,125 after 8) and on the routed netlists of the top, lane and transpose partition, with every flop that reset loads in the RTL checked from the end of the idle cycles (the same counts; zero-delay, no SDF; `make xcheck-netlist`) | passes on the patched RTL and on the routed netlists with the ECO partition (the same counts; `make xcheck-eco`, `xcheck-netlist-eco`) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.47%, xpose 0.57%, tile 1.43% (estimates: the SRAMs' power comes from a typical-only model) | xpose ECO 0.57%, tile 1.43% (estimates) |
| Power, sustained workload | reported | lane 21.3 mW, xpose 95.6 mW (93.1 mW in the 16 SRAMs), tile 184.0 mW (estimates, same model) | xpose ECO 95.7 mW, tile 184.0 mW (estimates) |
| DRC, LVS, antennas | clean | no DRC violation and no router marker at any level (the top's deck on 90 of 450 windows, as the command samples); LVS passes (ASAP7 has no LVS deck: metal traced to the cells' pins); ASAP7 has no antenna rules | the same |
| Functional ECO | oldest block first on the routed partition, at most 1% of instances | | 90 cells changed (`eco_cells_changed`, added or moved; at most 120, 1% of the base partition's cells), proved equal to the ECO netlist, no router marker, input loads within 15% of the base views' (`make eco-port-loads`), `SIGNOFF PASS` |

## Status

Closed (each with its record in `runs/`):
- specification, interface, design review, cycle-exact model, and the RTL
  of every level at full size; **RTL freeze** at commit b651d68 (coverage
  90% of lines and branches, mutants caught at every level;
  `runs/rtl_freeze.rst`), and two mends since, for release 1.1
  (`runs/release.rst` section 14);
- the tile bench (ten cases, cycle by cycle against the model and checked
  by its own arithmetic), the same bench at two multipliers a lane (case
  `m2_s3t2`, and two blocks at all 384 S and T), the scheduler's
  grant-trace bench (both policies) and a unit bench of the transpose
  partition with cases for both policies;
- the flow of every level from synthesis to GDS and timing views, with its
  clock structure, floorplan, power grid, scan and repair stages
  (`runs/backend.rst`, `runs/release.rst` 1 to 11);
- the functional ECO as a scripted stage on the routed transpose partition
  (`runs/eco.rst`), with its RTL change as a patch in `eco/`;
- release 1.1 (above): every level of both revisions signed off with the
  release bars from one `make signoff` of af16bf1, and every project
  check passed on it;
- the hand-off package of both revisions (`make handoff`: GDS, LEF,
  Liberty at three corners, netlist, SPEF, SDC per mode, with a manifest).

Open (`signoff/pending` holds no row; these are weaknesses and limits of
the checks and the flow, not failed checks):
- The port-skew step's own estimate is early for the registers that it
  moves: in rel-11 the four moved onto `clk_regs` signed off 7.0 to 7.7 ps
  later than the step timed them, and the 18 behind buffers of their own
  up to 16.0 ps later (+38.3 ps against +22.3 ps), because the new nets
  have no wires when the step times them and one buffer serves registers
  of a leaf up to 27 um apart. Sign-off has 11.7 ps of room
  (`runs/release.rst` 15).
- The ECO partition's clock insertion at SS is 11.0 ps above the base's
  (350.9 ps against 339.9 ps; 7.2 ps for release 1.0's ECO, read on rel-10's
  copy of it after this run), and its `clk`
  pin load 2.19 fF above (12% of 17.89 fF, within the port-load check's
  15%). The cause is not examined; flat timing of the second revision
  passes.
- The four-state check of the routed netlists takes the flops that reset
  loads from a three-valued evaluation of the RTL. It does not prove that
  a flop that reset leaves unknown (such as `cfg_space`) is never read
  before a reset-loaded valid, it leaves out reset values that pass
  through arithmetic, and 8 lane flops (`input_limb[0]` and `[4]`) look
  constant in the whole tile and are not checked.
- The model holds a configuration beat sent inside a block, where the tile
  can pass it (interface section 3 leaves the outcome undefined); no
  bench runs that forbidden input.
- The read latency bench runs the nine tile cases of release 1.0, not
  `config_past_end`.
- The repair stage on the routed database works with the extracted SPEF
  in the timer, but its resizer has no wires (EST-0027: wire-load models),
  so a round can meet its timing and miss it once routed; the top works
  round it with three rounds, margins and the slew repair at global route
  (`runs/release.rst` 6).
- Hold at FF has little room at every level: the repair works to 6 ps at
  the top, and sign-off reads +6.1 ps at FF in the lane, +7.3 ps in the
  transpose partition and +6.1 ps in the tile (rel-11).
- The transpose partition's early view derate (0.92) is fitted on one
  layout (t6) and checked on rel-6, rel-7 and rel-11; the input-port hold targets
  of the top (44 ps at SS, 20 ps at FF) rest on rel-6's measured
  difference between the top's and the flat reference, and hold only
  while the top's tree keeps that difference.
- The top's mutation check passes, and its report names two survivors:
  `u_lane1.realign` stuck at 1 (`rtl/bconv_lane.sv`, line 172) and bit 6
  of the scheduler's `distance` register of port 4 stuck at 0
  (`rtl/bconv_sched.sv`, line 270). Neither can change a port of the tile
  (`runs/mutant_survivors.rst`, an argument from the RTL with a signal
  monitor over the nine tile cases, no proof). The partition's own bench
  catches the second (`xpose_credit`). No tile case was added, because
  none can catch them.

Earlier release-grade runs: rel-2 and rel-3 built the partitions; rel-4
(empty build folder) failed the top's hold at FF and port-register skew,
fixed in the top's clock steps; rel-5 was stopped by the end of its
session; rel-6 (ba45a50, empty build folder) gave `SIGNOFF PASS` with the
release bars at all five configurations and failed flat timing's hold at
FF by 3.3 ps on input ports, fixed at 55452c5, which became release 1.0
(rel-7). Rel-8 was lost with its machine; rel-9 (e90513b) failed the lane,
whose mended RTL synthesised differently, fixed at 7c99d21; rel-10
(7c99d21) failed the new top's port-register skew (52.0 ps) and, in the
second revision, the slew at `u_xpose/scan_en`, both fixed at af16bf1
(`runs/release.rst` 6 to 15, `runs/runs.rst`). No ECO or metal-change
script of an earlier layout is kept outside the flow.

## Tools

The project needs the tools of the `chip` machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3.11, and the
sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS`
counts as signed off. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: model self-test, scheduler grant trace, the stamp cases, the hand-off content hash against bad files, the read latency bench, the policy cross-check, the tile bench's two-multiplier case (`make bench-m2`), `signoff run --only lock,design,bench,coverage,mutants` at every level of both revisions (the second on the patched RTL copy, `make eco-rtl`), synthesis and global placement of the transpose partition with its gate, `signoff run --early` at every level, floorplan and scan check |
| `make test` | model self-test, scheduler unit bench, tile bench, the tile bench at two multipliers a lane (`bench-m2`, case `m2_s3t2` on a copy with `LANE_MULTIPLIERS` = 2), read latency bench, policy cross-check |
| `make cases` | regenerates the vector cases in `tests/cases/` from the model |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | one stage of one level (`bconv_lane`, `bconv_xpose`, `bconv_tile`) |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `views-LEVEL` | clock tree, routing (global, detailed, then the repair ECO on the routed database), GDS and hand-off views of one level |
| `make repair-LEVEL`, `repair2-LEVEL` | the repair stage alone (the top takes two more rounds, `5_4_route_repair` and `5_5_route_repair`, which `repair2-LEVEL` runs by themselves): setup, hold and slew misses fixed on the routed database against extracted parasitics (drivers near the slew limit first take their SLVT twin), with the touched nets routed again (and, in the top, clock leaves rebuilt and delay ahead of clock gates whose enables miss; the top's last round then buffers input-port paths to a hold target that allows for flat timing's earlier reference, `flow/bconv_tile/port_hold.tcl`) |
| `make views-early-LEVEL` | a partition's timing views from its global-routed database, so that the top's tree can be built while the partition is detail-routed; `views-LEVEL` replaces them |
| `make handoff` | every level of both revisions from synthesis to GDS, LEF, Liberty, netlist, SPEF and SDC, the ECO partition, the second revision's merged GDS and views, and the hand-off package `build/handoff/` with its manifest |
| `make signoff` | every level of both revisions built and signed off: the two partitions side by side, then the top while the ECO and the partitions' sign-off run beside it, then `signoff run` on the top and the second revision and the project's own checks (hours; outside CI). `RELEASE=1` runs the sign-off command with its release bars. Routing runs on 7 threads per partition and 12 for the top, every other stage on 4 (pinned, because a layout repeats exactly only at the same count) |
| `make eco-bconv_xpose`, `eco-signoff` | the functional ECO on the routed transpose partition, and its sign-off |
| `make own-checks` | scan shift of every level and of the ECO partition (`scan-sim-LEVEL`, `scan-sim-eco`); four-state reset (`xcheck`, `xcheck-eco`, `xcheck-netlist`, `xcheck-netlist-eco`, below); SLVT share of every level and of the ECO partition (`vt-share-LEVEL`, `vt-share-eco`); the tile bench on the second revision's RTL (`bench-eco`); the tile bench at two multipliers a lane and two blocks at all 384 S and T there (`bench-m2`, `m2-sweep`); the lane at one multiplier proved equal to its RTL at 9281aff, before the two-multiplier scale window (`equiv-lane-m1`); the read latency bench on both (`latency`, `latency-eco`); the policy cross-check (`policy-cross`); the lane's GDS and SPEF written twice with equal content hashes (`handoff-two-writes`); the ECO partition's input loads within 15% of the base views' (`eco-port-loads`); the top's port-skew step replayed on its second repair round, with every port register within the step's 40 ps by the step's own timing (`port-skew-replay`) |
| `make flat-timing`, `flat-timing-eco` | flat timing across the hierarchy for each revision of the tile, compared with the view-based timing of the same layout; it names every unclocked register pin and fails on any that is not a placed spare |
| `make clock-report-LEVEL`, `clock-report-bconv_xpose_eco`, `sched-loop`, `check-floorplan-LEVEL`, `check-floorplan-bconv_xpose_eco` | clock insertion, skew and port-register skew; scheduler-loop slack; floorplan and scan targets (the ECO partition's on its routed database, with utilization as the base's placed netlist plus the cell area that the ECO changed) |
| `make own-bad` | each project check against a broken input |
| `make eco-tile`, `eco-tile-signoff`, `eco-tile-views` | the tile's second revision: merged GDS, sign-off, top views |
| `make model` | the Murphi models of the block-buffer protocol (outside CI) |

`build/` holds every generated file and is never committed. Each stage,
synthesis and the ECO leave a stamp in `build/` with a key of their inputs
(sources by content, built files by size and date, settings and thread
count; `flow/stamp.sh`). A later make skips a step whose stamp matches, so
a stopped `make signoff` goes on where it stopped, also in a new checkout
that shares the build folder. `make clean` removes the stamps with the rest.

## Documents

- `doc/spec.rst`: the specification (arithmetic, schedule, sizes, floorplan, clocking)
- `doc/interface.rst`: ports, registers and cycle timing of every level
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/protocol_model.rst`: the block-buffer protocol models
- `doc/period_table.rst`: the lane period for every S and T, from the model
- `runs/`: the table of runs and a record of each run that decided something
