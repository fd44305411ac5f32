.. ===========================================================================
.. integration.rst : notes for chip integration of the tile
.. ===========================================================================

=====================================
Trammel-BCONV integration notes
=====================================

Trammel-BCONV is delivered as one tile (``bconv_tile``) that contains one
transpose partition (``bconv_xpose``, instance ``u_xpose``) and four
instances of one lane partition (``bconv_lane``, ``u_lane0`` to ``u_lane3``).
The partitions are hardened once and placed in the tile as macros. The tile
ships in two revisions, which differ only in the transpose partition's bank
scheduler, as the following table shows.

==========  ===================  ===========================  ==================
Revision    Transpose partition  Lane priority at a           Scheduling model
                                 contested bank               (``oldest_first``)
==========  ===================  ===========================  ==================
1 (base)    ``bconv_xpose``      fixed rotation               False
2 (ECO)     ``bconv_xpose_eco``  oldest block first, then     True
                                 rotation
==========  ===================  ===========================  ==================

Revision 2 keeps the lanes, top, floorplan, clock tree, grid and
constraints of revision 1. The ports and cycle timing of every level are
given in the Trammel-BCONV interface document, and the floorplan and
clocking in the Trammel-BCONV specification.

1 Status of the levels
======================

The hand-off is release 1.1, from its release-grade run rel-11
(``make signoff RELEASE=1`` of commit af16bf1). Its sign-off verdicts with
the release bars are listed in the following table. Timing is sign-off's
worst slack over every mode and corner.

===============  ========  =============  ==========  ============  ================
Level            Revision  Run of record  Verdict     Setup (ps)    Hold (ps)
===============  ========  =============  ==========  ============  ================
bconv_lane       1 and 2   rel-11         PASS        +124.0        +6.1
bconv_xpose      1         rel-11         PASS        +10.1         +7.3
bconv_xpose_eco  2         rel-11         PASS        +8.5          +7.6
bconv_tile       1         rel-11         PASS        +4.3          +6.1
bconv_tile       2         rel-11         PASS        +4.3          +6.1
===============  ========  =============  ==========  ============  ================

The tile's second revision is the same top layout with the ECO partition in
place of the base partition. Flat timing across the hierarchy passes on
both revisions (setup +2.1 ps at SS, hold +13.2 ps at SS and +5.1 ps at
FF), and the views agree with it within 10 ps at every partition boundary.

Release 1.1 replaces release 1.0, whose top writes configuration words past
address 255 from address 0 of their space. The lane and transpose
partitions are release 1.0's layouts.

2 Hand-off views
================

2.1 Files
---------

Every file is written under ``build/LEVEL/`` by the stages of the flow, and
none is committed. The views of one level and the ``make`` target that
writes each are listed in the following table.

=====================  ========================================  ==========================
View                   File                                      Target (stage)
=====================  ========================================  ==========================
Layout                 ``6_final.gds``                           ``finish-LEVEL``
                                                                 (6_1_finish)
Netlist                ``6_final.v``, with scan and clock tree   ``finish-LEVEL``
Placed and routed DEF  ``6_final.def``                           ``finish-LEVEL``
Abstract               ``LEVEL.lef``                             ``views-LEVEL``
                                                                 (6_3_abstract)
Timing view            ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,       ``views-LEVEL``
                       ``LEVEL_FF.lib``                          (6_2_views)
Parasitics             ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,     ``views-LEVEL``
                       ``LEVEL_FF.spef``                         (6_2_views)
Constraints            ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   ``views-LEVEL``, copied
                                                                 from ``constraints/``
=====================  ========================================  ==========================

``make handoff`` builds each partition from synthesis through
``views-LEVEL`` and then the top, whose tree and layout read the
partitions' routed views and GDS; then the ECO revision of the transpose
partition (``eco-bconv_xpose``), the merged GDS of the tile's second
revision (``eco-tile``) and that revision's top views (``eco-tile-views``,
in ``build/rev2/bconv_tile/``); and last the hand-off package
(``handoff-package``, ``flow/handoff.sh``). The package holds, under
``build/handoff/rev1/`` and ``build/handoff/rev2/``, for each level: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF and the SDC
of each mode, with a ``MANIFEST``; a missing or empty file fails it.
``make signoff`` runs ``make handoff`` and then the sign-off command on both
revisions of every level and the project's own checks.

