.. ===========================================================================
.. spec.rst : Trammel-BCONV datasheet and specification
.. ===========================================================================

=====================================
Trammel-BCONV specification
=====================================

1 Design
========

Trammel-BCONV is the RNS basis-conversion tile of an FHE accelerator. It
converts CKKS polynomials coefficient by coefficient from S source limbs
(1 to 16) to T target limbs (1 to 24). For a coefficient with residues x_i it
computes y_i = x_i w_i mod q_i, where w_i is the inverse basis weight, and then,
for every target j, out_j = (sum over i of y_i c_ij) mod p_j. That is S + S T
modular products per coefficient. The chip has sixteen tiles beside its NTT
units, and each tile faces one scratchpad.

The tile is built as three levels, listed in the following table.

===================  ===========  ============  ============  ====================
Level                Module       Instances     Cells (plan)  SRAMs
===================  ===========  ============  ============  ====================
top                  bconv_tile   1             11,000 own    none of its own
transpose partition  bconv_xpose  u_xpose       19,000        16 x fakeram7_256x32
lane partition       bconv_lane   u_lane0 to 3  24,000 each   2 x fakeram7_256x32
===================  ===========  ============  ============  ====================

The partitions are hardened once and placed as macros in the top; the four
lanes share one layout. Ports, registers and cycle timing are given in the
Trammel-BCONV interface document; this document gives the arithmetic, the
schedule, the sizes and the physical plan.

1.1 Data flow
-------------

The scratchpad sends data beats limb-major: beat (l, g) carries limb l of
coefficients 8g to 8g + 7. The top queues each beat and passes it to the
transpose partition, which writes its eight residues into eight banks of one
parity. Once all 16 S beats of a block are written, the four lanes read it
coefficient-major: lane k takes coefficients 4m + k, two limbs per cycle, one
on each read port. The bank scheduler grants every cycle a conflict-free set
of at most one write beat and eight reads.

A lane scales each residue by its weight, then multiplies the scaled residues
by the cross-basis constants from its two table SRAMs, sums the products over
the limbs in carry-save form and reduces once per target. The top collects
the results in one queue per lane and multiplier and sends an output beat when
all four lanes have the same target of the same group.

2 Arithmetic
============

2.1 Moduli
----------

Every modulus has the form q = k 2^17 + 1 with 2^27 < q < 2^28, so that k is
an 11-bit number, and k has at most four nonzero signed digits. Such a
modulus is given to the tile as its value and as its digits (positions 0 to 11
and signs), and m k is computed as a sum of at most four shifted copies of m.

2.2 Reduction
-------------

One reduction step, for x below 2^60, is

    R(x) = floor(x / 2^17) + c + m k,   m = (-x) mod 2^17,   c = 1 if m is not 0, else 0

Because q is 1 modulo 2^17, x + m q is a multiple of 2^17 and R(x) equals
(x + m q) / 2^17, which is x 2^-17 mod q. Two steps give z = R(R(x)), with
z = x 2^-34 mod q and z < 2q, and one conditional subtraction ends the
reduction:

    red_q(x) = z - q if z >= q, else z

The bounds follow from x < 2^60. The first step gives
R(x) < 2^43 + 1 + (2^17 - 1) k < 2^44. The second gives
z < 2^27 + 1 + (2^17 - 1) k <= 2^27 + q - 1 < 2q, since q > 2^27.

2.3 Constants and tables
------------------------

Constants are stored multiplied by 2^34, so that the reductions return plain
residues: W_i = w_i 2^34 mod q_i and C_ij = c_ij 2^34 mod p_j. Then

    y_i   = red_qi(x_i W_i)
    out_j = red_pj(sum over i = 0 to S - 1 of y_i C_ij)

Each product is below 2^56 and a sum of sixteen is below 2^60. A table word is
{parity, 28-bit constant}, with even parity over the 29 bits. Table t holds
the following words, 208 at S = 16 and T = 24, whatever M is.

====================  ======================
Address               Word
====================  ======================
i (0 to 15)           W_i, in both tables
16 + 16 (j >> 1) + i  C_ij, in table j mod 2
====================  ======================

With M = 2, multiplier p reads only table p. With M = 1 the multiplier reads
W_i from table 0 and C_ij from table j mod 2. M = 3 would need a third table
in each lane and is not offered.

3 Lane
======

3.1 Register file and schedule
------------------------------

The register file holds 32 residues as a ring, allocated and released one
entry at a time. Limb l of the lane's n-th coefficient has index nS + l and
entry (nS + l) mod 32. An entry is released when its last cross product issues
(interface, section 5.4), and the transpose partition reads a new word into it
three cycles later at the earliest. Loads and scaling therefore run ahead of
the cross products by up to 32 entries, which is at least two coefficients.

