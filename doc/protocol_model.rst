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

=====================.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Case
     - Stimulus
     - Expected
   * - P1
     - Lane k reads the last limbs of the older block while lane k + 1 reads limb 0 of the newer block on the same bank, and the next block's first beats all have that bank's parity.
     - Lane k + 1 is refused once by the contest and then once per write beat of that parity. Run under both policies in the scheduler's grant-trace test.
   * - P2
     - A configuration beat sent after the first beat of a block.
     - ``in_ready`` stays low and no output beat leaves until reset.
   * - P3
     - A settings beat offered so that the barrier would hold in the cycle after the last release of a workload.
     - No register-file entry is overrun, and the next block's results match the model.
   * - P4
     - A block whose first beat is its highest limb, sent so that it is granted in the cycle after the release of that buffer.
     - The lanes still see the old block's words, and the new block reads clean.
   * - P5
     - Scheduler mutant: a port counts as past the end of a buffer one read early.
     - The message model reports a write on an unread word. The scheduler test must fail on the mutant.
   * - P6
     - Pipeline mutant: the write reaches the banks one edge early (end of *t* + 1).
     - The cycle model reports two accesses to one bank at one edge. The testbench must fail on the mutant.

7 Running
=========

``make model`` builds each variant with rumur, compiles the verifier with
``-O2 -mcx16`` and runs it on four threads, with output in ``build/murphi``.
The target fails when rumur reports an error on a passing run, when a broken
variant does not report its own error, or when rumur cannot run. The broken
variants are the early release (P5), the early write (P6), the configuration
beat inside a block (P2), the barrier without the release condition (P3) and
MAX_WAIT = 2 under each policy. The target is not part of CI.
