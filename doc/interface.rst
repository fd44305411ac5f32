.. ===========================================================================
.. interface.rst : ports, registers and cycle timing of Trammel-BCONV
.. ===========================================================================

=============================
Trammel-BCONV interface
=============================

Trammel-BCONV is built of one top (``bconv_tile``), one transpose partition
(``bconv_xpose``, instance ``u_xpose``) and four lane partitions
(``bconv_lane``, instances ``u_lane0`` to ``u_lane3``). Everything runs on one
clock, ``clk``. This document gives what is seen at every port and at the
registers that verification needs, cycle by cycle. Where two requests can meet
on one resource, the outcome is stated.

1 Conventions
=============

Cycle *t* is the interval between rising edges *t* and *t* + 1. A register
that is "loaded at the end of cycle *t*" holds its new value during cycle
*t* + 1. A transfer on a valid/ready interface takes place at the end of every
cycle in which valid and ready are both high. All reset is synchronous.

The following symbols are used throughout.

======  ======================================================================
Symbol  Meaning
======  ======================================================================
S       source limbs, 1 to 16 (settings word)
T       target limbs, 1 to 24 (settings word)
M       product multipliers per lane, parameter ``LANE_MULTIPLIERS``, 1 or 2
L       multiplier latency, 11 cycles from issue to result
k       lane, 0 to 3
p       read port of a lane, 0 or 1; also a multiplier, 0 to M - 1
r       read port of the transpose partition, r = 2k + p
b       block buffer, 0 or 1
m       coefficient group of a block, 0 to 31; lane k holds coefficient 4m + k
c       coefficient of a block, 0 to 127
l, i    source limb, 0 to S - 1
j       target limb, 0 to T - 1
======  ======================================================================

2 Top ports
===========

The ports of ``bconv_tile`` are listed in the following table.

==========  ===  =====  =========================================
Port        Dir  Width  Function
==========  ===  =====  =========================================
clk         in   1      core clock, 1.000 ns
rst_n       in   1      synchronous reset, active low
in_valid    in   1      input beat valid
in_ready    out  1      input beat accepted (register output)
in_data     in   256    input beat: eight words and a tag
out_valid   out  1      output beat valid (register output)
out_ready   in   1      output beat accepted
out_data    out  144    output beat: four residues and an address
err_parity  out  1      sticky parity error (register output)
scan_en     in   1      scan shift enable
scan_in     in   16     scan chain inputs
scan_out    out  16     scan chain outputs
==========  ===  =====  =========================================

2.1 Input beat
--------------

Word *w* (0 to 7) of a beat is ``in_data[28w+27:28w]``. The tag is
``in_data[255:224]``, and its bits 31:30 give the kind: 0 for a data beat, 1
for a configuration beat. The fields of a data beat's tag are the following.

========  ===================
Tag bits  Field
========  ===================
31:30     kind = 0
29        block buffer b
28:25     limb l
24:21     coefficient group g
20        inject
19:0      ignored
========  ===================

The fields of a configuration beat's tag are the following.

========  ==================
Tag bits  Field
========  ==================
31:30     kind = 1
29:27     space
26        inject
25:18     first address a
17:15     word count minus 1
14:0      ignored
========  ==================

Kinds 2 and 3 are reserved. Such a beat is accepted and dropped.

A data beat carries limb l of the eight coefficients 8g to 8g + 7 of block
buffer b; word *i* is coefficient 8g + *i*. With inject set, the parity bit of
all eight words is written inverted (error injection).

A configuration beat writes words 0 to count - 1 to addresses a to a + count - 1
of one space, broadcast to every lane. With inject set, the parity of table
words is written inverted. The spaces are the following.

=====  ===================  =================================
Space  Contents             Word format
=====  ===================  =================================
0      settings             [4:0] S, [12:8] T; address 0 only
1      table 0 (256 words)  [27:0] constant
2      table 1 (256 words)  [27:0] constant
3      source moduli q_i    [27:0] q, address i = 0 to 15
4      source digits        four digits, address i = 0 to 15
5      target moduli p_j    [27:0] p, address j = 0 to 23
6      target digits        four digits, address j = 0 to 23
7      reserved             dropped
=====  ===================  =================================

A digit word holds four signed digits, digit *d* in bits ``[6d+5:6d]`` as
{valid, sign, position[3:0]}. The digits give k = sum of (-1)^sign 2^position
over the valid digits, where the modulus is k 2^17 + 1. Table layout and the
arithmetic are in the specification (section 2).

