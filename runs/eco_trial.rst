.. ===========================================================================
.. eco_trial.rst : scheduler loop with oldest block first, placed
.. ===========================================================================

======================================
Run record: ECO trial of the scheduler
======================================

The ECO revision adds the oldest-block rule inside the scheduler's one-cycle
loop, where the floorplan, clock tree and grid are frozen. Before freeze, the
transpose partition was therefore synthesised and placed twice with the same
scripts: once as the base revision (rotation) and once with
``SCHED_OLDEST_FIRST`` = 1 (``make eco-trial``). ``make sched-loop`` reports
the worst register-to-register path of the loop at SS, with placement
parasitics, ideal clocks, derates and 30 ps of uncertainty.

The figures are given in the following table.

====================  ======  =======================  =============  ========
Revision              Cells   Loop arrival Loop slack  Partition WNS
====================  ======  =======================  =============  ========
base (rotation)       14,305  618.8 ps                 322.0 ps       97.3 ps
trial (oldest first)  14,330  600.5 ps                 334.4 ps       113.2 ps
====================  ======  =======================  =============  ========

The rule adds 25 cells and no register, and the loop's depth does not grow:
both worst paths run from a port's registered bank vector through the
arbiter to the next-state registers, and the difference in arrival is
placement. ``make sched-loop`` now fails when the base loop keeps less than
100 ps, which is about four gate levels at SS and covers the rule's two extra
levels (seen to fail with a 400 ps minimum). The base revision keeps 322 ps.
