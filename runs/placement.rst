.. ===========================================================================
.. placement.rst : placed timing of every level at SS
.. ===========================================================================

=====================================
Run record: placement of every level
=====================================

Every level was taken from the RTL of the checkout (one multiplier a lane)
through the project's synthesis, floorplan and placement stages, and the top
was placed with the two partitions as macros from the abstracts of their
placed databases. The commands were the following, each at four threads.

.. code-block:: text

   make -f flow/flow.mk synth-bconv_lane floorplan-bconv_lane place-bconv_lane abstract-bconv_lane
   make -f flow/flow.mk synth-bconv_xpose floorplan-bconv_xpose place-bconv_xpose abstract-bconv_xpose
   make -f flow/flow.mk synth-bconv_tile floorplan-bconv_tile place-bconv_tile

Timing is that of the functional mode at the SS corner with ideal clocks:
30 ps setup uncertainty, 5% derates on cells and nets, 10% on the SRAMs, and
every flop a scan flop.

1 Results
=========

The placed figures of each level are given in the following table.
Utilization is standard-cell area over core area less macro area. The top's
cells are its own, without the partitions.

==============  ==============  ===========  ============  ==========  ======  ===========  ========  =======
Level           Die (um)        Synth cells  Placed cells  Scan flops  SLVT    Utilization  WNS (ps)  TNS
==============  ==============  ===========  ============  ==========  ======  ===========  ========  =======
bconv_lane      99.79 x 69.12   21,602       21,898        3,852       7.8%    53.7%        +126.6    0
bconv_xpose     69.98 x 133.92  9,849        14,305        2,099       8.1%    46.7%        +97.3     0
bconv_tile      299.16 x 149.58 9,151        13,079        2,996       4.9%    24.1%        +24.8     0
==============  ==============  ===========  ============  ==========  ======  ===========  ========  =======

The transpose partition's placed count includes 112 spare cells and the tie
cells of their inputs. Every level is free of slew, capacitance and fanout
violations after placement. The top's south channel is 10.26 um wide, and the
west strip and channels A and B are 9.50 um each.

Synthesis took 74 s for the lane, 30 s for the transpose partition and 19 s
for the top. Placement with timing repair took 100 s, 79 s and 77 s, and the
abstract and three timing views of a partition about 30 s.

2 Worst paths
=============

The worst setup path of each level is given in the following table, with the
worst path between two registers where that differs.

==============  ===============================================================  ==========
Level           Path                                                             Slack (ps)
==============  ===============================================================  ==========
bconv_lane      ``u_reduce.result_data`` to output ``res_data[19]``              +126.6
bconv_lane      ``u_sequencer`` register to ``u_sequencer.cross_target``         +177.7
bconv_xpose     ``u_crossbar`` output register to output ``rd_data[65]``         +97.3
bconv_xpose     input ``stat_free`` to ``u_sched.g_port[2].distance``            +103.1
bconv_xpose     ``u_sched`` to ``u_sched`` (the scheduler loop)                  +322.0
bconv_tile      input ``out_ready`` to ``lane_res_ready[0]``                     +24.8
bconv_tile      ``u_output`` register to ``u_output.out_data``                   +212.9
==============  ===============================================================  ==========

The top's worst path is the output handshake. ``out_ready`` arrives 450 ps
after the clock, and the output sequencer uses it in the same cycle to pop
the result queues, which stand beside their lanes up to 200 um from the pin:

.. code-block:: text

   450.0  450.0 ^ input external delay
     3.5  453.5 ^ out_ready (in)
    55.6  536.5 v _08176_/Y (NOR2x1_ASAP7_75t_SL)
    81.0  617.5 v place954/Y (BUFx3_ASAP7_75t_L)
    54.5  785.2 v place761/Y (BUFx10_ASAP7_75t_L)
    35.5  920.9 v _13960_/Y (OA211x2_ASAP7_75t_SL)
          945.8   data required time

With two multipliers a lane the same path missed by 62 ps, so it is the path
to shorten in the RTL if the top grows (a registered ``out_ready`` with a
second output register would take it off the queues).

3 Changes during bring-up
=========================