The manifest gives each file's SHA-256, a SHA-256 of its content without
its write time, its size and its path. Every GDS carries the time at which
it was streamed in its BGNLIB and BGNSTR records and every SPEF in its
``*DATE`` line, so two builds of one database differ in their SHA-256.
The content hash zeroes those dates in a GDS and drops the ``*DATE`` line
of a SPEF (``flow/content_hash.py``); for every other file it equals the
SHA-256. Two deliveries are compared by the content hash, and the files
themselves are delivered exactly as they were signed off.

The tile's netlist holds the partitions as instances, whose netlists are
the partitions' own ``6_final.v``. The tile's ``6_final.gds`` is its merged
layout, in which the finish stage streams the top's own cells and wires
together with ``build/bconv_lane/6_final.gds`` and
``build/bconv_xpose/6_final.gds``. The SRAM macros (``fakeram7_256x32``)
have an abstract only and are empty in every stream, so the chip must merge
the SRAM layouts itself.

Each timing view is written in an OpenROAD session of its own, with one
corner loaded, because with several corners loaded the fast view took the
slow corner's clock-to-output. ASAP7 has one set of extraction rules, so
the three SPEF files of a level are the same extraction, and the corners
differ only in their cells.

Three other targets change files that a hand-off reads, so the stages
after them must run again before the views are handed off.

* ``abstract-LEVEL`` overwrites a partition's LEF and Liberty with views of
  its placed database, whose clock tree path is zero.
* ``views-early-LEVEL`` overwrites a partition's Liberty with views of its
  global-routed database.
* ``repair-LEVEL`` replaces the routed database that ``finish-LEVEL`` reads.

The constraints source the sign-off tool's procedure file
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival`` (section 5.2), so they
cannot be read in a tool session where that file is absent.

2.2 ECO revision
----------------

``make eco-bconv_xpose`` builds the ECO revision of the transpose partition
in ``build/bconv_xpose_eco/bconv_xpose/``. It applies the RTL patch to a copy
(``eco-rtl``), synthesises it, patches and routes the base revision's routed
database (``eco-patch``, ``eco-route``), and runs the finish and views
stages on the result (``eco-views``). That folder then holds the same files
as section 2.1 under the same names. ``make eco-signoff`` runs its sign-off
configuration. The base is ``build/bconv_xpose`` unless ``ECO_BASE`` names
another. The ECO revision of record is release 1.1's (run rel-11), on
its base (section 8.3).

The tile's second revision keeps the top's routed layout and replaces the
base partition by the ECO revision: ``make eco-tile`` merges the top's DEF
with the lanes' and the ECO partition's GDS into
``build/bconv_tile_eco/6_final.gds``, and ``signoff/bconv_tile_eco.toml``
signs it off with the ECO partition's abstract, views and GDS. The two
revisions of the transpose partition have the same abstract (sign-off's
frozen check, release 1.1).

2.3 Not in any stream
---------------------

The SRAM macros (``fakeram7_256x32``) have an abstract only and are empty in
every GDS, so the chip must merge the SRAM layouts itself.

3 Outline and pins
==================

3.1 Outlines
------------

The outlines are those fixed at RTL freeze from the placed run place-3, as
given in the run record "RTL freeze". They are listed in the following
table.

===========  ====================  ===============  ===================
Level        Die (um)              Top layer        Supply pins
===========  ====================  ===============  ===================
bconv_lane   99.792 x 69.120       M5               M5 straps
bconv_xpose  68.688 x 133.920      M6               M6 straps
bconv_tile   299.160 x 149.580     M7               M7 straps
===========  ====================  ===============  ===================

In the tile, from west to east, stand the west strip, the transpose
partition, channel A, lanes 0 and 2, channel B, and lanes 1 and 3. Lanes 0
and 1 are in the north row. Every partition is placed at R0. The south
channel runs under the partitions. The channels measured 11.56 um (west
strip), 9.07 um (channels A and B) and 10.26 um (south channel) in rel-11.

