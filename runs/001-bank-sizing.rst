001: bank size against WALK_CONTEXTS
====================================

The first synthesis of the complete bank at the planned 24 walk contexts gave
86,952 cells, 28% over the plan's 68,000 for a partition, with 26,618
registers. The contexts dominate the bank, so the same RTL was synthesized at
the SS corner with the project's synthesis script and constraints at 16 and
20 contexts.

.. list-table::
   :header-rows: 1

   * - WALK_CONTEXTS
     - Cells
     - Registers
     - Cell area (um2)
     - Synthesis timing estimate
   * - 16
     - 69,088
     - 21,705
     - 19,386
     - met, 4 ps to spare
   * - 20
     - 77,425
     - 24,218
     - 20,727
     - met, 1 ps to spare
   * - 24
     - 86,952
     - 26,618
     - 22,168
     - missed by 24 ps

Each context costs about 2,150 cells. WALK_CONTEXTS is set to 16, the value
nearest 68,000 cells. The plan's queueing estimate puts a bank at about 0.23
lookups per cycle with 16 contexts against the 0.25 that one lookup per cycle
needs, so the workload run decides whether 16 holds the specification's 980
lookups per 1,000 cycles. 21,705 registers fit the bank's 16 scan chains at
about 1,360 flops a chain.

The latest path of the estimate moved from the probe loop at 24 contexts to
the writeback buffer's refill match at 16.
