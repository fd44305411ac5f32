.. ===========================================================================
.. backend.rst : first clock-tree and routing runs of the partitions
.. ===========================================================================

======================================
Run record: first back-end pass
======================================

The back-end stages (``make cts-LEVEL route-LEVEL finish-LEVEL
views-LEVEL``) were first run on the partitions' placed databases of the
second placement (``place-2``), in a scratch folder, and then on the third
placement (``place-3``) in the project's build folder. The figures below are
those of the runs named in each table; none of them has been through
``signoff`` yet.

1 Lane
======

The lane of ``place-2`` went to GDS and views (run ``route-1``), at eight
threads. Its figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
     - Routed, extracted
   * - Setup WNS at SS
     - +10.4 ps
     - -26 ps
     - +91.5 ps (TT +246, FF +278)
   * - Hold WNS at SS / FF
     - +20.7 / +4.0 ps
     - -12 / -49 ps
     - -13.9 / -13.2 ps
   * - Clock latency mean / spread at SS
     - 287 / 48 ps
     - about 95 ps spread
     - 189 / 40 ps
   * - Router markers, overflow
     -
     - 0 overflow
     - 0 markers

The routed hold misses are all on ``scan_in`` port paths. Global routing
overestimates the clock wires (the M5 estimate), so timing after global
route was worse than after extraction. Detailed routing took 36 minutes.

The lane of ``place-3`` (run ``route-2``) built a tree with a latency of
266 ps at SS and a spread of 38 ps; hold repair added 2,169 buffers on 2,017
endpoints (mostly scan shift paths and input ports), which took the lane from
21,622 to 24,209 cells. It was routed, finished and streamed to GDS, and
``signoff run signoff/bconv_lane.toml`` then passed 26 checks and failed one
(``runs/route/bconv_lane_signoff.txt``, picture ``runs/route/bconv_lane.png``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.8889 % (at most 1.5), 13.2 mV at
           g_multiplier[0].u_mult.u_reduce.first_rows[8]$_DFF_P_ (97.065, 22.68)
   SIGNOFF FAIL bconv_lane (not signed off): 26 passed; failed: ir

Its figures are setup slack +122.5 ps and hold slack +6.1 ps over every mode
and corner, 21.3 mW on the sustained workload (SRAMs at 3 mW each, an
estimate on their typical-only model), and 3,565 um2 of cells.

The drop was first taken for the M1 and M2 rails between M5 straps 5.4 um
apart. A run with the straps at half the pitch (``route-3``, in a scratch
copy, not landed) moved it only from 1.89% to 1.86%, at the same place, and
added one M4 spacing marker beside a strap. The worst point (x 97 um) lies in
the strip between the tables and the lane's east edge, where the reducers
sit; the straps there stop at the tables' keep-out. The next run adds straps
over that strip and feeds it from both sides of the tables.

2 Transpose partition
=====================

The transpose partition does not yet pass the clock tree. Its gated branches
(the macro-drive write data and the crossbar output registers behind their
clock gates) come out late: on ``place-3`` the flops' latency spread is
141 ps at SS around a mean of 377 ps, so the input ports' registers miss hold
by up to 139 ps against their budget from the mean arrival. Hold repair then
adds 2,199 buffers in the narrow channels between the bank columns, and
detailed placement cannot legalize 129 of them (DPL-0036), even with
100 um of displacement allowed. On ``place-2`` the same partition also
overflowed global routing in those channels at the platform's layer
derating (11,431 overflows at 0.25), and its detailed route was stopped with
4 markers.

Both faults point at the floorplan and the tree, not at the logic: the
channels between bank columns carry the macro-drive registers, their hold
buffers and the crossbar's wires. The next run is to balance the gated
branches (a tree per gate group, or the gates moved to the leaves) and to
widen the channels within the 46% target.

3 Tile
======

The tile needs the partitions' routed views: against placed views the lane's
clock pin carries the whole unbuffered clock net (956 fF), and a trial tree
built 1.3 ns of delay chains. It waits for the transpose partition.
