011: sign-off runs of both levels on the current RTL
====================================================

The bank's whole run (``signoff run signoff/l2p_bank.toml -j 4``) ran on the
bank laid out at commit 9324c31's RTL. Its mutant check read the RTL of an
earlier commit, whose variable-offset writes the check's simulation mishandles
(commit 9324c31), so it errored, and four timing groups timed out. The rest passed:

.. code-block:: text

   PASS  lock placement size structure grid design crossings lvs equiv
   PASS  parasitics electrical slack corners bench coverage rtl macros
   PASS  power ir routing gatesim drc
   ERROR mutants      with no mutant on, run test=cow ... does not pass on the
                      RTL as Yosys reads it
   ERROR clocks sdc constrained exceptions
                      openroad had not finished after 60 minutes

The timing audit behind the last four groups had passed in run 005, when
38,437 nets had no parasitics. With every net annotated, and the machine
loaded with two other sign-off runs and a layout, it ran past the hour. The
bank's configuration now sets patience = 3.

The top's run (every group but drc, mutants and record) ran on a clean
build of commit 87a6596:

.. code-block:: text

   FAIL  slack        setup/func/SS -0.32042 ns, u_egress.top_taken to
                      u_egress.u_top_queue.head_data[91]; 1158 of 46809 endpoints
                      hold/func/FF -0.01859 ns, scan_in[4] to u_bank0/scan_in[4]
   FAIL  electrical   slew/func/SS 246 pins over; port_buffers: req_data[26]
   FAIL  clocks       port_skew/func/SS/clk_core 0.047459 ns (at most 0.04345)
   FAIL  ir           drop/VDD 6.4999 %, drop/VSS 8.9383 % (at most 2.5)
   FAIL  levels       l2p_bank: no run of its own has judged this GDS
   OPEN  goals        lookups 571 (980), CoW writes 110 (245)
   PASS  the other 21 groups, among them bench, coverage (lines 98.9 %,
         branches 97.9 %), gatesim, equiv, crossings, lvs and power

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run 009
     - Run 011
   * - setup at SS
     - -0.469 ns (637 endpoints)
     - -0.320 ns (1,158 endpoints)
   * - hold at FF
     - -0.001 ns
     - -0.019 ns
   * - static drop
     - 918.8 %
     - 8.9 %
   * - slew misses
     - 290 pins
     - 246 pins

Not run: drc at the top, the record of either level, and the bank's mutant
check on the current RTL in a whole run. The top's mutant check passed on
its own (``--only mutants``, 22 minutes) before the cow run's rate floor was
added.
