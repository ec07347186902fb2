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

Kit-update ECO
--------------

The bank's ECO of run 027 (its layout unchanged on 911ba19) had its whole
run on the updated kit, ``signoff run signoff/l2p_bank.toml -D variant=eco
--record -j 8``, after the top's PASS, 1 h 47 min. It ends SIGNOFF FAIL
on slew alone, with 27 checks passed (frozen, lvs, drc, ir, mutants,
gatesim, slack, corners, clocks, sdc and the rest):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst hold46805/A 0.3809 ns (at most 0.32), rebuffer1657/A 0.3774 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst hold46805/A 0.3809 ns (at most 0.32), rebuffer1657/A 0.3774 ns (at most 0.32)

The third pin is rebuffer1656/Y at 0.358 ns. Its other figures: setup
+5.4 ps, hold +31.8 ps at SS and +25.0 ps at FF, 97.1 mW, drop 0.25%,
routed utilization 62.1%, mutants 90.0%, no DRC marker in the 100 windows
read. runs/signoff.csv holds its figures. Near the end of the run the
build disk filled for a few minutes, through a CI rehearsal beside it; the
run's last checks (clocks, sdc, constrained and exceptions, from one timing
session) finished after space was freed, with a report of the usual size,
and passed. The flow's own report after
the ECO's final stage shows the same three pins, 381 and 377 ps. Causes,
read from the stage's log and script:

- The final stage repeats its repair round on each new extraction, but it
  stopped as soon as setup and hold were met. The buffers of its second
  round were routed and extracted, setup and hold were met, and the slew on
  their new wires was never read.
- The final stage read the level's SPEF (l2p_bank.spef), which the route
  stage writes and the final stage writes again at its end. A second run of
  the final stage therefore started from its own output: on the clean build
  it read setup -18.5 ps at its start where the route stage's extraction
  reads -34.2 ps, and took another path.

Commit 59e4a27 repeats a round while any pin is over its slew or
capacitance limit on the new extraction, reads the extraction after the
last round too, and has the final stage read the route stage's own copy of
its extraction (route.spef). Rebuilt on the clean clone (the route and
final stages of the bank, then the top's ECO, which takes the bank's new
views):

.. list-table::
   :header-rows: 1

   * - Level
     - banned cells
     - changed instances
     - rounds of the final stage
     - flow setup, hold SS, hold FF
     - sign-off timing on the updated kit: setup, hold SS, hold FF, slew
   * - bank
     - 2,484 to 0
     - 5,711 of 119,526 (4.78%)
     - 3, then the check after the third (0 over)
     - +3.5, +36.3, +25.0 ps
     - +3.2, +36.8, +25.0 ps; worst slew 0.282 ns
   * - top
     - 749 to 0
     - 1,654 of 100,073 (1.65%)
     - 1
     - +8.3, +26.7, +11.8 ps
     - +9.1, +26.7, +11.8 ps; electrical 13 of 13

The bank's rounds on the route stage's extraction read setup -34.2 ps at
the start, -0.2 ps after the first round, +6.9 ps with 3 pins over their
slew limit after the second, and +3.5 ps with none after the third. The
sign-off columns come from ``signoff run ... -D variant=eco --only timing
-j 4`` on the rebuilt ECOs, stopped once the electrical, slack, parasitics
and corners checks had passed (bank: electrical 13 of 13, slack 36 of 36,
corners 17 of 17; top: 13, 42 and 17 of the same); the clocks, sdc,
constrained and exceptions checks of that group were not waited for. Both
ECO netlists are proved equal to the RTL (``make l2p_bank-eco-equiv
l2p-eco-equiv``, EQUIVALENT, exit 0), and their outlines, rows, pins and
macros are those of the signed-off layouts (``make l2p_bank-eco-frozen
l2p-eco-frozen``).

The final stage was run once on the new script; a second run on the same
inputs, which would show that it no longer reads its own output, was not
made. Not done: a whole run of either ECO on the rebuilt layouts. The bank's
whole run takes about two hours and only one runs at a time.

The five worst paths of each mode of the rebuilt ECOs, from those timing
reports, are runs/excerpts/l2p_bank-eco-59e4a27-worst-paths.txt and
runs/excerpts/l2p-eco-59e4a27-worst-paths.txt. The bank's worst setup
paths are the fill data inputs to their port registers, as in the
baseline; the top's runs from the egress stage to its output register.
