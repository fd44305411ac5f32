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

4 Open items
============

Eight flops of the top's read channel are unconstrained endpoints
(``g_channel[k].u_channel.g_port[p].limb[0]``). Bit 0 of every read port's
limb is the port's parity, a constant, so the transpose partition drives it
from a tie cell and its view has no arc. The channel need not register it.

Hold, the clock tree, routing, IR drop and DRC were not run. The M6 to M7 via
pitch of the top's grid is taken from the kit notes and has not been seen by
a deck. The partitions' port budgets (0.50 ns in, 0.60 ns out, 4.0 ns in
shift) are not in their limits files, so sign-off's early run fails them
there until the partitions' configurations give them.