3.2 Tile pins
-------------

The stream ports are on the west edge on M4 at a pitch of 0.24 um. The
output stream is held below 40 um and the input stream above 44 um, so
that each faces the part of the top that uses it. The south ports are on
M3, which carries no strap, and are placed by connectivity, so each
partition's scan pair lies below that partition. The tile's pins are listed
in the following table, with the span of each group in the abstract of the
current build (y for the west edge and x for the south edge).

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 25

   * - Group
     - Edge
     - Layer
     - Span (um)
   * - out_valid, out_ready
     - west
     - M4
     - y 5.05 to 5.29
   * - out_data[143:0]
     - west
     - M4
     - y 5.53 to 39.85
   * - in_valid, in_ready
     - west
     - M4
     - y 65.77 to 66.01
   * - in_data[255:0]
     - west
     - M4
     - y 66.25 to 127.45
   * - clk, scan_en
     - south
     - M3
     - x 50.95 to 51.20
   * - rst_n, err_parity
     - south
     - M3
     - x 149.48 to 149.99
   * - scan_in[15:0], scan_out[15:0]
     - south
     - M3
     - x 0.55 to 200.13
   * - VDD, VSS
     - top
     - M7
     - straps, section 4.1

The south pins' positions follow from each run's pin stage. The abstract
(``build/bconv_tile/bconv_tile.lef``) is the reference for them.

3.3 Transpose partition pins
----------------------------

The write side faces the west strip, and the read ports, lane status and
configuration face channel A. Groups are placed south to north in the
order of the table. Signal pins are 0.096 um apart at least. The pins are
listed in the following table, with their spans in the abstract of the
current build.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 25

   * - Group
     - Edge
     - Layer
     - Span (um)
   * - wr_valid, wr_ready, wr_idle, wr_block, wr_inject, wr_limb[3:0]
     - west
     - M4
     - y 55.64 to 56.41
   * - wr_group[3:0], wr_data[223:0]
     - west
     - M4
     - y 56.51 to 78.30
   * - rd_valid[7:0], rd_limb[31:0]
     - east
     - M4
     - y 51.71 to 55.45
   * - rd_data[231:0]
     - east
     - M4
     - y 55.55 to 77.72
   * - stat_free[3:0]
     - east
     - M4
     - y 77.82 to 78.11
   * - cfg_addr, cfg_data, cfg_inject, cfg_space, cfg_valid
     - east
     - M4
     - y 78.20 to 82.04
   * - clk, rst_n, err_parity, scan_en, scan_in[1:0], scan_out[1:0]
     - south
     - M3
     - x 0.55 to 34.57
   * - VDD, VSS
     - top
     - M6
     - straps, 5.4 um pitch

The south pins are on M3.

3.4 Lane pins
-------------

Every lane pin is on the west edge on M4, facing the lane's channel, with
the results at the south toward the result queues and the read ports at the
north. The pins are listed in the following table, south to north.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 25

   * - Group
     - Edge
     - Layer
     - Span (um)
   * - res_data, res_target, res_valid, res_ready, res_idle, err_parity, stat_free
     - west
     - M4
     - y 34.24 to 37.79
   * - scan_en, scan_in[2:0], scan_out[2:0]
     - west
     - M4
     - y 37.88 to 38.46
   * - rst_n, clk
     - west
     - M4
     - y 38.56 to 38.65
   * - cfg_addr, cfg_data, cfg_inject, cfg_space, cfg_valid
     - west
     - M4
     - y 38.75 to 42.59
   * - rd_data[57:0], rd_limb[7:0], rd_valid[1:0]
     - west
     - M4
     - y 42.68 to 49.12
   * - VDD, VSS
     - top
     - M5
     - straps, 5.4 um pitch

The ``res_`` widths are those of one multiplier a lane
(``LANE_MULTIPLIERS`` = 1): ``res_valid`` 1, ``res_data`` 28,
``res_target`` 5 and ``res_ready`` 1.