A beat of space 7 waits for the barrier and the serializer like any other
configuration beat (section 3), and its words are dropped. Words for
addresses outside a space are dropped too, including words past address 255,
which the top sends on ``cfg_`` in space 7. S outside 1 to 16 or T outside
1 to 24 gives undefined results.

2.2 Output beat
---------------

An output beat carries target limb j of coefficient group m of one block:
``out_data[28k+27:28k]`` is the residue of coefficient 4m + k, for k = 0 to 3.
``out_data[143:112]`` is the scratchpad address, laid out as follows.

=====  ==============
Bits   Field
=====  ==============
4:0    group m
9:5    target limb j
10     block buffer b
31:11  zero
=====  ==============

Beats leave in the order of blocks, then groups, then targets: for every
block, m = 0 to 31 and, for each m, j = 0 to T - 1.

2.3 Handshakes
--------------

``in_ready`` is a register. It is high in cycle *t* exactly when the input
queue (two entries) holds fewer than two beats in cycle *t* and the tile is out
of reset (section 6). A beat that is offered while ``in_ready`` is low waits;
there is no combinational path from any input to ``in_ready``.

``out_valid`` and ``out_data`` are registers. Once ``out_valid`` is high, it
and ``out_data`` hold until the transfer. A new beat can be loaded at the end
of the cycle in which the previous one transfers, so the port can carry one
beat every cycle.

2.4 Error flag
--------------

``err_parity`` rises after a partition reports a parity error (section 6.2)
and stays set until reset. Read data are used as read.

3 Input path and configuration barrier
======================================

The input queue holds two beats. The beat at its head is handled in cycle *t*
as follows, and only while the configuration serializer is idle.

* A data beat is offered on ``wr_`` (``wr_valid`` high) and leaves the queue at
  the end of the cycle in which ``wr_ready`` is high.
* A reserved beat (kind 2 or 3) leaves the queue at the end of cycle *t*.
* A configuration beat waits for the barrier. The barrier holds in cycle *t*
  when all of the following hold in that cycle: ``wr_idle`` is high, every
  lane's ``res_idle`` is high, the top's read channel registers are empty, no
  ``stat_free`` is high at a lane's output or in the top's channel register,
  every result queue is empty, and ``out_valid`` is low. ``wr_idle`` and
  ``res_idle`` are registers that show the state of the cycle before. The beat
  then leaves the queue at the end of cycle *t* and its words are sent on
  ``cfg_``, word *w* in cycle *t* + 1 + *w*. The serializer is busy in cycles
  *t* + 1 to *t* + count and the queue head waits meanwhile.

A configuration beat must not arrive while a block is partly written (some but
not all of its 16 S beats have arrived). The outcome is then undefined. The
configuration can be applied to the partly written block, or the input stalls
until reset. The tile reports nothing. The compiler must place configuration
beats between blocks.

4 Transpose partition
=====================

4.1 Ports
---------

The ports of ``bconv_xpose`` are listed in the following table. Every output is
a register output.

==========  ===  =====  ==================================================
Port        Dir  Width  Function
==========  ===  =====  ==================================================
clk         in   1      core clock
rst_n       in   1      reset from the top's second stage
wr_valid    in   1      write beat valid
wr_ready    out  1      write staging can take a beat
wr_data     in   224    eight residues, word i in [28i+27:28i]
wr_limb     in   4      limb l
wr_group    in   4      coefficient group g
wr_block    in   1      block buffer b
wr_inject   in   1      write inverted parity
wr_idle     out  1      no block resident, staging and read pipeline empty
rd_valid    out  8      read port r carries a word
rd_data     out  232    word of port r in [29r+28:29r]: {parity, residue}
rd_limb     out  32     limb of port r in [4r+3:4r]
stat_free   in   4      lane k released one register-file entry
cfg_valid   in   1      configuration word valid
cfg_space   in   3      space
cfg_addr    in   8      address
cfg_data    in   28     word
cfg_inject  in   1      inject
err_parity  out  1      unused by this partition, driven low
scan_en     in   1      scan shift enable
scan_in     in   2      scan chain inputs
scan_out    out  2      scan chain outputs
==========  ===  =====  ==================================================

4.2 Banks and the bank map
--------------------------

Sixteen banks of 256 words hold two block buffers. Limb l of coefficient c of
buffer b is in bank (2c + l) mod 16 at address {b, c[6:0]}. A bank word is
{parity, residue}, and the parity bit makes the 29 bits even (inverted when
the beat had inject set).

