008: bank parasitics matched, hold met at sign-off
==================================================

``signoff run signoff/l2p_bank.toml --only structure,parasitics,slack,electrical,drc,lvs -j 4``
ran on the bank laid out at commit 9bcbdc7 (RTL of commit 041243b). All six
groups pass.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   setup/func/SS pass 0.01642 ns, fill_data[57] to fill_data_q[57]$_DFF_P_/D
   hold/func/FF pass 0.024723 ns, u_update.entry_line[4][50]$_DFFE_PP_/QN to u_update.entry_line[7][32]$_DFFE_PP_/SI

Cause of the partial parasitics in run 005: the scan swap made each flop
anew under the name that the timer reports, which drops the escapes of
brackets (base_count_q[0]$_DFF_P_ for base_count_q\[0\]$_DFF_P_). The
extracted SPEF names the database's instances with escapes, so the timer
found no instance for 21,792 flops, and 38,437 nets had partial parasitics.
The swap now takes the name from the database. The same mismatch had made
the flow's own extracted timing of those nets optimistic, which is why
sign-off read hold up to 25 ps worse than the flow in run 005.

The 42 unread inputs are listed under [[allow]] with their reasons (the low
five bits of the two base registers, the reserved bits of the path steps).
The nine unbuffered ports of run 005 are buffered by the flow since commit
fb516e9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 008
   * - nets with partial parasitics
     - 38,437
     - 0
   * - setup, func, SS
     - +0.050 ns
     - +0.016 ns
   * - hold, func, FF
     - -0.016 ns (15 endpoints)
     - +0.025 ns
   * - unbuffered ports
     - 9
     - 0

Not run: the bench-based groups, equivalence and the rest of the whole run.
The DRC deck ran on 84 of the die's 420 windows, drawn by the command; the 68
M4.AUX.3 markers of run 005 (near x = 220 um, y = 52 um) were not in a window
drawn this time, so that rule is not shown to be clean.
