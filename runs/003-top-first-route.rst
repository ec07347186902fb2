003: first routed top
=====================

The top (commit 1d19c1b, 47,469 cells of its own, 1.6% SLVT) was placed and
routed around the views of the routed bank of run 002 on three threads
(``make l2p-route``): four banks in one column with 10.8 um channels, the
version tables at mid-height on the west edge, the FIFO and free-list macros
along the north edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization (%)
     - Instances
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
   * - place
     - 67.6
     - 80,422
     - -1,460
     - -304.0
     - -41.7
     - -49.5
   * - cts
     - 68.1
     - 92,705
     - -473
     - -113.1
     - 10.0
     - 0.5
   * - grt
     - 68.6
     - 106,515
     - -408
     - -106.7
     - 12.2
     - 1.0
   * - route
     - 68.6
     - 106,515
     - -386
     - -101.6
     - -25.8
     - -9.4

Global routing ended with 3 overflowing tracks on 3 gcell edges and the
router finished with 0 violations. With the flow's extracted parasitics read
back for both corners, the flow's check reads setup -262 ps at SS and hold
+10.7 ps at FF.

The worst path at global routing starts at a bank output register:

.. code-block:: text

   478.0 ^ u_bank0/clk_core (l2p_bank)
  1088.5 ^ u_bank0/rsp_host_data[91] (l2p_bank)
  ...    about 25 buffers and the egress merge
  2019.5 ^ u_egress.u_top_queue.head_data[17]$_DFFE_PP_/D
          -408.3   slack (VIOLATED)

The bank's Liberty arcs include its own clock insertion delay (610 ps from
its clock pin to this output), and the egress is about 300 um from bank 0,
so the merge has less than half a period. Of 1,403 failing endpoints, 672
are in the egress and its bank queues, 125 in the free list's prefetch
buffer, 94 in the CoW unit's reply queues and 75 in its in-flight counts,
and about 150 in the bridge's command and write data queues, all ends of
paths that cross the die in one cycle. The plan reserves cycles 11 and 12
of the hit budget for relay stages, so the next change adds a relay register
at the egress input for bank results and relays on the CoW, free-list and
bridge paths, none of which is on the hit path.

Not run on this layout: the sign-off command, IR drop, flat timing with the
banks' netlists and parasitics.
