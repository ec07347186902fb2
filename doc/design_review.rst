Design review
=============

The plan was read against the requirements, and concrete cases were worked
through it step by step: budgets across
the boundaries, the floorplan and power figures, and the hazards of the CoW
protocol and the bank pipeline. A second review did the same for the
specification and the revised plan, a third for the count fetch, which
was added to the plan after both, a fourth for the rate change of the
bank's update pipeline and walk contexts, and a fifth for the early reply to a
COW_SET_ONE on a count line being refilled. Each row gives a failing case that was
shown, its severity, the fix or the reason for none, and the test or run that
covers it. Testbench runs are named by their plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write after a snapshot copies an inherited entry and decrements its
       extent to zero, so the extent is reused while the snapshot maps it.
     - serious
     - A count is the number of map entries that hold the extent. A snapshot
       changes no count, an inherited entry is never decremented, and only a
       replaced entry of the newest version with a count above one is.
     - test=collide (write, snapshot, write; clone of count two), CoW protocol
       model
   * - R2
     - A snapshot packet passes a COW that waits on a refill, and the write
       lands in a version that has become a snapshot.
     - serious
     - A packet that changes a namespace's newest version waits at the
       ingress until every COW of that namespace accepted before it has its
       result.
     - test=collide, CoW protocol model
   * - R3
     - A newest-version hit that descends one level reaches rsp_valid in
       cycle 13 to 15.
     - serious
     - A probe takes two cycles, the version read feeds the dispatch
       register, and the node format bounds such a hit to two probes, which
       reach rsp_valid in cycle 10.
     - test=latency, placed timing of the probe loop at SS
   * - R4
     - Roots of older versions cannot be found, because eight 40-bit roots do
       not fit in a 128-bit version entry.
     - serious
     - A root lies at a slot computed from version, bank and upper LBA bits,
       so the path of version numbers is enough.
     - test=collide (walks to the base map in every bank), test=random
   * - R5
     - Bursts of misses fill one bank's contexts and stall the in-order
       dispatch, giving 0.93 to 0.965 lookups per cycle.
     - serious
     - A 16-entry input queue in each bank, sizing by simulation of the
       workload, and 290 core cycles from refill request to fill.
     - test=lookup_rate (980 lookups per 1,000 cycles), test=workload
   * - R6
     - An update that misses the count cache blocks its whole class, so the
       class serves one COW per 22 cycles.
     - serious
     - Sixteen update entries per bank hold misses and lock waits, and later
       updates pass a parked one except on the same line or extent.
     - test=cow_rate, test=cow, bank pipeline model
   * - R7
     - A lock request for a held extent at the head of the update channel
       blocks the holder's release behind it.
     - serious
     - A lock request that cannot be granted parks in an update entry, and a
       release never waits behind a parked update.
     - test=collide, CoW protocol model, bank pipeline model
   * - R8
     - A COW that holds its logical lock waits for a free extent that only a
       later decrement could return.
     - serious
     - The dispatch reserves the extent at acceptance, before any lock, and
       answers NO_SPACE when none is left.
     - test=collide, CoW protocol model
   * - R9
     - A core reset alone loses dirty count lines and the free-list ring,
       and the core can leave reset while the mem side still drains.
     - serious
     - FLUSH covers nodes, count lines and the free-list state. The map is
       inconsistent after a core reset without a finished FLUSH, and
       req_ready stays 0 until the drain is done.
     - test=reset_core
   * - R10
     - A mem reset alone loses writebacks that sit only in the cleared FIFOs.
     - serious
     - Each bank and the top keep every writeback until its write response
       and replay it after a mem reset.
     - test=reset_mem
   * - R11
     - A refill of a count line or free-list block returns the old data
       because AXI does not order the read behind its writeback.
     - serious
     - Every refill is matched against the writeback buffers and served from
       them on a match.
     - test=collide (count-line eviction and free-list ring refill), bank
       pipeline model
   * - R12
     - The platform's dont-use list also removes every scan flop and clock
       gate.
     - serious
     - Synthesis excludes only the x1p and xp cells. Scan flops come from the
       scan swap and clock gates from their wrappers.
     - layout run: first scan-inserted placement
   * - R13
     - A 2% share of IR drop for the top leaves no margin under the strip of
       bank data SRAMs.
     - serious
     - The limit is shared as 2.5% for the top and 0.5% for a bank, with the
       bump pitch over the banks at most 40 um.
     - layout run: static IR drop at both levels
   * - R14
     - A bank outline at 62% of synthesized area leaves no room for scan, the
       clock tree and repair.
     - minor
     - The outline is sized from synthesized area plus about 15%.
     - layout run: utilization at each stage
   * - R15
     - The band below the macro row cannot hold the context flops.
     - minor
     - Contexts and the input queue take the west end at full height.
     - layout run: first bank placement
   * - R16
     - With synchronous reset a ready register can still show 1 at the first
       edge after reset asserts.
     - minor
     - Every port's ready and valid are gated by the reset synchronizer
       output.
     - test=reset_core, test=reset_both
   * - R17
     - The plan promised grants to one extent on consecutive cycles, but a
       copying write holds its lock for its whole update sequence.
     - minor
     - A waiting write is granted in the cycle after the release, and the
       interface specification states the real serialization.
     - test=collide

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Host edits of map memory are hidden by the bank caches, so a write can
       overwrite an extent that a new clone shares.
     - serious
     - FLUSH also invalidates both caches, and the engine is held from FLUSH
       until RESUME. Every host edit must be made while it is held.
     - test=collide in part (the host rebuilds the map and the stack while
       held), CoW protocol model; no test edits a node while held
   * - 2
     - Two COW writes to different LBAs of one node each write back their
       own copy of the node, and one mapping is lost.
     - serious
     - The entry write is an atomic read-modify-write of the current node in
       the update pipeline. It chooses the free entry at that moment and
       parks for a node refill, and NODE_FULL is decided there.
     - test=collide, bank pipeline model
   * - 3
     - Writers waiting for one physical lock fill the update entries and
       block the holder's own operations.
     - serious
     - A lock request that finds no update entry free for a lock wait is
       answered REP_BUSY and the context retries. Some entries are kept for
       cache misses, and the holder's DEC_RELEASE never waits behind a parked
       lock wait.
     - test=collide, bank pipeline model
   * - 4
     - An extent can be reused before an earlier lookup's result naming it
       has left the result port.
     - serious
     - A COW's decrement waits until no earlier result of its LBA from its
       bank is in flight, and the top returns a result credit only when the
       result leaves the port.
     - test=collide, CoW protocol model
   * - 5
     - Replay after a mem reset alone can accept stale AXI responses from
       before the reset.
     - serious
     - rst_mem_n must also reset the AXI interconnect and memory port, as
       the interface specification states.
     - test=reset_mem
   * - 6
     - A refill that evicts a dirty line can wait for a writeback buffer
       entry that only a later refill would free.
     - serious
     - The victim is chosen and moved to the writeback buffer at miss time,
       so every returning refill is accepted.
     - test=collide (count-line eviction), bank pipeline model

