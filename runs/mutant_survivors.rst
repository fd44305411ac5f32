.. ===========================================================================
.. mutant_survivors.rst : the tile's two mutation survivors
.. ===========================================================================

=====================================
Run record: mutation survivors
=====================================

The tile's mutation check leaves two mutants alive: ``realign`` of
``u_lane1`` stuck at 1 as the condition of ``arrival_count <= released``
(``rtl/bconv_lane.sv``, line 172), and bit 6 of ``distance`` of read port 4
stuck at 0 in ``u_xpose.u_sched`` (``rtl/bconv_sched.sv``, line 270). Each
was applied by a one-line edit to a copy of the RTL in the build folder.
The tile bench ran all nine cases on the unchanged copy and on each mutant.
A monitor of the internal signals that each mutant touches was added to the
copies of the bench only, because the bench itself reads only the tile's
ports. Neither mutant changes a port of the tile under any input that the
interface allows, so no case was added for them. The reasons follow.

1 Arrival count of lane 1
=========================

With the mutant, ``arrival_count`` copies ``released`` every cycle. The
lane's busy term ``arrival_count != released`` then no longer means "words
are held in the register file". It means "``released`` rose in the previous
cycle", which is the lane's ``stat_free``. ``res_idle`` is read only by the
configuration barrier, and the barrier already reads ``stat_free`` through
the top's channel register one cycle later. The new term therefore closes
the barrier in no cycle that the original keeps open.

The lost term could open the barrier early. For that, every other term of
the barrier must hold while lane 1 still holds words. These terms hold only
when no block is written in part or resident (``wr_idle``), the read
pipeline and the top's read channel registers are empty, and no lane has a
word at its read port or in its input register. Every lane has then
received every word of every block. Lanes 0, 2
and 3 are idle with the original term, so they have issued every product,
and their results have reached their queues (``multiplier_busy`` covers the
pipeline up to the result register). Every queue is empty and ``out_valid``
is low, and an output beat takes one result from every lane, so lane 1 has
given as many results as the others. It has then issued its last product of
the last target, which frees every entry that it holds, and no release is
still pending, because the barrier also reads ``stat_free``. So
``arrival_count`` equals ``released`` in the original as well. A settings
write realigns the count while the barrier holds, when both are equal, and
reset clears both at the same edge.

The monitor's figures are given in the following table, in cycles. The
columns count the cycles in which lane 1 holds words, in which its
``res_idle`` with the mutant differs from the original, and in which the
barrier differs.

=============  =============  ================  ===============
Case           Words held     res_idle differs  Barrier differs
=============  =============  ================  ===============
workload       51,216         0                 0
backpressure   19,146         15,972            0
reconfig       13,872         0                 0
reset          6,611          32                0
small_s2t1     1,040          0                 0
small_s2t3     2,064          0                 0
port_s1t24     6,400          0                 0
parity         384            0                 0
config_inside  2,720          0                 0
=============  =============  ================  ===============

The mutant differs on the lane's own ``res_idle`` port while the result
queues hold the lane (backpressure), but the queues are never empty in those
cycles. The tile bench passes all nine cases on the mutant and on the
unchanged RTL.

2 Distance of read port 4
=========================

``distance`` is the port's next register-file index less its lane's
released count, as a signed 7-bit number. With bit 6 at 0, a difference of
-32 to -1 reads as 32 to 63, and the port loses its credit. Differences of 0
to 63 are unchanged.

In the tile the difference of an active port stays between 0 and 34. A port
requests only below 32, and a grant adds at most 3. A lane releases its
entries one at a time in index order, each with the issue of the last cross
product that reads it, and that product needs the entry's word. The port's
next word is not yet granted, so the lane's released count cannot pass the
port's next index. The scheduler counts each release two cycles after the
lane, so its count is lower still. Reset clears both sides at the same edge,
and a settings write realigns both while the barrier holds every release.
Bit 6 of port 4 is therefore always 0. Only port 1 of a lane falls below
zero, while S = 1, and it is inactive then.

The monitor saw port 4 between 0 and 32 in every case, and bit 6 high in no
cycle. The tile bench passes all nine cases on the mutant.

The partition's own bench (``tb/bconv_xpose_tb.sv``) drives lane stand-ins
that release entries before their words arrive, which a lane never does.
Its case ``xpose_credit`` reaches a distance of -24 and fails on the mutant
with the following line, and passes on the unchanged RTL. ``xpose_drift`` and
``xpose_reset`` pass on both.

.. code-block:: text

   cycle 284: rd_valid expected 01010101 got 01000101

3 Runs
======

Each build of the tile bench took about 2 minutes with two Verilator jobs,
and its nine cases took 8 to 9 s in all on each copy. The partition's bench
took about 15 s to build and run. The sign-off command's mutation check was
not run, nor were the mutants run on a netlist, and no formal proof was
made. The arguments above are read from the RTL, and the monitor's figures
cover only the nine cases.
