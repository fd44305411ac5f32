.. ===========================================================================
.. drive_registers.rst : transpose partition's macro-drive registers, run xb
.. ===========================================================================

=========================================================
Run record: macro-drive registers of the transpose banks
=========================================================

The floorplan check failed its ``macro logic side`` item on the placed
transpose partition of route-10 (the scripts of route-7):

.. code-block:: text

   FAIL  macro logic side  14 of 16 macros have most input drivers on their pin side (worst 7 %):
         g_bank\[10\]...u_ram faces east with 48 % of its cells,
         g_bank\[11\]...u_ram faces east with 7 % of its cells

Run xb rebuilt the partition from synthesis with the fix below. Its
scripts (``flow/bconv_xpose/drive_registers.tcl``, the bank orientation in
``flow/bconv_xpose/macros.tcl`` and the SRAM tree setting in
``flow/scripts/cts.tcl``) were made on a branch and merged into the main
line after run xb2 (section 5); the partition of record stays route-7
until the release run signs the new one off. Synthesis
gave the same netlist as route-10, and the unchanged scripts reproduced
route-10's placement exactly (+115.2 ps), which serves as the reference.
Every stage ran on three threads.

1 Cause
=======

Banks 10, 11 and 12 form the west column of the east pair (``MY``, pins on
the east edge, facing the channel to banks 13 to 15). Bank 11, in the middle
row, has the scheduler's open space at its back, and bank 10 stands back to
back with bank 8. The drivers of their inputs are the drive registers of
``bconv_bank`` (scan flop and output inverter, one per address, data and
enable bit). Their positions after placement are given in the following
table.

=======  ======================  ====================  ==============================
Bank     Pins                    Data registers        Address and enable registers
=======  ======================  ====================  ==============================
10       east edge, x 54.6 um    17 of 29 east         all at x 36 to 40 um (middle)
11       east edge, x 54.6 um    all at x 44 to 45 um  all at x 39 to 41 um (middle)
=======  ======================  ====================  ==============================

The registers were already there after global placement, before any
legalization: a register between its source (the scheduler and the write
register, both west of column 4) and the bank's pin has the same wirelength
on either side of the bank, because the placer does not see the bank as an
obstacle. Bank 11's drive logic went wholly into the scheduler's space
behind it. Bank 10's data registers were placed over the bank and legalized
into the gaps south and north of it, half of them on the west side
(``wd_in[0]`` driven from x 52.7, y 1.5 um). The address registers of banks
0, 1, 3, 4, 13 and 14 also stood in the scheduler's space, up to 18 um from
their pins, but on the pin side of the middle of their banks, so the check
passed them.

2 Fix
=====

``flow/bconv_xpose/drive_registers.tcl``, sourced by ``global_place.tcl``,
follows each bank input back through its inverter to the register, while
every net has that bank as its only load, and places the inverter and the
register in the row of the pin, against the end cap next to the bank's
keep-out. Facing banks take alternate rows. The cells are held (``FIRM``)
during global placement only, and are free for legalization and repair.
Registers that synthesis merged across banks (the write strobe of each
parity) stay free.

A region and group per bank, in the half channel before its pins, was
tried first. The global placer treats a region as a fence for every other
cell. Over the banks' full height the regions left the other cells at 112%
(GPL-0301). Sized to their cells, they made the placer diverge (GPL-0323),
and legalization added 78% to the wirelength. Over the drive pins alone
they converged and passed the check, but the crossbar output registers
were kept out of those rows, and ``rd_data`` fell to +84.0 ps.

Held at their pins, the drive registers of banks 10 and 11 crowded the east
channel, which also holds the crossbar output registers and the port
buffers of the 317 east pins (the east strip is 0.6 um wide and has no row).
The crossbar's ``rd_data`` outputs fell from +154.0 to +121.8 ps. Banks 4
and 11, the middle banks of the columns beside the scheduler, were therefore
turned to face the scheduler's space (``macros.tcl``), where the placer had
put their logic. The SRAM clock tree then split the banks 7 and 9, and the
tree builder crashed placing a dummy load (placeDummyCell, signal 11), as it
had at the top: the transpose partition's SRAM tree is built without dummy
loads, and each SRAM's clock buffer now starts beyond the bank edge that
holds its clock pin.

