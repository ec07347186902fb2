014: the top's kit update ECO
=============================

The ECO ran on the top's finished database of the main build from the
sources of commit 2e2e448, around the bank's ECO views and GDS of run 013,
with the scripts of commit 6ee204b:

.. code-block:: sh

   make l2p-eco l2p-eco-equiv

The replace, repair and route stages took 13, 73 and 96 s on four threads,
and the target with the GDS merge about 5 minutes.

What changed
------------

The top held 821 banned cells: 811 OAI22x1 (745 RVT, 47 LVT, 19 SLVT) and
10 AOI211x1. They took the same replacements as in the bank (run 013).
Setup on the updated rules then read -165.1 ps at SS, against -142.0 ps in
the baseline, on the baseline's own worst path. The setup repair resized
cells and added 82 buffers on 56 endpoints without reaching it, and the hold
repair found no end under its margin. The route stage routed again the
5,810 nets of 2,671 changed cells.

``make l2p-eco-changes``, against the baseline netlist:

.. code-block:: text

   baseline_instances 103704
   added 903
   removed 0
   resized 321
   remastered 821
   changed_pct 1.97
   banned_before 821
   banned_after 0

Before and after
----------------

All three columns come from OpenROAD's extraction of the DEF, the baseline
with the installed rules and the others with the updated ones.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Baseline
     - Replaced, updated rules
     - After the ECO
   * - setup at SS
     - -142.0 ps (TNS -742 ps)
     - -165.1 ps (TNS -1,636 ps)
     - -165.9 ps (TNS -1,256 ps)
   * - hold at SS
     - +31.1 ps
     - +30.9 ps
     - +31.1 ps
   * - setup at FF
     - +184.9 ps
     - +154.7 ps
     - +168.3 ps
   * - hold at FF
     - +12.4 ps
     - +12.5 ps
     - +12.5 ps
   * - pins over the slew limit at SS
     - 261
     - 306
     - 309
   * - banned cells
     - 821
     - 0
     - 0
   * - standard-cell area
     - 15,802 um2
     - 
     - 15,850 um2
   * - router violations
     - 0
     - 
     - 0

The worst setup path is the baseline's own, from the memory core's grant
register along some 40 buffers of wire to the pick stage of queue 4:

.. code-block:: text

   setup SS  u_mem_core.grant_q[4] -> u_mem_core.g_pick[4].request_q[33]   -165.9 ps
   hold SS   u_egress.g_bank[1].u_queue.head_valid -> ...entry_data[6]      31.1 ps
   hold FF   u_free_list.g_prefetch[4].entry_pen[1] -> entry_pen[5]          12.5 ps

No cell of the ECO lies on it. Each of its buffers is 0.2 to 1.6 ps slower
on the heavier wires, and the launching clock arrives 14 ps later through
the tree's wires. The slew misses are the far ends of the same long nets
(rebuffer38421/A at 746 ps against 320), which the repair does not cut
once they are routed.

``make l2p-eco-equiv`` proved the ECO netlist equal to the RTL (EQUIVALENT,
exit 0), with the bank as a black box.

An earlier run, whose hold repair padded every end near its margin against
crosstalk, added 2,917 hold buffers and changed 5.13% of the instances for
the same hold slack.

Unmet and unchecked
-------------------

The top misses setup at SS on the updated kit by 165.9 ps and the slew limit
on 309 pins, as its baseline did by 142.0 ps and on 261 pins. The ECO meets
its own bars (no banned cell, 1.97% changed), and hold at SS and FF. The
sign-off command has not run on the ECO (signoff/l2p-eco.toml).
