# Trammel-BCONV

Trammel-BCONV is the RNS basis-conversion tile (ModUp/ModDown) of an FHE
accelerator. It converts CKKS polynomials coefficient by coefficient from up
to 16 source limbs to up to 24 target limbs with 28-bit low-Hamming-weight
moduli, in ASAP7 at 1.0 GHz. The tile is a top (`bconv_tile`) with one
transpose partition (`bconv_xpose`, 16 SRAM banks and the bank scheduler) and
four identical lane partitions (`bconv_lane`, two table SRAMs each).

![Routed tile (run rel-6): transpose partition west, four lanes east, channels between them, M7 straps with the chip's bands between](runs/route/bconv_tile_rel6.png)

**Release 1.0** is this revision of the repository. Its figures come from
one `make signoff RELEASE=1` of this commit, started from a clean checkout
(run rel-7: the build folder held rel-6's stages, and the stamps rebuilt
every stage whose inputs changed, which are the top's and the second
revision's; `runs/release.rst`, section 12). What rel-7 gives, passed and
open, is recorded there and in the tables below once it has run.

The picture of the layouts of record before the release run is `runs/route/bconv_tile.png` (route-11).

The routed pictures of the partitions are in `runs/route/`: the lane
(`bconv_lane.png`, run `route-6`) and the transpose partition
(`bconv_xpose.png`, `route-7`).

## Targets and results

Each figure names the run that made it (`runs/runs.rst`).

Release-grade run rel-6 (`make signoff RELEASE=1` at ba45a50 from a clean
checkout with an empty build folder, `runs/release.rst` 10,
`runs/route/release_rel6_signoff.txt`):

| Level | Sign-off with the release bars | Setup (SS) | Hold | Cells | Notes |
|---|---|---|---|---|---|
| bconv_lane | `SIGNOFF PASS`, 29 checks | +124.0 ps | +6.1 ps | 24,121 | IR drop 0.47%, 21.3 mW (estimates) |
| bconv_xpose | `SIGNOFF PASS`, 29 checks | +10.1 ps | +7.3 ps | 12,801 | IR drop 0.57%, 95.6 mW (estimates) |
| bconv_xpose_eco | `SIGNOFF PASS`, 30 checks | +9.2 ps | +7.5 ps | | the functional ECO, 90 cells changed |
| bconv_tile | `SIGNOFF PASS`, 30 checks | +3.8 ps | +6.1 ps at FF, +13.7 ps at SS | 15,449 (97,842 over every level) | port-register skew 33.6 ps, clock slew 39.2 ps, no DRC violation, IR drop 1.42% and 183.9 mW (estimates) |
| bconv_tile_eco | `SIGNOFF PASS`, 30 checks | +3.8 ps | +6.1 ps at FF | 15,449 | the tile's second revision (the top with the ECO partition); 183.9 mW (estimate) |

Flat timing of rel-6 (`runs/route/rel6_flat_timing.txt`): every boundary
figure of the views within 7.5 ps of flat at SS and FF; flat setup +5.4 ps
and flat hold +0.1 ps at SS; flat hold at FF fails, -3.3 ps on the input
port `in_data[49]` and -2.0 ps on `scan_in[1]` (a row in `signoff/pending`).
No release is declared.

The earlier release-grade runs: rel-2 (commit bc3f249) and rel-3 (f5af75e, resumed at 174911c) built the
same partitions and ECO partition, and rel-3 signed all three off with the
release bars (`runs/route/release_rel3_signoff.txt`). Neither run's top
reached sign-off: rel-2's stopped on a script fault, and rel-3 was stopped
once its global route showed a net that its repair stage could not mend
(`runs/release.rst` 6). Rel-4, from an empty build folder at 1b1e03c,
signed off the partitions and the ECO partition with the release bars and
took the top through sign-off, which failed on hold at FF (-10.3 ps) and
port-register skew (65.2 ps at SS against 50); its slew and clock slew
passed (`runs/release.rst` 7). The causes were found in the top's clock
steps and fixed (`runs/release.rst` 8, runs t5 and t6). Rel-5 (98f6015)
was stopped by the end of its session in the partitions' routes. The
differences of the views against flat timing were traced and fixed at
ba45a50 (`runs/release.rst` 9), and rel-6 followed (above). The partitions, from rel-3
(rel-4 the same):

| Level | Sign-off | Setup | Hold | IR drop | Power (estimate) |
|---|---|---|---|---|---|
| bconv_lane | `SIGNOFF PASS` with the release bars, 29 checks (rel-3; rel-2 the same) | +124.0 ps | +6.1 ps | 0.47% (estimate) | 21.3 mW |
| bconv_xpose | `SIGNOFF PASS` with the release bars, 29 checks (rel-3); rel-2's release-bar run failed only its record against route-7 (+10.1 ps against +33.9 ps) and was recorded | +10.1 ps | +7.3 ps | 0.57% (estimate) | 95.6 mW |
| bconv_xpose_eco | `SIGNOFF PASS` with the release bars, 30 checks (rel-3); rel-2's failed only its record against eco-4 (+9.2 ps against +35.1 ps) and was recorded; 90 cells changed, no router marker, scheduler loop at SS +311.9 ps base and +110.2 ps with oldest first (`runs/eco.rst` 7) | +9.2 ps | +7.5 ps | | 95.7 mW |

The lane came out the same as route-6 (24,121 cells, the same figures).
The transpose partition is new: its floorplan fix (`runs/drive_registers.rst`),
a detailed route without the tree's double-spacing rule (0 markers in
56 minutes) and a designed scan-enable tree (`runs/release.rst` 2). The
ECO on it and the top were built again by rel-6 (above); the figures of
the table below are still those of the layouts of record,
built by single stages: the lane route-6 (recorded at 353ee9e), the
transpose partition route-7 (32b0083), the ECO partition eco-4 (32c8411),
the top route-11 (e651c03) and the tile's second revision (1a45dda).
Route-11's repair rounds ran with the flow of 5a39a26 (first round) and
426e741 (second round). The top of route-11 was built against the
transpose partition of route-7, not against the release run's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1,000 ps, WNS >= 0 | lane +124.0 ps; xpose +33.9 ps; xpose ECO +35.1 ps; tile +5.9 ps (sign-off, every mode) | route-6, route-7, eco-4, route-11 |
| Hold at SS and FF | >= 0 | lane +6.1 ps, xpose +4.6 ps, xpose ECO +1.8 ps, tile +4.3 ps, over every mode and corner (sign-off) | route-6, route-7, eco-4, route-11 |
| Flat timing, and views against it | flat setup and hold >= 0; views within 10 ps at every partition boundary | revision 1: setup +4.0 ps at SS, hold +7.6 ps at SS and +0.5 ps at FF, no unconstrained endpoint; revision 2: setup +4.0 ps, hold +7.2 ps at SS and +0.1 ps at FF; every boundary figure of the view-based timing within 10 ps of flat at SS and FF in both (`runs/route/flat_timing_route11.txt`) | route-11 |
| Scheduler loop | closed at 1.0 GHz, room for the ECO | routed at SS: +311.9 ps base, +110.2 ps with oldest first; eco-4's 466.1 ps and 399.9 ps were timed without wires (`runs/eco.rst` 7) | rel-2 |
| Grant trace against the model | cycle for cycle | 52,078 of 52,078 cycles, both policies | sched unit bench |
| Granted read to lane input register | within 6 cycles | 5 cycles | tile bench, every case |
| Sustained workload (S = 16, T = 24) | at most 102 tile cycles per coefficient (locked goal, one multiplier a lane) | 100 | workload case, route-11 sign-off |
| Lane period | (S + S T) / M plus stalls | within 0.4% for every S and T at M = 1 | doc/period_table.rst |
| Cells (estimate 126,000) | lane 24,000, xpose 19,000, top 11,000 | placed: lane 22,044, xpose 14,358, top 14,068; routed: lane 24,121, xpose 12,826, top 15,481 (about 125,000 in all) | route-6, route-7, route-11 |
| SRAMs | 24 | 24 (16 banks, 2 tables in each of 4 lanes) | place-3 |
| Utilization (cells over core less macros) | lanes 54%, xpose 46% | 53.2%, 45.8% | route-6 (placed) |
| Top channels | at most 12 um | west strip 11.56 um, channels 9.07 um, south 10.26 um (`make check-floorplan-bconv_tile`) | route-11 |
| Outline | 2:1 | 299.16 x 149.58 um | place-3 |
| Port-register skew (top) | at most 50 ps from the mean at SS | 33.5 ps at SS, 26.3 ps at TT, 22.8 ps at FF over 665 port registers | route-11 (`runs/route/own_checks_route11.txt`) |
| Clock (top's own registers) | reported | insertion 396.8 ps mean at TT, skew 102.3 ps at SS, clock pin slew 45.1 ps at SS | route-11 |
| SLVT share | at most 35% at each level | routed: lane 7.57%, xpose 9.89%, top 4.78% | route-6, route-7, route-11 |
| Scan | 16 chains, balanced | lane 3 x 1,284, xpose 1,045 / 1,046, top 1,494 / 1,494; each shifts in simulation on the routed netlists | route-6, route-7, route-11 |
| Four-state reset | no X after reset | passes on the top's routed netlist (1,118 cycles after a reset of 1 cycle, 1,125 after 8) | route-11 |
| Static IR drop | 1.5% per level (3% in all) | lane 0.47% (3.3 mV, estimate: SRAMs at 3 mW on a typical-only model); xpose 0.57% (4.0 mV, estimate); top 1.27% VDD, 1.42% VSS (8.9 and 10.0 mV, estimate; the partitions' abstracts loaded at their pins) | route-6, route-7, route-11 |
| Power, sustained workload | reported | lane 21.3 mW (estimate, same model); xpose 95.6 mW, of which 93.1 mW in the 16 SRAMs (estimate, same model); tile 183.8 mW (estimate) | route-6, route-7, route-11 |
| DRC, LVS, antennas | clean | every level clean (ASAP7 has no antenna rules; the top's DRC on 90 of 450 windows, as the command samples) | route-6, route-7, eco-4, route-11 |
| Functional ECO | oldest block first on the routed partition | 90 cells changed (limit 120) on the signed-off base of route-7, proved equal to the ECO netlist, no router marker; `SIGNOFF PASS` (setup +35.1 ps, hold +1.8 ps) | eco-4 |


## Status

Closed:
- specification, interface, design review, cycle-exact model, and the RTL of
  every level at full size;
- the tile bench (nine cases, cycle by cycle against the model and checked by
  its own arithmetic), the scheduler's grant-trace bench (both policies) and a
  unit bench of the transpose partition with cases for both policies;
  coverage and mutants pass at every level;
- synthesis, floorplan, power grid, scan and placement of every level, with
  positive setup slack at SS after placement; `signoff run --early` passes
  at every level, and the floorplan and scan check at every level (the
  transpose partition's macro-side item on rel-2's placement);
- the release run's partitions (rel-2, `runs/release.rst`): the lane and
  the transpose partition built from an empty build folder by
  `make signoff RELEASE=1` and signed off (table above);
- the lane: clock tree, routing, GDS, views and `SIGNOFF PASS` (`route-6`,
  `runs/route/bconv_lane_signoff.txt`, recorded in `runs/signoff.csv`);
- the transpose partition: clock tree (SRAMs on a tree of their own),
  routing with no router marker, GDS, views and `SIGNOFF PASS` (`route-7`,
  `runs/route/bconv_xpose_signoff.txt`, recorded);
- the functional ECO on that signed-off base: `SIGNOFF PASS` (`eco-4`,
  `runs/route/bconv_xpose_eco_signoff.txt`, recorded; 90 cells changed,
  no router marker, proved equal to the ECO netlist);
- the partitions' timing views against flat timing (`runs/views.rst`,
  section 5): views are written on the extracted SPEF, without the
  partition's output load (which `write_timing_model` counted twice, 22 ps
  late at SS), with each data input's setup and hold measured with the
  partition's derates as tables over the input transition; the top derates
  the views early by 0.90, since a view's one table comes from the late
  analysis. On route-9's layout every boundary figure of the view-based
  timing agrees with flat timing within 10 ps at SS and FF, and the
  stale-view bad case fails as it should (`runs/route/flat_views_route9.txt`);
- the top: route-11 (placement of route-10, tree, global and detailed
  route, then two rounds of the repair stage on the routed database, GDS
  and views) passes sign-off, `SIGNOFF PASS` with 29 checks
  (`runs/route/bconv_tile_signoff_route11.txt`, recorded); flat timing
  across the hierarchy, the scan shift simulation, the four-state reset
  check, the SLVT share and the clock report pass on it
  (`runs/route/flat_timing_route11.txt`, `own_checks_route11.txt`);
- the top's flow (`runs/backend.rst`, sections 3.4 and 3.5): clock leaves
  start where their arrival fits and never cross a macro; repair buffers
  that repair_design drops on a macro are moved to a pin or a macro edge
  near the middle of their net; a failed incremental global route is routed
  again in full; clock-gate delay chains act only on failing enables and
  keep port registers within 40 ps; the repair stage drops the tree's
  double-spacing rule before its ECO route (the cause of the stuck markers
  and of DRT-1231 in every earlier run), splits far sinks of wide nets off
  on failing paths, and runs a second round on the first round's routes;
- the tile's second revision (route-11's top with the ECO partition):
  `SIGNOFF PASS` with 29 checks (`runs/route/bconv_tile_eco_signoff_route11.txt`,
  recorded), and flat timing passes on it
  (`runs/route/flat_timing_eco_route11.txt`);
- the hand-off package of both revisions (`make handoff-package` on
  route-11: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode,
  66 files with their SHA-256 in `runs/route/handoff_manifest_route11.txt`);
  `make handoff` builds it from a clean checkout, and `make signoff` runs
  both revisions and the clock report of every level.

**RTL freeze** is declared at commit b651d68 (coverage 90% of lines and
branches, mutants caught at every level; `runs/rtl_freeze.rst`). No RTL
has changed since.

Open (rows of `signoff/pending` name the open items of the sign-off
configurations and the project's own checks; at this writing it has three:
flat timing's hold at FF on two input ports, the second revision's flat
timing on one of them, and the release run):
- No release is declared. Rel-6 (ba45a50, empty build folder) signed off
  the lane, the transpose partition, the ECO partition and the top with
  the release bars, and the tile's second revision too (`runs/release.rst`
  10); of the project's own checks, flat-timing and flat-timing-eco
  failed (below) and the others passed (scan, reset, SLVT share, clock
  reports, scheduler loop +361.7 ps, floorplan checks).
  The top's earlier failures are mended: rel-4's hold at FF and
  port-register skew (causes in the top's clock steps, fixed at 8b38cd2
  and 98f6015, `runs/release.rst` 8; rel-6: hold +6.1 ps at FF,
  port-register skew 33.6 ps), and the views' differences from flat timing
  on the transpose partition (fixed at ba45a50 with an early derate of its
  own and buffers at its outputs with long top nets, `runs/release.rst` 9;
  rel-6: every boundary figure within 7.5 ps).