Word i of a write beat (limb l, group g, buffer b) goes to bank (2i + l) mod
16 at address {b, 8g + i}. A write beat therefore takes the eight banks of
parity l mod 2. Read port p of a lane reads only limbs of parity p, so it
reads only banks of parity p. Lane k's next read on port p, of coefficient
4m + k and limb l, is in bank (8m + 2k + l) mod 16 at address
{b, m[4:0], k[1:0]}.

4.3 Write staging and block state
---------------------------------

``wr_ready`` is a register, high in cycle *t* when the write staging (two
entries) holds fewer than two beats. A beat transferred at the end of cycle
*t* can be granted in cycle *t* + 1 at the earliest.

Each buffer has a write count (0 to 16 S) and is full when the count equals
16 S. Writes go to the buffer named in the tag, in any order; the count sets
fullness, so every beat of a block must be sent once. Reads of a buffer are
requested only while it is full. A buffer is released in the cycle after the
last grant of its reads, once every active read port of every lane has passed
its end. Its count returns to 0 at the end of that cycle, and it can be
written from the next cycle.

The lanes read the buffers in the order 0, 1, 0, 1 from reset. The buffer that
the lanes read first, of the two, is the older one; a register ``oldest``
names it, is 0 after reset and changes at every release.

The source must send blocks to buffers 0, 1, 0, 1 from reset, and must send no
beat of a block before every beat of the block two earlier has been sent.
Otherwise the results are undefined and the input can stall until reset.

4.4 Read ports and credits
--------------------------

Each of the eight read ports (lane k, port p) has its own state: the buffer
that it reads, the group m, the limb l, and the register-file index of its next
word. Port p reads limbs p, p + 2, ... below S of one coefficient, then the
same limbs of the lane's next coefficient. After group 31 it moves to the other
buffer, group 0. Port 1 is inactive while S = 1. The two ports of a lane run
independently.

The register-file index of limb l of a lane's n-th coefficient is nS + l
(counted modulo 64); the word lands in entry (nS + l) mod 32. The partition
counts, for each lane, the entries that the lane has released: the count rises
by one at the end of every cycle in which ``stat_free[k]`` is high. A port may
request only while its next index is less than 32 above the released count.
The difference is signed, so that the count stays exact in any order of
releases. In the tile it is never negative for an active port, because a
lane releases its entries in index order and only after their words have
arrived. Only port 1 falls below it, while S = 1 leaves that port inactive.

A port requests a read in cycle *t* when it is active, its buffer is full, it
has not yet passed the end of that buffer since the buffer was last filled,
and it has a credit.

The transpose partition registers each configuration word once before use.
A settings write (configuration space 0, address 0) realigns every port:
buffer to ``oldest``, group 0, limb p, next index to the released count plus
p. The barrier has emptied every buffer and delivered every release by then.

Requests are formed from the state at the start of the cycle. A write that
completes a block therefore lets reads of it be requested from the next
cycle.

4.5 Scheduler
-------------

In each cycle the scheduler grants a conflict-free set of accesses, at most one
per bank.

1. Write first. The write at the head of the staging is granted when its buffer
   is not full. It takes the eight banks of its limb's parity.
2. Reads take the other banks. A bank that only one port requests goes to that
   port. A contested bank goes to the first requesting lane in the order rot,
   rot + 1, rot + 2, rot + 3 (mod 4), where ``rot`` is a two-bit count that is
   0 in the first cycle after reset and rises by one every cycle.
3. In the ECO revision, a contested bank goes first to a port that reads the
   older buffer (``oldest``); rotation decides among ports of the same buffer.

A refused port requests the same word again in the next cycle. Only ports of
the same parity can contest a bank, so each bank has at most four requesters.

The grant trace is, for every cycle, the write grant (one bit) and the read
grants of ports r = 0 to 7 (eight bits).

4.6 Read pipeline
-----------------

A read granted in cycle *t* passes the following registers. Its grant
register (``rgrant[r]`` of ``bconv_sched``) is loaded at the end of cycle *t*,
and its word and limb are loaded into the lane's input register
(``input_valid[p]``, ``input_word[p]`` and ``input_limb[p]`` of ``bconv_lane``)
at the end of cycle *t* + 5, so the word is there in cycle *t* + 6.

=======  =========================================  ===========
Loaded   Register                                   Level
=======  =========================================  ===========
end *t*  grant registers (central)                  bconv_xpose
end t+1  macro-drive registers beside each bank     bconv_xpose
end t+2  SRAM read (address sampled)                bconv_xpose
end t+3  crossbar output register, ``rd_`` outputs  bconv_xpose
end t+4  read channel register                      bconv_tile
end t+5  lane input register                        bconv_lane
=======  =========================================  ===========

