# Trammel-BCONV

Trammel-BCONV is the RNS basis-conversion tile (ModUp/ModDown) of an FHE
accelerator. It converts CKKS polynomials coefficient by coefficient from up
to 16 source limbs to up to 24 target limbs with 28-bit low-Hamming-weight
moduli, in ASAP7 at 1.0 GHz. The tile is a top (`bconv_tile`) with one
transpose partition (`bconv_xpose`, 16 SRAM banks and the bank scheduler) and
four identical lane partitions (`bconv_lane`, two table SRAMs each).

![Placed tile (run place-3): transpose partition west, four lanes east, M7 bands](runs/placement/bconv_tile.png)

The routed lane is in `runs/route/bconv_lane.png` (run `route-4`, which
`route-6` repeated with the same figures), the routed transpose
partition in `runs/route/bconv_xpose.png` (run `route-6`) and the routed top in `runs/route/bconv_tile.png`
(`route-6`).

## Targets and results

Each figure names the run that made it (`runs/runs.rst`). The design is
**not signed off**. Run `route-6` rebuilt every level from an empty build
folder. The lane passes sign-off (`SIGNOFF PASS`). The transpose partition
is routed to GDS with every check passing but one: five pins of one
scan-enable net are 1.3 ps over the slew limit at FF. The top is placed,
its tree built and detail-routed with no router marker; its GDS and views
were written from the detailed route without the repair stage, whose run on
the top had not ended, and its sign-off run is listed in `runs/backend.rst`
(section 3.3) and `signoff/pending`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1,000 ps, WNS >= 0 | lane +124.0 ps (sign-off); xpose +33.9 ps (sign-off; an input port, wr_data to the staging register); tile -13.6 ps after detailed routing (flow, extracted; routed views) | route-6 |
| Hold at SS and FF | >= 0 | lane +6.1 ps, xpose +4.6 ps over every mode and corner (sign-off); tile -35.5 ps at SS, -54.2 ps at FF after detailed routing (flow, extracted): the top's tree was built against the transpose partition's early view, whose clock path was 97 ps longer than the routed view's | route-6 |
| Scheduler loop | closed at 1.0 GHz, room for the ECO | 302 ps slack (base, place-3); routed: 456.8 ps base, 377.8 ps with oldest first | place-3, eco-2 |
| Grant trace against the model | cycle for cycle | 52,078 of 52,078 cycles, both policies | sched unit bench |
| Granted read to lane input register | within 6 cycles | 5 cycles | tile bench, every case |
| Sustained workload (S = 16, T = 24) | at most 51 tile cycles per coefficient (locked goal, two multipliers) | 100 with one multiplier a lane (open, see status) | workload case |
| Lane period | (S + S T) / M plus stalls | within 0.4% for every S and T at M = 1 | doc/period_table.rst |
| Cells (estimate 126,000) | lane 24,000, xpose 19,000, top 11,000 | placed: lane 22,044, xpose 14,358, top 13,279; routed: lane 24,121, xpose 12,826, top 14,205 | route-6 |
| SRAMs | 24 | 24 (16 banks, 2 tables in each of 4 lanes) | place-3 |
| Utilization (cells over core less macros) | lanes 54%, xpose 46% | 53.2%, 45.8% | route-6 (placed) |
| Top channels | at most 12 um | west strip 12.00 um, channels A and B 8.90 um, south 10.26 um | route-6 |
| Outline | 2:1 | 299.16 x 149.58 um | place-3 |
| SLVT share | at most 35% at each level | routed: lane 7.57%, xpose 9.83%, top 4.95% | route-6 (`runs/route/own_checks_route6.txt`) |
| Scan | 16 chains, balanced | lane 3 x 1,284, xpose 1,045 / 1,046, top 1,494 / 1,494; each shifts in simulation on the routed netlists | route-6 |
| Static IR drop | 1.5% per level (3% in all) | lane 0.47% (3.3 mV, estimate: SRAMs at 3 mW on a typical-only model); xpose 0.57% (4.0 mV, estimate); top 2.57% VDD, 2.21% VSS (18 mV, estimate; over the limit, open) | route-6 |
| Power, sustained workload | reported | lane 21.3 mW (estimate, same model); xpose 95.6 mW, of which 93.1 mW in the 16 SRAMs (estimate, same model) | route-6 |
| DRC, LVS, antennas | clean | lane and xpose clean (ASAP7 has no antenna rules); top clean (DRC on 90 of 450 windows, as the command samples) | route-6 |
| Functional ECO | oldest block first on the routed partition | patch of 90 new cells and 42 spares on the routed base of route-5, proved equal to the ECO netlist; sign-off 25 checks pass, the open ones are the base's | eco-2 |


## Status

Closed:
- specification, interface, design review, cycle-exact model, and the RTL of
  every level at full size;
- the tile bench (nine cases, cycle by cycle against the model and checked by
  its own arithmetic), the scheduler's grant-trace bench (both policies) and a
  unit bench of the transpose partition with cases for both policies;
  coverage and mutants pass at every level;
- synthesis, floorplan, power grid, scan and placement of every level, with
  positive setup slack at SS after placement; the floorplan and scan check
  and `signoff run --early` pass at every level;
