.. ===========================================================================
.. views.rst : partition timing views against flat timing
.. ===========================================================================

==============================================
Run record: partition views against flat timing
==============================================

1 Fault
=======

Flat timing of route-7b failed setup at SS by 119.6 ps on a path from the
transpose partition's ``wr_idle`` register through the top into the enable
of clock gate ``u_config.u_word_gate``, which the top's sign-off on the
partitions' timing views passed with +68.8 ps. The same register was traced
at SS in three ways with ``sta`` on the routed netlists (route-7 partition,
route-7b top). The table below gives the times of its clock pin and of its
output at the top's load ``crossing_W_150/A``.

=====================================  ==========  =============  ============
Timing of ``u_xpose/wr_idle`` at SS    clock pin   clk to output  at the load
=====================================  ==========  =============  ============
Partition alone, its SPEF, ideal clk   267.8       499.5          n/a
Top on route-7's view                  n/a         321.2          608.7
Flat (both netlists, all SPEF)         567.0       492.6          862.2
=====================================  ==========  =============  ============

The view's arc from ``clk`` to ``wr_idle`` was 172 ps short, and its late
clock tree path 209.7 ps where the partition's registers sit at up to 290 ps.
``views.tcl`` extracted the routed wires and wrote them as SPEF, but never
read them back, so ``write_timing_model`` ran on wires of no resistance or
capacitance. Every view of both partitions had the fault. At FF the arc was
178.1 ps against 279.9 ps in the partition alone. The top's tree
(``cts.tcl``) and the repair stage (``block_skew.tcl``) balance each
partition by its view's late clock tree path, so the top was balanced to a
latency that the layout does not have, and the partitions' registers came
about 80 ps after the top's mean.

2 Fixes
=======

The view writer now reads the SPEF that it extracts, gives the clock port
the slew of the top's tree (13, 10 and 8 ps at SS, TT and FF) and writes the
views from an SDC without a driving cell, as before. A first rewrite gave a
path 25 ps later than flat timing, because the view already holds the
partition's derates and the top derated its arcs a second time. For
route-8 and route-9 the top's SDC set a late derate of 1.0 on the views
(replaced since, section 4).

The new comparison in flat timing (section 3) showed three more differences
on route-7b, all from the view format, which has one table for early and
late and scalar input constraints.

* Outputs' early arrival was 67 to 79 ps too late in the view, so the top
  read hold at the partitions' outputs too well. The view's arcs are late
  arcs, and for route-9 the top's SDC scaled them by 0.95 / 1.05 for early
  paths (replaced since, section 4).
* Input setup was 63 to 89 ps too good in the view. The view's constraints
  assume an ideal input, and the top delivered up to 636 ps of slew at the
  partitions' inputs (``cfg_data``, a bus to all five partitions), where no
  limit held it. Views are now written with an input slew budget of 120, 95
  and 75 ps at SS, TT and FF, and carry it as each data input's
  ``max_transition``, so that the top's repair and sign-off hold the pins to
  it.
* Input hold was 12 to 49 ps worse in the view, for the same reason.

The top's tree stage now also delays the top's own register tree when a
partition comes after the top's mean, since a partition's tap can only be
delayed.

3 Comparison in flat timing
===========================

``make flat-timing`` now runs a second session at each corner on the top's
netlist with the partitions' views, as sign-off reads them, and compares it
with the flat session (``tests/sta/compare_boundary.py``). For each
partition instance it compares the latest and earliest register clock
arrival (in a view, the pin's arrival plus the view's clock tree path), the
late and early arrival of every output at its loads in the top, and the
worst setup and hold slack of the paths into and out of it. A difference
over 10 ps fails the check. An output whose only loads are in another
partition is not compared, because flat timing has no top load for it.

The view-based top of route-7b with the SPEF read and the single derate
reads the ``wr_idle`` path at -122.7 ps against -119.6 ps flat, 3.1 ps
apart. The first figures of the comparison on route-7b, views of the first
fix (SPEF read, clock slew, late derate only), are these at SS.

=========  ===================  =========  =========  =========
Instance   Figure               Flat ps    View ps    Diff ps
=========  ===================  =========  =========  =========
u_xpose    late output          710.6      721.4      +10.8
u_xpose    early output         729.9      797.1      +67.2
u_xpose    input setup slack    129.2      192.6      +63.4
u_xpose    output setup slack   -119.6     -122.7     -3.1
u_lane1    input setup slack    -31.2      57.7       +88.9
u_lane1    input hold slack     144.3      95.4       -48.9
u_lane1    output hold slack    86.2       143.9      +57.7
=========  ===================  =========  =========  =========

The early derate and the input slew budget came after these figures, and
change the top's layout, so they are judged on route-9.

4 Route-8 and route-9
=====================

Two runs of the top were made from placement with the rewritten views.
Route-8 read views with their wires, the clock slew and the single late
derate. Route-9 also read the input slew budget and the early scaling. Both
routed with no marker. In both, the tree stage delayed the top's register
tree behind the partitions (two and four delay buffers in its first round).
Route-8's repair stage stopped on DRT-1231 in its router's second
iteration, and route-9's first attempt did too, on four lane-queue scan
inputs. Route-9's layout without the repair stage was finished and signed
off to measure the views. The retry of its repair stage stuck at 559 markers,
mostly rerouted clock nets against the supply rails, and was stopped.

The table below compares route-9 with route-7b, both without the repair
stage. Flat timing is the project's check on the routed netlists and SPEF.

