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
top (`bconv_tile.png`, `route-9` without its repair stage), where the
partitions, the channels and the M7 straps with the chip's bands between
them can be read.

## Targets and results

Each figure names the run that made it (`runs/runs.rst`). The design is
**not signed off**. The lane (`route-6`), the transpose partition
(`route-7`) and its ECO revision (`eco-4`) pass sign-off (`SIGNOFF PASS`).
The top's run against the corrected partition views (`route-9`) is routed
with no marker, and its sign-off is open on timing, slew, port-register
skew and the views' derate (see status).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1,000 ps, WNS >= 0 | lane +124.0 ps (sign-off, route-6); xpose +33.9 ps (sign-off; an input port, wr_data to the staging register); xpose ECO +35.1 ps; tile -46.4 ps on the views (open), flat timing -24.4 ps (open; route-7b: -119.6 ps) | route-6, route-7, eco-4, route-9 |
| Hold at SS and FF | >= 0 | lane +6.1 ps, xpose +4.6 ps, xpose ECO +1.8 ps over every mode and corner (sign-off); tile -5.5 ps at FF on the views, flat timing -11.3 ps at SS from the lanes into the top (open) | route-6, route-7, eco-4, route-9 |
| Scheduler loop | closed at 1.0 GHz, room for the ECO | 302 ps slack (base, place-3); routed at SS: 466.1 ps base, 399.9 ps with oldest first | place-3, eco-4 |
| Grant trace against the model | cycle for cycle | 52,078 of 52,078 cycles, both policies | sched unit bench |
| Granted read to lane input register | within 6 cycles | 5 cycles | tile bench, every case |
| Sustained workload (S = 16, T = 24) | at most 102 tile cycles per coefficient (locked goal, one multiplier a lane) | 100 | workload case |
| Lane period | (S + S T) / M plus stalls | within 0.4% for every S and T at M = 1 | doc/period_table.rst |
| Cells (estimate 126,000) | lane 24,000, xpose 19,000, top 11,000 | placed: lane 22,044, xpose 14,358, top 13,266; routed: lane 24,121, xpose 12,826, top 15,333 (without its repair stage) | route-6, route-7, route-9 |
| SRAMs | 24 | 24 (16 banks, 2 tables in each of 4 lanes) | place-3 |
| Utilization (cells over core less macros) | lanes 54%, xpose 46% | 53.2%, 45.8% | route-6 (placed) |
| Top channels | at most 12 um | west strip 12.00 um, channels A and B 8.90 um, south 10.26 um | route-6 |
| Outline | 2:1 | 299.16 x 149.58 um | place-3 |
| SLVT share | at most 35% at each level | routed: lane 7.57%, xpose 9.89%, top 4.91% | route-6, route-7, route-7b (`runs/route/own_checks_route7b.txt`) |
| Scan | 16 chains, balanced | lane 3 x 1,284, xpose 1,045 / 1,046, top 1,494 / 1,494; each shifts in simulation on the routed netlists | route-6, route-7, route-7b |
| Static IR drop | 1.5% per level (3% in all) | lane 0.47% (3.3 mV, estimate: SRAMs at 3 mW on a typical-only model); xpose 0.57% (4.0 mV, estimate); top 1.27% VDD, 1.42% VSS (8.9 and 10.0 mV, estimate; the partitions' abstracts loaded at their pins) | route-6, route-7, route-7b |
| Power, sustained workload | reported | lane 21.3 mW (estimate, same model); xpose 95.6 mW, of which 93.1 mW in the 16 SRAMs (estimate, same model); tile 183.8 mW (estimate) | route-6, route-7, route-9 |
| DRC, LVS, antennas | clean | lane, xpose and xpose ECO clean (ASAP7 has no antenna rules); top clean (DRC on 90 of 450 windows, as the command samples) | route-6, route-7, eco-4, route-9 |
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
  no router marker, proved equal to the ECO netlist). Nets that only lose
  loads keep their routes, which cured eco-3's 52 markers
  (`runs/eco.rst`, section 6.2);
- the partitions' timing views: they were written without their wires, so
  the top was balanced to a transpose-partition latency about 80 ps short
  and sign-off passed a path that flat timing missed by 119.6 ps. Views are
  now written on the extracted SPEF with the top's clock slew, an input
  slew budget that they carry as pin limits, and the top's SDC derates them
  once (`runs/views.rst`);
- flat timing now compares itself with a view-based session of the same
  layout, instance by instance (clock arrival, output arrivals, boundary
  slacks, 10 ps), and fails on a view whose arcs are a third short;
- the top's flow: the register tree is delayed behind late partitions, the
  repair stage pads its new cells, retries DRT-1231 with the pin read from
  the router's own output, and brings port registers to the mean clock
  arrival (`port_skew.tcl`); the tile's abstract leaves the M7 bands open;
  the scan enable has a designed tree (committed after route-9 was placed,
  so not yet in a routed run);
- the second revision's sign-off configuration (`signoff/bconv_tile_eco.toml`)
  and its GDS merge (`make eco-tile`), not yet run.

**RTL freeze** is declared at commit b651d68 (coverage 90% of lines and
branches, mutants caught at every level; `runs/rtl_freeze.rst`). No RTL
has changed since.

Open (each a row in `signoff/pending`, the one list of open items; rows
keyed by a project check name the own checks that fail):
- The top is not signed off. Route-9, placed and routed against the
  corrected views, routed with no marker. Its repair stage stopped on
  DRT-1231 at four lane-queue scan inputs in its first attempt, and its
  retry stuck at 559 markers (rerouted clock nets against the supply
  rails) and was stopped, so its layout was finished without that stage
  and signed off to measure the views:
  `SIGNOFF FAIL` (`runs/route/bconv_tile_signoff.txt`, recorded). DRC, LVS,
  IR, routing, power, equivalence and gate-level simulation pass. Open are
  setup (-46.4 ps at SS from `out_ready`) and hold (-5.5 ps at FF), slew
  (43 pins at SS, crossing buffers and the input queue's scan enable),
  port-register skew (149.4 ps at SS: eight lane-queue registers hung
  114 um from their driver behind three clock-leaf repeaters), and the SDC
  check, which wants a 5% late derate on the views too
  (`bconv_tile:sdc`). Flat timing on the same layout misses setup by
  24.4 ps and hold by 11.3 ps (route-7b: -119.6 ps), and its comparison
  with the views fails (`runs/views.rst`, section 4).
- The views' format can't follow the layout within 10 ps: one table
  serves early and late, and input constraints are single values for the
  budgeted slew (`flat-timing:views`).
- The second revision of the tile (`make eco-tile`,
  `signoff/bconv_tile_eco.toml`) and its flat timing have not run.
- Not run on route-9: the scan shift simulation, the four-state reset
  check and the SLVT share (their figures in the table are route-7b's),
  and of the bad-input cases of flat timing and the clock report only the
  stale-view case (`tests/sta/test_bad.sh`).
- No release-grade `make signoff` from a clean checkout has run; the
  figures come from runs of single stages, each named in the table above.
- The project's floorplan check fails its macro-side item on the placed
  transpose partition: banks 10 and 11 have 48% and 7% of their input
  drivers on their pin side.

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
