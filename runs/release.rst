.. ===========================================================================
.. release.rst : the release-grade make signoff
.. ===========================================================================

======================================
Run record: release-grade make signoff
======================================

A release-grade run builds every level of both revisions from a clean
checkout with an empty build folder, with one command:

.. code-block:: text

   git clone ... && cd trammel-bconv && make signoff RELEASE=1

The build folder was a link to an empty folder outside the checkout. The
command builds the two partitions side by side (routing on seven threads
each, every other stage on four), then the top (routing on twelve) while
the ECO and the partitions' sign-off run beside it, then signs off the top
and the second revision and runs the project's own checks. Every step
leaves a stamp of its inputs (``flow/stamp.sh``), so a run that stops is
taken up again by the same command in a new checkout of the same sources.

1 Decisions
===========

The flow of the release run differs from that of the layouts of record
(lane route-6, transpose partition route-7, ECO eco-4, top route-11) in
the following points, each taken from a run that showed the cause.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Record
   * - Transpose partition: drive registers held at their bank pins during
       global placement, banks 4 and 11 facing the scheduler, SRAM tree
       without dummy loads
     - floorplan check: banks 10 and 11 with 48% and 7% of their drivers on
       their pin side
     - drive_registers.rst 1 to 3 (run xb)
   * - Transpose partition: detailed route without the tree's
       double-spacing rule
     - run xb held at 8 markers on crossbar clock-gate nets against the
       rails; 0 markers in 46 min without the rule
     - drive_registers.rst 5 (run xb2)
   * - Port budgets read again once parasitics are in (tree, global route
       and repair stages)
     - the repair stage timed out_ready at -17.3 ps where sign-off has it
       met, from a reference register picked without wires
     - backend.rst 3.6
   * - Transpose partition: designed scan-enable tree in 30 um regions
     - first attempt (section 2): 15 SE pins over the slew limit at FF
     - this record, section 2
   * - Top: three repair rounds
     - route-11b: the second round left -1.5 ps of hold at FF
     - backend.rst 3.5
   * - Stamps, the build as a dependency graph, pinned thread counts
     - a release run takes longer than a working session, and a layout
       repeats exactly only at the same thread count
     - README, "Use"

2 First attempt (rel-1)
=======================

The first start, at commit de1b37a, was stopped after 15 minutes to take
in the port-budget change (backend.rst 3.6). The attempt at commit 3e7c5b5
ran for two hours. The transpose partition reproduced run xb's placement
and tree exactly (tree stage: setup +34.3 ps, hold +27.8 ps at SS), and
the lane route-6's layout (24,121 cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Detailed route
     - Result
   * - bconv_lane
     - 0 markers, 86 min
     - repair stage left the database unchanged (no miss); sign-off was
       stopped with the run
   * - bconv_xpose
     - 0 markers, 56 min
     - SIGNOFF FAIL on one item, slew at FF; setup +18.4 ps, hold +3.9 ps;
       every other check passed, the record check included

The failing pins were 15 SE pins of the staging registers, which stand in
one column along the partition's west edge:

.. code-block:: text

   fail slew/func/FF 15 pins over; worst wire1302/A 0.3319 ns (at most 0.32),
        u_staging.second[102]$_DFF_P_/SE 0.3314 ns (at most 0.32)

Their net had 63 pins over 30 um, driven by a BUFx24 at its south end. The
repair stage saw the same slew (331.9 ps at FF after its round), had swapped
the driver to SLVT and inserted 2 buffers elsewhere, and left the net. The
scan enable of the transpose partition now gets the designed tree that the
top has had since route-10 (``scan_enable_tree.tcl``), with 30 um regions in
place of 60 um ones, so that each branch drives at most 32 leaves of at
most 16 pins: 14 branches and 196 leaves. Because the tree script is shared,
the change restarted both partitions; the attempt was stopped with the top
in global placement and the ECO in its route.

3 Second attempt (rel-2): partitions and ECO
============================================