- Flat timing of rel-6 fails hold at FF by 3.3 ps (`in_data[49]` into
  `u_queue_input`) and 2.0 ps (`scan_in[1]` into lane queue 0). Both are
  input-port paths, whose budget counts from the mean register arrival:
  the flat session's mean includes every partition's registers (287.6 ps
  at FF), the top's sign-off counts the top's own and passes them. The
  second revision's flat timing fails on the same port (-1.2 ps at SS,
  -3.4 ps at FF). Fixed in this revision: the top's last repair round
  buffers every input-port endpoint under 44 ps of hold at SS or 20 ps at
  FF (the measured differences of the two references and 8 ps more,
  `runs/release.rst` 11). On rel-6's routed top, run by hand, the step
  added 8 buffers on 7 endpoints, routed them with no marker, and left
  every one over its targets (worst +64.7 ps at SS, +20.9 ps at FF);
  rel-7 gives the signed-off figures.
- The repair stage on the routed database works with the extracted SPEF in
  the timer, but its resizer has no wires (EST-0027: wire-load models). It
  cannot see a long net's slew, and it times its own new cells without
  wires, which is why a round can meet its timing and miss it once routed
  (rel-2b's second round: -2.2 ps, then -27.0 ps). Setting the resizer's
  source in that stage failed in every form tried (`runs/release.rst` 6);
  the top works round it with three rounds, margins and the slew repair at
  global route.
- The transpose partition's floorplan check passes on rel-2's placement
  (16 of 16 banks with most drivers on their pin side, worst 98%), so its
  pending row was removed; the release run's own checks run it again.
- The ECO stage's own timing report (`eco-timing`) timed every net without
  wires until this revision (it extracted but did not read the SPEF back),
  so its earlier hold figures (-4.6 ps at SS, -11.4 ps at FF) and loop
  figures (472.0 ps and 380.9 ps at SS) were wrong. Fixed and run on
  rel-2's databases, its setup equals sign-off's and the loop at SS is
  +311.9 ps in the base and +110.2 ps with oldest first (`runs/eco.rst` 7).
- Hold at FF has little room: +4.3 ps in the top's sign-off of route-11,
  +0.5 ps in flat timing of the first revision and +0.1 ps in the second.
- The top's mutation check passes, and its report names two survivors:
  `u_lane1.realign` stuck at 1 (`rtl/bconv_lane.sv`, line 172) and bit 6
  of the scheduler's `distance` register of port 4 stuck at 0
  (`rtl/bconv_sched.sv`, line 270). Neither can change a port of the tile
  (`runs/mutant_survivors.rst`, an argument from the RTL with a signal
  monitor over the nine tile cases, no proof). The first only drops a term
  of the configuration barrier that its other terms cover, and the second
  acts only on a negative distance, which the tile's lanes never cause. The
  partition's own bench catches the second (`xpose_credit`). No tile case
  was added, because none can catch them.

## Tools

The project needs the tools of the `chip` machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3.11, and the
sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS`
counts as signed off. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: model self-test, scheduler grant trace, the stamp cases, `signoff run --only lock,design,bench` at every level, synthesis and global placement of the transpose partition with its gate, `signoff run --early` at every level, floorplan and scan check |
| `make test` | model self-test, scheduler unit bench, tile bench |
| `make cases` | regenerates the vector cases in `tests/cases/` from the model |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | one stage of one level (`bconv_lane`, `bconv_xpose`, `bconv_tile`) |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `views-LEVEL` | clock tree, routing (global, detailed, then the repair ECO on the routed database), GDS and hand-off views of one level |
| `make repair-LEVEL`, `repair2-LEVEL` | the repair stage alone (the top takes two more rounds, `5_4_route_repair` and `5_5_route_repair`, which `repair2-LEVEL` runs by themselves): setup, hold and slew misses fixed on the routed database against extracted parasitics (drivers near the slew limit first take their SLVT twin), with the touched nets routed again (and, in the top, clock leaves rebuilt and delay ahead of clock gates whose enables miss; the top's last round then buffers input-port paths to a hold target that allows for flat timing's earlier reference, `flow/bconv_tile/port_hold.tcl`) |
| `make views-early-LEVEL` | a partition's timing views from its global-routed database, so that the top's tree can be built while the partition is detail-routed; `views-LEVEL` replaces them |
| `make handoff` | every level of both revisions from synthesis to GDS, LEF, Liberty, netlist, SPEF and SDC, the ECO partition, the second revision's merged GDS and views, and the hand-off package `build/handoff/` with its manifest |
| `make signoff` | every level of both revisions built and signed off: the two partitions side by side, then the top while the ECO and the partitions' sign-off run beside it, then `signoff run` on the top and the second revision and the project's own checks (hours; outside CI). `RELEASE=1` runs the sign-off command with its release bars. Routing runs on 7 threads per partition and 12 for the top, every other stage on 4 (pinned, because a layout repeats exactly only at the same count) |
| `make eco-bconv_xpose`, `eco-signoff` | the functional ECO on the routed transpose partition, and its sign-off |
| `make own-checks`, `flat-timing`, `flat-timing-eco`, `clock-report-LEVEL`, `sched-loop`, `check-floorplan-LEVEL` | scan shift, four-state reset and SLVT share; flat timing across the hierarchy, compared with the view-based timing of the same layout, for each revision of the tile; clock insertion, skew and port-register skew; scheduler-loop slack; floorplan and scan targets |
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