3 Results
=========

The figures at placement are given in the following table, at SS with ideal
clocks. The loop is the scheduler's one-cycle loop (``sched_loop.tcl``), and
the address column is the worst path into a bank's address register.

==========================  ==============  ========  =======  ========  ========
Run                         Logic side      WNS (ps)  rd_data  Loop      Address
==========================  ==============  ========  =======  ========  ========
reference (route-10)        14 of 16 (7 %)  +115.2    +154.0   +329.9    +448.8
drive registers held        16 of 16 (98%)  +96.8     +121.8
banks 4 and 11 turned       16 of 16 (98%)  +98.3     +153.2   +361.3    +420.2
==========================  ==============  ========  =======  ========  ========

The worst path of every run is an input budget path, from ``stat_free`` on
the east edge to a scheduler ``distance`` register in the middle, which
touches no bank. Its difference from the reference is one inverter
(``_14334_``): the timing-driven placer's buffering left it seven loads
(55 ps) here and two (25 ps) in the reference.

The later stages are given in the following table.

==============  ========  ===========  ===========  ========  =======
Stage           Setup SS  Hold SS      Hold FF      Overflow  Runtime
==============  ========  ===========  ===========  ========  =======
clock tree      +34.3     +27.8        +8.6                   140 s
global route    +38.2     +34.3        -0.7         0         703 s
==============  ========  ===========  ===========  ========  =======

Route-10 had +53.6 and +54.9 ps of setup at the same stages, on the same
kind of input path. The hold miss at global route is a path from the
scheduler to the write register (``u_write.write_words[152]``), left to the
repair stage.

The detailed route was stopped after 11 iterations (about 3 h on three
threads), not converging, with its router markers at 12,093, 4,849, 3,829, 1,264, 812, 549, 442, 345,
242, 117, 11 and 8 after iterations 0 to 11. At iteration 5, 298 of the 549
markers lay at the back of bank 11 and in the 1.2 um gap between banks 11
and 12 (x 44 to 60, y 86 to 94 um), mostly on crossbar nets, 180 elsewhere
in the east channel and 69 in the west channel beside the gaps above and
below bank 4. Before the turn no bank showed its back to a channel. Of the
11 markers after iteration 10, eight are spacing between the east channel's
crossbar clock-gate nets (``clknet_0_u_crossbar.g_port[*].output_clk``, on
their double-spacing rule) and the rails, at y 81 to 90 um.

4 Not run
=========

The repair and finish stages and ``signoff run`` were not reached in run
xb, so it has no sign-off verdict and no routed picture. The stuck markers have
the cause found in the top's repair stage (``backend.rst`` 3.5): tree nets
under their double-spacing rule against the rails; the partition's own
detailed route keeps that rule. Whether banks 4 and 11 should stay turned
rests on the detailed route's end and on sign-off: without the turn the
check passes as well (first row of the placement table), at the cost of
the east channel's ``rd_data`` outputs.


5 Detailed route without the double-spacing rule (run xb2)
==========================================================

The partition's detailed route now drops the tree's double-spacing rule
from every net where the level sets ``detail_route_drop_ndr``
(``flow/scripts/detail_route.tcl``), as the repair stage does; the
transpose partition sets it. Run xb2 routed run xb's global route again
with that change, on seven threads. The rule came off 66 nets, and the
router ended with no marker after 13 iterations in 46 minutes:

.. code-block:: text

   markers after iterations 0 to 12:
   10370 3953 3154 926 525 293 140 127 47 14 8 8 0

The same partition under the rule had stopped at 8 markers after 3 hours
(section 3), and route-6's took 45 iterations (4 h 33 min on four
threads). Run xb2 was a routing trial only: its repair, finish and
sign-off were left to the release run, which builds the partition from
synthesis with these scripts.