The second attempt started at commit bc3f249 with an empty build folder.
The partitions and the ECO were built and signed off as follows (wall
times from ``flow/stage_times.sh``; sign-off with the release bars).

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time
     - Detailed route
     - Sign-off
     - Setup / hold
   * - bconv_lane
     - 114 min (route 82 min on 7 threads)
     - 0 markers
     - SIGNOFF PASS, 29 checks
     - +124.0 / +6.1 ps
   * - bconv_xpose
     - 99 min (route 62 min on 7 threads)
     - 0 markers
     - FAIL on the record only (setup +10.1 ps against route-7's
       +33.9 ps); PASS, 28 checks, with ``--record``
     - +10.1 / +7.3 ps
   * - bconv_xpose_eco
     - 43 min (ECO route 25 min on 4 threads)
     - 0 markers
     - FAIL on the record only (setup +9.2 ps against eco-4's +35.1 ps);
       PASS, 29 checks, with ``--record``
     - +9.2 / +7.5 ps

The lane is route-6 again, cell for cell (24,121 cells, the same sign-off
figures), from a thread count of seven where route-6 had eight. The
transpose partition placed at +102.6 ps and globally routed at +14.8 ps
(hold +6.6 ps at FF) with 196 scan-enable leaves; its repair stage swapped
one cell and moved one, without rerouting, and its electrical check passes
at every corner (worst slew 271.8 ps at SS). Its worst setup path is a port
path, ``wr_data[204]`` into ``u_staging.head[204]``. The floorplan check
passes on its placed database (20 of 20 items; macro logic side 16 of 16,
worst 98%).

The routed picture of rel-2's transpose partition is
``runs/route/bconv_xpose_rel2.png``, and the sign-off verdicts of this
section are excerpted in ``runs/route/release_rel2_signoff.txt``. The lane's
picture is route-6's (``runs/route/bconv_lane.png``), since the layout is
the same.

The ECO on that base changed 90 cells (42 spares used, 235 base cells
removed), proved equal to the ECO netlist before routing (0 of 3,107 points
differ), and routed without a marker. The scheduler loop, routed, at SS:

.. code-block:: text

   base     SS       loop_setup      472.0 ps   (no wires; see below)
   eco      SS       loop_setup      380.9 ps   (no wires; see below)

These loop figures, and the stage's own report of -4.6 ps of hold at SS
and -11.4 ps at FF on both revisions, were timed without wires: the ECO
stage's timing script extracted the parasitics but did not read them back.
Fixed and run again on this run's databases (``runs/eco.rst`` 7), it gives
setup +10.1 ps and +9.2 ps at SS (sign-off's figures), hold +10.7 ps and
+12.7 ps at FF, and the scheduler loop at SS +311.9 ps in the base and
+110.2 ps with oldest first.

The ECO flow writes the list of base cells that the patch removes into
``signoff/bconv_xpose_eco.toml`` (``flow/eco/frozen_except.py``); on the new
base it names ``place301`` and the ties of spares 22 and 44 in place of
``place278`` and spares 23 and 46.

4 Second attempt (rel-2): the top
=================================

The top started once both partitions had their routed views, 116 minutes
into the run. It placed at +1.4 ps (14,073 cells), built its tree at
+3.4 ps and globally routed at -32.4 ps setup at SS, on the port path
``out_ready`` into the clock-gate enable of ``u_output.u_beat_gate``
(route-11: +4.2 ps). Its detailed route ended without a marker in
57 minutes on twelve threads (route-11: 81 minutes on ten). Extracted
before the repair stage, it stood at -11.7 ps setup at SS (TNS -31.6 ps)
and -4.0 ps hold at FF (TNS -35.6 ps), for the stage's three rounds to
close; route-11 entered the stage at -35.0 ps.

The first repair round changed 105 cells (18 slew buffers in 22 nets, 72
hold buffers, 15 SLVT swaps by slew) and routed its 98 nets again without a
marker in 39 minutes, then stopped reading the constraints again for its
report:

.. code-block:: text

   [ERROR STA-0340] cannot open '/work/rel/constraints/3.func.sdc'.
   Error: route_repair.tcl, 189 STA-0340

``port_skew.tcl``, which the top's repair sources, used the global ``level``
as its loop variable and left it at 3; the port-budget change
(backend.rst 3.6) read the SDC by that name. Neither partition sources that
script, so their stages were unaffected. The loop now has a name of its own,
and the constraints are read by the level's name from the environment
(commit f5af75e). Because the change is in the shared scripts, every stamp
lapsed, and the run was started again from an empty build folder as rel-3.
The change does not alter what the partitions' stages compute, so rel-3 is
expected to rebuild rel-2's partitions and ECO exactly; that is to be seen
in rel-3's records, not assumed.

A trial (rel-2b) ran the top's second round with the fixed scripts on
rel-2's first-round database, which the round had saved before it stopped,
in a scratch folder. The round's before and after figures:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at FF
     - Changes
   * - after the first round (extracted)
     - -2.2 ps
     - -1.0 ps
     - 105 cells, 98 nets routed again, 0 markers
   * - after the second round (extracted)
     - -27.0 ps (TNS -60.4 ps)
     - -12.8 ps (TNS -29.3 ps)
     - 29 cells (2 slew buffers, 20 hold buffers), 31 nets routed again,
       0 markers

After the second round the worst setup paths run from
``u_output.out_valid`` into the enables of the clock gates
``u_config.u_word_gate`` (-27.0 ps), ``u_queue_input.u_head_gate``
(-16.9 ps) and ``u_config.u_held_gate`` (-16.5 ps), and the worst hold
paths from the lane queues into ``lane_res_ready[0]`` and
``lane_res_ready[3]`` (-12.8 and -10.4 ps at FF). These are the gate-enable
and port paths that route-11's rounds traded against each other; the round
met them on its estimates and missed them once routed. The third round, on
the trial's second-round database, changed 444 cells and routed 420 nets
again without a marker, and closed the stage's own timing once routed:
setup +13.0 ps at SS (TNS 0), hold +0.3 ps at FF (TNS 0). Sign-off was not
run on the trial, which is a scratch database outside the release run.

5 Trial rel-2b: timing, electrical and clock checks
====================================================

The trial's third-round database was finished and its views written in
the stock stages (``make -f flow/backend.mk finish-bconv_tile
views-bconv_tile``, two threads, scratch folder ``/var/cache/trammel-fix``,
with rel-2's partitions), and sign-off ran on it with ``--only timing``
(``signoff run signoff/bconv_tile.toml --only timing``; the other groups,
the record and the partitions' own checks were not run):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  electrical   7 of 13 items passed
         slew/func/SS: 5 pins over; worst place2267/A 0.3482 ns (at most 0.32)
         slew/func/TT: 2 pins over; worst place2267/A 0.3266 ns, u_xpose/scan_en 0.09927 ns (at most 0.095)
         slew/func/FF: 1 pins over; worst u_xpose/scan_en 0.08596 ns (at most 0.075)
   FAIL  clocks       8 of 10 items passed
         slew/func/TT: 66.656 ps (at most 60), lane_res_ready[3]$_SDFF_PN1_/CLK; 2 of 2988 pins over
   figures: setup_slack_ns=0.01269 hold_slack_ns=0.000305

Port-register skew passed at 49.4 ps at SS against 50 ps
(``lane_res_ready[2]``), which the repair stage's port-skew step had left
at +44.9 ps with no buffer above it. The causes, read in the finished
database with its extracted parasitics:

* ``place2267/A``, ``place1866/A``, ``place2269/A``, ``place2273/A``: four
  two-pin nets from the placement's buffers at the west edge of lane 0
  (x = 86 to 88 um) to buffers at lane 1's west edge (x = 196 to 197 um),
  the channel registers' ``rd_data`` to lane 1, 110 um over lane 0 with
  30 to 33 fF of wire, driven by BUFx3. Global route estimated them at 300
  to 316 ps; routed they have 324 to 348 ps. All three repair rounds
  listed them and left them: ``repair_design`` in that stage, with the
  routed SPEF read for each corner, did not take up those nets (run again
  alone on the finished database, it repaired 8 other nets and left these
  four; it also warns EST-0027, no estimated parasitics).
* ``u_xpose/scan_en``: the transpose partition's scan-enable pin
  (12.6 fF) shares a leaf of the top's scan-enable tree with ten flops
  spread over 52 um. The tree's nets are kept from repair by design.
* ``lane_res_ready[3]`` and ``u_output.out_valid``: the third round's
  port-skew step moved both late registers up onto the net of a clock-leaf
  repeater 74 um away (within its reach of 80 um). The flow times the
  slow and fast corners and never the clock slew at TT, where sign-off
  holds it to 60 ps.

Fixes for the next top build, first in the top's settings only, so that
the partitions' stamps would hold (commit 43fb95f): scan-enable regions of
30 um in place of 60; global route's repair 15% under the slew limit; a
repair-stage hold margin of 6 ps in place of 3. Section 6 gives the fixes
that then had to go into the shared scripts. The port-skew step is in the shared
scripts, whose change lapses every stamp, and was left as it is for rel-3.
A shorter reach alone would not serve: the two registers were 75.8 ps late
and came to -4.3 ps by the move, so without it the port-register skew
(limit 50 ps) fails. What the step lacks is a buffer of its own beside a
register that it hangs on a far net, or a check of the clock slew at TT.

6 Third attempt (rel-3)
=======================

Rel-3 started at commit f5af75e with an empty build folder
(``/var/cache/trammel-rel``) and was stopped by the end of a session in the
partitions' detailed routes. ``make signoff RELEASE=1`` in a new clone at
174911c, sharing the build folder, went on from there: the stamps skipped
synthesis to global route of both partitions. The fixed ECO timing script
(a5e1aae) and the top's settings (43fb95f) were pulled into that clone
before their stages started; neither is in a partition's stamp.

Both partitions came out as rel-2's: the detailed routes' marker counts
were the same at every iteration (lane 7,806, 1,065, ... 0; transpose
partition 10,400, 3,514, ... 0), and the reports of the repair stage and
of the views were equal line for line but for run times. Both signed off
with the release bars, the record check included (rel-2's figures were
recorded):

.. code-block:: text

   SIGNOFF PASS bconv_xpose: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bconv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   bconv_lane   setup +124.0 ps, hold +6.1 ps, 21.3 mW, IR drop 0.47% (estimate)
   bconv_xpose  setup  +10.1 ps, hold +7.3 ps, 95.6 mW, IR drop 0.57% (estimate)

The ECO gave rel-2's patch and layout again, and the fixed timing script
rel-2's corrected figures (``runs/eco.rst`` 7); the ECO partition signed
off with the release bars too (``SIGNOFF PASS bconv_xpose_eco: 30
passed``). The three verdicts are excerpted in
``runs/route/release_rel3_signoff.txt``. The top, with the settings of 43fb95f, built its
tree at +3.4 ps setup at SS and -5.9 ps hold at FF (15,038 cells; rel-2:
+3.4 ps, 15,033), and globally routed at -9.3 ps setup at SS and +2.4 ps
hold at FF (rel-2: -32.4 ps). Its global route's report names one pin far
over the slew limit: ``_14179_/A`` at 407 ps against 320, on a net from the
crossing buffer ``crossing_W_222`` at the transpose partition's south-west
corner to an inverter 186 um away, after a setup repair that removed eight
buffers.

The repair stage cannot mend such a net. Its resizer has no parasitics of
its own there: the stage reads the extracted SPEF for the timer, and
``repair_design`` and ``repair_timing`` warn EST-0027 (no estimated
parasitics, wire-load models used) and judge every net without wires. Read
again alone on the trial's finished database, ``repair_design`` found six
violations of pin load only, repaired none of the four long nets over
lane 0, and left them at 324 to 348 ps. It explains the trial's rounds as
well: each timed its own new cells without wires (round 2 met -2.2 ps so
and came out at -27.0 ps once routed). Tried on the trial's databases:

* ``estimate_parasitics -global_routing`` after the incremental global
  route had started, then the SPEF read again: on the finished database
  the timer read sign-off's slack (+13.0 ps, +0.3 ps) and ``repair_design``
  buffered all four nets. In the stage, after the clock steps have added
  nets, it stops with EST-0005 (no global route for the new nets), and
  made before the clock steps it stops the repair with EST-0104
  (inconsistent parasitics state); ending and starting the incremental
  route again in between stops with RSZ-0074 (no tree from the global
  routes for an untouched net).
* ``estimate_parasitics -placement`` after the clock steps, then the SPEF
  again: the round ran through (543 cells, 503 nets routed again, 0
  markers; setup +10.4 ps at SS, hold +0.9 ps at FF once routed), but the
  resizer, estimating from the placement, saw no violation on the four
  long nets and left them.
* Upsizing the four drivers on the finished database: BUFx6f gives 293 to
  315 ps, BUFx12f 278 to 299 ps (the wire dominates).

So the repair stage stays as it was, and such nets are to be mended before
it, where the resizer sees global-route wires: global route now repairs
slew once more after its timing repair where the level sets
``route_slew_after_timing`` (the top; commit 09e1504), with the top's 15%
margin. Run on rel-3's tree database (run grtest, fourteen threads), the
stage ended with no pin over the slew limit (five nets repaired in the
second pass), at -5.9 ps setup at SS and +3.2 ps hold at FF. The
partitions do not set it, so their stages compute what they computed in
rel-2 and rel-3.

The port-skew step now gives a register that it hangs on a net whose
driver is far away a clock buffer of its own beside it, its delay counted
in the choice (commit e4670e1, at 30 um). In the second test above it took
three of seven moves and routed without a marker. That database, finished
and signed off for timing only (run rel-2c), passed the clock slew at
every corner, but failed the port-register skew: ``lane_res_ready[0]``,
given a buffer 43 um from its new driver, came 62.3 ps late at SS (limit
50 ps; the step's own estimate was +64.2 ps). In rel-2b the same register,
hung directly at 43 um, had passed both; ``lane_res_ready[3]`` and
``u_output.out_valid`` at 74 and 79 um, buffered, came to +16.7 ps. The
threshold is therefore 60 um (commit 1b1e03c). The slew of the four long
nets failed as before in that test, since its resizer estimated from the
placement.

Both changes are in the shared scripts, so every stamp lapsed. Rel-3 was
stopped in the top's detailed route, whose repair rounds could not have
mended the net above, and the run started again as rel-4.

7 Fourth attempt (rel-4)
========================

Rel-4 first started at commit 09e1504 on 2026-12-28 at 00:36 and was
stopped 22 minutes later, in the partitions' placement, for the port-skew
threshold above; it started again at 1b1e03c at 00:58 with an empty build
folder (``/var/cache/trammel-rel4``, clone ``/work/rel``). The partitions'
stages compute what rel-2's did, since neither the global route's new step
nor the port-skew step runs for them; that is to be confirmed from rel-4's
records.

By 03:14 the partitions had come out as rel-3's (the same marker counts
at every iteration of both detailed routes, the same reports of the repair
stage and the views) and both had signed off with the release bars:

.. code-block:: text

   SIGNOFF PASS bconv_xpose: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bconv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO was running. The top built its tree as in rel-3 (+3.4 ps setup at
SS, 15,038 cells) and globally routed as in run grtest: -5.9 ps setup at
SS (TNS -11.7 ps), +3.2 ps hold at FF, 15,532 cells, and no pin over the
slew limit. Its detailed route, three repair rounds, finish and views, the
sign-off of both revisions of the tile, the hand-off package and the own
checks had not run when this was written. The session's end stopped the
run in the detailed route, and ``make signoff RELEASE=1`` in the same
clone took it up at 03:50 the next day.

The ECO partition signed off with the release bars (30 checks). The top's
detailed route ended with no marker at 04:51 (-30.6 ps setup at SS, -3.8 ps
hold at FF once extracted), and its three repair rounds gave:

.. code-block:: text

   round  before: setup SS  hold FF   after: setup SS  hold FF   cells  port-skew step
   5_3            -30.6     -3.8             -13.0     -14.9      314    7 moved, 8 'no buffer above' at +53 to +55 ps
   5_4            -13.0    -14.9              +9.5      +3.6      104    8 moved (up to +78 ps before), 4 delayed
   5_5             +9.5     +3.6              +8.6     -10.3       44    4 moved, 4 delayed, 3 at +51 ps left

No marker in any round. The top's sign-off with the release bars failed
two checks (``build/signoff/bconv_tile``; excerpt below and in
``runs/route/release_rel4_signoff.txt``; routed picture
``runs/route/bconv_tile_rel4.png``):

.. code-block:: text

   FAIL  slack   hold/func/FF: -10.3 ps, g_lane_queue[0]...entry[10]/QN to g_lane_queue[3].g_slot[0].u_queue.count[3]/SI; 4 of 6760 endpoints
   FAIL  clocks  port_skew/func/SS/clk: 65.2 ps (at most 50), g_lane_queue[1].g_slot[0].u_queue.count[0]/CLK; 7 of 665 port registers over
                 (TT 59.3 ps, FF 56.7 ps, the same register)
   PASS  electrical 13 of 13 (the slew fixes of section 6 hold: no pin over the limit)

The slew of the long nets and the clock slew at TT, which failed in trial
rel-2b, passed. The run was stopped at 06:18, while the top's DRC and the
second revision's sign-off were still running, since both misses come
from the flow and the second revision would repeat them; the hand-off
package and the own checks did not run.

8 Cause and fix of the port-register skew and the last round's hold
===================================================================

Read from rel-4's reports (``5_*_port_skew.txt``, ``*_clock_leaf.txt``)
and from the clock report's per-register list at global route:

* The 15 late port registers (the lane queues' counters of lanes 0, 1 and
  3, ``lane_res_ready[0]`` and ``[3]``, ``u_output.out_valid``) share one
  leaf chain from the tree stage: 15 pins 113 um from their tree buffer,
  chained from their own net with three repeaters, estimated 67 ps after
  the mean. The clock-leaf step went net by net, and the three chains that
  an upper net may take (``clknet_0_clk_E_regs``) had gone to groups of 8,
  1 and 4 pins before it came to these 15.
* The repair rounds' port-skew step then moved them up that chain, 30 to
  80 um, and the next round's clock-leaf step, whose reach is 30 um, chained
  the moved registers again. The port-skew step measured those on chains
  without wires (49.3 and 50.3 ps early) and delayed them by two buffers;
  its estimates missed by 35 to 92 ps. The moved registers' long clock
  wires also loaded the chain, and the registers left on it came 24 ps
  later in the next round (+54 to +78 ps).
* The third round's hold repair, timed on its own unrouted clock changes,
  left the capture clock of ``g_lane_queue[3].g_slot[0].u_queue.count[3]``
  10.3 ps short at FF.

Fixes (flow/scripts, so every stamp lapses):

* ``clock_leaf.tcl``: far-pin groups choose their start in order of size,
  the largest first. On rel-4's tree database (run t5, same partitions)
  the 15-pin group starts from ``clknet_0_clk_E_regs``, estimated 7 ps
  before the mean; at global route no port register is later than +33.8 ps
  at SS (placement estimate; rel-4: 15 registers at +42.3 to +43.1 ps).
  The one-pin group that lost the upper net's chain,
  ``g_lane_queue[1].g_slot[0].u_queue.read_pointer[0]``, comes 66.0 ps early,
  which the port-skew step's delay chain mends.
* ``clock_leaf.tcl`` leaves a register that the port-skew step placed
  (property ``port_skew_placed``) where it is.
* ``port_skew.tcl`` leaves a register whose clock path an earlier step of
  the same round changed for the next round, and counts the new clock wire
  in a move's estimate (0.35 ps/um, as the clock-leaf step).
* ``route_repair.tcl`` runs the clock steps only in the rounds that the
  level lists in ``eco_clock_rounds``; the top lists its first two, so
  that the third repairs setup, hold and slew on a routed clock.

Run t5 (scratch, ``/var/cache/trammel-t5``: rel-4's partitions and top
placement, the fixes above, the top's tree, routes and rounds at the
release run's thread counts) gave:

.. code-block:: text

   stage            setup SS  hold FF   cells   port registers (SS, from the mean)
   tree (4_1)        +3.4      -5.9     15,025
   global route      -5.9      +3.2     15,363  within +33.8 ps late (placement estimate); 3 early, to -66.0 ps
   detailed route    -2.2      -8.1             14 at +40.7 to +42.5 ps (rel-4: 15 at +53 to +55)
   round 5_3         +1.9      -1.3        137  3 early ones delayed; 1 moved; 13 left (see below)
   round 5_4         +5.2      +6.0         38  8 moved onto clk_regs and clknet_0_clk_regs, 5 'no buffer above'
   after 5_4 (SPEF)                             4 over 50 ps: up to +53.7 ps (read_pointer[3] of lane queue 2)

The third round, which changes no clock net, was stopped, since it cannot
mend the port-register skew. Two faults were read from it:

* The 14 late registers are not on a clock-leaf chain: they are the
  south channel's own branch ``clk_regs`` (23 registers: lane queue 2's
  counters and read pointers, lane queue 0's read pointers,
  ``lane_res_ready[2]``, ``u_reset.stage1_n``), which the tree builder put
  behind five delay buffers (``delaybuf_90_clk`` to ``delaybuf_94_clk``)
  to balance it. With the 15 registers above no longer late, the mean
  after the detailed route fell from 564.3 ps (rel-4) to 550.7 ps and the
  branch came 41 to 43 ps after it. Moving its registers one by one onto
  the root nets loaded them, so those left came later still.
* The port-skew step's test for a clock path changed in the same round
  compared with the stage's snapshot, so its own first move (onto
  ``clk_regs``) made every register below look changed, and it left 13.

Fixes (``port_skew.tcl``): the set of changed nets is taken once, when
the step starts; and before moving single registers the step shortens a
delay chain of the tree builder where every port register below it is
late, by the most buffers that leave the earliest of them no earlier than
the mean (the buffers stand together, so the new wire is short). The
registers below a shortened chain wait for the next round. On t5's
detailed-route database (run t6) the first round removed one buffer above
``clk_regs`` (20 registers, 14 on ports, from +42.5 ps to an estimated
+20.3 ps) and moved no register.

The second and third rounds of t6 followed (34 cells, then none: the
third found nothing to repair and left the routes as they were), and its
finished database, signed off for timing, clocks and electrical rules
only (``signoff run signoff/bconv_tile.toml --only
timing,clocks,electrical``), passed all eight checks: setup +5.8 ps at SS,
hold +6.1 ps at FF, port-register skew 35.0 ps at SS (limit 50), clock
pin slew 37.5 ps, no pin over the slew limit
(``runs/route/t6_timing_signoff.txt``; routed picture
``runs/route/bconv_tile_t6.png``). The other checks were not run on it. Since the top's stages before the repair stage are the same in t5 and
at 98f6015, and the stages repeat exactly at a pinned thread count, rel-5's
top is expected to come out as t6's; that is to be confirmed by rel-5.

Rel-5 started at 98f6015 on 2026-12-28 at 08:28 from an empty build folder
(``/var/cache/trammel-rel5``, clone ``/work/rel5``). A first start at
8b38cd2 (06:19) was stopped at 08:02 in the partitions' detailed routes,
since the fix above lapsed its stamps.

The project's flat-timing check (``tests/sta/flat_timing.sh``, two
threads) on t6's top with the release run's partitions passed flat setup
and hold at SS and FF (setup +9.6 ps and hold +5.3 ps at SS, hold +2.2 ps
at FF, no unconstrained endpoint), and failed its comparison of views
against flat on three boundary figures of the transpose partition, by 10.2
to 13.3 ps against 10 (``runs/route/t6_flat_timing.txt``). It is listed in
``signoff/pending``; its cause was not traced by a run in this session. A
likely one, read from the top's constraints (Derates): the views' arcs
take one early derate, 0.90, fitted on route-9's lanes and route-7's
transpose partition, which may take too much from the release
partition's long clock-to-output arcs. The views
of route-7's partition agreed within 10 ps (route-9, route-11); the
release run's partition is a different layout (section 1).

9 Views against flat: cause and fix, and rel-6
==============================================

Rel-5 was stopped by the end of its session during the partitions'
detailed routes (about 09:20); nothing of it was signed off.

The views-against-flat differences of t6 were traced with the flat-timing
check and a report of the paths behind each figure (scratch clone, two
threads; excerpts in ``runs/route/views_fix_flat.txt``):

* Earliest output arrival (SS ``rd_data[89]``: 754.0 ps through the view,
  767.3 flat; FF ``wr_idle``: 385.8 against 396.1). The view's arc, from
  the late analysis and derated by the views' early 0.90, was 506.7 ps at
  SS for 520.0 flat (0.924 of the nominal arc) and 229.2 ps at FF for
  239.5 (0.940). The lanes' arcs agree at 0.90 within 7.4 ps. The
  transpose partition's output paths run through weaker cells and longer
  wires behind its SRAM columns (an INVx1 at 182 ps of slew on
  ``rd_data[89]``), where the one table of the late analysis stretches
  more. Fix (constraints, both modes of the top): an early derate for each
  partition's view, the lane 0.90 and the transpose partition 0.92, the
  lower of the two fitted figures; ``tests/sta/flat_timing.sh`` reads the
  derate of each view. On t6 with these constraints: SS +5.4 ps and FF
  -5.3 ps; every other figure within 5.4 ps except the next.
* Output setup slack at FF (``wr_idle`` into the configuration's clock
  gates: 373.4 ps through the view, 363.2 flat). The partition's output
  buffers stand behind its SRAM columns, 17.2 um from their pins on
  average against the lane's 2.3 um (t6; 253 of 277 over 10 um), and
  ``wr_idle``'s BUFx2 drove 22 um inside and 67 um outside the partition.
  The view holds a lumped arc to the pin, and the top's wire from the pin
  is then driven by the table: the net delay to the first top buffer was
  40.3 ps flat and 22.0 ps after the pin through the view, with 130 ps of
  slew flat against 90. No derate serves both corners (SS: +2.6 ps). Fix
  (top, ``flow/bconv_tile/crossing_procs.tcl``): every output of the
  transpose partition whose top net reaches a load over 40 um from the pin
  gets a BUFx4f (SLVT) 2 um outside the partition's edge, so that the
  view's arc ends at a short net; 58 of 277 outputs at rel-4's placement,
  all legalized within 3.3 um of their pins; made again before global
  route like the crossing cut.

A check at global route, both tops with placement estimates and the
constraints of ba45a50: without the pin buffers (t5's global route) the
output setup slack at FF differs by +5.9 ps, with them (run t7, rel-4's
placement through the fixed crossings stage, tree and global route on four
threads) by 0.0 ps, and at SS by +2.5 and +0.1 ps. The routed figures are
rel-6's to give. Run t7's global route came out at -14.7 ps of setup at SS
(t5: -5.9 ps), on the ``out_ready`` input paths into the lane queues and
``u_output``, which do not pass the pin buffers; hold -0.3 / -0.6 ps.

Rel-6 started at ba45a50 on 2026-12-28 at 10:02 from an empty build folder
(``/var/cache/trammel-rel6``, clone ``/work/rel6``); every stamp lapsed
with the constraints. Its partitions are expected to repeat rel-4's.

10 Rel-6
========

``make signoff RELEASE=1`` at ba45a50 from an empty build folder (clone
``/work/rel6``, started 10:02). The partitions came out as rel-4's
(global and detailed route reports equal but for run time). The top's
global route equalled run t7's (-14.7 ps at SS, 15,365 cells); its
detailed route took 66 minutes with no marker, and its three repair
rounds changed 71, 14 and 0 cells (setup +4.0 ps at SS, hold +6.1 ps at
FF after the second).

Sign-off with the release bars (``runs/route/release_rel6_signoff.txt``):

* ``bconv_lane``: SIGNOFF PASS, 29 checks; ``bconv_xpose``: SIGNOFF PASS,
  29 checks; ``bconv_xpose_eco``: SIGNOFF PASS, 30 checks.
* ``bconv_tile``: SIGNOFF PASS, 30 checks (record included): setup +3.8 ps
  at SS, hold +6.1 ps at FF and +13.7 ps at SS, port-register skew 33.6 ps,
  clock slew 39.2 ps, no DRC violation or router marker, 15,449 placed
  cells (97,842 over every level), IR drop 1.42% (estimate: the SRAM's
  model is typical only), 183.9 mW (estimate). Routed picture
  ``runs/route/bconv_tile_rel6.png``.
* ``bconv_tile_eco``: SIGNOFF PASS, 30 checks; the same top figures
  (setup +3.8 ps, hold +6.1 ps at FF).

Flat timing (``tests/sta/flat_timing.sh``, run from a clone of 0bf04e1
beside the release run, two threads; ``runs/route/rel6_flat_timing.txt``):

* Views against flat: every boundary figure of every partition within
  10 ps at SS and FF; the transpose partition's within 5.4 ps (earliest
  output +5.4 ps at SS, +2.9 ps at FF; output setup slack -0.3 and
  -0.4 ps). The fix of section 9 holds on the routed top.
* Flat setup passes (+5.4 ps at SS), flat hold at SS passes (+0.1 ps),
  and flat hold at FF fails: -3.3 ps from ``in_data[49]`` to
  ``u_queue_input.second_data[49]`` and -2.0 ps from ``scan_in[1]`` into
  lane queue 0. Both are input-port paths, whose external delay counts
  from the mean register arrival: 287.6 ps at FF in the flat session,
  where every partition's registers count, while the top's sign-off
  counts the top's registers only and passes them (hold +6.1 ps at FF).
  Not fixed in this session. A fix would give the top's input-port paths
  that margin in its hold repair (a change under ``flow/bconv_tile``
  lapses only the top's stamps).

The project's own checks of the release run (``make`` targets after the
sign-offs) finished at 15:21: own-checks passed (scan chains of every
level, the four-state reset check, the SLVT shares), the clock reports of
the three levels passed, sched-loop passed (+361.7 ps against 100), the
floorplan checks passed; flat-timing failed as above, and flat-timing-eco
(the second revision) failed flat hold on the same input port,
``in_data[49]``: -1.2 ps at SS and -3.4 ps at FF, with no view figure
outside 10 ps. ``make signoff`` therefore ended with an error
(``runs/route/release_rel6_signoff.txt``).

11 Input-port hold against flat timing
======================================

Cause. The port budgets count from the mean clock arrival at the
registers (``at_mean_arrival`` from the sign-off command's SDC procedures). The
top's own sessions, its flow and its sign-off, see only the top's
registers; flat timing (``tests/sta/flat_timing.sh``) sees the partitions'
registers as well. In rel-6 the partitions' registers are clocked earlier
than the top's, so the flat reference lay earlier, and an input-port path
had that much less hold in flat timing. Measured on rel-6 as the difference
of the worst input-port hold slack (``in_data[49]`` into
``u_queue_input.second_data[49]``) between the top's sign-off and flat
timing:

=========  ==========  ==========  =============
corner     sign-off    flat        difference
=========  ==========  ==========  =============
SS         +34.5 ps    +0.1 ps     34.4 ps
FF         +8.6 ps     -3.3 ps     11.9 ps
SS, rev 2  +34.5 ps    -1.2 ps     35.7 ps
FF, rev 2  +8.6 ps     -3.4 ps     12.0 ps
=========  ==========  ==========  =============

(sign-off: ``timing/func/*/sta.tsv`` of the top's sign-off; flat:
``sta/flat*/*/hold.rpt``; both of rel-6.) The top's repair works to a
hold margin of 6 ps at both corners, which covers neither.

Fix. The top's last repair round adds an input-port hold step
(``flow/bconv_tile/port_hold.tcl``, run by the top's
``flow/bconv_tile/route_repair.tcl`` after the common round): every
input-port endpoint (scan enable and clock aside, which both modes hold by
case analysis) under a target of 44 ps at SS or 20 ps at FF gets a BUFx2
in front of its pin, one a step, and the common ECO part places and routes
the new cells. The targets are the differences above and 8 ps more. An
endpoint with less than 50 ps of setup slack at SS gets no buffer and is
written to the step's report. In rel-6 seven endpoints lay under the
targets (sign-off: two at SS, seven at FF).

Trial on rel-6's database (run t8). The top's fifth stage run by hand from rel-6's
``5_4_route_repair.odb`` (a copy of the build folder, 12 threads,
``/var/cache/trammel-ph``): the common round changed nothing, as in rel-6;
the step added 7 buffers in its first pass and 1 in its second; the ECO
route took 12 minutes and left no marker; setup at SS stayed +4.0 ps and
hold +6.1 ps at FF / +13.7 ps at SS (elsewhere). Slacks from the step's
report, on the extracted routes (ps):

==================================================  ======  ======  =====
endpoint                                            corner  before  after
==================================================  ======  ======  =====
``u_queue_input.second_data[49]`` D                 SS      34.8    81.3
                                                    FF      8.2     32.1
``u_queue_input.head_data[73]`` D                   SS      40.7    64.7
                                                    FF      13.3    25.3
lane queue 0 ``g_entry[8].entry[15]`` SI            SS      46.1    71.1
                                                    FF      9.4     20.9
``u_queue_input.in_ready`` D                        SS      53.4    77.9
                                                    FF      15.6    26.8
``u_output.out_data[1]`` SI                         SS      58.5    80.4
                                                    FF      17.0    28.5
``u_queue_input.head_valid`` D                      SS      63.1    88.3
                                                    FF      19.0    30.8
``u_queue_input.second_valid`` D                    SS      63.2    89.5
                                                    FF      17.6    29.9
==================================================  ======  ======  =====

Flat timing on the trial's layout (finish and the SS and FF views run by
hand after the stage; ``runs/route/port_hold_trial.txt``): both revisions
pass. First revision: setup +5.4 ps at SS, hold +13.7 ps at SS and
+6.1 ps at FF (register paths inside the top), every view figure within
10 ps; the worst input-port hold is +26.1 ps at SS (``rst_n``) and
+9.4 ps at FF (``scan_in[1]``), against +0.1 and -3.3 ps on rel-6. Second
revision: setup +5.4 ps, hold +13.7 ps at SS and +6.1 ps at FF. The flat
check now writes the worst input-port hold on a line of its own
(``input_hold_wns``) and fails when no hold path starts at an input port
(test_bad case ``input_delay_missing``, run alone on the trial's build:
``FLAT SS FAIL 258 unconstrained endpoints, no hold path from an input
port``).

12 Release 1.0 (rel-7)
======================

The commit that adds the step declares release 1.0 in the README. Its
``make signoff RELEASE=1`` runs from a clean clone of it (``/work/rel7``)
with a build folder copied from rel-6's (``/var/cache/trammel-rel7``).
The partitions' and the ECO partition's stamps match (their inputs are
unchanged since ba45a50), so they are not built again; every stage of the
top lapses with ``flow/bconv_tile`` and is built again, then the second
revision, every sign-off with the release bars and the project's own
checks.

Rel-7 started at 16:14 and ended at 20:01 without error (3 hours 47
minutes; ``runs/route/release_rel7_signoff.txt``). The partitions' and
the ECO partition's stages were kept by their stamps; their sign-offs ran
again. The top was built again from synthesis: its global route, detailed
route (no marker) and first two repair rounds came out as rel-6's, the
third round changed no cell, and its input-port hold step then did what
it did in trial t8 (8 buffers on 7 endpoints, the same slacks, no marker;
15,457 cells). The top's stages took about 2 hours 28 minutes, the
detailed route 69 minutes of them.

Sign-off with the release bars, every configuration with its record:

* ``bconv_lane`` SIGNOFF PASS, 29 checks (setup +124.0 ps at SS, hold
  +6.1 ps at FF); ``bconv_xpose`` SIGNOFF PASS, 29 checks (+10.1 ps,
  +7.3 ps); ``bconv_xpose_eco`` SIGNOFF PASS, 30 checks (+9.2 ps,
  +7.5 ps, 90 cells changed).
* ``bconv_tile`` SIGNOFF PASS, 30 checks: setup +3.8 ps at SS, hold
  +6.1 ps at FF and +13.7 ps at SS, port-register skew 33.6 ps, clock slew
  39.2 ps, no DRC violation or router marker, 15,457 cells, IR drop 1.42%
  and 183.9 mW (estimates: the SRAM's model is typical only). The worst
  input-port hold is +60.5 ps at SS (``rst_n``) and +21.3 ps at FF
  (``scan_in[1]``), against +34.5 and +8.6 ps in rel-6.
* ``bconv_tile_eco`` SIGNOFF PASS, 30 checks, the same top figures.

The project's own checks all passed: scan shift through every chain of
the three levels, the four-state reset check (1 and 8 reset cycles), the
SLVT shares (7.57%, 9.61%, 5.11%), flat timing of the first revision
(setup +5.4 ps at SS, hold +13.7 ps at SS and +6.1 ps at FF, views within
7.5 ps) and of the second (setup +5.4 ps, hold +13.7 ps and +6.1 ps), the
clock reports of the three levels, the scheduler loop (+361.7 ps) and the
floorplan checks (18, 20 and 28 items). The hand-off package of both
revisions was built by the same make (``runs/route/handoff_manifest_rel7.txt``,
66 files).

Release 1.0 is therefore declared at 55452c5, and the pending rows
flat-timing, flat-timing-eco and release-run are removed.

Run after rel-7 on its build folder, with the checks of later commits: the
scan shift through the ECO partition's two chains (``make scan-sim-eco``,
1,045 and 1,046 flops, SCAN PASS), and flat timing of the first revision
with the ``input_hold_wns`` line (``FLAT_BUILD=build/sta/flat_inputs``):
FLAT TIMING PASS, worst input-port hold +26.1 ps at SS (``rst_n``) and
+9.4 ps at FF (``scan_in[1]``), as in trial t8.

13 The second revision checked as the first
===========================================

Read as an integrator would read it, release 1.0 left several results of
the second revision resting on the first revision's RTL or not run:

* The second revision's tile configuration named the first revision's
  design description, so its bench, gate simulation and coverage ran the
  rotation scheduler. It now names ``designs/bconv_tile_eco.json``, which
  takes every file from the patched RTL copy (``make eco-rtl``), as the
  ECO partition's description does.
* No tile case told the two policies apart. A search for one (80 model
  runs with input gaps, ``out_ready`` low for up to 400 cycles, beats out
  of order, changes of S and T and resets in traffic; six such vectors on
  the RTL with a bank-contest monitor) found no contested bank and equal
  port lines under both policies. Specification section 4.3 derives why:
  the four lanes stay in step from reset whatever the tile's ports do, so
  no bank is ever contested in the tile. The policy is carried by the
  scheduler unit bench and the transpose partition's bench, whose vectors
  of each policy fail on the other revision's RTL
  (``tests/bench/policy_cross.sh``, ``make policy-cross``). The model's
  self-test checks equal port lines under both policies.
* The README gave 5 cycles from a granted read to the lane's input
  register with no bench behind it. Interface section 4.6 now states the
  latency once (grant register ``rgrant[r]`` to the lane's input register,
  5 cycles, limit 6), and the read latency bench (``tests/latency``)
  follows every read of the nine tile cases: 5 cycles on all 32,832 reads
  of each revision. A limit of 4 cycles fails it.
* The four-state reset check simulated the RTL only. It now also runs on
  the routed netlists of each revision (``make xcheck-netlist``,
  ``xcheck-netlist-eco``): the top's, the lane's and the transpose or ECO
  partition's ``6_final.v`` with the kit's cell models, which a self-test
  first shows to keep unknown data, clock edges and scan enables, and the
  SRAM model. The RTL run is kept and runs on both RTL copies.
* SLVT share, the floorplan check and the clock report had not run on the
  ECO partition. They now run on its routed database. Utilization counts
  the base partition's placed netlist with the cell area that the ECO
  changed, measured between the two routed databases.
* Every GDS and SPEF of the hand-off carries its write time, so two builds
  could not be compared. The manifest gives a content hash beside the
  SHA-256, with the GDS dates zeroed and the SPEF ``*DATE`` line dropped.
* Flat timing printed eight unclocked register pins and passed. It now
  names each and fails on any that is not a placed spare.

Every new check was run on rel-7's build folder after the release, with
the following results, and each was seen to fail on a bad input
(``make own-bad``, ``tests/sta/test_bad.sh`` case ``unclocked_register``).

==============================================  ==========================================================
Check (rel-7's build)                           Result
==============================================  ==========================================================
``bconv_tile_eco`` function checks              design, rtl, bench, coverage, gatesim, mutants and levels
                                                pass on the patched RTL; the same two mutant survivors as
                                                the first revision
Read latency, both revisions                    5 cycles on every read (minimum and maximum)
Policy cross-check                              each policy's three partition cases pass on their revision
                                                and fail on the other (cycles 293, 746, 3595)
Four-state reset, routed netlists               revision 1 and 2: XCHECK PASS, 1,118 cycles after a reset
                                                of 1 cycle and 1,125 after 8, 128 output beats each
Four-state reset, second revision's RTL         XCHECK PASS, the same counts
ECO partition, SLVT share                       10.24% (limit 35%)
ECO partition, floorplan and scan               20 items pass; utilization 45.7% (base placed 1,556.5 um2
                                                with the ECO's -18.6 um2)
ECO partition, clock report                     port-register skew 26.4 ps at SS, 19.3 at TT, 16.5 at FF
Two writes of the lane's final database         GDS and SPEF: SHA-256 differ, content hashes equal
Flat timing, unclocked register pins            8 at SS and FF, all placed spares
                                                (``u_xpose/spare_104`` to ``spare_111``); with one top
                                                register's clock tied low, 9, and the check fails
==============================================  ==========================================================

The four-state runs are zero-delay simulations without SDF, so they judge
the reset logic of the netlists and not their timing. In the netlist runs
a flop is checked after the idle cycles that follow reset only when its
synthesised name marks a synchronous set or clear; a reset register
without that mark (the lane sequencer's ``release_index``) is judged only
through the ports it drives.