The first placed top had a slack of -3,216 ps on every path into a
partition. ``write_timing_model`` had counted the partitions' bare clock nets,
with no tree yet, into their clock tree paths (3.3 ns on the lane). The
partition views of the placed databases now carry a zero clock tree path,
which matches the ideal clock that every level is timed with before the tree.

Scan outputs of the lanes missed at the top by up to 82 ps, because a chain
ended on whichever flop the path through the lane reached last (284 ps from
the lane's clock to ``scan_out``). Chains now leave from and return to the
edge that holds the scan pins (149 ps), and the top's south pins are placed by
connectivity, below their partitions.

Timing repair spent its passes on ``scan_en``, which was left free in the
flow, while the functional paths stayed at -62 ps. ``scan_en`` is now freed
only for slew repair, so that its fan-out gets a buffer tree, and timing
repair runs in the functional mode as written.

Detailed placement failed on three wire buffers that repair had put over a
partition (DPL-0036), and slew repair left long nets across a lane at up to
344 ps against 320. The legalizer may now move a cell 100 um, and the last
slew repair runs with a 20% margin.

The figures before and after these changes are given in the following table
(the top with two multipliers a lane in the first three rows, with one in
the fourth).

===========================================  ===============  ==============
Change                                       Before           After
===========================================  ===============  ==============
Zero clock tree path in pre-tree views       -3,216.2 ps      -3.2 ps
Chains start and end at the pin edge         -81.6 ps         -61.7 ps
Functional-mode repair, wider legalizer      -61.7 ps         +11.2 ps
Slew margin in the last repair               14 violations    0
Hierarchical synthesis of the lane (M = 2)   -3.7 ps, 4.4%    +141.3 ps, 44.8%
===========================================  ===============  ==============

The last row compares the lane's WNS and SLVT share. Hierarchical synthesis
(``SYNTH_HIERARCHICAL = 1``) met timing more easily but broke the 35% SLVT
limit and added 16% of area, so synthesis stays flat.

4 Second run
============

The second run rebuilt every level from synthesis, with the same commands at
four threads, after the changes below. The tile's RTL no longer registers
bit 0 of a read port's limb, which is the port's parity, so the eight flops
that the early sign-off run of the tile found unconstrained are gone. The
lane and the top were synthesized from the RTL with one ``res_ready`` a
multiplier, which at one multiplier gives the lane the same cell count.

* Every stage sets the level's routing layers when it loads its database
  (M2 to M5 for the lane, M2 to M6 for the transpose partition and M2 to M7
  for the top), so that estimates and repair see the layers that the level
  may route on.
* Every stage connects the supply pins of the cells that it added (taps,
  spares, tie cells and buffers) before it saves its database. The spare
  gates are connected before they are marked dont_touch, because
  ``global_connect`` skips such cells. The first run left the supply pins of
  the 104 spare gates and their tie cell open (210 pins). The CI gate had
  found 854 of 27,186 supply pins open after global placement, on the
  buffers that timing-driven placement keeps, and now finds none of 27,210.
* The transpose partition's growth allowance is 1.04, the growth measured
  in the first run (1,478.3 um2 of cells after scan replacement, 1,537.2 um2
  placed). With 1.10 its die was 1.3 um too wide and its utilization 43.5%.
* The utilization of the placement report leaves out tap cells, as the
  floorplan check does. The first run's table above counts them.
* The partitions' sign-off configurations give their port budgets, which
  match their constraints: 0.50 ns on inputs and 0.60 ns on outputs in the
  functional mode, 4.0 ns on both in shift.
* The lane's two tables stand at the east end of the lane, both with their
  pins facing west, with a channel of 4.32 um between them for table 1's
  pins. Back to back in the middle, table 0 faced the datapath and table 1
  faced away from it, because with one multiplier both tables feed the same
  datapath west of them. The 32 write-data nets that the tables share also
  load configuration registers of ``u_moduli``, which sat east of them, so
  table 0 had 49.7% of its cells on its pin side and table 1 57.8%. Now
  table 0 has 65.3% and table 1 all of them.

The figures before and after are given in the following table.
Utilization is counted as the floorplan check counts it, without taps.

==============  ===============================  ===============  ===============
Figure          Level                            Before           After
==============  ===============================  ===============  ===============
Die (um)        bconv_xpose                      69.98 x 133.92   68.69 x 133.92
Utilization     bconv_lane                       53.2%            53.2%
Utilization     bconv_xpose                      43.5%            45.7%
Utilization     bconv_tile (own cells)           22.8%            22.2%
Placed cells    bconv_lane                       21,898           22,044
Placed cells    bconv_xpose                      14,305           14,316
Placed cells    bconv_tile                       13,079           13,035
Scan flops      bconv_tile                       2,996            2,988
Top channels    west strip, A and B              9.50 um          9.94 um
Pin-side cells  bconv_lane tables 0 and 1        49.7%, 57.8%     65.3%, 100%
WNS             bconv_lane                       +126.6 ps        +132.2 ps
WNS             bconv_xpose                      +97.3 ps         +115.4 ps
WNS             bconv_tile                       +24.8 ps         +57.1 ps
Scheduler loop  bconv_xpose                      +322.0 ps        +302.3 ps
==============  ===============================  ===============  ===============

The lane's worst path is now between registers of its sequencer
(``u_sequencer.scale_index`` to ``released[5]``, +132.2 ps), and it has 146
more placed cells. The narrower transpose partition moved its worst path
from the read outputs to the scheduler's credit input (``stat_free[0]`` to
``u_sched.g_port[1].distance``, +115.4 ps), and widened the top's channels
by 0.44 um. The top's worst path is still the output handshake into the
result queues (+57.1 ps).

