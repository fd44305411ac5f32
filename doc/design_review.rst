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

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - S = 16, T = 24 with out_ready low for 1,000 cycles: lanes keep producing, the top holds one beat
     - high
     - A result queue per lane and multiplier in the top, and ``res_ready`` to each lane. A held lane issues no product and makes no release.
     - ``backpressure`` (random out_ready with long low stretches) and ``port_s1t24``, compared cycle by cycle with the model
   * - R2
     - Reads in lockstep never contest a bank, so rotation and oldest-first give one trace
     - high
     - Writes first, lanes run free after refused reads, and the policy decides contested banks. Lanes fall out of step when their releases differ.
     - ``sched_directed_rot`` and ``sched_directed_oldest`` (traces differ); the transpose partition's unit bench (``xpose_drift``, ``xpose_credit``); ``sched_workload_*``
   * - R3
     - M = 1, S = 16, T = 24 needs 400 words in one table
     - medium
     - Table t holds c_ij for j mod 2 = t and every w_i, 208 words each whatever M is.
     - ``workload`` and ``reconfig`` at M = 1, where the one multiplier reads both tables; table layout in the specification, section 2.3
   * - R4
     - Two results per lane per cycle against a one-result port
     - medium
     - ``res_`` has one slot per multiplier, and each queue takes one result per cycle.
     - ``workload``; overflow assertion in the top's result queue
   * - R5
     - A configuration beat accepted under a block in flight changes its tables
     - high
     - Configuration beats wait for a barrier: staging empty, both buffers read, every result out.
     - ``reconfig`` (S and T change between blocks)
   * - R6
     - in_ready high into reset loses a beat
     - medium
     - ``in_ready`` and ``out_valid`` sample ``rst_n`` itself; ``in_ready`` returns only after every partition is out of reset.
     - ``reset`` (minimum reset in mid-traffic, a transfer offered in every cycle); four-state simulation
   * - R7
     - Two coefficient slots set an 8-cycle loop period at S = 2, T = 3; S = 1, T = 24 is bound by the output port
     - medium
     - The register file is a ring of 32 entries, released one entry at a time; the port bound max(P, T) is stated.
     - ``small_s2t1``, ``small_s2t3``, ``port_s1t24``; the period table of the model
   * - R8
     - Two table SRAMs stacked need 84 um of a 67 um lane edge
     - high
     - The tables stand side by side, pins facing the datapath.
     - lane placement run ``place-2`` (``runs/placement/bconv_lane.png``), with the macros legal and their pins facing the logic
   * - R9
     - Macro-drive copies loaded from the loop add about 120 ps to it
     - high
     - Macro-drive registers are loaded one edge after the central grant registers, beside their banks.
     - ``make sched-loop`` on the placed transpose partition: loop slack 322 ps at SS (run ``place-2``); the read latency bench (``tests/latency``), 5 cycles from grant register to lane input register on every read of the nine tile cases, on both revisions
   * - R10
     - Utilization open to two readings
     - medium
     - Kept as standard-cell area over core area less macro area; stated in the specification.
     - ``make check-floorplan-LEVEL`` (tests/floorplan), seen to fail on a floorplan off the target

2 Findings of the second review
===============================

The second review of the plan gave the following cases.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A configuration beat inside a partly written block can never pass the barrier
     - medium
     - Specified as a protocol error: configuration beats come only between blocks, and otherwise the outcome is undefined (the configuration can be applied to the partly written block, or the input stalls until reset).
     - ``config_inside`` (the input stalls, a reset recovers)
   * - C2
     - The scheduler loop has no slack kept for the ECO's extra gate levels
     - high
     - The oldest-first rule is a parameter of the scheduler, so a trial with it is placed and timed before freeze, and the base loop keeps slack for it.
     - ``make eco-trial`` and ``make sched-loop``: loop slack 334 ps with the rule, 322 ps without; the base loop is held to at least 100 ps
   * - C3
     - Whole-coefficient slots miss the period at S = 11 to 16 and small T
     - high
     - Register-file entries are allocated and released one at a time, with one credit each.
     - model self-test (S = 11 to 16, T = 1 to 3); period table
   * - C4
     - Results in flight overflow a full result queue
     - high
     - ``res_ready`` stops issue and is lowered once a queue holds 4 of its 16 entries, which leaves room for the 12 results still in flight.
     - ``port_s1t24``; overflow assertion; bound derived in the specification, section 3.4
   * - C5
     - The top's IR-drop run has no load for the partitions' current
     - medium
     - The top's IR run loads each partition's supply pins with that partition's power, SRAMs at 3 mW each.
     - top IR run at the first full pass (open)

3 Findings during implementation
================================

Later work on the model, the Murphi models and the benches showed the
following faults in the plan as built.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A settings write realigns the ports before a late release is counted, giving a port one credit too many (ring overrun)
     - high
     - The barrier also waits until no ``stat_free`` is at a lane output or in the top's channel register.
     - ``model/murphi/buffers.m`` (fails with the condition removed)
   * - D2
     - With M = 2 one multiplier runs ahead, its queue passes 3 and ``res_ready`` holds the whole lane, so the other multiplier never delivers the beat that the top waits for (S = 1, T = 24 stops after 2 beats)
     - high
     - ``res_ready`` has one bit per multiplier, and queue (k, p) holds only multiplier p of lane k.
     - tile bench at M = 2 on model cases S = 1, T = 24 and S = 2, T = 3 (the old RTL stops at cycles 655 and 675, the new one passes); every M = 1 case unchanged
   * - D3
     - The tile's four lanes get the same work and release in the same cycles, so their reads never contest a bank and both policies give one trace on the workload
     - medium
     - None in the design: lanes in step never contest a bank, which is the intended result. The policies are told apart where releases differ.
     - ``sched_directed_*``; unit bench of the transpose partition with uneven releases
   * - D4
     - SRAM clock pins (25 fF) hung on the register tree's delay chain made the transpose partition's ungated registers about 100 ps late, and hold repair then could not legalize
     - high
     - The SRAMs get a clock tree of their own, tapped at the root, clocked ahead of the registers that feed them
     - clock report of each stage; sign-off ``clocks`` and ``slack`` on the routed partition
   * - D5
     - Rows cut 1.08 um around each bank left the transpose partition's logic at about 76% beside the banks, and global routing overflowed
     - high
     - Bank halo of 0.54 um, and the M3 track beside each bank's sides blocked
     - global route overflow; floorplan check ``macro keep-out`` holds the banks' rows to 0.54 um
   * - D6
     - The power grid's macro halo equalled the rows' cut, so the rail along a macro's south edge lost its vias
     - medium
     - The grid's halo is half the rows' cut in y
     - sign-off ``ir`` of the lane (0.47%)
   * - D7
     - The top has no horizontal layer over the transpose partition, so a top net between its west and east sides must use the south channel; placed freely, top logic sits on both sides and global routing overflows
     - high
     - Open: top logic placed by side, crossing nets registered on each side and routed along the south channel
     - global route of the top
