.. ===========================================================================
.. protocol_model.rst : model checking of the block-buffer protocol
.. ===========================================================================

=====================================
Block-buffer protocol models
=====================================

1 Design
========

The two block buffers of the transpose partition follow the ordering rules of
a small memory protocol. A buffer is read only once all its beats are written,
and written again only after every read port has passed its end. Lanes read
the buffers in turn, reads wait for register-file credits that the lanes
release, a released buffer can be rewritten while its last reads are still in
the read pipeline, and a configuration beat waits for a barrier. These rules
are stated in the interface document (sections 3, 4 and 5). Two Murphi models
check them with rumur: a message-level model of the protocol
(``model/murphi/buffers.m``) and a cycle-level model of the read pipeline and
the register-file ring (``model/murphi/pipeline.m``).

Both models run at the smallest size at which requests meet on a bank. The
size is given in the following table.

=========================  ===============  =========================
Item                       Model            Full design
=========================  ===============  =========================
lanes                      2                4
read ports per lane        1                2 (one per limb parity)
coefficients a block       2 (one group)    128 (32 groups)
limbs S                    3                1 to 16
banks                      4                16
bank of limb l, coef. c    (2c + l) mod 4   (2c + l) mod 16
register-file ring         2 entries        32 entries
block sequence             modulo 4         unbounded
=========================  ===============  =========================

With two limbs, lane 0 reads only banks 0 and 1 and lane 1 only banks 2 and 3,
so two reads never contest a bank and the two policies cannot differ. Three
limbs is the least that makes lane 0 (banks 0, 1, 2) and lane 1 (banks 2, 3, 0)
meet, both within one block and across the two blocks.

Each bank word carries the block sequence, coefficient and limb that the
writer put there, so a read of the wrong block, word or order is seen where
the lane takes the word. Empty queue slots, pipeline stages and register-file
entries are undefined, which keeps the state count down.

2 Message-level model
=====================

2.1 Contents
------------

The writer sends the beats of each block in any limb order and may send a
configuration beat between blocks. The top moves data beats from the two-entry
input queue to the two-entry write staging, and passes a configuration beat
when the barrier holds, which realigns the read ports. One firing of the
scheduler rule is one scheduler cycle: the write first, then the reads, the
contested bank by rotation or by oldest block first, the block counts, the
per-port ``passed`` bits, the release and ``oldest``. Each lane takes words
into its ring at grant, uses and releases them in order at any later time, and
each release reaches the scheduler after an arbitrary delay.

Every rule fires at any time that its guard allows, so every interleaving of
writer, lanes and releases is covered. Two scheduler cycles are taken as
adjacent clock cycles only after a cycle that refused a read, because the
refused port asks again at once. Otherwise idle cycles may pass and the
rotation count is free.

The model reports an error on each of the following.

==========================================  =====================================================
Check                                       Reported when
==========================================  =====================================================
read of a buffer that is not full           a read is granted while the count is below S
write lands on an unread word               a write reaches a word that its lane has not read
word read twice                             a read reaches a word already read
word of another block, coefficient, order   a lane uses a word other than its next one
register-file entry overwritten             a read fills a ring entry not yet released
release that the scheduler does not expect  a release arrives while no grant is outstanding
newer buffer released first                 a release is not of the ``oldest`` buffer
bounded wait                                a requesting port is refused more than MAX_WAIT cycles
deadlock                                    no rule can fire
progress                                    a state from which the writer never again starts block 0
==========================================  =====================================================

2.2 Results
-----------

The results of the passing runs are listed in the following table, on four
threads.

===================  =========  ==========  ========  ========
Policy               MAX_WAIT   States      Rules     Time
===================  =========  ==========  ========  ========
rotation             3          2,636,681   11.3 M    42 s
oldest block first   3          2,647,481   11.3 M    44 s
===================  =========  ==========  ========  ========

The longest wait of a refused read is 3 cycles under both policies, and each
run with MAX_WAIT = 2 fails. In the worst case a read of the newer block
contests a bank with the last read of the older block and loses under either
policy, and the release then lets the next block's two beats of that bank's
parity take the bank in the next two cycles. The same bound of 3 holds when
the writer sends the limbs in order, because with S = 3 the last limb of one
block and the first of the next have the same parity.

A configuration beat sent inside a partly written block gives a deadlock
within about a hundred states. The beat waits at the head of the input queue
for a barrier that needs the block to be read, while the rest of the block
waits behind it. The interface document leaves this input's outcome undefined,
with this stall as one of its outcomes. The writer's rule (a configuration beat only between blocks) removes it, and the
model then finds no deadlock.

3 Cycle-level model
===================

3.1 Contents
------------

One firing of the clock rule is one clock cycle. In each cycle the writer may
hand a beat to the one-entry write staging or wait, and each lane may issue
the last use of its oldest entry or wait. Everything else follows the timing
of the interface document, as the following table shows for a read or write
granted in cycle *t* and a release made at the end of cycle *u*.

==============================  ===================================================
Event                           Edge
==============================  ===================================================
grant and block state           end of *t*
write to the banks              end of *t* + 2
SRAM read (address sampled)     end of *t* + 2
word into the register file     end of *t* + 6
release counted                 end of *u* + 2 (a port can request in *u* + 3)
operand read of the entry       end of *u* + 1
rewrite of a released buffer    granted from the cycle after the release
==============================  ===================================================