The read latency is counted from the edge that loads the grant register to the
edge that loads the lane's input register. It is 5 cycles for every port of
every lane, whatever the traffic, and it must not exceed 6 cycles.

``rd_valid[r]`` is high in cycle *t* + 4 for a read granted in cycle *t*. A
write granted in cycle *t* is written to its banks at the end of cycle *t* + 2.
A read and a write of one bank are never granted in one cycle; a read granted
before a write of the same word returns the old word.

5 Lane partition
================

5.1 Ports
---------

The ports of ``bconv_lane`` are listed in the following table. Every output is
a register output.

==========  ===  =====  =================================================
Port        Dir  Width  Function
==========  ===  =====  =================================================
clk         in   1      core clock
rst_n       in   1      reset from the top's second stage
rd_valid    in   2      port p carries a word
rd_data     in   58     word of port p in [29p+28:29p]: {parity, residue}
rd_limb     in   8      limb of port p in [4p+3:4p]
stat_free   out  1      one register-file entry released
cfg_valid   in   1      configuration word valid
cfg_space   in   3      space
cfg_addr    in   8      address
cfg_data    in   28     word
cfg_inject  in   1      inject
res_valid   out  M      result slot p valid
res_data    out  28 M   result of slot p in [28p+27:28p]
res_target  out  5 M    target limb of slot p in [5p+4:5p]
res_ready   in   M      multiplier p may issue (stop-issue)
res_idle    out  1      nothing held or in flight
err_parity  out  1      parity error seen (one-cycle pulse)
scan_en     in   1      scan shift enable
scan_in     in   3      scan chain inputs
scan_out    out  3      scan chain outputs
==========  ===  =====  =================================================

5.2 Register file
-----------------

The register file holds 32 residues. Words arrive in the order in which the
transpose partition grants them on each port, and the lane counts its own
entry index per port: limb l of the lane's n-th coefficient goes to entry
(nS + l) mod 32. A word in the input register in cycle *t* is checked for
parity in cycle *t* and written at the end of cycle *t*; it can be scaled from
cycle *t* + 1.

An entry is released when every multiplier that has targets has issued the
last product that reads it (section 5.4). At most one entry is released per
cycle, in index order, and ``stat_free`` is high in the cycle after a release.

5.3 Products and their order
----------------------------

Every product takes one multiplier slot. A lane has two kinds of product.

* Scaling of limb i: x_i w_i, reduced mod q_i, written back in place as y_i.
* Cross product of limb i and target j: y_i c_ij, summed over i = 0 to S - 1 in
  one carry-save accumulator and reduced mod p_j, giving one result.

Target j belongs to multiplier j mod M. Multiplier p takes, for each
coefficient in turn, its targets j = p, p + M, ... below T, and for each
target the limbs i = 0 to S - 1. Scaling of limb i goes to multiplier 0 when
M = 1; with M = 2 it goes to multiplier 1 when T is odd, and to multiplier
i mod 2 when T is even. Each multiplier scales its limbs in register-file
order.

In every cycle in which the multiplier is not held, each multiplier issues one
product: a scaling product if its next one has arrived, else its next cross
product if that product's y_i has been written. A scaled value issued in cycle
*u* is written at the end of cycle *u* + L and can be read by a cross product
from cycle *u* + L + 1.

5.4 Release
-----------

An entry's last use on multiplier p is its cross product with the last target
of that multiplier (the largest j below T with j mod M = p). Each multiplier
with targets keeps a release index, one past the entry of its last issued
last-use product; the lane's released count is the least of these indices. A
release is made at the end of the issue cycle.

5.5 Results and holding
-----------------------

A cross product issued in cycle *u* with i = S - 1 gives a result in cycle
*u* + L: ``res_valid[p]`` is high for one cycle with the residue and target.
Scaling products give no ``res_`` output.

The lane samples ``res_ready`` at the end of every cycle. When bit p of the
sampled value is low, multiplier p issues no product in the next cycle, neither
a scaling product nor a cross product. The other multiplier is not held.
Releases follow from the products issued (section 5.4), and products already
issued complete.

5.6 Parity
----------

The lane checks the parity of the word in its input register and of every
table word that it reads. A table word read by a product issued in cycle *u*
is checked in cycle *u* + 2. A mismatch raises ``err_parity`` for one cycle,
in the cycle after the check.

6 Top internals
===============

6.1 Result queues and output beats
----------------------------------