Each multiplier issues one product per cycle: a scaling product if its next
one has arrived, else its next cross product. With M = 2 a scaling product
also needs its index to be less than 32 above the lane's released count,
because an entry's arrival flag keeps only bit 5 of the index, which is the
same for a word 64 indices older. The assignment of targets and scaling
products to the multipliers is given in the interface document (section 5.3).
It balances the two multipliers to within one product per coefficient, as the
following table shows for M = 2.

====  ==================================  ===================================
T     Multiplier 0                        Multiplier 1
====  ==================================  ===================================
odd   S (T + 1) / 2 cross                 S (T - 1) / 2 cross, S scaling
even  S T / 2 cross, ceil(S / 2) scaling  S T / 2 cross, floor(S / 2) scaling
====  ==================================  ===================================

3.2 Multiplier pipeline
-----------------------

A product issued in cycle u passes the following registers. L is 11.

=============  ====================================================
Loaded         Register
=============  ====================================================
end of u       issue register (table address, operand entry, flags)
end of u + 1   operand register; the table SRAM samples the address
end of u + 2   table data register
end of u + 3   partial products compressed to four rows
end of u + 4   carry-save product
end of u + 5   carry-save accumulator, low 17 bits resolved
end of u + 6   first step, m k and the shifted sum
end of u + 7   first step resolved in its low 17 bits
end of u + 8   second step, m k and the shifted sum
end of u + 9   z and z - q in carry-save form
end of u + 10  result register, z or z - q (cycle u + 11)
=============  ====================================================

A scaling product is reduced with its source modulus and written back into its
entry at the end of cycle u + 11. A cross product with i = 0 starts the
accumulator, and one with i = S - 1 passes the sum to the reducer with the
target modulus. Scaling products pass the accumulator stage without touching
it.

3.3 Period
----------

A lane takes P = ceil(S (1 + T) / M) issue cycles per coefficient. The output
port carries one target of four coefficients a beat, so a group of four
coefficients needs at least T cycles of the port. The steady-state lane period
is therefore

    period = max(ceil(S (1 + T) / M), T)

cycles per coefficient, plus the cycles in which a read waits for a bank and
in which the lane is held. The tile converts four coefficients per period.
The port bound binds only for S = 1 and T of 3 or more. With M = 2 the
sustained workload (S = 16, T = 24) takes 200 cycles per coefficient in a lane,
which is 50 cycles per coefficient for the tile.

The latency from a release to the scaled word is 3 cycles to the grant
register, 5 cycles of read latency to the lane's input register (interface,
section 4.6), 1 cycle into the register file and L + 1 cycles of scaling, 21
cycles in all. The ring holds 32 entries, which is at least
32 P / S >= 16 (1 + T) >= 32 cycles of work, so this latency never shows in the
period.

3.4 Result queues
-----------------

Each result queue of the top has 16 entries, and bit p of a lane's
``res_ready`` is high only while queue (k, p) holds at most 3, so that a
multiplier is held only by its own queue. The bound is derived as
follows. Suppose a queue holds 3 at the end of cycle c and 4 at the end of
c + 1. ``res_ready`` is then low in cycle c + 2, the lane samples it at the
end of c + 2 and issues nothing from c + 3. Products issued up to c + 2 give
results up to cycle c + 13, one per cycle at most into the queue, which is 12
more results: 4 + 12 = 16 entries.

A hold of the whole lane from any of its queues would deadlock at M = 2: one
multiplier can run ahead and fill its queue while the next output beat is
owed by the other, which the hold then stops too.

4 Transpose partition
=====================

4.1 Bank map and throughput
---------------------------

Limb l of coefficient c is stored in bank (2c + l) mod 16. The eight words of a
write beat fall in the eight banks of one parity, and the sixteen limbs of one
coefficient fall in sixteen different banks. When the four lanes read the same
limbs of the same group, lane k reads banks 8m + 2k + l and 8m + 2k + l + 1,
which are eight different banks. Only ports of one parity can meet on a bank,
so a bank has at most four requesters and a write removes one parity of banks
for one cycle.

A block is 16 S beats. The scratchpad can write one beat per cycle, and the
lanes read a block in 32 periods, so writes need at most 16 S of every
32 ceil(S (1 + T) / M) cycles. The write staging has two entries and the input
queue two, so four beats can wait inside the tile while a buffer is busy.

4.2 Scheduler and its loop
--------------------------

