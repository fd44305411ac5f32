.. ===========================================================================
.. backend.rst : clock trees, routing and sign-off of the levels
.. ===========================================================================

======================================
Run record: back end of every level
======================================

The back-end stages (``make cts-LEVEL route-LEVEL finish-LEVEL
views-LEVEL``) were first run on the partitions of ``place-2`` and
``place-3`` (runs ``route-1`` to ``route-3``). Those runs found three faults,
in the SRAMs' clock, the banks' halos and the grid's vias, which run
``route-4`` fixes. Routing ran at eight threads, the other stages at four.

1 Faults found by the first runs
================================

1.1 SRAM clock on the register tree
-----------------------------------

The SRAMs' clock pins (25 fF each) were taken off the tree builder and then
hung on the register tree: each on its nearest leaf, and an SRAM short of
hold on a buffer fed from an earlier tree net. In the transpose partition
the only nets early enough were the delay chain that the builder inserts to
balance the gated branches, so sixteen buffers and two SRAM pins loaded that
chain, with their wires to the banks. Every ungated register below it came
out about 100 ps late (spread 141 ps at SS, ``route-2``), the input ports'
registers missed hold by up to 139 ps, hold repair added 2,199 buffers, and
legalization failed (DPL-0036). The following lines are from the tree dump
of the diagnosis, at SS.

.. code-block:: text

   registers                      after the register tree   after the SRAM hook-up
   ungated (662)                  354.4 ps                  453.6 ps
   behind a bank gate (29 each)   326 to 349 ps             unchanged

The SRAMs now get a tree of their own (``flow/scripts/cts.tcl``), built in a
second session after the register tree (``clock_tree.tcl``), because a second
build in one session stops in characterization (CTS-0065). It is tapped at
the root beside the clock pin, each SRAM has a buffer of its own beside its
pin, and the builder balances those buffers. The SRAMs are then clocked
about 100 ps before the registers at SS (60 ps at FF), which meets their
50 ps hold with no buffer, while their outputs, 218 ps after the clock,
still reach the next registers after their hold window.

1.2 Bank halos
--------------

