025: update pipeline, reply overlap and 24 walk contexts
========================================================

Cause
-----

At 16 walk contexts the rate runs gave 750 to 803 lookups and 175 to 185
CoW writes per 1,000 cycles against 980 and 245 (run 015). The lookup rate
is bound by the contexts. For the CoW rate, counters added to a copy of the
RTL (not committed) showed where the cycles go in the 6,000-cycle window of
test=cow_rate, seed 1, at 16 contexts:

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - Contexts of bank 0 waiting for a reply
     - Contexts waiting to send to the CoW unit
     - Update pipeline of bank 0 busy
   * - update pipeline at three cycles an operation
     - 10.1 of 16
     - 0.8
     - 64% to 73%
   * - also no wait for the COW_SET_ONE and COW_DEC_RELEASE replies
     - 3.9
     - 6.9
     - 68% to 78%

A write held its context mostly while it waited for the three replies of
its sequence in turn, and the reply to COW_SET_ONE was the longest when the
new extent's count line missed. With the waits gone, the contexts waited
instead to send to the CoW unit, whose queues stood behind the update
channels' four credits and the update pipelines.

Fix
---

- The update pipeline selects its next operation in the decision cycle of
  the one before, so back-to-back operations take three cycles instead of
  four. It takes nothing from its channel in a cycle that wakes parked
  entries, so that they keep their place ahead of later operations.
- A replacing write sends COW_DEC_RELEASE without waiting for the reply to
  its COW_SET_ONE, and its context ends when both replies are back. The
  reply to every operation stays, so a write's updates have all been
  applied in their banks when its result leaves, which the flush relies on.
  Not waiting for the replies at all gave 3 writes more per 1,000 cycles in
  a copy, and was left out for that reason.
- The update channel of each bank has 8 credits instead of 4.
- WALK_CONTEXTS is 24, the planned value, and a bank has 20 scan chains
  (27,077 flops in chains of 1,351 or 1,354), so the top has 96 scan ports.
- The bank's outline takes 1.37 times the synthesized cell area instead of
  1.30, because the routed bank stood at 64.1% against the specification's
  62%.

The change was reviewed against the requirements before it landed
(doc/design_review.rst, Rate change review). The bank's own checks were
corrected by its finding U6.

Rates
-----

Copies of the RTL under build/, built with Verilator (``-O1``) and run with
``+period_ns=0.869``. Each row adds to the one above except where stated.

.. list-table::
   :header-rows: 1

   * - RTL
     - CoW writes, seeds 1 to 4
     - Lookups, seeds 1 to 4
   * - commit b518708 (16 contexts, run 015)
     - 181, 185, 175, 184
     - 803, 750, 795, 793
   * - update pipeline at three cycles
     - 195, 193, 185, 197
     -
   * - no wait for the COW_SET_ONE reply (not kept)
     - 206, 211, 206, 205
     -
   * - no wait for either reply (not kept)
     - 209, 212, 212, 210
     -
   * - and 24 contexts
     - 211, 219, 212, 222
     - 1000, 992, 990, 996
   * - no wait for either reply, 8 update credits, 16 contexts
     - 217, 221, 216, 223
     - 803, 750, 795, 793
   * - commit efd8306: three cycles, overlapped SET_ONE reply, 8 credits,
       24 contexts
     - 219, 220, 221, 221
     - 1000, 992, 990, 996

At commit efd8306 (seed 1 below) all twelve runs of the top's testbench pass, and both runs
of the bank's own testbench. The stress runs give 783 lookups
(test=workload) and 139 CoW writes (test=cow) per 1,000 cycles, against 564
and 108 before.

.. code-block:: text

   FIGURE cow_writes_per_kcycle 219
   FIGURE cow_node_hit_pct 90.0
   FIGURE cow_count_hit_pct 82.9
   FIGURE lookups_per_kcycle 1000
   FIGURE hit_latency_cycles 12

The lookup goal is met. The CoW rate stays open at 219 to 221: the update
pipelines are busy 78% to 83% of the window and a write costs about 4.6 to
4.9 operations, so 245 writes need fewer operations a write or an operation
every two cycles (review finding U1). This was the first of the attempts on
the CoW rate that the architecture allows.

Layout
------

