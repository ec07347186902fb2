019: the bank's mutant survivors
================================

Cause
-----

The bank's mutant check caught 24 of 30 drawn mutants against 85% (runs 011
and 012). A run of the check alone on commit c2302d6
(``signoff run signoff/l2p_bank.toml --only mutants --out build/mut0 -j 2``)
drew the same mutants and left the same six survivors:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1111 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 2 (all): rtl/bank_update.sv:203: u_update.entry_valid[15] inverted in
                 'if (!entry_valid[e]) begin', in the logic of u_update.free_found_now
           note: survivor 15 (all): rtl/bank_walk.sv:1167: the case match for 'O_COW_LOCK: begin'
                 stuck at 0, in the logic of u_walk.phase
           note: survivor 21 (all): rtl/bank_update.sv:350: 'source == SRC_FIFO && lock_queue'
                 stuck at 0, in the logic of u_update.decision
           note: survivor 22 (all): rtl/bank_update.sv:209: '!entry_valid[e]' inverted in
                 'free_count_now + (EW+1)'(!entry_valid[e])', in the logic of u_update.free_count_now
           note: survivor 29 (all): rtl/bank_walk.sv:1213: ... in the logic of u_walk.busy_count
           note: survivor 30 (all): rtl/bank_writeback.sv:403: '!serve[e]' stuck at 1 in
                 'valid[e] && acked[e] && !serve[e]', in the logic of u_writeback.valid

The check mutates one cell of the bank flattened by Yosys, so the effect of
each survivor was read from that netlist (mutated.v, where the selected bit
meets the cell). Four of the six (2, 21, 22 and 29) change only how the update entries and the
lock retries of a bank behave, which the top's results do not show, and the
rules that they break were not written down. The check simulates the bank as
that flattened netlist, in which no inner signal keeps its name, so a checker
that reads the update unit's own signals cannot work there.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Effect in the netlist
     - Seen at the bank's ports
   * - 2
     - free_found ignores entry 15, so at most 15 entries are taken
     - with 15 entries taken, a miss waits at the head of the update
       channel instead of parking
   * - 15
     - context 3 keeps its phase at a probe that finds its mapping
     - nothing: the phase is PH_LOCK then, set at allocation
   * - 21
     - a lock request from the channel ignores the lock waiters parked for
       its extent
     - only when a woken waiter misses its count line, which needs another
       parked operation to evict that line between the release and the wake
   * - 22
     - entry 9 counts as free when taken and as taken when free
     - a thirteenth lock waiter parks, or the twelfth is answered BUSY
   * - 29
     - context 8 does not reload its retry counter at REP_BUSY
     - its retry leaves 35 or 36 cycles after the reply instead of 19
   * - 30
     - write-back entry 1 is freed at its write response while a matched
       refill still waits to be served from it
     - only when another dirty node is pushed into entry 1 before the serve,
       which needs two fill cycles in a row after the response

Fix
---

The rules went into the plan (Bank caches, and Update entries and lock
waits), and a checker (tb/l2p_bank_checks.sv) judges them from the bank's
ports alone. It follows the update channel's operations from arrival through
the credit that returns when one leaves the queue to its reply, and so knows
how many update entries are taken at least, which locks the bank holds, and
when a context answered REP_BUSY sends COW_LOCK again.

The checker was first bound into every l2p_bank of the top-level testbench,
where it caught 2, 22 and 29 in the collide run. Sign-off's design check
fails any bench that binds into its design, and did so at both levels:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 1 places where the bench reaches inside the design:
                tb/l2p_bank_checks.sv:248 bind l2p_bank