The scheduler holds, for each of the eight read ports, its buffer, group,
limb, register-file index and its next bank as a registered one-hot vector. In
one cycle it grants the write, arbitrates each bank among at most four
requesters, updates the buffer counts, the passed flags and the credits, and
loads every port's next request. This loop must close within one cycle, because
the grant trace follows the model cycle by cycle. The grant registers drive
only the loop and the macro-drive registers, which are loaded one cycle later
beside their banks, so the wires to the sixteen SRAMs are outside the loop.

A refused read waits while other ports of its parity win its bank, or while
writes hold its parity. Writes always come first and the order of beats is
free, so the wait has no fixed bound: it is the number of back-to-back write
beats of the port's parity, plus the contests that the port loses. Under
rotation a port loses at most three contests in a row, and under oldest block
first a port of the newer block loses at most three to ports of the older one
before it ranks by rotation again. A block written limb-major keeps one parity
for 16 beats (one limb of 16 groups). The longest waits that the model measures are
given in the following table (``python3 model/gen_cases.py``).

=========================  ================  =========================
Case                       Longest wait      Contested banks
                           (both policies)   (rotation / oldest first)
=========================  ================  =========================
sustained workload         16 cycles         0 / 0
directed scheduler case    17 cycles         65 / 68
=========================  ================  =========================

In the tile no bank is ever contested, so the two policies give one grant
trace there, as section 4.3 shows. Reads contest only when the lanes' releases
differ, as in the directed case, where the two policies grant differently.

4.3 The policy at the tile's ports
----------------------------------

The two revisions give the same timing at every port of the tile, so the tile
bench cannot tell them apart. The reason is that the four lanes stay in step
from reset, which follows by induction over the cycles.

After reset every lane, its read channel, its result queue and the
scheduler's two ports of that lane hold the same state, and port p of every
lane is at group 0 and limb p. Suppose that at the start of a cycle port p of
every lane is at the same group m and limb l, with the same credit, and that
the lanes hold the same state otherwise. Then the following hold in that
cycle.

1. Port p of lane k requests bank (8m + 2k + l) mod 16, which is a different
   bank for each lane. No bank is contested, so neither ``rot`` nor
   ``oldest`` decides a grant.
2. A write takes every bank of one parity, so it holds port p of every lane or
   of none.
3. Configuration words, the barrier, a buffer release and reset act on every
   lane alike. The tile's inputs reach the lanes only through these, through
   the writes and through ``out_ready``.
4. The output sequencer removes one result from the queue of every lane in the
   same cycle, so the queues hold the same count and ``res_ready`` is the same
   for every lane.

Every lane therefore receives the same words in the same cycles, issues the
same products and releases in the same cycles, so ``stat_free`` is the same
for all four. The state at the end of the cycle has the property again, and no
bank is ever contested in the tile, whatever the stimulus at its ports. The
model's self-test checks this with input gaps, ``out_ready`` low for up to 400
cycles, beats out of order, changes of S and T and a reset in traffic: no bank
is contested and the port lines of the two policies are equal. The nine tile
cases also pass unchanged on both revisions.

Reads contest only when the lanes release at different times, which needs
lane stand-ins at the transpose partition's ports. The policy is therefore
carried by the scheduler unit bench, which runs both policies side by side
against the model's grant trace of each, and by the transpose partition's
bench, whose vectors the model writes under each policy. Each revision's
partition vectors fail on the other revision's RTL in the cycles that the
following table gives (``tests/bench/policy_cross.sh``, which compares
``rd_valid``).

===================  =====================  ===================  ===================
Bench                Vectors                Revision 1           Revision 2
===================  =====================  ===================  ===================
transpose partition  xpose_drift            pass                 fails at cycle 293
transpose partition  xpose_drift_oldest     fails at cycle 293   pass
transpose partition  xpose_credit           pass                 fails at cycle 746
transpose partition  xpose_credit_oldest    fails at cycle 746   pass
transpose partition  xpose_reset            pass                 fails at cycle 3595
transpose partition  xpose_reset_oldest     fails at cycle 3595  pass
===================  =====================  ===================  ===================

5 Clocks, modes and timing
==========================

5.1 Clock and modes
-------------------

There is one clock, ``clk``, and no asynchronous input. The constraint modes
are listed in the following table.

=====  ========  ====================================
Mode   Period    Case analysis
=====  ========  ====================================
func   1.000 ns  ``scan_en`` = 0
shift  10.0 ns   ``scan_en`` = 1 (100 MHz scan shift)
=====  ========  ====================================