Rows were cut 1.08 um around every macro. In the transpose partition that
took about 1,700 of the 3,500 um2 beside the banks, so the logic stood at
about 76% in what was left, and global routing overflowed (895 over
M2 to M6 at 0.05 derating, most of it over the west bank column, where the
write staging's logic sat in a strip 1.4 um wide). The partition's halo is
now 0.54 um (``set macro_halo`` in its settings). After that, global
routing had no overflow.

1.3 Grid vias at the halo's edge
--------------------------------

The lane's VSS drop of 1.89% (``route-2``) sat on one rail: the rail at the
south edge of the tables' halo, shared by the last row of cells, had no
vias east of 70 um, because pdngen drops the vias inside a macro grid's halo
and the grid's halo equalled the rows' cut. The cells there drew their
current through 25 um of M1 and M2 rail. Halving the M5 strap pitch
(``route-3``) had moved the figure only to 1.86%. Each macro grid's halo is
now half the rows' cut in y, and the rail kept 18 vias where it had 6.

2 Run route-4
=============

The figures of ``route-4`` are given in the following table. Timing is the
flow's own, at SS and FF with propagated clocks, before sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - bconv_lane
     - bconv_xpose
   * - Register latency, mean / spread at SS, after the tree
     - 318.1 / 39.4 ps
     - 349.3 / 42.2 ps
   * - Hold buffers at the tree
     - 2,492
     - 1,207
   * - Legalization after repair, worst move
     - 9.3 um
     - 18.0 um
   * - Setup / hold WNS after the tree (SS, FF hold)
     - +128.0 / +7.9 ps
     - +57.2 / +5.4 ps
   * - Global route overflow
     - 0
     - 0 (at 0.05 derating)
   * - Router markers after detailed route
     - 0
     - 5 (M2 beside a bank's edge), see 2.2
   * - Cells with hold buffers, taps excluded
     - 24,121
     - 12,039 (at the tree)

2.1 Lane
--------

The lane passes sign-off (``runs/route/bconv_lane_signoff.txt``, recorded in
``runs/signoff.csv``): setup +124.0 ps and hold +6.1 ps over every mode and
corner, 21.3 mW on the sustained workload, a static drop of 0.47% (3.3 mV),
and no router marker. Power and drop rest on the SRAM's typical-only model
at 3 mW, so they are estimates.

2.2 Transpose partition
-----------------------

Detailed routing ended after 64 iterations with five markers, each an M2
spacing between a signal wire and a bank's obstruction, 13 nm apart at the
bank's west or east edge. In each, the router had run a net up the M3 track
next to the bank's side and landed an M2 via on it, whose enclosure reaches
within 13 nm of the bank's M2 obstruction. Restarting the detailed router on
the routed database, with the five nets' wires removed, did not clear them
(7 to 26 markers after 10 to 20 iterations, with and without a local
blockage, in scratch runs). That track is now blocked along both sides of
every bank before global routing (``side_track_blockage`` in the partition's
settings), and the partition was routed again from its tree (``route-5``).

Run ``route-5`` then gave no overflow at global routing and one marker
after detailed routing (M4, net438 at the west edge of bank 12), and went
to GDS and views. ``signoff run signoff/bconv_xpose.toml`` gave 23 passes
and four open checks (``runs/route/bconv_xpose_signoff.txt``, recorded in
``runs/signoff.csv``, picture ``runs/route/bconv_xpose.png``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst place535/A 0.3468 ns (at most 0.32)
           fail slew/func/FF: 44 pins over; worst spare_110/CLK 0.3506 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.001286 ns (at least 0), u_sched.g_port[4].bank[5]$_SDFFE_PP0P_/QN
                to u_write.write_words[149]$_DFF_P_/SI; 2 of 4833 endpoints miss
   OPEN  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VSS to scan_in[1]
   OPEN  routing      4 of 6 items passed
           fail rules/Metal_Spacing/M4: 1 ... inst:g_bank[12].u_bank.u_sram.u_ram and net438
           fail shorts: 1 shorts: VSS to scan_in[1] on M5 at 0.828 0.044 um
   SIGNOFF OPEN bconv_xpose (not signed off): 23 passed; open: routing, lvs, slack, electrical

Its figures are setup slack +17.1 ps (an input port, ``wr_data`` into the
staging register, at SS), hold slack -1.3 ps at FF, 95.6 mW on the sustained
workload (93.1 mW of it in the SRAMs, an estimate on their typical-only
model), a static drop of 0.57% (4.0 mV, also an estimate), and 1,711 um2 of
cells. The structure check first listed the partition's constant and unread
ports, which the configuration now allows with their reasons (``err_parity``
driven low, bit 0 of each port's limb, which is the port's parity, and the
configuration bits that only the lanes read).

The open items need an ECO on the routed database, which was not run: a
hold buffer on the two scan paths, repair of the slews (the worst at FF are
the spare flops' inputs, tied by one cell each), the pin ``scan_in[1]``
moved off the VSS strap that the grid later drew over it (the pins are
placed before the grid), and the one marker rerouted. A restart of the
detailed router on this database left markers in every scratch attempt, so
the next run should give the pins the straps' places before the grid and
add hold and slew margin at the tree.

The project's floorplan check (``make check-floorplan-bconv_xpose``) fails
one item on the placed database of ``place-4``: bank 11 has 7% of its input
drivers on its pin side, because its drivers sit in the open
scheduler region behind it. The middle banks of columns 1 and 4 could face
that region in the next floorplan.

2.3 Run route-6
---------------

Run ``route-6`` rebuilt every level from synthesis in an empty build folder
(routing at six or eight threads, the other stages at four, with the levels
side by side). The lane came out with the same cell count and figures as ``route-4`` (24,121
cells, setup +124.0 ps, hold +6.1 ps), with no router marker, and passes
sign-off again (``runs/route/bconv_lane_signoff.txt``).

The transpose partition was built with the fixes of 2.2: its pins are
placed off the grid's straps, the pins on its south edge are on M3, each
spare gets its own tie cell, the gaps narrower than 1 um between banks that
stand back to back are blocked on M1 to M4 before global routing (four
gaps), and the tree and global-route repairs keep hold and slew margins
(15 ps at the tree, 20% of the slew limit at global route). Its figures,
the flow's own at SS and FF, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Register latency, mean / spread at SS, after the tree
     - 341.9 / 39.8 ps
   * - Hold buffers at the tree
     - 1,864
   * - Global route (0.05 derating)
     - no overflow; setup +54.9 ps, hold +30.3 ps (SS), +4.3 ps (FF)
   * - Detailed route
     - no marker after 45 iterations (4.6 hours on six threads, beside the
       top's runs)
   * - Extracted, before the repair stage
     - setup +40.4 ps, hold +4.6 ps at FF; the repair stage changed nothing
   * - Cells, taps excluded
     - 12,826

``signoff run signoff/bconv_xpose.toml`` on this database passed every
check that the route-5 rows had held open (routing, LVS and slack: no
marker, no short, hold +4.6 ps), so the run's verdict was ``SIGNOFF FAIL``
on those stale rows alone; they were taken out of ``signoff/pending``
(``runs/route/bconv_xpose_signoff.txt``). One check stayed open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 5 pins over; worst u_staging.second[206]$_DFF_P_/SE 0.3213 ns (at most 0.32), load_slew1273/A 0.3213 ns (at most 0.32)
           fail slew/shift/FF: the same 5 pins

Its figures (recorded in ``runs/signoff.csv``): setup +33.9 ps at SS
(``wr_data[184]`` into the staging register), hold +4.6 ps, 95.6 mW on the
sustained workload (93.1 mW of it in the SRAMs, an estimate on their
typical-only model), a static drop of 0.57% (4.0 mV, also an estimate), and
1,762.8 um2 of cells. The five pins are one scan-enable net at FF, which the
repair stage did not see at its default slew margin of 5%; the partition's
repair stage now keeps 15% (``eco_slew_margin``) and was run again on the
routed database (the second repair pass found seven slew misses at that margin and put in five buffers, but its incremental detailed route had not converged after ten minutes and was stopped so that the top could be signed off against a fixed partition; the recorded figures are the first pass's).

2.4 Run route-7
---------------

The five pins over the slew limit in ``route-6`` are the scan-enable loads
of ``load_slew1274`` (BUFx24, RVT, about 100 SE pins of the staging
register). The repair stage's second pass at a 15% margin buffered seven
nets, and the incremental detailed route that followed reopened 1,264
markers in its first iteration, so that pass was stopped. A driver's SLVT
twin has the same layout, so it needs no routing. Timed on sign-off's own
parasitics of ``route-6``, the SE pin's slew at FF is given in the following
table.

.. list-table::
   :header-rows: 1

   * - Driver
     - Slew at u_staging.second[206]/SE, FF
   * - BUFx24 RVT (route-6)
     - 321.3 ps
   * - BUFx24 LVT
     - 319.1 ps
   * - BUFx24 SLVT
     - 318.1 ps

The repair stage now gives every driver of a pin within
``eco_vt_slew_margin`` of the 320 ps limit its SLVT twin, before the rest of
the repair (``flow/scripts/vt_slew.tcl``; 15% for the transpose partition,
whose ``eco_slew_margin`` is back at the default 5%). Its first run made the
seven swaps inside the stage's incremental global route, and that route
took the detailed wires off the 15 nets of the swapped cells, which the
stage then saved as routed (found by flat timing: eleven loaded drivers
without parasitics). The swaps now come before the incremental route, a
threshold swap made inside it goes through the ECO routing, and the stage
fails if any net of two pins or more has no wires when it saves.

On the ``route-6`` database the stage swapped seven drivers (three BUFx24,
one BUFx5, two INVx1 and one scan flop) and routed nothing. The finish and
views stages ran again, and ``signoff run signoff/bconv_xpose.toml`` gave
``SIGNOFF PASS`` with 27 checks (``runs/route/bconv_xpose_signoff.txt``,
recorded in ``runs/signoff.csv``): setup +33.9 ps at SS, hold +4.6 ps, no
router marker, 95.6 mW on the sustained workload (an estimate on the
SRAMs' typical-only model).

3 Tile
======

3.1 What stopped the first trial
--------------------------------

The top was first placed and its tree built in a scratch run (``tile-1``)
against the lane's routed views and the transpose partition's placed views.
Its figures at SS are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition clock pins (lanes, transpose)
     - 365 to 427 ps, 594 ps
   * - Top registers, mean / spread
     - 633 / 151 ps (188 ps after repair)
   * - Delay buffers inserted by the tree builder
     - 75
   * - Hold buffers
     - 3,931 on 3,356 endpoints
   * - Setup / hold WNS after repair (SS; FF hold)
     - +10.8 / -26.8 ps; -14.9 ps
   * - Global route at 0.25 derating
     - 11,275 overflows (M2 6,240, M4 4,135, M6 887)

The congestion excerpt is ``runs/route/bconv_tile_trial_congestion.txt``
and the placed picture ``runs/placement/bconv_tile_trial.png``. The overflow
lay over the transpose partition, where the top has no horizontal layer (M1
to M6 are the partition's, and M7 runs north-south): 89 top nets were
routed straight over it at zero capacity. The global router searches within
a net's own bounding box, so a net that joins cells west and east of the
partition at the same height never took the south channel, which was free.
The builder's tree also ran H-tree branches over the partition, and the
partitions' clock pins, which it put on its macro tree, came 365 to 594 ps
after the root while it padded the top's registers to 633 ps.

3.2 Changes
-----------

Scratch runs on the placed top (``tile-2``, not landed) led to the
following changes, each in the committed flow.

* Nets across the transpose partition. Each top net with pins both west and
  east of the partition is cut at its south-west and south-east corners by
  a buffer (``flow/bconv_tile/crossing_procs.tcl``, stage
  ``3_3_crossings``), so that every part lies within a strip or a channel.
  Setup repair may remove such a buffer, so the cut is made again before
  global routing. In the scratch runs, with this cut and the pin and strip
  changes below, the overflow after three congestion iterations fell from
  11,275 through 1,380 to 70, and a full global route had none.
* Pins. The stream ports had been packed at the minimum pitch in the middle
  of the west edge (``in_data`` over 25 um, ``out_data`` over 14 um), which
  crowded the west strip. They are now spread at 0.24 um, outputs in the
  lower 40 um and inputs from 44 um up, and the west strip is 12 um wide;
  channels A and B share the rest (8.90 um each, south channel 10.26 um).
* Clock. The partitions' clock pins are off the builder's tree. Each gets a
  buffer beside its pin, fed by a star from a tap beside the clock port, and
  a chain of delay buffers, so that its registers (the pin's arrival plus
  the view's late clock tree path) come at the top's mean register latency
  at SS (``flow/scripts/cts.tcl``). The register tree has a root buffer at
  each south corner of the transpose partition, so that no branch crosses
  it, and the leaf clusters are at most 20 um across (at the top, one leaf
  buffer had taken the registers of channels A and B together and drove
  87 fF at global route).
* Global routing derates the top's layers by 0.10, not 0.25. At 0.25 the
  router removed overflow in the channel east of the transpose partition by
  leading the clock's trunk nets round the partition: one delay net took
  598 um of route for 98 um of pins, and the registers' clock spread went
  from 119 ps after the tree to 552 ps (first global route of ``route-6``,
  stopped). At 0.10 the same database routed in one pass with a spread of
  127 ps (scratch global routes: ``runs/route/bconv_tile_route6_gr.txt``).
* A repair stage on the routed database (``5_3_route_repair``, every level)
  fixes the last setup, hold and slew misses against extracted parasitics,
  and routes the touched nets again. In the top it first puts delay ahead of
  the clock gates whose enables miss setup (``flow/scripts/gate_skew.tcl``):
  the builder puts each gate a branch's depth (160 to 220 ps at SS) before
  the registers that launch its enable.
* The top's tree of ``route-6`` was built against the transpose partition's
  early views (``make views-early-bconv_xpose``), written from its
  global-routed database while it was still being detail-routed, to save
  about an hour. The first early views also counted the SDC's clock-port
  driver, which put the partition's registers 148 ps late in the top's tree;
  they were written again without it before the tree that stands. The
  repair stage and sign-off read the partition's routed views.

3.3 Run route-6
---------------

The figures of the top in ``route-6`` are given in the following table,
the flow's own at SS (FF hold) unless marked.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 13,279 cells, setup +0.6 ps with ideal clocks; 109 nets cut at the
       transpose partition's corners (218 buffers)
   * - Tree (early views of the transpose partition)
     - lanes' registers at 561 to 574 ps against the top's mean of 560.6 ps;
       the transpose partition's at 614.5 ps (its pin can come no earlier);
       register spread 118.5 ps; 3,499 hold buffers; setup -3.7 ps, hold
       -0.2 ps, -11.5 ps at FF after repair
   * - Global route at 0.10
     - no overflow; 44 nets cut again (88 buffers); spread 127.4 ps; after
       repair setup +11.8 ps, hold +6.1 ps, +5.3 ps at FF; 14,205 cells
   * - Detailed route
     - no marker (70 minutes on eight threads)
   * - Extracted, against the routed views
     - setup -13.6 ps, hold -35.5 ps, -54.2 ps at FF

The transpose partition's routed view gives a late clock tree path of
209.7 ps at SS, where its early view from the global-routed database gave
306.7 ps. The top's tree was built against the early view, so in the routed
views the partition's registers come about 97 ps earlier than the tree
allowed for, and paths between the partition and the top lost hold (its
outputs into the top's registers) or setup (the top's registers into its
inputs). The repair stage was started on the routed top against the routed
views: it put 3 delay buffers ahead of two clock gates, 5 slew buffers and
730 hold buffers on 379 endpoints, and then its incremental global route
did not end within 25 minutes (single-threaded, disabling the clock's
non-default rules to reduce congestion), and it was stopped. The repair
stage now first balances the partitions' clock pins again against the
views it reads (``flow/scripts/block_skew.tcl``): on the same database it
put two delay buffers ahead of the transpose partition's pin (its registers
at 458.4 ps against the top's mean of 512.3 ps), and then needed 170 hold
buffers on 143 endpoints, 5 slew buffers and the 3 gate delays; its
incremental global route took a minute. That pass did not land: in its third detailed-route iteration
(550 markers after the second) the router stopped on DRT-1231, a pin
without an access point (``g_lane_queue[0].g_slot[0].u_queue.g_entry[13].entry[12]``,
a register beside new hold buffers), and the stage's retry, which looked
for a net's name in the caught message, found none there (the router names
the pin only in the log). The retry now reads the pin from the stage's log
and unroutes every net of its cell; that was tried on this log and
database only, not in a whole stage.

So that the top has a GDS and a whole sign-off run in this run, its finish
and views stages were run on the detailed-routed database without the
repair (a scratch script with the stock stage scripts, ``PREVIOUS`` set to
``5_2_detail_route``), and ``signoff run signoff/bconv_tile.toml`` was run on
that. Its items, each a pending row:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 10 pins over; worst _12300_/A 0.3493 ns, crossing_W_34/A 0.3423 ns (at most 0.32)
                      slew/func/FF: 31 pins over; worst u_queue_input.second_data[119]$_DFF_P_/SE 0.3391 ns
   OPEN  slack        setup/func/SS: -0.013647 ns, u_queue_input.head_valid to u_config.u_word_gate.u_icg/ENA; 1 of 6760 endpoints
                      hold/func/FF: -0.054205 ns, u_xpose/rd_valid[6] to g_channel[3].u_channel.lane_rd_valid[0]; 270 of 6760 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.06082 ns (at most 0.05); 3 of 665 port registers
                      slew/func/TT: 191.74 ps (at most 60), g_channel[0].u_channel.xpose_stat_free$_SDFF_PN0_/CLK; 16 of 2988 pins
   OPEN  ir           drop/VDD: 2.5654 % (at most 1.5), 18 mV at u_xpose (46.205, 77.223)
                      drop/VSS: 2.2074 % (at most 1.5), 15.5 mV at u_xpose (46.155, 76.937)

The run's verdict was ``SIGNOFF FAIL`` with 9 checks passing
(``runs/route/bconv_tile_signoff.txt``, figures recorded in
``runs/signoff.csv``): every failed check failed only on its pending row
from before the top was routed ("nothing fails under the pending row").
DRC (the deck on 90 of the die's 450 windows), LVS, routing, the grid,
placement, the macros, parasitics, corners, equivalence, gate-level
simulation, power (183.6 mW on the sustained workload, an estimate on the
SRAMs' typical-only model) and the benches pass, and those rows were
removed. The levels check is open because the transpose partition has no
passing whole run. The structure
check listed 21 constant outputs (bits 31:11 of the output beat's address)
and 15 unread inputs (bits 14:0 of the input tag), and the crossings check
the partition's constant ``err_parity``; those are now listed with their
reasons in ``signoff/bconv_tile.toml``. The IR figures come from a second
run of that check alone (``--only ir``), after the feed points were
corrected: ``signoff/make_power_sources.py`` had put them on the M7 straps'
left edges with VDD and VSS swapped, so the first run found no wire under
any of them. The drop lies in the middle of the transpose partition, which
the top feeds only through its M7 pairs (12 um pitch) onto the partition's
M6 pins.

Flat timing of the whole tile (``make flat-timing``, every level's routed
netlist and SPEF) on this database: setup -40.5 ps at SS (the top's
``u_config.cfg_valid`` into ``u_lane1``), hold +10.3 ps at SS and -0.5 ps at
FF, with one loaded driver without parasitics, so the check fails
(``runs/route/flat_timing_route6.txt``). Across
the hierarchy, flat timing gave the transpose partition's outputs into the
top +25.7 ps of hold at FF where sign-off, on the partition's timing view,
gave -54.2 ps: the views and the flat netlist disagree by about 80 ps on
that crossing. That is open; no check of the views against flat timing was
written.

3.4 Run route-7
---------------

Two faults of ``route-6`` were read from its sign-off reports, and each led
to a change in the committed flow.

*IR drop.* Sign-off's solver reads the transpose partition as its abstract
and loads the partition's current at three points of each M6 supply pin:
its two ends and its middle (x = 12.1, 46.4 and 80.8 um). The solver's
segment currents (``ir/VDD.current.csv`` of that run) show the drop: 1.8 mA
along 5.9 um of one 0.288 um M6 pin, from the M7 strap at 40.5 um to the
middle point, is 14 mV of the 18 mV. The middle and the east end fall in
the chip's reserved M7 bands, so no strap can stand over them. The tile now
has three more M7 straps in every 12 um (VDD at 0.6 and 6.1 um, VSS at
7.4 um, ``flow/bconv_tile/pdn.tcl``), each fed where the chip's M8 straps
cross it (``signoff/make_power_sources.py``), which brings a strap of each
net within 2.4 to 4.2 um of every load point. M7 carried 2% of the top's
signal routing in ``route-6``, so the straps cost no routing room.

*Clock leaves.* The register tree's upper branch buffers stand in the south
channel, because the branch points fall on the lanes, and the builder hung
62 clock pins of the channels straight on them, up to 150 um away. At FF
one of those pins, a lane's read-valid register, was clocked 61.5 ps late
in its wire, with 185 ps of slew, and that made the top's worst hold
misses. ``flow/scripts/clock_leaf.tcl`` moves every register or clock-gate
clock pin more than 30 um from its tree buffer to a leaf buffer of its own,
at the centre of its group (20 um across), with a repeater every 50 um along
the channels. It runs after the tree is built and again in the repair
stage. On the top's global-routed database it moved the 62 pins behind 33
buffers; the clock pins over 60 ps of slew at TT went from 53 (worst
250.6 ps) to none (worst 38.9 ps, placement parasitics).

The repair stage also gives drivers within 15% of the slew limit their
SLVT twin (section 2.4).

The top was rebuilt from its grid (``2_6_pdn``) in two runs side by side,
each with the routed views of both partitions from the start:
``route-7``, in which the clock leaves were repaired only in the repair
stage, since its tree was built before ``clock_leaf.tcl`` was written, and
``route-7b``, the committed flow, with the leaves repaired after the tree
too.

The figures of both runs, the flow's own at SS (FF hold) unless marked, are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7
     - route-7b
   * - Placement
     - 13,266 cells, setup +3.7 ps with ideal clocks
     - the same database
   * - Tree
     - setup -5.8 ps, hold -2.7 ps at FF after repair
     - 62 clock pins on 33 leaf buffers; setup +4.8 ps, hold -6.3 ps at FF
   * - Global route at 0.10
     - no overflow; setup +5.2 ps, hold +2.4 ps at FF; 14,588 cells
     - no overflow; setup -21.2 ps (the input ``out_ready`` into
       ``u_output``), hold +1.3 ps at FF; 14,729 cells
   * - Detailed route
     - no marker (94 minutes on eight threads, seven iterations)
     - no marker (100 minutes on six threads beside route-7)
   * - Extracted, before the repair stage
     - setup +8.3 ps, hold -2.9 ps at FF
     - setup -24.3 ps, hold +0.3 ps at FF
   * - Repair stage
     - 15 SLVT swaps, the 62 clock pins on 33 leaf buffers, 4 gate
       delays, 54 slew and 250 hold buffers; its detailed route stopped
       twice on DRT-1231 and was stopped in its third attempt
     - 18 SLVT swaps, 2 gate delays, 53 slew buffers, setup repaired to
       +3.8 ps, 35 hold buffers; its detailed route stopped on DRT-1231
       (two scan inputs beside new buffers) and was still routing again
       when this record was written

Each DRT-1231 named a scan input of a register beside cells that the
repair had placed (``g_lane_queue[2].g_slot[0]`` in four of five cases, and
``u_config.held_words[140]``). The stage's retry takes the wires off that
register's nets and routes again, which restarts the detailed route and
does not give the pin its access back, since the access is lost to the
neighbouring new cell. Padding the new cells in the stage's legalization
(``set_placement_padding`` on them) is the next step; it was not tried.

So that the top has a layout in this run, the finish and views stages ran
on ``route-7b``'s detailed route without the repair stage (its database
copied as the repair stage's, in a build folder of its own), and
``signoff run signoff/bconv_tile.toml`` ran on that.

Its first whole run (``-j 6``) ended ``SIGNOFF FAIL`` with 23 checks
passing, failed only by two pending rows that had nothing left to fail
under them: IR and levels. The static drop now passes, at 1.27% on VDD
(8.9 mV) and 1.42% on VSS (10.0 mV) in the transpose partition's middle
(against 2.57% and 2.21% in ``route-6``; an estimate, with the SRAMs at
3 mW on their typical-only model), and the levels check passes, since both
partitions now pass their own sign-off. Those rows were removed, and the
second whole run (``-j 12``) ended ``SIGNOFF OPEN`` with 25 checks passing
(``runs/route/bconv_tile_signoff.txt``, recorded in ``runs/signoff.csv``).
The items still open, each a pending row:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.014319 ns, in_valid to u_queue_input.head_valid$_SDFF_PN0_/D; 1 of 6760 endpoints
                      hold/func/TT: -0.0023 ns, the same endpoint
   OPEN  electrical   slew/func/SS: 27 pins over; worst crossing_W_64/A 0.3477 ns (at most 0.32)
                      slew/func/FF: 51 pins over; worst g_lane_queue[3].g_slot[0].u_queue.g_entry[4].entry[20]$_DFF_P_/SE 0.375 ns
   OPEN  clocks       port_skew/func/SS/clk: 0.082831 ns (at most 0.05), g_lane_queue[0].g_slot[0].u_queue.g_entry[13].entry[2]$_DFF_P_/CLK at 0.5731, mean 0.4902; 15 of 665 port registers
   OPEN  goals        bench_cycles_per_coefficient: 100 (at most 51)

Setup passes at +16.2 ps, hold misses by 14.3 ps at FF on one endpoint,
and the clock slew item, which failed in ``route-6`` at 191.7 ps, passes.
DRC (the deck on 90 of the die's 450 windows), LVS, routing, the grid,
equivalence, gate-level simulation, coverage, mutants and power
(183.7 mW, an estimate) pass. The slews and the hold endpoint are what the
repair stage fixes (its unfinished run had buffered and swapped them), and
the port-register skew comes from the lane queues' gated registers, which
the tree clocks up to 83 ps after the mean; no stage of the flow balances
port registers against the mean yet.

Flat timing on this layout (``runs/route/flat_timing_route7b.txt``) has
every driver annotated and passes at FF (hold +0.3 ps), and fails setup at
SS by 119.6 ps on ``u_xpose/wr_idle`` through the top into the enable of
``u_config.u_word_gate``. Flat timing clocks the partition's ``wr_idle``
register at 567.0 ps, where the top's view-based timing puts the
partition's registers at 480.7 ps, so the views and flat timing still
disagree by about 86 ps on the partition's clock; sign-off, on the views,
passes that path. The clock report (``runs/route/own_checks_route7b.txt``)
passes clock slew (35.7 ps at TT, limit 60 ps) and fails the port
registers' offset from the mean (82.8 ps at SS), as sign-off does. Scan
shift and the SLVT share pass on the top and on the transpose partition.

3.5 Run route-11: the repair stage
----------------------------------

Route-11's detailed route (0 markers, 81 minutes on ten threads) missed
setup by 35.0 ps at SS before repair. Its repair stage had stopped in every
earlier run of the top, and two causes were found in this run.

*Stuck markers and DRT-1231.* Route-9's and route-11's retries held at
546 to 559 markers, 525 of them metal spacing on M1 and M2 between clock
nets and VDD or VSS at cell pins. 186 of the 225 nets named in route-11's
markers were clock-tree nets that the repair had not touched, each with the
tree builder's double-spacing rule (they are typed CLOCK, so the earlier
reading of this record, that they were typed as signals, was wrong, and the
fix built on it changed nothing: the retry repeated 2,054 and 1,088
markers exactly). The ECO route rips up such nets where it repairs its
neighbours and cannot route them again under the rule. The stage now
drops every net's non-default rule before the ECO route; the wires keep the
spacing they were routed with. The third attempt then routed with 553, 15,
16 and 0 markers in 13 minutes, and DRT-1231 did not occur. The two scan
inputs that DRT-1231 had named had no new or moved cell within 3 um (read
on the stage's legalized placement), so the padding of new cells was not
its cause; it came from the router ripping up their nets in the stuck
regions. The retry stays as a fallback that writes a warning and a line in
the stage's summary.

*Estimates of changed nets.* The repair times a net that it makes or
changes without parasitics (wire-load models, EST-0027), while every other
net carries its extraction. The first round met setup at +8.5 ps on that
basis and missed by 23.7 ps once routed. The top now takes a second round
(`5_4_route_repair`) on the first round's routes. Its first run met on
paper again and missed once routed, for three reasons that the flow now
handles:

* the enable of `u_config.u_word_gate` hung 74 um from the driver of a
  44-pin net, where the extraction gave 118.6 ps and a placement estimate
  84.6 ps. `sink_split.tcl` reads the failing paths on the extracted
  routes and gives such a sink a buffer of its own beside the driver;
* `gate_skew.tcl` delayed `u_held_gate`, whose enable passed at +9.1 ps,
  and a scan path into its registers missed hold by 10.6 ps at FF. Only
  failing enables are delayed now;
* `macro_escape.tcl` moved three repair buffers on 80 um nets into the
  transpose partition to the far end of their nets, leaving 94 to 102 ps of
  slew at FF on `u_xpose/wr_group[1]`, `wr_limb[0]` and `wr_limb[3]` (limit
  75 ps). A buffer now goes to a pin or a macro edge by wire and longest
  segment, so that it stays near the net's middle.

Placement estimates before the extraction (`estimate_parasitics -placement`)
were tried for the changed nets and stopped repair_design with EST-0104
once the skew steps had edited the netlist; they are not used.

The stage's figures, the flow's own at SS (hold at FF), are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold at FF (ps)
     - Changes
   * - Detailed route, extracted
     - -35.0
     - +4.5
     -
   * - First round
     - -23.7
     - +3.3
     - 11 SLVT swaps, the lanes' `scan_en` joined to their port, 1
       partition clock buffer, 2 port registers moved and 4 delay buffers,
       26 slew buffers, 1 pin swap, 1 hold buffer; 553, 15, 16, 0 markers
   * - Second round, first run
     - -9.6
     - -10.6
     - 2 SLVT swaps, 1 gate delay, 2 port delay buffers, 17 slew buffers,
       2 resized, 1 pin swap, 3 hold buffers
   * - Second round, with the sink split
     - +6.0
     - +4.0
     - 1 sink split, 17 slew buffers, 2 resized, 1 hold buffer; slew over
       the partition's input limit on three pins
   * - Second round, final
     - +5.9
     - +4.3
     - as above, with the buffers kept near the nets' middle; 298, 2, 0
       markers in 13 minutes; 15,481 cells

The first round ran with the flow of commit 5a39a26 and the final second
round with that of 426e741; a rebuild runs both rounds with the later
flow, which changes the first round's gate delays and buffer locations.

*Rebuild (route-11b).* The repair rounds were run again from route-11's
detailed route with the flow of commit e651c03, so that one flow carries
the whole stage. The first round now splits the clock-gate enable's sink
itself and ended at -19.8 ps setup (the input-queue and lane-configuration
paths) and +3.3 ps hold at FF. The second ended at +2.3 ps setup and
-1.5 ps hold at FF: its gate step delayed `u_held_gate`, whose enable now
missed by 2.7 ps, and the hold repair timed the new delay's net without
wires. A third round, on the second round's routes, added 56 hold buffers
(hold +2.8 ps at FF). Its own report gives -17.3 ps setup, on the port path
`out_ready` into `lane_res_ready[2]`, whose input delay the stage counts
from a clock pin at 603.9 ps; sign-off counts it from the mean register
arrival and passes slack, clocks and electrical on that database (setup
+2.1 ps, hold +2.8 ps over every mode and corner; the other checks were not
run). The top therefore takes three rounds in the committed flow. The
stage's port-path figures disagree with sign-off's, and were not traced
further; the layout of record stays route-11.

3.6 Port budgets in the repair stage
------------------------------------

The constraints give every port its budget from the register whose clock
arrives nearest the tree's mean (`at_mean_arrival`, read with the SDC). The
stages read the SDC with the database, before any wire parasitics, so the
reference was picked from latencies without wires. Route-11b's third round
was read both ways in a scratch session (its `5_5_route_repair` database
and SPEF, SS and FF loaded):

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register
     - out_ready to lane_res_ready[2] at SS
   * - SDC, then SPEF (the stage)
     - `u_config.cfg_addr[0]`
     - -17.3 ps
   * - SPEF, then SDC (as sign-off)
     - `g_lane_queue[0].g_slot[0].u_queue.g_entry[4].entry[17]`
     - 0.0 ps (met)
   * - SDC, SPEF, SDC again
     - the same lane-queue register
     - 0.0 ps (met)

Reading the constraints a second time once the parasitics are in gives the
sign-off reference. The repair stage now does so after it reads the
extracted SPEF, and again after its ECO route for its report; the tree's
repair and the global route's repair do so after their wire estimates.
The change took effect with commit 3e7c5b5, so no layout of record has it;
the release run is the first one built with it.