Count fetch review
------------------

This review read the requirements, the plan and the interface specification
with the count fetch and the FLUSH wait for COWs in flight (plan, Sizing).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The fill of a fetch that missed has no result behind it. If it were
       installed after a FLUSH invalidated the caches, a stale count line
       would be cached after DONE and hide a count that the host edits while
       held.
     - serious
     - None needed in the RTL: a bank starts its flush only when every
       update entry is free, fetch entries included. The plan now says so.
     - not covered by a test yet
   * - F2
     - The update entries, not only the walk contexts, bound the CoW rate,
       and the measured rate rests on extents handed out in order.
     - rate
     - The plan derives the bound (about 110 writes per 1,000 cycles at 12
       entries per bank) for writes that all miss. At the specification's
       operating point 245 writes keep about 6.5 entries busy in a bank, and
       the update pipeline bounds the rate instead (see U1). The CoW rate
       stays a listed miss.
     - test=cow_rate, test=cow
   * - F3
     - A COW that waits for a free stack block ahead of a FLUSH would wait
       forever if the hold began when the FLUSH is accepted at the port.
     - serious
     - None needed in the RTL: the hold begins when the FLUSH leaves the
       ingress, after the requests ahead of it. The interface's Flush and
       hold section now says so.
     - not covered by a test yet
   * - F4
     - A lock wait that finds no entry would block the holder's release
       behind it on the update channel.
     - serious
     - Already answered REP_BUSY (second review, case 3); the plan now
       states it.
     - test=collide, bank pipeline model
   * - F5
     - The plan left out when a fetch's credit returns, which COWs send a
       fetch, and what a fetch does when both ways of its set are pending.
     - minor
     - The plan states all three.
     - bank pipeline model
   * - F6
     - The rule that no read of a block is issued while a write of it is
       outstanding does not hold across banks for count blocks.
     - minor
     - The interface's AXI4 use section states it per source and lane.
     - test=cow, test=collide

Rate change review
------------------