=========================================  ============  ============
Figure                                     route-7b      route-9
=========================================  ============  ============
Flat setup at SS                           -119.6 ps     -24.4 ps
Flat hold at FF                            +0.3 ps       -11.0 ps
Sign-off setup at SS (views)               +16.2 ps      -46.4 ps
Sign-off hold at FF (views)                -14.3 ps      -5.5 ps
Sign-off port skew at SS                   82.8 ps       149.4 ps
Slew at SS over 0.32 ns                    27 pins       43 pins
=========================================  ============  ============

Flat timing now fails by tens of picoseconds, not by a hundred. Sign-off on
the views reads setup worse than flat timing, and hold from the lanes into
the top better (lane 3 to the top -11.3 ps flat at SS, +7.8 ps on the
views), as section 3 predicts for the early arcs.

Sign-off's SDC check also fails on route-9: it wants a late derate of at
least 5% on every cell, the views included, and the top's SDC gives them
1.0. The views are therefore to be written without derates and derated
once by the top, which also makes their early arcs exact. The flow now
writes them so, and the top's SDC has no line of its own for them. Their
input constraints then lack the partitions' own derates, by about 5% of the
clock latency inside each partition. That change has not been run.

The port skew of route-9 comes from eight lane-queue registers that the
tree builder hung 114 um from their driver (net ``net3356``), which the
clock-leaf stage reached with three repeaters, so that they sit 148 ps
after the mean. The repair stage's move up one level (``port_skew.tcl``)
brings them to 115 ps only. Far pins must instead hang on the nearest tree
buffer of their own clock domain, which is the next change to
``clock_leaf.tcl``.

5 Output load, early arcs and input constraints (route-10's views)
=================================================================

Reading the view files of section 4 against each other showed that the
views written with the partitions' derates (route-9's) and those written
without them hold the same arcs, digit for digit: ``write_timing_model``
does not apply ``set_timing_derate``. Section 4's reading of the derate was
therefore wrong; what route-9's SDC check found is only that the top's SDC
gave the views no derate.

The remaining differences were traced on route-9's layout, with the flat
session of ``make flat-timing`` as reference and the view-based session
run again after each change (``tests/sta/flat_timing.tcl`` in views mode,
SS and FF). Four causes, each fixed where it arises:

* **Output load counted twice.** The partitions' SDC puts 10 fF on every
  output. ``write_timing_model`` computes the arcs with that load on the
  pin and indexes the table by the load that the top adds on top. The
  lane's clk to ``res_data[20]`` was 480 ps in the view at 10 fF and
  458 ps in the routed partition; written without ``set_load`` (and
  without the partition's clock uncertainty, which the top applies
  itself), the view gives 457 ps (``flow/scripts/views.tcl``).
* **One table for both analyses.** The view's arcs come from the late
  analysis, so its early arcs are too slow: under the top's common early
  derate of 0.95 the view-based session read the lanes' outputs 28.6 ps
  late at SS and 17.1 ps late at FF, and hold from the lanes into the top
  14 to 21 ps too well. The top's constraints give the views an early
  derate of 0.90, with its reason; the late derate stays the common 1.05
  (``constraints/bconv_tile.func.sdc``).
* **Input constraints at one slew and without derates.** The model's setup
  and hold constraints are single values at the session's input slew (the
  120 ps budget at SS) and without the partition's derates. Measured at an
  input slew of 20 ps with the derates, hold moved by 43 to 47 ps and
  agreed with flat timing, but setup then read up to 18 ps pessimistic. The
  views now carry each data input's setup and hold as tables over the input
  transition (10, 30, 60, 100 and 150 ps), measured in the views session
  with the level's derates: hold as the arrival at the pin less the hold
  slack, setup as the period less the arrival and the setup slack, for a
  rising and a falling input each.
* **The ports' reference.** The port budgets count from the mean register
  clock arrival. The view-based session, like sign-off, sees only the top's
  registers (532.9 ps at SS); the flat one sees every register (471.9 ps).
  Paths that start or end at a top port therefore differ by about 61 ps by
  construction, and the boundary figures of the comparison now leave them
  out; each session judges them against its own reference in its own
  verdict.

The flat-timing check also derates the views' clock tree paths as the top's
timing derates the arcs that hold them (before, it compared a nominal tree
path with derated flat arrivals: -11 to -13 ps).

Figures on route-9's layout, view-based minus flat, ps (worst over the five
partition instances). "Before" is the views of section 4 under the top's
common derates; "after" the views and constraints above.

=====================  ===============  ===============  ==============
Figure                 before (SS)      after (SS)       after (FF)
=====================  ===============  ===============  ==============
clock:late             -11.1 to -13.0   +1.7 to +2.0     +1.3 to +1.6
clock:early            +8.6 to +10.0    -4.5 to -6.2     -2.8 to -3.8
late outputs           +30.8 to +31.9   -3.1 to +2.2     -5.6 to +1.8
early outputs          +41.2 to +54.8   -6.5 to -10.0    -8.7 to +4.5
hold out of partition  +35.9 to +42.9   -3.4 to +1.6     -3.3 to +1.8
setup out of partition -24.2 to -30.1   -0.9 to +1.2     -1.7 to +3.6
hold into partition    +88.3 to +104.7  -0.8 to +0.3     -0.9 to -1.5
setup into partition   -79.1 to +12.7   +1.0 to +2.4     +1.9 to +2.0
=====================  ===============  ===============  ==============

The comparison passes at SS and FF ("views agree within 10 ps"), on
route-9's layout with these views; route-10 is the first run of the top to
read them (from its repair stage on; its tree and global route read the
views of section 4 without the output load).
