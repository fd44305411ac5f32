.. ===========================================================================
.. integration.rst : notes for chip integration of the tile
.. ===========================================================================

=====================================
Trammel-BCONV integration notes
=====================================

1 Hand-off views
================

Every level is delivered as GDS, LEF abstract, Liberty at SS, TT and FF,
gate-level netlist, SPEF and SDC by mode. The views are built by ``make``
from the repository and are not committed. They are listed in the following
table, for each level (``bconv_lane``, ``bconv_xpose``, ``bconv_tile``).

===============================  ========================================
File                             Contents
===============================  ========================================
build/LEVEL/6_final.gds          layout, streamed with the platform's map
build/LEVEL/6_final.v            netlist with scan and clock tree
build/LEVEL/LEVEL.lef            abstract (partitions and tile)
build/LEVEL/LEVEL_CORNER.lib     timing view, one corner per session
build/LEVEL/6_final_CORNER.spef  parasitics
constraints/LEVEL.MODE.sdc       constraints, modes func and shift
===============================  ========================================

The timing views are written from the placed or routed database without
``set_driving_cell`` on the clock, so that the clock port's driver is not
counted twice at the level above.

2 Placement in the tile row
===========================

The tile is a rectangle twice as wide as tall (299.2 x 149.6 um at the
placed run). Both streams are on the west edge, facing the scratchpad. The
clock, reset, error flag and scan ports are on the south edge. Signal pins
are on M4.

The chip's inter-tile bus passes over the tile on M7. The tile leaves free
vertical bands 4 um wide in every 12 um, starting 8 um from the west die
edge; no tile wire, strap or pin lies in a band.

3 Supply
========

The tile's supply pins are its M7 straps, outside the reserved bands. The
chip's M8 straps cross them and feed the tile there. The tile's static IR
drop (1.5% in the top, 1.5% in each partition) is counted from those
crossings. The chip's M8 straps are taken to run east-west, VDD and VSS
alternating every 12 um, so each net is fed every 24 um along each of its M7
straps (``signoff/make_power_sources.py`` writes the points).

4 Clock and reset
=================

The tile has one clock, ``clk``, on the south edge, and no asynchronous
input. ``rst_n`` is synchronous and must meet the 500 ps input budget; it is
registered twice in the top before it reaches the partitions. The minimum
reset is one cycle, and configuration must follow every reset, because the
tables and moduli are not cleared.

5 Scan
======

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz with ``scan_en`` high. The scan flop (SDFH) has an inverting output,
so a chain inverts its data once for every flop that it passes without an
inverter between; the inversion of each chain is reported by the scan shift
test.