This review read the requirements, the plan, the interface specification
and the model notes against the change that raised the rates: the update
pipeline selects its next operation in the decision cycle, a replacing write
overlaps the reply to its COW_SET_ONE with its decrement, the update channel
has 8 credits, and a bank has 24 walk contexts and 20 scan chains. Ordering
on one count line or extent, lock waiters, the miss reserve, REP_BUSY,
replies in every context state, the reply register, flush and the widths at
the new sizes were worked through without a fault. The testbench and the
bank's own testbench were run in copies of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - U1
     - At 24 contexts the CoW rate run gives 219 to 221 writes per 1,000
       cycles on seeds 1 to 4, and 222 to 223 at 32. The update pipelines
       are busy 78% to 83% of the window at three cycles an operation, and
       a write costs about 4.9 operations, so 245 would need about 90% of
       every pipeline.
     - serious
     - None in this change. The rate needs fewer operations a write (a
       count fetch that also sets the new count) or an operation every two
       cycles. The CoW rate stays a listed miss.
     - test=cow_rate
   * - U2
     - At 24 contexts a bank holds about 27,070 flops, 1,692 a chain on 16
       chains, over the 1,500 limit.
     - serious
     - 20 chains a bank, 96 scan ports at the top (bank chains 0 to 79).
     - signoff scan check, make l2p_bank-scan-shift
   * - U3
     - The wider context multiplexers at 24 contexts missed timing at the
       first synthesis (run 001) and are over the requirements' estimate of
       68,000 cells.
     - serious
     - The bank was placed and routed at 24 contexts before the change
       landed (run 025). The size stays a listed item.
     - run 025, signoff timing
   * - U4
     - The change edits the RTL after release 1.0, so the baseline's
       outlines change and the kit-update ECO's frozen outline and pins no
       longer match.
     - serious
     - The baseline is laid out again and signed off anew, and the ECO is
       run again on it. Until then the ECO's figures belong to release 1.0.
     - runs 024, 025
   * - U5
     - After every release, every lock request that ends without the lock
       and every install, the next operation is not taken from the channel
       even when nothing was woken, about 600 lost cycles a bank over the
       CoW rate run.
     - minor
     - Not fixed: blocking the channel only when a waiter or an entry on
       the installed line or set wakes gave 221 to 223 writes in a copy,
       within the spread of the seeds.
     - test=cow_rate
   * - U6
     - The bank's checks allowed one open operation a context, so a
       replacing write whose COW_SET_ONE waits on a miss while its
       COW_DEC_RELEASE leaves the channel fires a_one_operation, and the
       reply is matched against the wrong extent.
     - minor
     - The checks keep an open COW_SET_ONE and one other operation for each
       context and close the one on the reply's extent.
     - test=locks, test=retries (bank testbench)

Count refill reply review
-------------------------

This review read the requirements, the plan and the update unit's RTL against
the change that answers a COW_SET_ONE at once when its count line is being
refilled. The lane waits in the refill owner's entry, and the install writes
it and marks the line dirty. Owner identity between the latch and the
decision, the install data from memory or from the writeback buffer, the
dirty bit, eviction after the install, a clk_mem restart during the refill,
flush, a clk_core reset, the channel classes and credits, and operations on
the other lanes of the line were worked through without a fault in the RTL.
The restart case rests on that reading alone, since no directed test
restarts the memory clock during such a refill.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fetch misses a cold count line and owns its refill, and the
       COW_SET_ONE of the same extent follows. The reply now leaves about
       four cycles later and takes no entry, while the plan still parked
       every operation on a line being refilled and said that a write's
       updates were applied in its bank before its result left.
     - medium
     - The plan's update entries section and outcome table and the
       interface's ordering rules state the early reply, where the lane
       waits and why no other operation on that extent can be pending.
     - test=ones and test=owners (bank testbench)
   * - S2
     - The bank's pipeline model had no early reply, so the one ordering
       change was not model-checked.
     - medium
     - The model answers a COW_SET_ONE on a pending line at once, keeps the
       lane with the refill and checks that the installed count equals the
       set value, with the extents on one count line and, in a second
       variant, on a line each. Both variants end without an error.
     - make model
   * - S3
     - By the plan's pass counts the change saves about a quarter of a
       pipeline pass a write, which would give about 234 writes per 1,000
       cycles if the pipelines bound the rate, short of 245.
     - medium
     - Measured, not assumed. The walk contexts waiting for COW_SET_ONE
       replies bound the rate, not the pipelines. The CoW rate run gives
       286 to 289 writes per 1,000 cycles on seeds 1 to 4, and 220 to 224
       on the update unit before the change in the same run.
     - test=cow_rate