- the lane: clock tree, routing, GDS, views and `SIGNOFF PASS`
  (`runs/route/bconv_lane_signoff.txt`, recorded in `runs/signoff.csv`);
- the transpose partition's clock tree (SRAMs on a tree of their own),
  routing with no router marker, GDS and views (`route-6`); its sign-off
  passes every check but one slew item (below);
- the top's floorplan, crossing cuts, clock tree and detailed routing with
  no router marker (`route-6`);
- the functional ECO flow (`make eco-bconv_xpose`, `runs/eco.rst`).

**RTL freeze** is declared at commit b651d68 (coverage 90% of lines and
branches, mutants caught at every level; `runs/rtl_freeze.rst`). After it an
RTL change needs a reason from a report, a review or a failing test. No RTL
has changed since.

Open (each a row in `signoff/pending`, the one list of open items; rows keyed by a project check name the own checks that fail):
- `bconv_tile:goals:bench_cycles_per_coefficient`: the plan's rule set one
  multiplier a lane (22,008 cells against 37,198 for two), which halves
  throughput; the locked goal of 51 was written for two.
- The transpose partition's sign-off (`route-6`,
  `runs/route/bconv_xpose_signoff.txt`, recorded in `runs/signoff.csv`):
  five pins of one scan-enable net are 1.3 ps over the 0.32 ns slew limit
  at FF. The repair stage's slew margin for the partition is now 15%, which
  found and buffered them in a second repair pass; that pass's detailed
  route was stopped unfinished, so the margin has not yet been through a
  whole run.
- The top's sign-off (`route-6`, `runs/route/bconv_tile_signoff.txt`,
  recorded in `runs/signoff.csv`): DRC, LVS, routing, grid, equivalence,
  gate-level simulation and power pass; open are slack, electrical (slew),
  clocks (port skew and one leaf's slew), IR and levels. Its tree was
  balanced against the transpose
  partition's early view, which overstated the partition's clock path by
  97 ps, so the routed top misses hold on paths between the partition and
  the top's registers (-54.2 ps at FF), and setup by 13.6 ps. Its GDS comes
  from the detailed route without repair: the repair stage's first run
  did not end its incremental global route, and its second, with the
  partition's pin rebalanced, stopped in detailed routing on a pin without
  access (DRT-1231) that its retry could not name; the retry now reads the
  pin from the log (tried on that log only). The next run builds the top's tree against the routed
  views (the committed flow's order) and then runs the repair stage.
  Sign-off figures: `runs/backend.rst`, section 3.3, and `signoff/pending`.
- The top's static drop is 2.57% (VDD) and 2.21% (VSS) against 1.5%, in
  the middle of the transpose partition, which the top feeds only through
  its M7 pairs onto the partition's M6 pins; the grid over the partition
  needs more M7 or more M7 to M6 vias (`signoff/pending`).
- Flat timing of the routed tile runs and fails: setup -40.5 ps at SS (the
  top into a lane), hold -0.5 ps at FF, one loaded driver without
  parasitics; it disagrees with the views on the transpose partition's
  outputs by about 80 ps of hold (`runs/backend.rst`, section 3.3).
- The ECO on the `route-6` base (`make eco-bconv_xpose`) has not run to
  its end: its first attempt stopped on a dont_touch spare tie (fixed in
  `flow/eco/eco.tcl`), and the second was stopped to free the machine for
  the top. The own checks (`make own-checks`: scan shift, four-state reset,
  SLVT share) pass on `route-6` (`runs/route/own_checks_route6.txt`); the
  clock report passes the lane and the transpose partition and fails the
  top on one leaf's clock slew (191.7 ps at TT, limit 60 ps); the floorplan
  checks were not run on `route-6`.
- The project's floorplan check fails its macro-side item on the placed
  transpose partition (`place-4`): bank 11 has 7% of its input drivers on its
  pin side (`runs/backend.rst`, section 2.2).
- The ECO revision of record is `eco-2`, on the `route-5` base, whose
  databases were lost with a replaced machine (`SIGNOFF OPEN`, carrying
  that base's open items).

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
| `make repair-LEVEL` | the repair stage alone: setup, hold and slew misses fixed on the routed database against extracted parasitics, with the touched nets routed again (and, in the top, delay ahead of clock gates whose enables miss) |
| `make views-early-LEVEL` | a partition's timing views from its global-routed database, so that the top's tree can be built while the partition is detail-routed; `views-LEVEL` replaces them |
| `make handoff` | every level from synthesis to GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | `make handoff`, then `signoff run` on every level and the project's own checks (hours; outside CI) |
| `make eco-bconv_xpose`, `eco-signoff` | the functional ECO on the routed transpose partition, and its sign-off |
| `make own-checks`, `flat-timing`, `sched-loop`, `check-floorplan-LEVEL` | scan shift, four-state reset and SLVT share; flat timing across the hierarchy; scheduler-loop slack; floorplan and scan targets |
| `make model` | the Murphi models of the block-buffer protocol (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- `doc/spec.rst`: the specification (arithmetic, schedule, sizes, floorplan, clocking)
- `doc/interface.rst`: ports, registers and cycle timing of every level
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/protocol_model.rst`: the block-buffer protocol models
- `doc/period_table.rst`: the lane period for every S and T, from the model
- `runs/`: the table of runs and a record of each run that decided something