3.5 M7 reservation
------------------

The chip reserves a third of the M7 tracks over the tile for the inter-tile
bus. The reservation is a set of vertical bands 4 um wide every 12 um,
starting 8 um from the tile's west edge (8 to 12 um, 20 to 24 um and so on,
the last band ending at the east edge). The top has a routing blockage on
M7 over each band along the whole height, and no tile wire, strap or pin
lies in a band. Over the transpose partition the top routes on M7 only.

The tile's abstract does not show the bands. The abstract stage writes one
obstruction over the whole die on every layer from M1 to M7, so a chip
router that reads ``bconv_tile.lef`` as written sees no free M7 track over
the tile. The bands must be opened in the abstract, or taken from this
section, before the chip routes its bus.

4 Supplies
==========

4.1 Grid
--------

The supplies are VDD and VSS, with no other domain. Each level's grid is
listed in the following table.

===========  ==========  ===============================  =====================
Level        Rails       Straps                           Supply pins
===========  ==========  ===============================  =====================
bconv_lane   M1, M2      M5, 5.4 um pitch                 M5 straps
bconv_xpose  M1, M2      M5 and M6, 5.4 um pitch          M6 straps
bconv_tile   M1, M2      M5 and M6 in the channels, M6    M7 straps
                         over the lanes, M7 between the
                         bands
===========  ==========  ===============================  =====================

The top's M6 straps cross the lanes' M5 pins, and its M7 straps cross the
transpose partition's M6 pins. In every 12 um of the tile's width the M7
straps, each 0.544 um wide, have the following centres.

=====  ===========================
Net    Centre in every 12 um (um)
=====  ===========================
VDD    0.6, 4.544, 6.1
VSS    2.0, 7.4
=====  ===========================

The straps run the full height of the die. The three single straps (VDD at
0.6 and 6.1 um, VSS at 7.4 um) bring a strap of each net within 2.4 to
4.2 um of every point at which the transpose partition's abstract draws
current, whose middle and east end fall in reserved bands (run record
"Back end of every level", section 3.4).

4.2 Feed points
---------------

The tile is fed where the chip's M8 straps cross its M7 straps. The chip's
M8 straps are taken to run east-west, VDD at y = 6 + 24n um and VSS at
y = 18 + 24n um, so that each net is fed every 24 um along each of its M7
straps. ``signoff/make_power_sources.py`` writes these crossings
(``signoff/bconv_tile_power.toml``), 450 points on VDD and 300 on VSS,
and the top's IR check holds the supplies ideal there. A chip grid with
another M8 pitch, direction or net order does not match the IR figures of
section 4.3, and the points must then be written again from its straps.

The partitions' IR check holds their supplies ideal over their own pin
shapes. The 3% static limit per rail is shared out as 1.5% for the top
and 1.5% for each partition, because the drops add.

4.3 Power and IR drop
---------------------

Power is that of the sustained workload (S = 16, T = 24), and every SRAM
counts at 3 mW on a typical-only model. Every power and IR figure is
therefore an estimate. The figures are listed in the following table.

=================  ========  =============================  ================================
Level              Run       Power                          Static IR drop, worst rail
=================  ========  =============================  ================================
bconv_lane         rel-11    21.3 mW (estimate)             0.47%, 3.3 mV (estimate)
bconv_xpose        rel-11    95.6 mW, 93.1 mW of it in the  0.57%, 4.0 mV (estimate)
                             SRAMs (estimate)
bconv_xpose_eco    rel-11    95.7 mW (estimate)             0.57%, 4.0 mV (estimate)
bconv_tile, rev 1  rel-11    184.0 mW (estimate)            1.43%, 10.0 mV (estimate)
bconv_tile, rev 2  rel-11    184.0 mW (estimate)            1.43%, 10.0 mV (estimate)
=================  ========  =============================  ================================

The top's worst drop lies in the middle of the transpose partition, with
each partition's abstract loaded at its pins.

5 Clock
=======

5.1 Clock and insertion delay
-----------------------------

