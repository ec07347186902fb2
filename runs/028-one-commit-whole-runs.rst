028: both levels signed off on one commit, a clean rebuild, the bank's ECO
=========================================================================

Run 027 signed the bank off on commit f483110 and the top on dde02c6. The
bank's testbench gained test=owners after both (commit caf9854), so no one
commit had both PASS verdicts. This run repeats both whole runs on commit
911ba19, whose RTL, constraints, layout scripts and settings are those of
run 027; only the bank's testbench and its sign-off plusargs (caf9854), and
documents and run records, changed since the layouts were made.

Clean rebuild
-------------

``make handoff`` on a fresh clone of commit 911ba19, with an empty build
folder, synthesized both levels, laid them out to GDS, wrote the updated
kit, ran the kit-update ECO of both levels and wrote the hand-off views of
the baseline and the ECO, in 47 minutes (4 threads in each layout stage).
Both manifests list 28 files at commit 911ba19. The DEF and final netlist
of each level and variant are byte for byte those of the build that the
whole runs below read (SHA-256 of l2p_bank.def, l2p.def, the ECO's
l2p_bank.def and l2p.def, l2p_bank.v, l2p.v and the top ECO's l2p.v).

The project's checks on that clean build (``make l2p_bank-scan-shift
l2p-scan-shift l2p-reset-x l2p-flat-func-SS l2p-flat-func-FF
l2p-flat-shift-SS l2p-flat-shift-FF l2p_bank-final-targets
l2p-final-targets``) all pass, with the figures of run 027:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - bank 20 chains, longest 1,358 flops; top 96 chains, longest 1,432;
       0 misses
   * - reset from unknown state
     - 31 control outputs, 0 unknown
   * - flat timing, func
     - SS setup +2.1 ps, hold +26.7 ps; FF hold +12.2 ps
   * - flat timing, shift
     - SS setup +2,300.7 ps, hold +26.7 ps; FF hold +12.2 ps
   * - final targets
     - bank 61.8%, SLVT 14.5%; top SLVT 7.6%, widest channel 10.80 um

The proofs of the ECO netlists against the RTL (``make l2p_bank-eco-equiv
l2p-eco-equiv``) end EQUIVALENT (exit 0) at both levels, the frozen
outline, rows, pins and macros of both ECOs pass (``make
l2p_bank-eco-frozen l2p-eco-frozen``), and the test of the changed-instance
count (``make eco-changes-test``) fails on its three bad inputs and passes
on the good one.

CI (``.ci/run`` on a fresh clone of 911ba19, empty HOME): 14 passed, 0
failed, 1 open (l2p_bank-targets, listed).

Bank, whole run
---------------

``signoff run signoff/l2p_bank.toml --record -j 8`` on commit 911ba19,
1 h 52 min:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 6 (all): rtl/bank_pick.sv:22: ...
           note: survivor 16 (all): rtl/bank_walk.sv:1170: ...
           note: survivor 17 (all): rtl/bank_walk.sv:1225: ...
   SIGNOFF PASS l2p_bank: 27 passed

Setup +0.8 ps, hold +24.1 ps at FF and +45.1 ps at SS, 96.8 mW, drop
0.25%, mutants 27 of 30 (90.0%; 76.7% by the design's own bench alone),
survivors 6, 16 and 17. Survivor 31 of run 027 is caught by test=owners.
Coverage: lines 99.5%, branches 98.2%. Every figure that runs/signoff.csv
keeps equals that of run 027, and the five worst paths of each mode are
those of runs/excerpts/l2p_bank-f483110-worst-paths.txt line for line.

Top, whole run
--------------

``signoff run signoff/l2p.toml --record -j 8`` on commit 911ba19, after
the bank's PASS above, which its levels check reads; 70 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 592 of the die's 2960 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS l2p: 29 passed

Setup +11.4 ps (shift mode +2.30 ns), hold +12.2 ps at FF and +26.7 ps at
SS, 500.9 mW, drop 2.04% on VDD and 2.17% on VSS, mutants 93.3% (control
set 95.0%), coverage lines 98.9% and branches 98.0%, clock skew 35.8 ps.
Goals: 287 CoW writes and 1,000 lookups per 1,000 cycles at the operating
point, hit latency 12 cycles. ``make ir-split`` on the reports of both
runs: 2.29% on VDD and 2.42% on VSS against 3%. The figures that
runs/signoff.csv keeps equal those of run 027, and the five worst paths of
each mode are those of runs/excerpts/l2p-dde02c6-worst-paths.txt line for
line.

Both levels now end SIGNOFF PASS in whole runs of one commit, 911ba19.
