.. ===========================================================================
.. eco.rst : oldest-first ECO on the routed transpose partition
.. ===========================================================================

==========================================
Run record: functional ECO, oldest first
==========================================

1 Design of the patch
=====================

The ECO revision of the transpose partition is the same RTL with
``SCHED_OLDEST_FIRST`` = 1 (``flow/eco/oldest_first.patch``, applied by
``make eco-rtl`` to a copy under ``build/bconv_xpose_eco/rtl``). It is made
on the routed base database by a script, not by a new place and route
(``make eco-bconv_xpose``, ``flow/eco.mk``). The copy is synthesised with
the project's ORFS synthesis, and the register-by-register comparison of the
two netlists in Yosys (``flow/eco/prove.py``, logic cut at every register,
SRAM and port, ``scan_en`` held at 0) gives 232 points that differ out of
3,107: the next state of 28 registers of each of the eight read ports and
the eight ``rgrant`` registers. Every one of them depends on the port's read
grant, which is the only function that the rule changes.

Copying the ECO netlist's input cones of those 232 registers, cut where an
ECO net equals a base net, took 186 new cells and 52 spares in a trial
on the placed database. Synthesis had folded each port's grant into its loads as two to five
pieces, and the ECO netlist's own grant logic is about 25 cells a port, so
the cones do not meet the base netlist early. The patch is therefore made at
the grant itself (``flow/eco/eco_patch.py``):

* Groups of base nets that carry one port's old grant (the pieces that one
  gate combines, and nets equal to them or to their complement) are found
  by simulation of 32,768 random register states. A group qualifies if one
  new function, driven onto all its nets, gives the ECO netlist's next state
  at every register behind them.
* The new grant of the port is built over nets that the base already has:
  the bank overlap of each rival pair, the request and buffer registers,
  ``oldest``, and the request and write term of the old cone
  (``flow/eco/oldest_first.py``). A rival wins if its buffer differs and is
  the older one, or if both buffers are the same and rotation ranks it
  first.
* The one register that no group covers takes the ECO netlist's own cone.
* The base cells left without a load are removed.

The patched netlist is proved equal to the ECO netlist in Yosys before the
database is touched, and the final layout's netlist again after routing.

2 Patch
=======

The patch is summarised in the following table.

========================================  =======================================
Item                                      Count
========================================  =======================================
Points that differ (Yosys)                232 of 3,107
Grant groups rewired                      8 (one a port), plus 3 single nets
New cells                                 90
Spare cells used                          42 (16 INVx1, 16 AOI22x1, 8 XOR2x1,
                                          1 NOR2x1, 1 NAND2x1)
Base cells removed                        235
Flops added                               0
Nets unrouted and routed again            331
Largest move of a new cell in placement   2.7 um
Cells moved (sign-off, frozen)            0
Nets rerouted (sign-off, frozen)          950
========================================  =======================================

The new cells are 15 XOR2, 12 XNOR2, 15 NOR3, 9 OR3, 8 AOI22 and 31 others,
25 of them in the request cone of port 5. The spares are the scheduler
region's, placed and tied at the spare stage, and keep their places. New
cells go to the centre of their pins and are legalised with every other cell
locked. The limit for cells added or moved is 1% of the partition's 12,067
cells, that is 120, and the configuration's goal holds the ECO to it.

After routing, the 90 new cells and the 42 spares are swapped to SLVT
(123 of them had another flavour), which needs no routing because the
flavours share footprint and pins. Sign-off counts the spares as resized
(42).

3 Routing
=========

The base database was finished from the detailed route of the base
revision's run ``route-4`` (5 router markers, ``runs/backend.rst``), with the
stock finish stage, into ``build/eco_work/base``, because that run was not
finished and ``route-5`` had not started. The ECO ran on that copy
(``make eco-bconv_xpose ECO_BASE=build/eco_work/base/bconv_xpose``).

The session removes the fill, starts an incremental global route, applies
the patch, legalises the new cells, destroys the wires of the 331 touched
nets, ends the global route and runs the detailed router on four threads.
Its first pass left 1,564 markers, the sixth iteration 4, and the router then
ran all remaining iterations without removing them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1564.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   all      router_markers                  4

The four markers are M2 spacing at the pins of the SRAMs of banks 1, 4 and
14, on nets that the patch did not touch, where the base route left five of
the same kind. The detailed route took 74 minutes, almost all of it in those
iterations. The stock finish and views stages then wrote fill, DEF, netlist,
GDS, SPEF and Liberty for SS, TT and FF, and the LEF, in 52 s.