The tile has one clock, ``clk``, on its south edge, at 1.000 ns in the
functional mode and 10.0 ns in the shift mode, and no asynchronous input.
Each partition has its own tree. The top's tree feeds the partitions' clock
pins and the top's own registers. Each partition's clock pin has a buffer
beside it, fed by a star from a tap beside the clock port, and a chain of
delay buffers, so that the partition's registers (the pin's arrival plus
the view's late clock tree path) come at the top's mean register latency
at SS. When a partition's registers come after the top's mean without any
delay, the top's register tree is delayed instead. The register tree has a
root buffer at each south corner of the transpose partition, so that no
branch crosses it.

The clock figures of the top's own registers, from the clock report of
release 1.1 (run rel-11), are listed in the following table.

======  ==============  ==============  ========  ==================  ==============
Corner  Insertion mean  Min to max      Skew      Port register       Clock pin slew
        (ps)            (ps)            (ps)      offset (limit 50)   (limit 60)
======  ==============  ==============  ========  ==================  ==============
SS      540.1           483.0 to 618.0  135.0     38.3 ps             49.8 ps
TT      390.7           348.1 to 444.6  96.4      30.8 ps             44.6 ps
FF      307.3           272.8 to 349.0  76.2      26.8 ps             43.5 ps
======  ==============  ==============  ========  ==================  ==============

Inside the partitions, measured from their own clock pins, the registers'
mean latency and spread at SS were 318.1 ps and 39.4 ps in the lane
(route-4, which route-6 repeated with the same figures) and 341.9 ps and 39.8 ps in the transpose
partition (route-6). At FF the means were 158.4 ps and 184.4 ps (route-6).
The clock tree path that the tile's own timing view gives the chip is not
measured.

5.2 Port budgets
----------------

Every input and output delay counts from the mean clock arrival at the
level's own registers (``at_mean_arrival clk``), so the register at the
other end of a port is taken to be clocked at that same time. Minimum
delays are 0. Every input is driven by BUFx2_ASAP7_75t_R and every output
drives 10 fF. The tile's functional budgets are listed in the following
table.

==========================  ===========  ============
Ports                       Input delay  Output delay
==========================  ===========  ============
in_valid, in_data           450 ps
in_ready                                 500 ps
out_ready                   450 ps
out_valid, out_data                      500 ps
err_parity                               350 ps
rst_n, scan_en, scan_in     500 ps
scan_out                                 500 ps
==========================  ===========  ============

The top's own sessions, its flow and its sign-off, read the partitions as
timing views, so the tile's reference is the mean over the top's own
registers. Over every register of the flat tile, the partitions'
included, the mean lies earlier, since the partitions' registers are
clocked before the top's mean: in rel-6 the input-port hold slack of flat
timing was 34.4 to 35.7 ps (SS) and 11.9 to 12.0 ps (FF) below the top's.
The top's last repair round therefore gives each input-port path at least
44 ps of hold at SS and 20 ps at FF in its own timing, so that the input
budgets hold against either reference (``runs/release.rst``, section 11).

Every stream port is registered at the tile's edge, with no combinational
path from an input to an output. The partitions' functional budgets are
listed in the following table.

===========  =====================================  =============================
Level        Inputs, 500 ps                         Outputs, 600 ps
===========  =====================================  =============================
bconv_lane   rst_n, rd_*, cfg_*, res_ready,         stat_free, res_valid,
             scan_en, scan_in                       res_data, res_target,
                                                    res_idle, err_parity,
                                                    scan_out
bconv_xpose  rst_n, wr_*, stat_free, cfg_*,         wr_ready, wr_idle, rd_*,
             scan_en, scan_in                       err_parity, scan_out
===========  =====================================  =============================

A partition's input budget gives the top's launching register and channel
wire 500 ps and the partition half the cycle. Every partition output is a
register, and its 600 ps leaves the partition 400 ps for clock-to-output and
the wire to its pin. In the shift mode every port of every level has 4.0 ns
of input and output delay.

5.3 Partition timing views
--------------------------