The 1.000 ns period is an eighth of the HBM3E stacks' 8.0 Gb/s pin rate. Setup
is closed at the SS corner (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty, and derates of 5% early and late on cells
and nets. The SRAM has only a typical view, so its delays get a derate of 10%.

5.2 Port budgets
----------------

The budgets of the top's ports are stated in the following table. They count
from the mean clock arrival at the port registers. Minimum delays are 0, every
input is driven by BUFx2_ASAP7_75t_R and every output drives 10 fF.

===========  =====  ===========  ============
Ports        Mode   Input delay  Output delay
===========  =====  ===========  ============
in_*, out_*  func   450 ps       500 ps
err_parity   func                350 ps
other ports  func   500 ps       500 ps
every port   shift  4.0 ns       4.0 ns
===========  =====  ===========  ============

Every stream port is registered at the tile's edge, and there is no
combinational path from an input to an output.

6 Floorplan
===========

6.1 Utilization
---------------

The utilization targets are placement densities of the logic: standard-cell
area (fill, taps and decap left out) over core area less macro area, on the
placed netlist with scan. Sign-off's ``utilisation_pct`` and OpenROAD's
``-utilization`` count the macros too and are not this figure. Each
partition's core is sized from its synthesised cell area, and the die height
is fixed to suit the tile's rows. The outlines of the placed run (runs table,
run ``place-2``) are given in the following table.

===========  ======  =========  ==========  =============  ===========
Level        Target  Cell area  Macro area  Die (um)       Utilization
===========  ======  =========  ==========  =============  ===========
bconv_lane   54%     3,232 um2  702 um2     99.8 x 69.1    53.7%
bconv_xpose  46%     1,651 um2  5,618 um2   70.0 x 133.9   46.7%
bconv_tile   none    1,761 um2  36,963 um2  299.2 x 149.6  24.1%
===========  ======  =========  ==========  =============  ===========

6.2 Tile
--------

ASAP7 M7 runs north-south. Over the transpose partition (M1 to M6) the top
can route only on M7, so no east-west bus of the top can cross it. The
transpose partition therefore stands beside the stream pins, and the lanes'
buses come back through channels beside and below them, as the following
sketch shows.

::

    north +----+---------+---+-----------+---+-----------+
          |    |         |   |  lane 0   |   |  lane 1   |
          | W  |  xpose  | A +-----------+ B +-----------+
          |    |         |   |  lane 2   |   |  lane 3   |
          |    +---------+---+-----------+---+-----------+
          |    |             south channel               |
    south +----+-----------------------------------------+

The die is twice as wide as tall. Its height is the two stacked lanes and the
south channel. The west strip W, which holds the stream registers and is the
densest region, takes the full 12 um, and channels A and B share the rest of
the width equally. The regions of run route-6 (transpose partition
68.7 um wide) are given in the following table.

=============  ========================================================  ========
Region         Contents                                                  Width
=============  ========================================================  ========
west strip W   input queue, tag decoding, stream port registers          12.00 um
channel A      read channel registers of lanes 0 and 2, configuration    8.90 um
channel B      read channel registers of lanes 1 and 3                   8.90 um
south channel  result queues, output sequencer, error flag, reset, scan  10.26 um
=============  ========================================================  ========

Every channel is at most 12 um wide. The stream pins are on the west edge,
and ``clk``, ``rst_n``, ``err_parity`` and the scan ports on the south edge.
The chip reserves a third of the M7 tracks for the inter-tile bus: the top
has routing blockages on M7 over the whole die, 4 um wide in every 12 um, and
no tile wire, strap or pin lies in a band.

6.3 Partitions
--------------

The lane's two table SRAMs stand side by side at the east end of the lane,
both facing west, where the one multiplier's datapath lies; stacked they
would need 84 um of a 69 um lane. The lane's pins are all on its west edge,
facing its channel.

The transpose partition holds its sixteen banks in six columns, three facing
pairs. In each pair the west column faces east and the east column west, and
the macro-drive registers sit in the channel between them. The read
crossbar joins banks of both columns and sits beside its output registers
at the east edge and in the open middle of the second pair.
The middle pair holds two banks a column at the north and south edges, and
the scheduler sits between them, with the spare cells for the ECO. The
middle banks of the two columns beside it (banks 4 and 11) face the
scheduler's space. Each macro-drive register stands in the row of the pin
that it drives, next to the bank's keep-out. The write side's pins face
west and the read ports east.

Every macro has a keep-out of 1.08 um in the lanes and the top, and 0.54 um
in the transpose partition. The routing layers are M1 to M5 in the lanes, M1
to M6 in the transpose partition and M1 to M7 in the top.

7 Power
=======