The one-entry staging gives the same write grants as the two entries of the
design, because the writer may pause in any cycle and a beat handed over at
the end of cycle *t* can be granted in cycle *t* + 1.

The model reports an error when two accesses reach one bank at one edge, when
a read returns a word of another block, out of order or never written, and
when a register-file entry is written before its operand has been read. A
deadlock cannot show as a state without a rule, because the writer and the
lanes can always wait. A progress watchdog therefore counts the cycles in
which the writer offers a beat and both lanes try to issue, yet nothing is
granted or issued. The longest such run is 5 cycles, one less than the 6
cycles from a read's grant to the cycle in which its word is in the lane's
input register (a limit of 4 fails). Any count above 5 is reported as a
deadlock.

The writer sends each block's limbs from the last down to limb 0, so the
first beat of a block rewrites the very words that the lanes read last. A
cover property shows that a word is rewritten by a write granted in the cycle
after the grant of its own last read.

3.2 Results
-----------

The results of the passing runs are listed in the following table, on four
threads.

===================  ==========  ========  ========
Policy               States      Rules     Time
===================  ==========  ========  ========
rotation             4,981,598   39.9 M    67 s
oldest block first   4,981,518   39.9 M    65 s
===================  ==========  ========  ========

No read returns a word of the next block, no entry is overwritten before its
last use, and no deadlock is found. The write lands one edge after the SRAM
has sampled the last read of the word, so the rewrite from the cycle after
the release has exactly one cycle of margin. The register file has more: a
released entry is written at least 9 edges after the release, against the
operand read one edge after it.

4 Decisions
===========

The following points are not settled by the interface document, and the
models take the reading given here.

1. Requests of a cycle are formed from the state at the start of the cycle. A
   write granted in cycle *t* that completes a block makes the block readable
   from cycle *t* + 1, not in cycle *t*. A model that let the write's new count
   raise a request in the same cycle gave a wait of 4.
2. The barrier must also wait until every release has been counted by the
   transpose partition. Section 3 of the interface lists ``res_idle``, the
   read channel registers, the result queues and ``out_valid``, but neither
   the lane's ``stat_free`` register nor the top's ``stat_free`` channel
   register. The settings write sets each port's next index to the released
   count, so a release still on its way is counted after the realignment and
   gives the port one credit too many, and the ring can then be overrun. The
   model fails in this way when the condition is left out. ``res_idle`` must
   therefore stay low until ``stat_free`` of the last release has been sent,
   and the barrier must include the top's ``stat_free`` register.
3. The longest wait of a refused read depends on the writer's beat order,
   because every write beat takes its eight banks before the reads. The bound
   is one lost contest plus the number of write beats of one parity that
   arrive back to back. The interface leaves the order free, so the
   specification must give the bound in those terms rather than as one
   number.
4. The realignment of port 1 by a settings write is taken as limb 1 and next
   index equal to the released count plus 1, in line with the index rule
   nS + l. The lane's own entry count is taken to restart at its released
   count at the same time. The model has one port per lane and checks only
   the first part.

5 What the models leave out
===========================

The message-level model leaves out the read pipeline's fixed latency (a read
takes its word at grant), the configuration serializer and the result path.
The cycle-level model leaves out configuration beats, the input queue and the
scaling write-back into the register file, which always precedes the entry's
last use. Its writer sends limbs in one order only, because any order has
about five times the states and would take longer than the run allows.
Neither model has more than one group per block, two ports per lane or more
than two lanes, so the bound of section 2.2 is not the bound of the full
design.

6 Test cases
============

Each counterexample becomes a test case, as listed in the following table.
Lanes, limbs and banks are those of the full design unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Case
     - Stimulus
     - Expected
   * - P1
     - Lane k reads the last limbs of the older block while lane k + 1 reads
       limb 0 of the newer block on the same bank, and the next block's first
       beats all have that bank's parity.
     - Lane k + 1 is refused once by the contest and then once per write beat
       of that parity. Run under both policies in the scheduler's grant-trace
       test.
   * - P2
     - A configuration beat sent after the first beat of a block.
     - ``in_ready`` stays low and no output beat leaves until reset.
   * - P3
     - A settings beat offered so that the barrier would hold in the cycle
       after the last release of a workload.
     - No register-file entry is overrun, and the next block's results match
       the model.
   * - P4
     - A block whose first beat is its highest limb, sent so that it is
       granted in the cycle after the release of that buffer.
     - The lanes still see the old block's words, and the new block reads
       clean.
   * - P5
     - Scheduler mutant: a port counts as past the end of a buffer one read
       early.
     - The message model reports a write on an unread word, or a lane that
       never gets the block's last word when a settings write follows. The
       scheduler test must fail on the mutant.
   * - P6
     - Pipeline mutant: the write reaches the banks one edge early (end of
       *t* + 1).
     - The cycle model reports two accesses to one bank at one edge. The
       testbench must fail on the mutant.

7 Running
=========

``make model`` builds each variant with rumur, compiles the verifier with
``-O2 -mcx16`` and runs it on four threads, with output in ``build/murphi``.
The target fails when rumur reports an error on a passing run, when a broken
variant does not report its own error, or when rumur cannot run. The broken
variants are the early release (P5), the early write (P6), the configuration
beat inside a block (P2), the barrier without the release condition (P3) and
MAX_WAIT = 2 under each policy. The whole target takes about four minutes and
is not part of CI.
