029: CoW rate streams and the lock count in the CoW unit
========================================================

The CoW rate was met only at the operating point, where the old extents lie
evenly over the banks and the free extents come from pushes into the ring.
Three streams were added to the top's testbench (implementation plan,
Sizing, CoW streams): free extents from the free stack (test=cow_stack), a FREE_PUSH
after each write (test=cow_push) and free extents in the ring alone
(test=cow_ring). The bench takes twelve runs at most, so test=cow_rates runs
the operating point and the three streams in turn, in place of test=cow_rate.
Each stream fails below 245 writes per 1,000 cycles, taken between the
results at one eighth and seven eighths of its writes.

Cause
-----

Counters on the ingress, the CoW unit and the banks' lock tables, in a copy
of the testbench that was not committed, gave for the ring stream, seed 1,
before the change:

.. code-block:: text

   ingress head: 3835 cycles, 740 advances, 2539 waiting for a bank credit
   bank 0 update channel: 554 COW_LOCK, 183 COW_SET_ONE, 231 COW_DEC_RELEASE, 8 fetches
   bank 0 locks: mean 14.7 of 16, all 16 taken in 2183 cycles
   busy replies: 461

Bank 0 held the old extents of 77 of the stream's 247 count lines. Its lock
table stood full for 57% of the window, and each COW_LOCK that found it full
was answered REP_BUSY and sent again 16 cycles later. The retries took 323
turns of bank 0's update pipeline, three cycles each, ahead of the
COW_DEC_RELEASEs that would have freed the locks, and a lock was held for
about 250 cycles. The contexts of every bank then waited to send to the CoW
unit, their input queues filled, and the ingress waited for a bank credit in
66% of the window. In the free-push stream the ingress also waited for one of
its two result slots in 15% of the window. With the change below, that
stream gives 290 to 300 on seeds 1 to 6 with two slots and with four alike,
so the slots stay at two.

Fix
---

The CoW unit counts the locks of each bank, from each COW_LOCK that it sends
until the extent's COW_DEC_RELEASE leaves for the bank or the bank answers
the COW_LOCK in place or busy (commit e223b90). A COW_LOCK that finds its
bank at 16 is taken out of its queue and answered REP_BUSY by the CoW unit.
With it, every bank's COW_LOCKs equal its releases, and the ring stream on
seed 1 gives (commit e223b90):

.. code-block:: text

   ingress head: 2650 cycles, 740 advances, 1489 waiting for a bank credit
   bank 0 update channel: 231 COW_LOCK, 183 COW_SET_ONE, 231 COW_DEC_RELEASE, 49 fetches
   bank 0 locks: mean 13.3 of 16, all 16 taken in 640 cycles
   busy replies: 504, all from the CoW unit

Bank 0's update pipeline is now busy in 79% of the window, which bounds the
stream. A cap of 24 to 64 COWs in flight at the ingress was tried before it
and left out, because at 48 the CoW stress run fell from 152 to 77 to 82
writes per 1,000 cycles and the operating point to 259 to 261. Queues in the
CoW unit for each target bank, with the bank's four context request
credits, gave 215 to 271 on the free-push stream and were left out too.

A synthesis of the CoW unit alone at SS, with ideal clocks and wires by
fan-out, put the count's adder behind the update arbiter on the worst
internal path, -17.7 ps against +12.0 ps for the unit before the change.
Commit bc27b9c registers the grants, releases and answers before they
change the count, and counts a lock sent in the cycle before at once, so
the count is lowered a cycle late and never falls below the bank's own. The
worst internal path is then +13.0 ps. The top was not synthesized whole.

Results
-------

The simulator ran each test alone from its own seed. The stream figures of
test=cow_rates differ, because its streams draw from the random state that
the operating point leaves.

.. list-table::
   :header-rows: 1

   * - Test
     - Seeds
     - Before (commit bb86412)
     - After (commit bc27b9c)
   * - test=cow_push
     - 1 to 4
     - 246, 191, 228, 228
     - 292, 289, 292, 297
   * - test=cow_push
     - 1 to 12
     - 191 to 266, 7 below 245
     - 289 to 299
   * - test=cow_ring
     - 1 to 4
     - 202, 219, 229, 193
     - 293, 309, 307, 295
   * - test=cow_ring
     - 1 to 26
     - 166 to 280, 17 below 245
     - 293 to 317
   * - test=cow_stack
     - 1 to 4
     - 57, 55, 57, 56
     - 57, 55, 55, 56
   * - test=cow_rate
     - 1 to 4
     - 287, 286, 288, 289
     - 293, 290, 289, 293
   * - test=cow (stress)
     - 1 to 4
     - 152 (seed 1, sign-off)
     - 150, 152, 154, 147

Sign-off's bench group (``--only lock,design,bench,goals``) on commit
bc27b9c passes every run but test=cow_rates, which fails on the free-stack
stream at 57.7 (the operating point 293, the free-push stream 293, the ring
stream 303), and its goals find no CoW rate figure. Both stand as open items
in signoff/pending. A copy of that commit
with the free-stack floor taken out passed every run and read
bench_cow_writes_per_kcycle 311, the ring stream's rate and the last figure
of the run: sign-off takes a figure from the last line of a run that prints
it, and from passing runs only. test=cow_rates now ends with the lowest of
its four rates, and the same copy of the later commit reads 55 and fails the
goal. In two of the group's runs on a machine shared with other jobs the
twelve runs took 42 and 49 s together, over the 40 s that sign-off's note
asks for, and in the last no note was given. test=cow_rates takes about
11 s of it, most in the slow free-stack stream.

The bank's own testbench passes its six runs on the unchanged bank.

The CoW protocol model holds the count with LOCK_LIMIT at 1, so that the CoW
unit refuses a second writer on an extent, and ``cow_protocol_wait`` sets it
to 2, so that the second writer parks in the bank as before. ``make model``
with a limit of 1,500 s on a machine shared with other jobs:

.. code-block:: text

   cow_protocol        No error found.  4064025 states, 14180967 rules fired in 326s.
   cow_protocol_wait   No error found.  4237489 states, 14688679 rules fired in 333s.

Both took longer than the five-minute limit of ``make model`` on that
shared machine, where an earlier run of the first took 243 s. A copy that
dropped the count's decrement on an in-place reply failed the invariant
"the CoW unit's lock count" after 217,698 states.

Not checked
-----------

- The free-stack stream still missed here, 55 to 57 writes per 1,000
  cycles. Its cause is in the free list, which read the stack one block of
  eight extents at a time, and only while the ring held fewer than 256. Run
  030 mends it.
- The top was not synthesized or laid out with the change in this run. Its
  timing rested on the CoW unit's own synthesis above, with ideal clocks and
  no placement, until the layout of run 030.
- Coverage, mutants and the gate-level runs were not run here.