Each partition has M1 and M2 rails and straps up to its top layer (M5 in the
lanes, M5 and M6 in the transpose partition), where its supply pins are. The
top adds M6 straps over the lanes and M7 straps outside the reserved bands,
and brings its supply pins out on M7 for the chip's M8 grid. The static IR
limit of 3% per rail is shared out as 1.5% for the top and 1.5% for each
partition, because the drops add. Each SRAM counts at 3 mW, and in the top's
run every partition's supply pins carry that partition's own power.

The Vt mix is LVT first (flops and clock buffers), with SLVT at most 35% of
the cells at each level. The placed run has 7.8% SLVT in the lane, 8.1% in
the transpose partition and 4.9% in the top's own cells.

8 Test
======

The design has full scan with sixteen chains, shifted at 100 MHz. The chains
are listed in the following table.

========  ===========  ========  ===========================
Chains    Level        Instance  Ports of the level
========  ===========  ========  ===========================
0, 1      bconv_tile             its own registers
2, 3      bconv_xpose  u_xpose   scan_in[1:0], scan_out[1:0]
4 to 6    bconv_lane   u_lane0   scan_in[2:0], scan_out[2:0]
7 to 9    bconv_lane   u_lane1   scan_in[2:0], scan_out[2:0]
10 to 12  bconv_lane   u_lane2   scan_in[2:0], scan_out[2:0]
13 to 15  bconv_lane   u_lane3   scan_in[2:0], scan_out[2:0]
========  ===========  ========  ===========================

Scan ports are declared in each level's RTL, and the top connects each
partition chain straight to its own top-level pair. The scan flop is SDFH,
whose output is inverted, so every chain inverts between stitched flops. The
chains of a level are balanced within 10% in length. Clock gates are ASAP7
integrated clock gates behind a wrapper, and their test enable is ``scan_en``.

9 ECO readiness
===============

The functional ECO changes the scheduler's lane priority from rotation to
oldest block first on the routed transpose partition. Both revisions ship. The
rule is the parameter ``OLDEST_FIRST`` of ``bconv_sched``, so the ECO
revision's netlist is synthesised from the same RTL with the parameter set.
The routed database is then patched at each read port's grant: the nets that
carry the old grant are driven by a new grant built from nets that the base
netlist already has, the patch is proved equal to the ECO netlist, and only
the touched nets are routed again. From the first floorplan the scheduler
region keeps spare gates and flops, placed after global placement with their
inputs tied, and the patch uses them first.

10 Verification
===============

The cycle-exact model (``model/bconv_model.py``) gives every output beat's
cycle and value, the scheduler's grant trace for every cycle and the stall
counts, under both scheduler policies. It computes every result with the
hardware's reduction and checks it against the plain modular formula. It
writes the vector cases of the benches (``model/gen_cases.py``).

The benches and what they cover are listed in the following table.

==========================  ==================================================================
Bench                       Cases
==========================  ==================================================================
tile (tb/bconv_tile_tb.sv)  workload, backpressure, reconfig, reset, small_s2t1, small_s2t3,
                            port_s1t24, parity, config_inside, config_past_end
tile at M = 2               m2_s3t2, and two blocks at every S and T (384 cells)
read latency                workload, backpressure, reconfig, reset, small_s2t1, small_s2t3,
                            port_s1t24, parity, config_inside
scheduler unit              sched_workload_rot, sched_workload_oldest, sched_directed_rot,
                            sched_directed_oldest
transpose partition unit    xpose_drift, xpose_credit, xpose_reset, and each with _oldest
==========================  ==================================================================

The tile bench compares every port in every cycle with the model and checks
every output beat with its own arithmetic from section 2. Its runner takes the
RTL folder to simulate, so the same cases run on the ECO revision's patched
copy, and the cases at M = 2 run on a copy with ``LANE_MULTIPLIERS`` = 2. The
sustained workload (S = 16, T = 24) prints the tile's cycles per
coefficient in steady state and gives the activity for power. The scheduler
bench compares the grant trace cycle by cycle. The transpose partition's bench
drives lanes that release unevenly, so that reads contest banks and the two
policies differ, which never happens in the tile (section 4.3). The read
latency bench drives the tile cases and follows every granted read from its
grant register to the lane's input register (interface, section 4.6). It
checks the word and its limb against the words written, and it fails on any
read slower than the limit given there.

The project's own checks are the scan shift through every chain, a
four-state simulation in which no control output is unknown after reset, the
SLVT share, the floorplan and scan check, the scheduler loop's slack, and
flat timing across the hierarchy. Two Murphi models check the block-buffer
protocol (``make model``).
