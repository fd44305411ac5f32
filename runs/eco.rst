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

7 Open items
============

* The base revision's slew, hold, routing and short items above stand in
  the ECO revision too, and must be fixed in the base.
* One register (``request`` of port 5) takes the ECO netlist's cone of
  25 cells, because no group of base nets carries its old grant alone.
* The retry of the detailed route on DRT-1231 is written but was not needed
  and has not run.
* ``runs/signoff.csv`` has no row for ``bconv_xpose_eco``.
