009: first sign-off run of the top
==================================

``signoff run signoff/l2p.toml`` ran with every group but drc, mutants and
record (``--only``, four threads, 30 minutes) on the top laid out at commit
66d6389 with the banks of commit d0a7285. It ends SIGNOFF FAIL. The testbench
of that moment still failed its rate runs, so coverage, gate simulation and
goals were not judged.

.. code-block:: text

   PASS  lock, size, placement, design, equiv, grid, rtl, lvs, routing, macros,
         exceptions, clocks, constrained, sdc, corners, parasitics, power
   FAIL  structure    27 constant outputs and 29 unread inputs not listed
   FAIL  crossings    5 unlisted synchroniser crossings; 2 entries match nothing
   FAIL  ir           drop/VDD 918.79 % (at most 2.5), 6.43e+03 mV at u_egress.stage_data[0][16]
   FAIL  slack        setup/func/SS -0.46866 ns, u_egress.stage_data[2][90] to
                      u_egress.u_top_queue.head_data[40]; 637 of 46993 endpoints miss
                      hold/func/FF -0.001055 ns, u_ingress.g_dispatch[0].dispatch_data[37]
                      to u_bank0/req_work_data[37]
   FAIL  electrical   slew: 290 pins over 0.32 ns; port_buffers: 62 ports
   FAIL  levels       l2p_bank: no run of its own has judged this GDS

Causes and fixes:

- The static drop of several volts came from the grid, not from the load:
  the top's M5 and M7 straps both run north, so they met at one place, and
  the die was fed from one corner. M6 straps outside the banks now join them
  (commit 17e0ec6). On the placed top the flow's own analysis, with bumps at
  40 um, went from 14 V to 75 mV worst and 8.4 mV on average.
- The crossing list named the synchronizers of an earlier bridge. The five
  reset handshakes of the bridge are listed, and the entry for the FIFO words
  is gone, because the check does not see inside the register files. The
  constant AXI4 fields and the unused request bits are listed with reasons
  (commit 8299558).
- The top flow had no port buffers and no slew repair after the tree; both
  were added (commits 8dab089 and later).
- levels needs a whole run of the bank on the same GDS, which followed.

Setup at SS reads 170 ps worse here than in the flow's stage report of the
same layout (-299.5 ps), and hold at FF 1 ps short. The flow checks of CI had
timed ideal clocks until commit c7ef9ab, so their hold figures were not
meaningful before it.