The views are written with ``write_timing_model`` from the routed database
with its extracted SPEF read back, from the functional SDC without its
driving cell. Each carries the partition's clock insertion as the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of ``clk``, which
the top's tree (``flow/scripts/cts.tcl``) and repair stage
(``flow/scripts/block_skew.tcl``) read at SS to balance each partition.
Placed views (``abstract-LEVEL``) carry a clock tree path of zero, which
matches the ideal clock that every level is timed with before its tree.
The clock pin is given the transition that the top's tree delivers, 13, 10
and 8 ps at SS, TT and FF.

The data inputs of a view are written with the slew budget of the
following table as their ``max_transition``, so that the level above must
hold each input pin to it. A view without these limits was written before
the budget and must be written again with ``views-LEVEL``.

======  ===========================
Corner  Data input slew budget
======  ===========================
SS      120 ps
TT      95 ps
FF      75 ps
======  ===========================

The views are written without the levels' derates, output load and clock
uncertainty: ``write_timing_model`` applies no derate, and it indexes each
output arc by the reader's load on top of the load already on the pin, so a
view written with the partition's 10 fF read every output about 22 ps late.
Each data input's setup and hold constraint is then measured in the same
session with the partition's derates, at input transitions of 10, 30, 60,
100 and 150 ps, and written into the view as a table over the input
transition (hold: the arrival at the pin less the hold slack; setup: the
period less the arrival and the setup slack), so that the reader's actual
slew selects the constraint.

