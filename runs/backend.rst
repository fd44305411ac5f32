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

3 Tile
======

The top was placed and its tree built in a scratch run (``tile-1``)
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
and the placed picture ``runs/placement/bconv_tile_trial.png``.

The top's registers are delayed to the partitions' insertion delay, which
their views give, but the gated groups come out between 553 and 681 ps, and
scan shift between them takes most of the hold buffers.

Global routing does not close. The overflow lies over the transpose
partition, where the top has no horizontal layer (M1 to M6 are the
partition's, and M7 runs north-south): 89 top nets were routed straight
over it at zero capacity, among them the configuration data, the write
handshake and the buffers of the stream ports. The placer, which counts no
cost for crossing a macro, had put half of the top's cells in the west strip,
so these nets join cells on both sides of the partition. The south channel
would carry them, but the router did not detour to it. A scratch run that
gave every top cell a side for global placement (by its module and then by
its neighbours) made it worse (1,400 crossing nets), because the output
stream's registers in the west strip read all four result queues.

The top is therefore not routed. The next run is to place the top's logic
by side from the data flow of the plan: only the stream registers and the
write formation west, the result queues' output multiplexer and the
configuration serializer east, and every net that must cross registered once
on each side and routed along the south channel (a region for the crossing
registers there, and a routing guide if the router still does not detour).
