# Trammel-BCONV

Trammel-BCONV is the RNS basis-conversion tile (ModUp/ModDown) of an FHE
accelerator. It converts CKKS polynomials coefficient by coefficient from up
to 16 source limbs to up to 24 target limbs with 28-bit low-Hamming-weight
moduli, in ASAP7 at 1.0 GHz. The tile is a top (`bconv_tile`) with one
transpose partition (`bconv_xpose`, 16 SRAM banks and the bank scheduler) and
four identical lane partitions (`bconv_lane`, two table SRAMs each).

![Placed tile: transpose partition west, four lanes east, M7 bands](runs/placement/bconv_tile.png)

The routed lane is in `runs/route/bconv_lane.png`.

## Targets and results

Each figure names the run that made it (`runs/runs.rst`). The design is
**not signed off**: the lane has been routed and run through `signoff run`
(26 checks pass, IR drop fails), and the transpose partition and the top
are not routed yet.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1,000 ps, WNS >= 0 | placed, ideal clocks: lane +132.2 ps, xpose +115.4 ps, tile +57.1 ps | place-3 |
| Hold at SS and FF | >= 0 | lane +6.1 ps over every mode and corner (sign-off); xpose and tile not routed | route-2 |
| Scheduler loop | closed at 1.0 GHz, room for the ECO | 302 ps slack (base, place-3), 334 ps with oldest first (eco-trial) | place-3, eco-trial |
| Grant trace against the model | cycle for cycle | 52,078 of 52,078 cycles, both policies | sched unit bench |
| Granted read to lane input register | within 6 cycles | 5 cycles | tile bench, every case |
| Sustained workload (S = 16, T = 24) | at most 51 tile cycles per coefficient (locked goal, two multipliers) | 100 with one multiplier a lane (open, see status) | workload case |
| Lane period | (S + S T) / M plus stalls | within 0.4% for every S and T at M = 1 | doc/period_table.rst |
| Cells (estimate 126,000) | lane 24,000, xpose 19,000, top 11,000 | lane 22,044, xpose 14,316, top 13,035; 115,527 placed in all | place-3 |
| SRAMs | 24 | 24 (16 banks, 2 tables in each of 4 lanes) | place-3 |
| Utilization (cells over core less macros) | lanes 54%, xpose 46% | 53.2%, 45.7% | place-3 |
| Top channels | at most 12 um | 9.94 um (W, A, B), 10.26 um (south) | place-3 |
| Outline | 2:1 | 299.16 x 149.58 um | place-3 |
| SLVT share | at most 35% at each level | lane 7.7%, xpose 8.1%, top 4.6% | place-3 |
| Scan | 16 chains, balanced | lane 3 x 1,284, xpose 1,045 / 1,046, top 1,494 / 1,494; each shifts in simulation | place-3 |
| Static IR drop | 1.5% per level (3% in all) | lane VSS 1.89% (fails), VDD within; xpose and tile not run | route-2 |
| DRC, LVS, antennas | clean | lane clean (no marker beyond a stock block's; ASAP7 has no antenna rules); xpose and tile not run | route-2 |
| Functional ECO | oldest block first on the routed partition | not yet done | - |


## Status

Closed:
- specification, interface, design review, cycle-exact model, and the RTL of
  every level at full size;
- the tile bench (nine cases, cycle by cycle against the model and checked by
  its own arithmetic), the scheduler's grant-trace bench (both policies) and a
  unit bench of the transpose partition; coverage and mutants pass at every
  level (`signoff run --only lock,design,bench,coverage,mutants`);
- synthesis, floorplan, power grid, scan and placement of every level, with
  positive setup slack at SS after placement; the floorplan and scan check
  and `signoff run --early` pass at every level;
- clock tree, routing, GDS and views of the lane, with every sign-off check
  but IR drop passing (`runs/backend.rst`).

**RTL freeze** is declared at commit b651d68 (coverage 90% of lines and
branches, mutants caught at every level; `runs/rtl_freeze.rst`). After it an
RTL change needs a reason from a report, a review or a failing test.

Open:
- `bconv_tile:goals:bench_cycles_per_coefficient` (in `signoff/pending`): the
  plan's rule set one multiplier a lane (22,008 cells against 37,198 for two),
  which halves throughput; the locked goal of 51 was written for two.
- `bconv_lane:ir:drop/VSS` (in `signoff/pending`): 1.89% against 1.5% on
  the routed lane, in the strip between the tables and the east edge, where
  the M5 straps stop at the tables' keep-out.
- The transpose partition's clock tree: its gated branches come out late
  (141 ps of spread), hold repair adds 2,199 buffers in the bank channels and
  legalization fails (`runs/backend.rst`); its earlier routing attempt also
  overflowed those channels. The top waits for its routed views.
- Full sign-off runs of the transpose partition and the top; flat timing on
  routed netlists.
- The functional ECO (oldest block first) on the routed transpose partition.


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
| `make cts-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `views-LEVEL` | clock tree, routing, GDS and hand-off views of one level |
| `make handoff` | every level from synthesis to GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | `make handoff`, then `signoff run` on every level and the project's own checks (hours; outside CI) |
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