The arcs of a view come from the late analysis, and one table serves early
and late paths. The level that reads a view derates it like any cell, late
by 5% (sign-off's SDC check wants at least that on every cell), and early by
0.90 in the top's SDC, which brings the early output arrivals within 10 ps
of flat timing at SS and FF. A chip SDC that reads the tile's views should
do the same. Only the SRAM's own derate of 10% for its typical-only view
stays inside the partitions' views. The record of these choices, with the
figures before and after each on route-9's layout, is the run record
"Partition views against flat timing", section 5: there every boundary
figure of the view-based timing agrees with flat timing within 10 ps at SS
and FF.

6 Reset
=======

``rst_n`` is a synchronous, active-low input, timed with the 500 ps input
budget. The tile's reset stages are timed as ordinary synchronous paths,
so a chip reset that is asynchronous to ``clk`` must be synchronized by the
chip before the pin. In the top, ``rst_n`` passes two register stages
(``bconv_reset``), and the second drives every partition's ``rst_n``. Each partition and the
top's own logic register it once more (stage 3). The port handshake flops
(``in_ready``, ``out_valid``) are cleared while ``rst_n`` or any stage is
low.

The minimum reset is one cycle (``rst_n`` low at one edge). If ``rst_n``
is first sampled high again at edge *f*, the first input transfer can take
place at edge *f* + 4. The edge counts, the registers that are cleared and
the state after reset are given in the interface document, section 6.3.
The tables, moduli and SRAMs are not cleared by reset.

7 Scan
======

The tile has full scan with sixteen chains, shifted at 100 MHz. Each
partition's chains are connected straight to their own pair of tile ports,
as listed in the following table with the chain lengths of the runs of
record.

=============  ===========  ===============  =========================  ===========
Tile chains    Level        Level's ports    Length (flops)             Run
=============  ===========  ===============  =========================  ===========
0, 1           bconv_tile   own registers    1,494 and 1,494            rel-11
2, 3           bconv_xpose  scan_in[1:0]     1,045 and 1,046            rel-11
4 to 15        bconv_lane   scan_in[2:0]     1,284 each                 rel-11
               (3 a lane)   per lane
=============  ===========  ===============  =========================  ===========

Every chain shifts in the project's scan shift simulation on the routed
netlists of rel-11, and the ECO partition's two chains, of the same lengths,
shift on its own routed netlist. The scan flop (SDFH) has an inverted
output, so a chain inverts its data or not according to its flops. Chain 0
of the transpose partition (tile chain 2) inverts, and its chain 1 and the
top's two chains do not. The inversion of each lane chain is printed by
``make scan-sim-bconv_lane`` but not recorded.

``scan_en`` is high in the shift mode, whose SDC sets the clock at 10.0 ns
with ``scan_en`` held at 1 and 4.0 ns of input and output delay on every
port. In the functional mode ``scan_en`` is held at 0. Clock gates are
ASAP7 integrated clock gates behind a wrapper, with their test enable on
``scan_en``. Scan ports are declared in each level's RTL, and the flow
replaces the flops and stitches the chains after synthesis, each chain
starting and ending at the edge that holds its level's scan pins.

8 ECO revision
==============

8.1 Logic change
----------------

The ECO changes only the read grant at a contested bank. In revision 1 a
contested bank goes to the first requesting lane in the order ``rot``,
``rot`` + 1, ``rot`` + 2, ``rot`` + 3 (mod 4), where ``rot`` rises by one
every cycle. In revision 2 it goes first to a port that reads the older
block buffer (``oldest``), and rotation decides among ports of the same
buffer. Writes, the read pipeline, every port and every other function are
the same (interface document, section 4.5).

The RTL of revision 2 is that of revision 1 with
``bconv_pkg::SCHED_OLDEST_FIRST`` set to 1, the default of the scheduler's
parameter ``OLDEST_FIRST``. ``make eco-rtl`` applies
``flow/eco/oldest_first.patch`` to a copy in ``build/bconv_xpose_eco/rtl``.

8.2 Scheduling model
--------------------

The compiler schedules every tile against the cycle-exact model
(``model/bconv_model.py``), whose policy switch is the argument
``oldest_first`` of ``BankScheduler`` and ``Tile``. Revision 1 pairs with
``oldest_first`` = False and revision 2 with ``oldest_first`` = True.
``model/gen_cases.py --oldest-first 0|1`` writes the vector cases for one
policy, and its default follows ``SCHED_OLDEST_FIRST``. The scheduler's
bench (``tests/bench/run_sched.sh``) compares the RTL's grant trace with
the model's for both policies, in the cases ending ``_rot`` and
``_oldest``. The trace matched the model in 52,078 of 52,078 cycles under
both policies (scheduler unit bench).

The tile's lanes get the same work and stay in step, so on the sustained
workload the two policies give one grant trace. They grant differently
when lanes fall out of step, as in the directed scheduler case and the
transpose partition's bench, so a schedule made for one revision must not
be run on the other.

8.3 Physical change
-------------------

The ECO is a patch of the routed base database, not a new place and route.
The figures of the ECO of record (run rel-11) are listed in the following
table. The loop rows come from the ECO's own timing sessions, one corner
each, with the extracted parasitics read back.

=============================================  ==========================
Item                                           Figure
=============================================  ==========================
Cells added / removed                          90 / 235
Spare cells taken into use                     42
Cells added or moved (limit 120)               90
Nets routed again                              84, and 247 cut back to their pins
Router markers                                 0
Scheduler loop setup slack at SS               +311.9 ps base, +114.6 ps ECO
Scheduler loop setup slack at FF               +612.0 ps base, +509.4 ps ECO
Sign-off setup / hold slack                    +8.5 ps / +7.6 ps
=============================================  ==========================

A patch cell that reads an input port of the partition takes it from the
nearest net of that port's buffer tree, so that the ECO adds no load to a
port. In the ECO of record the two gates that read ``scan_en`` hang on
leaves of its scan-enable tree, and every input pin of the ECO partition's
views is within 15% of the base's load (the largest rise is ``clk``, by
2.19 fF).

The patched netlist and the final layout's netlist were each proved equal
to the netlist synthesised from the ECO RTL (3,107 of 3,107 points).
Sign-off's frozen check passes, so the ports, pins, pin order, outline,
clock tree and placement are those of the base, and the abstract is the
base's.

9 Open items
============

No check of the hand-off fails (``signoff/pending`` holds no row). The
limits that affect integration are these:

* hold at FF has little room: sign-off reads +6.1 ps in the tile and the
  lane and +7.3 ps in the transpose partition;
* the model holds a configuration beat sent inside a block, where the
  tile can pass it; the input is forbidden (interface, section 3).
