020: the bank signed off
========================

The bank's whole sign-off run ends SIGNOFF PASS:

.. code-block:: text

   signoff run signoff/l2p_bank.toml --record -j 6
   SIGNOFF PASS l2p_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run started at commit 0841127, on the bank layout that the main build
made from it (the same layout as run 011's flow gives, rebuilt on this
machine) and took 106 minutes beside other work. The rates, hand-off and flat
timing merges landed while it ran. They changed the top's testbench file,
which the bank's bench also compiles, but not the bank's RTL, constraints or
layout; the bench group had finished before the first of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (OPEN)
     - This run
   * - setup at SS
     - +3.5 ps
     - +3.5 ps
   * - hold, worst corner
     - +24.6 ps
     - +24.6 ps
   * - static IR drop
     - passes
     - 0.25%
   * - power at TT
     - 90.6 mW
     - 90.6 mW
   * - mutants caught
     - 24 of 30
     - 27 of 30 (run 019)

Only the mutant check changed verdict, through the bank's own testbench of
run 019. Sign-off notes that the design's own bench alone catches 80%, which
is what binds at a release. Two earlier whole runs of the day left no record:
the first ended after five minutes with a layout build that shared its
process group, and the second was stopped when the new tests landed.

The top's levels check can now count the bank. The bank's ECO on the updated
kit has not had a whole run (runs 013 and 021).