4 Timing
========

The routed slack of both revisions is given in the following table
(``flow/eco/timing.tcl``: extracted parasitics, propagated clocks,
functional mode with the flops' scan inputs left out, one corner a session).
The loop is the worst path from a scheduler register to a scheduler
register.

=====================  ==========  ==========  ==========  ==========
Figure (ps)            Base SS     ECO SS      Base FF     ECO FF
=====================  ==========  ==========  ==========  ==========
Setup WNS              +167.7      +167.3      +289.4      +289.4
Hold WNS               -7.1        -7.1        -12.9       -12.9
Hold TNS               -411.0      -411.0      -2,068.0    -2,068.0
Loop setup slack       +456.8      +377.8      +689.1      +637.8
Loop hold slack        +49.9       +49.9       +20.6       +20.6
=====================  ==========  ==========  ==========  ==========

The hold misses are the base revision's own (``u_write.write_words`` to the
banks' data registers) and do not change. With the patch at RVT and LVT,
sign-off missed setup at SS by 98 ps on 16 endpoints, all from ``oldest``
through the new grant of port 2, whose OR4 drives 15 loads:

.. code-block:: text

   fail setup/func/SS: -0.098062 ns (at least 0), u_sched.oldest$_SDFF_PN0_/QN
        to u_sched.g_port[2].distance[2]$_SDFFE_PP0P_/D; 16 of 4833 endpoints miss

The swap to SLVT closed it, and sign-off's slack check then passed every
mode and corner (worst setup slack 34 ps, worst hold slack 1.75 ps over the
design, which includes its derates).

5 Sign-off
==========

``signoff run signoff/bconv_xpose_eco.toml -D
base=build/eco_work/base/bconv_xpose --out build/signoff/bconv_xpose_eco``
gave 25 passes and these failures:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        12 of 12 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   FAIL  structure    4 of 6 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  routing      4 of 6 items passed
   FAIL  lvs          6 of 7 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bconv_xpose_eco (not signed off): 25 passed; failed: structure,
     routing, lvs, electrical, record

None of the failures is in the patch. The structure check lists constant
outputs and unread inputs of the partition (``err_parity``, ``rd_limb[0]``,
``cfg_data[10]`` and others) that the base configuration does not list under
``[[allow]]`` either. The slew misses (36 pins at SS, worst 0.333 ns against
0.32 ns) are on base cells such as ``u_staging.head[132]`` and
``load_slew1241``, and none is a patch cell. The routing check finds the
four M2 markers above and a short of ``scan_in[1]`` to VSS on M5 at
(0.828, 0.044) um, whose wires are the same in the base DEF. The record
check needs a row in ``runs/signoff.csv``, which only ``--record`` writes.

6 Run on the final base
=======================

``make eco-bconv_xpose`` then ran on the finished base of ``route-5``
(``build/bconv_xpose/6_final.odb``), with the same patch: 232 points
differ, the patched netlist and the final layout's netlist prove equal to
the ECO netlist (3,107 of 3,107 points each), 331 touched nets were routed
again, and the detailed route ended with one marker, the base's own beside
bank 12. The loop keeps 377.8 ps of setup slack at SS (456.8 ps in the base).
``signoff run signoff/bconv_xpose_eco.toml --record`` gave the following
(recorded in ``runs/signoff.csv``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 40 s
   OPEN  slack        34 of 36 items passed, 40 s
   OPEN  lvs          6 of 7 items passed, 51 s
   OPEN  routing      4 of 6 items passed, 101 s
   SIGNOFF OPEN bconv_xpose_eco (not signed off): 25 passed; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every open item is the base revision's (``signoff/pending``): the hold miss
of 4.7 ps at FF on the same two scan shift endpoints, the slews of the
base's buffers, the marker beside bank 12 and the short of ``scan_in[1]``.
The constant and unread ports are now allowed with their reasons, so the
structure check passes.

6.1 Run on the base of route-7
------------------------------

``make eco-bconv_xpose`` ran again (``eco-3``) on the transpose partition of
``route-7``, which passes sign-off. Synthesis, the comparison and the patch
gave the same result as on ``route-5`` (the patched netlist proves equal to
the ECO netlist, 277 cells in the frozen table's exceptions, 331 touched
nets). The detailed route on four threads left 1,635 markers after its
first pass, 61 after its third iteration and 52 after its fifth and sixth,
and was in its seventh (the first of the stubborn-tile iterations) when it
was stopped; nearly all of them are on one base net of 19
pins (``_03031_``, shorts and spacing to supply wires and neighbouring nets
on M4 and M5). It was stopped after 95 minutes as not converging, so there
is no ECO layout on the passing base; ``eco-2`` remains the ECO revision
of record.

6.2 Kept routes on the base of route-7
--------------------------------------

The router's report of ``eco-3`` put 51 of its 52 markers on ``_03031_``,
the output of ``_13019_`` (AND2), whose 19 pins run up the scheduler column
at x = 34.6 to 37.2 um, from y = 7 to y = 68 um. The patch changed none of
its pins. It removed two of its loads (``_13026_`` and ``_13033_``) as
dead, the net was listed as touched, and its 61 um route was destroyed. The
incremental global route then guided it from (36, 15) um east in steps on
M5 and M6 to x = 55 um, up M5 from y = 35 to 55 um beside banks 10 to 12,
and back west to x = 41 um. The global route saw room there that the routed
base did not have, because the M5 tracks at x = 55.2 and 55.3 um carry the
banks' data and the crossbar's words along that whole stretch:

.. code-block:: text

   violation type: Short
       srcs: net:_03031_ net:g_bank\[12\].u_bank.write_word\[13\]
       bbox = (55.2960, 46.4530) - (55.3200, 46.5950) on Layer M5
   violation type: Short
       srcs: net:_03031_ net:g_bank\[11\].u_bank.sram_data\[4\]
       bbox = (55.2000, 50.0530) - (55.2240, 50.4750) on Layer M5

Of the 331 nets that ``eco-3`` unrouted, 248 were in the same position as
``_03031_``, and only 83 had gained a pin or a new driver.

``flow/eco/eco_patch.py`` now lists the nets that gain a pin or a driver
(``eco_touched_nets``) apart from the nets that only lose pins
(``eco_kept_nets``), and writes the removal of dead cells to a file of its
own (``removals.tcl``). ``flow/eco/eco.tcl`` sources that file before the
incremental global route starts, so a net that only loses loads is not
routed again and keeps its guides. Its route is cut back to the pins that
remain (``eco_trim``). The wire is split where its shapes meet, and the
ends that reach no pin are dropped. A route that would no longer join its
pins is routed again. On the base, the procedure dropped nothing from any
of the 12,844 signal nets, and wires rewritten from its pieces gave the
same DEF.

``eco-4`` ran ``make eco-bconv_xpose`` with ``BUILD_DIR=/var/cache/trammel-eco4``
and ``THREADS=4`` on the same base and with the same patch as ``eco-3``.
The session cut 247 kept nets back and routed one (``_00295_``, a scan net
whose route the procedure does not resolve) again. ``_03031_`` kept its
base route, less four shapes at the removed pins. The detailed router
reached 0 markers in its seventh iteration:

.. code-block:: text

   eco: 83 touched nets unrouted
   eco: 247 kept nets cut back to their pins, 1 unrouted
   [INFO DRT-0199]   Number of violations = 1280.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:52:54, elapsed time = 01:06:05, memory = 5205.68 (MB), peak = 7258.48 (MB)
   all      router_markers                  0
   prove: 3107 points, 3107 proven, 0 differ

The last two markers were M2 spacing of the clock net
``clknet_0_g_bank[1].u_bank.data_clk`` to VDD and to ``net1420`` near
(12.1, 43.4) um, which the first stubborn-tile iteration cleared. Two other
detailed routes ran on the machine at the same time, so the times are
longer than the machine gives alone.

The two runs are compared in the following table. The loop slack is
``flow/eco/timing.tcl``'s, and the sign-off figures are from the run below.

==========================================  ==================  ==================
Figure                                      eco-3               eco-4
==========================================  ==================  ==================
Nets unrouted                               331                 84
Nets cut back to their pins                 0                   247
Router markers, iterations 0 to 3           1,635 to 61         1,280 to 58
Router markers, iteration 5                 52                  2
Router markers at the end                   stopped             0 (7 iterations)
Detailed route on four threads              95 min, stopped     66 min
Session, patch to written database          n/a                 70 min
Loop setup slack at SS, base / ECO (ps)     n/a                 466.1 / 399.9
Loop setup slack at FF, base / ECO (ps)     n/a                 698.6 / 652.7
Setup / hold slack, sign-off (ps)           n/a                 +35.1 / +1.8
Cells added / removed / resized / moved     n/a                 90 / 277 / 42 / 0
Nets rerouted (sign-off, frozen)            n/a                 899
==========================================  ==================  ==================

Sign-off ran as ``signoff run signoff/bconv_xpose_eco.toml -D
base=/var/cache/trammel-eco4/bconv_xpose --out
/var/cache/trammel-eco4/signoff_eco -j 4``, from a copy of the
configuration whose three ``[files]`` point at that folder. Every check of
the layout passed (no router marker, short or open, no slew over 0.32 ns,
worst 0.3197 ns at FF, and ``eco_cells_changed`` 90 of 120). The verdict
is a failure all the same, because four rows of ``signoff/pending`` name
misses of the route-5 base that no longer occur, and ``runs/signoff.csv``
holds the figures of ``eco-2``:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 132 s
           fail pending/*: nothing fails under the pending row bconv_xpose_eco:lvs: remove the row
   FAIL  electrical   13 of 14 items passed, 169 s
   FAIL  slack        36 of 37 items passed, 169 s
   FAIL  routing      6 of 7 items passed, 273 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 1744.1, recorded as 1694.4 (within 33.9)
           fail wire_length_um: 1.578e+05, recorded as 1.5261e+05 (within 3.05e+03)
   SIGNOFF FAIL bconv_xpose_eco (not signed off): 25 passed; failed: routing, lvs, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

The run was not made with ``--record``, and the pending rows were left as
they are, so no run has yet shown ``SIGNOFF PASS`` for this revision. The
checks that read RTL (``rtl``, ``mutants``) took the patched copy under
``build/bconv_xpose_eco/rtl`` that ``eco-3`` made, which is the same as
this run's. The layout of ``eco-4`` is in ``/var/cache/trammel-eco4``, not
under ``build/``.

7 Correction: the timing script had no wires
============================================

The figures of sections 4 and 6 (the tables of routed slack and of eco-3
and eco-4) were made by ``flow/eco/timing.tcl`` before it read its SPEF
back. It extracted the parasitics but did not annotate the timer with them,
so every net was timed without resistance or capacitance: clock arrivals at
the write registers of 100 ps at FF where the routed partition has 173 to
183 ps, hold of -11.4 ps at FF where sign-off has +7.3 ps, and a scheduler
loop 160 to 270 ps too good. The script now writes the SPEF and reads it
back. Run again on the release run rel-2's databases (base
``/var/cache/trammel-rel2/bconv_xpose/6_final.odb``, ECO
``/var/cache/trammel-rel2/bconv_xpose_eco/bconv_xpose/6_final.odb``, one
corner a session, one thread), it gives the following; its setup figures
equal sign-off's (+10.1 ps and +9.2 ps at SS).

=====================  ==========  ==========  ==========  ==========
Figure (ps)            Base SS     ECO SS      Base FF     ECO FF
=====================  ==========  ==========  ==========  ==========
Setup WNS              +10.1       +9.2        +210.8      +210.9
Hold WNS               +39.8       +42.4       +10.7       +12.7
Loop setup slack       +311.9      +110.2      +612.0      +507.8
Loop hold slack        +53.2       +53.0       +20.4       +20.3
=====================  ==========  ==========  ==========  ==========

The oldest-first rule thus takes about 200 ps of the loop at SS on the
routed partition, not the 66 to 90 ps of the earlier tables, and leaves
110 ps. The earlier tables' figures are kept above as they were made, and
are not to be used.

8 Open items
============

* Nothing fails under the rows ``bconv_xpose_eco:slack``, ``electrical``,
  ``routing`` and ``lvs`` of ``signoff/pending``, which name the route-5
  base, nor is the row ``eco-bconv_xpose`` about ``eco-3`` true any more.
  Sign-off fails until they are removed.
* ``runs/signoff.csv`` holds the figures of ``eco-2``. The cell area and
  wire length of ``eco-4`` are 2.9% and 3.4% above them, so the record
  check fails until a run with ``--record`` writes the new figures.
* One register (``request`` of port 5) takes the ECO netlist's cone of
  25 cells, because no group of base nets carries its old grant alone.
* ``eco_trim`` cannot resolve the routes of nine base nets (the scan
  enable's buffered branches, ``_00295_`` and ``net357``). Such a net that
  only loses loads is routed again, as ``_00295_`` was in ``eco-4``.
* The retry of the detailed route on DRT-1231 is written but was not needed
  and has not run.