The top holds one result queue of 16 entries for each lane and multiplier.
Bit p of ``res_ready`` to lane k is a register, high in cycle *t* + 1 when
queue (k, p) holds at most 3 entries at the end of cycle *t*. A full queue holds
only the multiplier that fills it. Holding the whole lane would deadlock at
M = 2, because the next beat can be owed by the other multiplier. The bound is
derived in the specification (section 3.4).

The output sequencer holds block b, group m and target j, all 0 after reset. In
each cycle in which the head of queue (k, j mod M) is present for all four
lanes and the output register is empty or transferring, the four heads are
removed and the output register is loaded with the beat (b, m, j). Then j
rises; after T - 1 it returns to 0 and m rises; after 31, m returns to 0 and b
changes.

6.2 Channels
------------

The top registers the partitions' signals as follows.

=================  =================================================================
Signal             Path in the top
=================  =================================================================
``rd_`` (8 ports)  one register stage (read channel), xpose to lane port p = r mod 2
stat_free          one register stage, lane k to ``stat_free[k]`` of the xpose
``res_``           none: into the result queues directly
res_ready          a register (section 6.1)
``cfg_``           the configuration serializer's registers, to every partition
err_parity         ORed into the sticky ``err_parity`` register
``wr_``            none: from the input queue head
=================  =================================================================

A release at the end of cycle *u* therefore raises ``stat_free`` of the lane
in cycle *u* + 1 and of the xpose in cycle *u* + 2; the xpose counts it at the
end of cycle *u* + 2, and a port can request the freed entry in cycle *u* + 3.

``err_parity`` of the tile is high from the cycle after the first cycle in
which a partition's ``err_parity`` is high.

6.3 Reset
---------

``rst_n`` is registered in the top in two stages, and each partition and the
top's own logic register the second stage once more (stage 3). ``in_ready`` and
``out_valid`` sample ``rst_n`` itself, in parallel with stage 1. Every other
register that has a reset takes its reset value at each edge at which stage 3
is low. If ``rst_n`` is first sampled low at edge *e*:

========  ==========================================================
Edge      Effect
========  ==========================================================
e         a transfer at this edge is taken, then lost in the reset;
          ``in_ready`` and ``out_valid`` are low after this edge
e + 3     every other register with a reset takes its reset value
========  ==========================================================

When ``rst_n`` is first sampled high again at edge *f*, stage 3 is high after
edge *f* + 2, every register runs normally from edge *f* + 3, and ``in_ready``
is high after edge *f* + 3, so the first input transfer can take place at edge
*f* + 4. The minimum reset is one cycle (``rst_n`` low at one edge): each stage
copies a one-cycle pulse, and every register with a reset is cleared at the one
edge at which stage 3 is low. Datapath registers (register-file data, queue
data, pipeline data, moduli) have no reset. The SRAMs, the tables and the
moduli are not cleared, so data may follow a reset without configuration
when the tables loaded before it and the reset settings apply. After reset
S = 16 and T = 24, ``rot`` and ``oldest`` are 0, every
buffer is empty and every port reads buffer 0, group 0, limb p, index p.

7 Scheduler unit
================

The scheduler is one module, ``bconv_sched``, so that its grant trace can be
compared with the model in a unit test. Its policy is the parameter
``OLDEST_FIRST`` (0 for rotation, 1 for the ECO revision), whose default comes
from ``bconv_pkg::SCHED_OLDEST_FIRST``. Its ports are listed in the following
table.

==============  ===  =====  =============================================================
Port            Dir  Width  Function
==============  ===  =====  =============================================================
clk             in   1      core clock
rst_n           in   1      partition reset (stage 3), active low
settings_valid  in   1      settings write: new S, realign the ports
settings_s      in   5      S
wreq_valid      in   1      the write staging has a head beat
wreq_block      in   1      its block buffer
wreq_limb       in   4      its limb
wpop            out  1      the head is granted in this cycle (combinational)
stat_free       in   4      lane k released one entry (counted at the end of the cycle)
wgrant          out  1      grant register: write granted in the previous cycle
rgrant          out  8      grant registers: read of port r granted in the previous cycle
rbank           out  32     bank of port r's grant in [4r+3:4r]
raddr           out  64     address of port r's grant in [8r+7:8r]
rlimb           out  32     limb of port r's grant in [4r+3:4r]
idle            out  1      both buffers empty
==============  ===  =====  =============================================================

The trace line of cycle *t* is {``wgrant``, ``rgrant``} as seen in cycle
*t* + 1, which is the decision of cycle *t*.