The floorplan check passes at the lane (18 items) and the top (28 items) and
fails one item of 20 at the transpose partition. The CI gate passes (7
items), and its floorplan check fails the same item on the transpose
partition. The early sign-off run gives SIGNOFF PARTIAL with no failed check
at every level.

.. code-block:: text

   FAIL  macro logic side  10 of 16 macros have most cells on their pin side (worst 19 %):
         g_bank[11] faces east with 48 %, g_bank[3] faces west with 19 %, g_bank[4] ... 20 %, ...

The read crossbar is placed in the east channel and in the open middle of
the second column pair, beside the read outputs, and not in the channels
between facing banks. Each of its first gates (AO22) joins two banks of one
parity, and synthesis pairs the eight banks of a parity at random (bank 3,
for example, shares gates with all seven others), while the gate's output
runs to the output register at the east edge. A bank's data net therefore
spans from the bank to the east edge whatever its gates do, and the placer
puts them beside the outputs. The banks that face west in the first and
second pairs (3, 4, 5, 8 and 9) have their 116 crossbar gates behind them,
of about 158 cells that they connect to, and bank 11 now has just over half
of its cells west of it.

No bank order or orientation changes this, because every bank feeds all
four ports of its parity. Turning the west-facing columns east needs a
channel in front of every column, five in all. Their three added keep-out
strips of 1.08 um down the full height take about 430 um2 of the 1,997 um2
of rows, which would leave 1,570 um2 for 1,538 um2 of cells and the taps. A
blockage or region moves the whole crossbar, which helps one column and
hurts another. A blockage of 60% density over the east channel, tried on
the global placement, put the crossbar into the middle of the second pair.
Banks 8 and 9 then passed (65% and 55%), and banks 10, 11 and 12 failed
(20%, 19% and 25%).

The crossbar beside the outputs is also the shortest wiring. A channel of
six banks holds three words of each parity, and a mux in the channel would
send four port words of each parity east in their place. The read data of a
west-facing bank therefore cross their own bank on M5 and M6. Keeping the
crossbar in the channels would take a crossbar grouped by channel in the RTL
and a placement fence for each group, and the check's rule would be better
judged on the banks' write and address side, which is local.

5 Open items
============

The macro logic side of the transpose partition, described in section 4, is
open. Two cases of the floorplan check's own bad-input test fail on these
databases, as they did on the first run's. One edits ``res_valid[0]`` of the
lane, which with one multiplier is the port ``res_valid``, and the other
expects a channel of 16.096 um where moving the partition by 4 um gives
13.936 um.

Hold, the clock tree, routing, IR drop and DRC were not run. The M6 to M7 via
pitch of the top's grid is taken from the kit notes and has not been seen by
a deck.