A bind into l2p, on the nets that join it to the banks, failed the same way.
The checker therefore sits in a testbench of the bank alone
(tb/l2p_bank_tb.sv), an extra bench of the bank's sign-off configuration,
which drives every port of the bank itself and answers its memory requests
after 290 cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Judged
   * - test=locks
     - 24 lock requests from contexts of the other banks on one extent whose
       count line is cold, each held for 60 cycles, retried 16 cycles after
       REP_BUSY
     - 114 lock requests on the held extent (106 answered BUSY), mutual
       exclusion, and the channel's head while misses fill the entries
   * - test=retries
     - ten COW work items that find their LBAs in their roots, every
       COW_LOCK answered REP_BUSY twice, then in place
     - 20 retries of COW_LOCK, and ten results completed in place

The collide run of the top-level testbench keeps the lock-wait case of
tests/cases/bank_lock_wait_busy.txt, which had no phase: 40 COW writes from
all four banks on one extent of bank 0 with a count of 42, the free extents
taken from the other banks. Its results are checked against the reference
model as before, and the case now drives many REP_BUSY retries at the top.

The node-rewrite phase of the latency run placed four roots in one node cache
set with a copy of the RTL's set function. The plan now gives the set and tag
of both caches, and the testbench folds the node number as stated there.

Survivor 30 is described as a case (tests/cases/bank_serve_after_write_ack.txt).
No bench drives it: the window needs a write response, two fill cycles in a
row and a dirty node eviction within three cycles, from walk contexts.

Each new assertion was seen to fail on the mutant that it answers, with the
check's mutated netlist of the bank and ``+signoff_mutant=N``:

.. code-block:: text

   2 (test=locks):    Assertion failed in l2p_bank_tb.u_checks.a_head_moves: update operation
                      on 0123450 waits 132 cycles at the head with 15 of 16 entries taken
   22 (test=locks):   Assertion failed in l2p_bank_tb.u_checks.unnamedblk3.a_park_reserve: lock
                      request on held extent 0123450 parked with 12 update entries taken
   29 (test=retries): Assertion failed in ... a_retry_delay: context 8 retried COW_LOCK 35 cycles
                      after BUSY, expected 19, 6 more with the port taken

Result
------

.. list-table::
   :header-rows: 1

   * - Mutant check of the bank (``--only mutants -j 2``)
     - c2302d6 (before)
     - 528a553 (bound checker)
     - d211b6e (bank testbench)
   * - caught of the 30 drawn over all modules
     - 24 (80%)
     - 27 (90%)
     - 27 (90%)
   * - caught by the top-level testbench alone
     - 24
     - 27
     - 24 (80%)
   * - caught of the 20 in control logic
     - 17
     - 17
     - 17
   * - survivors of the 30
     - 2, 15, 21, 22, 29, 30
     - 15, 21, 30
     - 15, 21, 30

The draw did not move with the testbench: every run drew the same 30 and 20
mutants, with the same numbers and changes. The run at 528a553 is void,
because its bench fails the design check. A run at 3a6440c counted 26 of 30,
because the extra bench listed test=locks alone, and 29 survived it. The last
run (commit d211b6e) reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1244 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 15 (all): rtl/bank_walk.sv:1167: ...
           note: survivor 21 (all): rtl/bank_update.sv:350: ...
           note: survivor 30 (all): rtl/bank_writeback.sv:403: ...

Every run of the top-level testbench passes on the unchanged RTL with the
same figures (lookups 571, CoW writes 110, hit latency 12, refill 285), at
both levels (``--only bench``), and the design check passes at both. The
collide run simulates 77 us instead of 70 us.

Survivors 15, 21 and 30 remain. 15 changes no behaviour in any reachable
state, but the check's proof did not finish within its time limit. 21 and 30
need coincidences inside the bank that no test times to the cycle. Sign-off
counts an extra bench for the mutant check but not at a release, so a release
run would count the top-level testbench alone, which catches 24. Both runs of
the bank's testbench also pass in the four-state simulator
(``make l2p_bank-bench``). Not run: the top-level testbench in the four-state
simulator, the bank's whole sign-off, and the top's mutant check since the
collide run gained its lock-wait phase.