Synthesis gives 87,620 cells and 27,077 registers a bank. With the outline
at 1.37 times the cell area the core is 299.8 x 149.0 um. The first layout
missed setup by 79 ps after routing: the repair after the tree stopped at
-35 ps with 15,800 um2 of room, at its price of area per unit of slack. With
the repair allowed more area and told to close every end within reach
(tools/pnr_hooks.tcl), the same layout met:

.. list-table::
   :header-rows: 1

   * - Bank, flow's own timing at SS
     - First layout
     - Repair hook
   * - after the tree
     - -34.9 ps
     - -1.3 ps
   * - after global routing
     - -89.9 ps
     - -0.2 ps
   * - after routing
     - -79.1 ps
     - +9.0 ps, hold +33.0 ps (SS) and +25.1 ps (FF)
   * - utilization, instances
     - 61.8%, 125,251
     - 61.9%, 125,530
   * - router DRC
     - 0
     - 0

The worst path of the first layout ran from the lock-wait vectors of the
walk contexts through the wake pick and its 24-way select. Other misses
were spread over the bank (the writeback buffer's hold index, the result
port, the node cache's address and write data).

The top was laid out around the new bank views. Its die grew from 371.5 x
680.4 um to 399.2 x 732.2 um, and the bank column's centre line moved from
192.0 to 205.0 um. The first layout routed with 112 DRC markers, all M6
spacing on VSS at x = 53.80 um: an M7 VSS strap of the pairs centred on the
bank column now stands on bank 0's west edge, and each M6 strap end that the
grid script pulls back from a bank left its via to that M7 strap beside the
new end. The script now removes those vias (577), and the bump columns and
the M9 straps follow the new centre line (VDD from 2.984 um, VSS from
6.984 um). The second layout routed clean but missed setup.

.. list-table::
   :header-rows: 1

   * - Top, flow's own timing
     - First layout
     - Vias removed, bumps on the new centre line
   * - setup at SS after the tree, after global routing, after routing
     - +2.3, +4.9, +3.7 ps
     - +2.6, -51.1, -43.9 ps
   * - hold at SS and FF after routing
     - -34.8, -32.7 ps (listed as l2p-flow-hold)
     - -25.5, -24.3 ps (listed)
   * - router DRC
     - 112
     - 0
   * - utilization
     - 70.2%
     - 70.2%

In the second layout the worst setup path is the output rsp_data[37] from
the egress, which the hold repair at global routing gave seven hold buffers,
and the clock reaches the egress register 647 ps after the clock port
through 23 buffers. It stands in signoff/pending as l2p-flow-setup. The
first layout's finish stage ended at -25.1 ps on the path from bank 0's
mem_valid (630 ps after the bank's clock pin) over about 640 um to the first
memory relay stage in the north band.

Not run
-------

The second top layout's finish stage was stopped before it ended, to leave
memory for the CI run and the bank's whole sign-off run beside it, so the
top has no finished database, GDS or views on the current RTL. A first
whole sign-off run of the bank on this layout was ended by the kernel's
out-of-memory killer after 12 minutes, while four testbench builds of the
review ran beside it, and was started again on commit 8d5307e.

The bank's whole sign-off run on commit 8d5307e
(``signoff run signoff/l2p_bank.toml --record -j 6``, 2 h 13 min) ended
SIGNOFF FAIL with 26 checks passed and the mutant bar failed. It read
setup +2.9 ps and hold +23.6 ps, 95.8 mW, 87,611 synthesized cells and a
die of 45,658 um2 (runs/signoff.csv):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 2213 s
   PASS  gatesim      20 of 20 items passed, 2676 s
   PASS  drc          3 of 3 items passed, 3283 s
   FAIL  mutants      1 of 2 items passed, 3900 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: survivor 17 (all): rtl/bank_walk.sv:1225: the value after 'set_owed[i] <= 1'b0;' stuck at 0
   PASS  sdc          20 of 20 items passed, 7492 s
   SIGNOFF FAIL l2p_bank (not signed off): 26 passed; failed: mutants

CI on a clean clone of commit 27ae7c6 passed 14 steps with one open item
(the placed bank's utilization), and the top's mutant bar passed there.

The whole sign-off runs of run 024 belong to the RTL before this change.
The top was laid out again around the new bank views; its figures are in
the README. The kit-update ECO of both levels, the top's whole
run, flat timing, the scan shift and reset simulations, the hand-off views
and the Murphi models were not run on this change.
