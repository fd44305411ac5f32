.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=====================================
Trammel-BCONV design review
=====================================

The plan was reviewed before design work against the customer's requirements,
by readers who had no part in it and who worked concrete cases through it.
Each fault below was shown by a failing case. The table gives the severity,
the fix (or the reason for none) and the test or run that covers it. Test
names are the cases of the tile bench (``+case=NAME``), the scheduler unit
bench (``sched_NAME``) and the model's self-test.

1 Findings of the first review
==============================

The findings of the first review and their fixes are listed in the following
table.

====  ==========================================  ========  ===================================================  ==========================================
ID    Failing case                                Severity  Fix                                                  Covered by
====  ==========================================  ========  ===================================================  ==========================================
R1    S = 16, T = 24 with out_ready low for       high      A result queue per lane and multiplier in the top,   ``backpressure`` (random out_ready with
      1,000 cycles: lanes keep producing, the               and ``res_ready`` to each lane. A held lane issues    long low stretches) and ``port_s1t24``,
      top holds one beat                                    no product and makes no release.                     compared cycle by cycle with the model
R2    Reads in lockstep never contest a bank,     high      Writes first, lanes run free after refused reads,    ``sched_directed_rot`` and
      so rotation and oldest-first give one                 and the policy decides contested banks. Lanes fall   ``sched_directed_oldest`` (traces
      trace                                                 out of step when their releases differ.              differ); ``sched_workload_*``
R3    M = 1, S = 16, T = 24 needs 400 words in    medium    Table t holds c_ij for j mod 2 = t and every w_i,    ``workload`` at M = 2; table fill in the
      one table                                             208 words each whatever M is.                        specification, section 2.3
R4    Two results per lane per cycle against a    medium    ``res_`` has one slot per multiplier, and each       ``workload``; overflow assertion in the
      one-result port                                       queue takes one result per cycle.                    top's result queue
R5    A configuration beat accepted under a       high      Configuration beats wait for a barrier: staging      ``reconfig`` (S and T change between
      block in flight changes its tables                    empty, both buffers read, every result out.          blocks)
R6    in_ready high into reset loses a beat       medium    ``in_ready`` and ``out_valid`` sample ``rst_n``      ``reset`` (minimum reset in mid-traffic,
                                                            itself; ``in_ready`` returns only after every        a transfer offered in every cycle);
                                                            partition is out of reset.                           four-state simulation
R7    Two coefficient slots set an 8-cycle loop   medium    The register file is a ring of 32 entries,           ``small_s2t1``, ``small_s2t3``,
      period at S = 2, T = 3; S = 1, T = 24 is              released one entry at a time; the port bound         ``port_s1t24``; the period table of
      bound by the output port                              max(P, T) is stated.                                 the model
R8    Two table SRAMs stacked need 84 um of a     high      The tables stand side by side, pins facing the       lane floorplan and placement run, with
      67 um lane edge                                       datapath.                                            the layout picture
R9    Macro-drive copies loaded from the loop     high      Macro-drive registers are loaded one edge after      placed timing of bconv_xpose at SS
      add about 120 ps to it                                the central grant registers, beside their banks.     (scheduler loop reported)
R10   Utilization open to two readings            medium    Kept as standard-cell area over core area less       floorplan check script
                                                            macro area; stated in the specification.
====  ==========================================  ========  ===================================================  ==========================================

2 Findings of the second review
===============================

The second review of the plan gave the following cases.

====  ==========================================  ========  ===================================================  ==========================================
ID    Failing case                                Severity  Fix                                                  Covered by
====  ==========================================  ========  ===================================================  ==========================================
C1    A configuration beat inside a partly        medium    Specified as a protocol error: configuration beats   ``config_inside`` (the input stalls, a
      written block can never pass the                      come only between blocks, and the input stalls       reset recovers)
      barrier                                               until reset otherwise.
C2    The scheduler loop has no slack kept for    high      The oldest-first rule is a parameter of the          placed timing of bconv_xpose with
      the ECO's extra gate levels                           scheduler, so a trial with it is placed and timed    ``OLDEST_FIRST`` = 1 (open)
                                                            before freeze, and its extra delay is kept as
                                                            slack on the base revision.
C3    Whole-coefficient slots miss the period     high      Register-file entries are allocated and released     model self-test (S = 11 to 16,
      at S = 11 to 16 and small T                           one at a time, with one credit each.                 T = 1 to 3); period table
C4    Results in flight overflow a full result    high      ``res_ready`` stops issue and is lowered once a       ``port_s1t24``; overflow assertion;
      queue                                                 queue holds 4 of its 16 entries, which leaves room   bound derived in the specification,
                                                            for the 12 results still in flight.                  section 3.4
C5    The top's IR-drop run has no load for the   medium    The top's IR run loads each partition's supply pins  top IR run at the first full pass
      partitions' current                                   with that partition's power, SRAMs at 3 mW each.     (open)
====  ==========================================  ========  ===================================================  ==========================================

3 Findings during implementation
================================

Later work on the model, the Murphi models and the benches showed the
following faults in the plan as built.

====  ==========================================  ========  ===================================================  ==========================================
ID    Failing case                                Severity  Fix                                                  Covered by
====  ==========================================  ========  ===================================================  ==========================================
D1    A settings write realigns the ports before  high      The barrier also waits until no ``stat_free`` is     ``model/murphi/buffers.m`` (fails with
      a late release is counted, giving a port              at a lane output or in the top's channel register.   the condition removed)
      one credit too many (ring overrun)
D2    With M = 2 one multiplier runs ahead, its   high      Open. M = 1 is built, where it cannot happen. The    model option ``hold_per_multiplier``;
      queue passes 3 and ``res_ready`` holds the            fix is one ``res_ready`` per multiplier, holding      no bench case (M = 1)
      whole lane, so the other multiplier never             only its own queue's producer.
      delivers the beat that the top waits for
      (S = 1, T = 24 stops after 2 beats)
D3    The tile's four lanes get the same work     medium    None in the design: lanes in step never contest a    ``sched_directed_*``; unit bench of the
      and release in the same cycles, so their              bank, which is the intended result. The policies     transpose partition with uneven releases
      reads never contest a bank and both                   are told apart where releases differ.
      policies give one trace on the workload
====  ==========================================  ========  ===================================================  ==========================================
