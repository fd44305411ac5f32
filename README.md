# Trammel-BCONV

Trammel-BCONV is the RNS basis-conversion tile (ModUp/ModDown) of an FHE
accelerator. It converts CKKS polynomials coefficient by coefficient from up
to 16 source limbs to up to 24 target limbs with 28-bit low-Hamming-weight
moduli, in ASAP7 at 1.0 GHz. The tile is a top (`bconv_tile`) with one
transpose partition (`bconv_xpose`, 16 SRAM banks and the bank scheduler) and
four identical lane partitions (`bconv_lane`, two table SRAMs each).

![Placed tile (run place-3): transpose partition west, four lanes east, M7 bands](runs/placement/bconv_tile.png)

The routed pictures are in `runs/route/`: the lane (`bconv_lane.png`, run
`route-6`), the transpose partition (`bconv_xpose.png`, `route-7`) and the
top (`bconv_tile.png`, `route-11` without its repair stage), where the
partitions, the channels and the M7 straps with the chip's bands between
them can be read.

## Targets and results

Each figure names the run that made it (`runs/runs.rst`). The design is
**not signed off**. The lane (`route-6`), the transpose partition
(`route-7`) and its ECO revision (`eco-4`) pass sign-off (`SIGNOFF PASS`).
The top's latest run (`route-11`) is routed with no marker; its repair
stage had not finished when this was written, so its sign-off of record is
that of its detailed route without repair (`route-11c`, see status).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1,000 ps, WNS >= 0 | lane +124.0 ps (sign-off); xpose +33.9 ps (sign-off); xpose ECO +35.1 ps (sign-off); tile -35.0 ps on two clock-gate enables before its repair stage (open; route-9: -46.4 ps) | route-6, route-7, eco-4, route-11c |
| Hold at SS and FF | >= 0 | lane +6.1 ps, xpose +4.6 ps, xpose ECO +1.8 ps, tile +4.5 ps, over every mode and corner (sign-off) | route-6, route-7, eco-4, route-11c |
| Flat timing, and views against it | flat setup and hold >= 0; views within 10 ps at every partition boundary | flat: setup -36.0 ps at SS (sign-off on the views: -35.0 ps), hold +8.0 ps at SS and +4.5 ps at FF (open); every boundary figure (clock arrival, output arrivals, boundary setup and hold) of the view-based timing within 10 ps of flat at SS and FF (`runs/route/flat_timing_route11c.txt`; on route-9's layout too, where input hold had been 88 to 105 ps optimistic) | route-11c |
| Scheduler loop | closed at 1.0 GHz, room for the ECO | routed at SS: 466.1 ps base, 399.9 ps with oldest first | eco-4 |
| Grant trace against the model | cycle for cycle | 52,078 of 52,078 cycles, both policies | sched unit bench |
| Granted read to lane input register | within 6 cycles | 5 cycles | tile bench, every case |
| Sustained workload (S = 16, T = 24) | at most 102 tile cycles per coefficient (locked goal, one multiplier a lane) | 100 | workload case |
| Lane period | (S + S T) / M plus stalls | within 0.4% for every S and T at M = 1 | doc/period_table.rst |
| Cells (estimate 126,000) | lane 24,000, xpose 19,000, top 11,000 | placed: lane 22,044, xpose 14,358, top 14,068; routed: lane 24,121, xpose 12,826, top 15,430 (before its repair stage) | route-6, route-7, route-11 |
| SRAMs | 24 | 24 (16 banks, 2 tables in each of 4 lanes) | place-3 |
| Utilization (cells over core less macros) | lanes 54%, xpose 46% | 53.2%, 45.8% | route-6 (placed) |
| Top channels | at most 12 um | west strip 12.00 um, channels A and B 8.90 um, south 10.26 um | route-6 |
| Outline | 2:1 | 299.16 x 149.58 um | place-3 |
| Port-register skew (top) | at most 50 ps from the mean at SS | 51.2 ps on 1 of 665 registers before the repair stage (route-9: 149.4 ps) | route-11c |
| SLVT share | at most 35% at each level | routed: lane 7.57%, xpose 9.89%, top 4.61% | route-6, route-7, route-11c (`runs/route/own_checks_route11c.txt`) |
| Scan | 16 chains, balanced | lane 3 x 1,284, xpose 1,045 / 1,046, top 1,494 / 1,494; each shifts in simulation on the routed netlists (the top's own two chains on route-11c, where the partitions are stubs) | route-6, route-7, route-11c |
| Static IR drop | 1.5% per level (3% in all) | lane 0.47% (3.3 mV, estimate: SRAMs at 3 mW on a typical-only model); xpose 0.57% (4.0 mV, estimate); top 1.27% VDD, 1.42% VSS (8.9 and 10.0 mV, estimate; the partitions' abstracts loaded at their pins) | route-6, route-7, route-7b |
| Power, sustained workload | reported | lane 21.3 mW (estimate, same model); xpose 95.6 mW, of which 93.1 mW in the 16 SRAMs (estimate, same model); tile 183.8 mW (estimate) | route-6, route-7, route-9 |
| DRC, LVS, antennas | clean | lane, xpose and xpose ECO clean (ASAP7 has no antenna rules); top clean (DRC on 90 of 450 windows, as the command samples) | route-6, route-7, eco-4, route-11c |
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
  at every level, and the floorplan and scan check at every level but for
  one item of the transpose partition (below);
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
- the top's flow, run in route-10 and route-11: clock leaves start where
  their arrival fits and never cross a macro (the eight south-west
  lane-queue registers, 148 ps late in route-9, are within the port-skew
  limit); repair buffers that repair_design drops on a macro are moved
  beside a pin of their net before legalization (route-10's worst path ran
  across the transpose partition and back); a failed incremental global
  route is routed again in full; clock-gate delay chains keep port
  registers within 40 ps; the repair stage's retry leaves neighbours'
  clock nets routed and drops the double-spacing rule of rerouted ones;
- the hand-off package (`make handoff`: both revisions, GDS, LEF, Liberty
  at three corners, netlist, SPEF, SDC per mode, with a manifest) and the
  second revision's targets (`eco-tile`, `eco-tile-views`,
  `flat-timing-eco`); `make signoff` runs both revisions and the clock
  report of every level.

**RTL freeze** is declared at commit b651d68 (coverage 90% of lines and
branches, mutants caught at every level; `runs/rtl_freeze.rst`). No RTL
has changed since.

Open (each a row in `signoff/pending`, the one list of open items; rows
keyed by a project check name the own checks that fail):
- The top is not signed off. Route-11 (placement of route-10, tree, global
  and detailed route with the fixes above) routed with no marker, with
  -35.0 ps setup at SS and +4.5 ps hold at FF before its repair stage. Its
  detailed route signed off as it stands (`route-11c`,
  `runs/route/bconv_tile_signoff_route11_norepair.txt`, not recorded):
  `SIGNOFF FAIL`. DRC, LVS, IR, routing and the SDC check pass; setup
  misses by 35.0 ps on two clock-gate enables, one port register is
  51.2 ps from the mean, 13 pins at SS exceed the slew limit (all repaired
  by the repair stage's first attempt before its router stopped); and the
  designed scan-enable tree had left the four lanes' `scan_en` pins without
  a net, which structure, equivalence, RTL match, constrained and
  gate-level simulation catch. The tree script now takes every sink and
  stops on a pin left without a net, and the repair stage joins such a pin
  to its port.
- Route-11's repair stage stopped on DRT-1231 at two lane-queue scan
  inputs in the third iteration of its detailed route, in both attempts;
  the second attempt's retry held at 546 markers, clock-tree nets with
  their double-spacing rule against the supply rails, as in route-9: the
  tree builder's nets are typed as signals, so the stage's rule-dropping
  missed them; it now tests the rule itself, not yet run
  (`repair-bconv_tile`).
- Flat timing on route-11c misses setup by 36.0 ps at SS on the same
  clock-gate enable as sign-off (-35.0 ps) and counts the lanes' scan-enable
  pins as unconstrained (`flat-timing`); hold passes. The second revision of
  the tile (`make eco-tile`, `signoff/bconv_tile_eco.toml`) and its flat
  timing have not run.
- On route-11c the SLVT share (4.61%) and the scan shift simulation of the
  top's chains pass, and the clock report fails on one port register
  (51.2 ps from the mean at SS, limit 50 ps; `clock-report-bconv_tile`);
  the four-state reset check was not run on it.
- No release-grade `make signoff` from a clean checkout has run; the
  figures come from runs of single stages, each named in the table above.
- The project's floorplan check fails its macro-side item on the placed
  transpose partition: banks 10 and 11 have 48% and 7% of their input
  drivers on their pin side. The fix needs a rebuild of that partition,
  of the ECO on it and of the top.

## Tools

The project needs the tools of the `chip` machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3.11, and the
sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS`
counts as signed off. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: model self-test, scheduler grant trace, `signoff run --only lock,design,bench` at every level, synthesis and global placement of the transpose partition with its gate, `signoff run --early` at every level, floorplan and scan check |
| `make test` | model self-test, scheduler unit bench, tile bench |
| `make cases` | regenerates the vector cases in `tests/cases/` from the model |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | one stage of one level (`bconv_lane`, `bconv_xpose`, `bconv_tile`) |
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `views-LEVEL` | clock tree, routing (global, detailed, then the repair ECO on the routed database), GDS and hand-off views of one level |
| `make repair-LEVEL` | the repair stage alone: setup, hold and slew misses fixed on the routed database against extracted parasitics (drivers near the slew limit first take their SLVT twin), with the touched nets routed again (and, in the top, clock leaves rebuilt and delay ahead of clock gates whose enables miss) |
| `make views-early-LEVEL` | a partition's timing views from its global-routed database, so that the top's tree can be built while the partition is detail-routed; `views-LEVEL` replaces them |
| `make handoff` | every level of both revisions from synthesis to GDS, LEF, Liberty, netlist, SPEF and SDC, the ECO partition, the second revision's merged GDS and views, and the hand-off package `build/handoff/` with its manifest |
| `make signoff` | `make handoff`, then `signoff run` on every level of both revisions and the project's own checks (hours; outside CI) |
| `make eco-bconv_xpose`, `eco-signoff` | the functional ECO on the routed transpose partition, and its sign-off |
| `make own-checks`, `flat-timing`, `flat-timing-eco`, `clock-report-LEVEL`, `sched-loop`, `check-floorplan-LEVEL` | scan shift, four-state reset and SLVT share; flat timing across the hierarchy, compared with the view-based timing of the same layout, for each revision of the tile; clock insertion, skew and port-register skew; scheduler-loop slack; floorplan and scan targets |
| `make eco-tile`, `eco-tile-signoff`, `eco-tile-views` | the tile's second revision: merged GDS, sign-off, top views |
| `make model` | the Murphi models of the block-buffer protocol (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- `doc/spec.rst`: the specification (arithmetic, schedule, sizes, floorplan, clocking)
- `doc/interface.rst`: ports, registers and cycle timing of every level
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/protocol_model.rst`: the block-buffer protocol models
- `doc/period_table.rst`: the lane period for every S and T, from the model
- `runs/`: the table of runs and a record of each run that decided something
