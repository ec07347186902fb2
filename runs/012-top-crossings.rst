012: the top's crossings of the bank column, and sign-off runs of both levels
============================================================================

Cause
-----

Sign-off timed the top of run 011 at -320 ps of setup at SS, where the flow's
own report after routing gave -143 ps. Both extractions give one crossing of
the bank column (net63459, from u_egress.top_taken towards the egress's
result queue) the same totals, 3.6 kohm and 70 to 75 fF. The flow's extractor
breaks the wire into 77 pieces of about 50 ohm; sign-off's, run on the DEF,
keeps the 290 um run over the bank as one resistor of 2.95 kohm with most of
the load at its far end. The receiving buffer's delay was 164 ps in the flow
and 249 ps in sign-off. A wire across the bank column cannot be repeated, so
a cycle affords one crossing, and only from a flop to a flop.

The placer did not keep to that. The first stages of the CoW and reply
relays of all four banks sat in the west column, although their banks drive
them from the east edge; half of the result relay sat on each side; the
egress's queue of ingress results was split across the column, so that its
own head register's select crossed twice. At FF the top's tree (17 levels of
RVT buffers, about 700 ps at SS) cost every port path some 70 ps of derate,
which the hold repair took out of setup.

Fix
---

- Flops that start or end a crossing are packed beside the bank column on
  the side of their source, with the gates in front of their D and the
  inverter on their QN, and held while the placer runs again (flow/top,
  anchors): the first relay stages beside their bank pins, the second CoW
  and reply stages in the west column, the result relay and the egress's
  queue and CoW completion with the egress, and the banks' work and update
  credits at their east edges.
- The clock tree is built of SLVT buffers. Each bank's clock line may start
  at the root of the tree in the north band, and runs at twice the width and
  spacing.
- The finish stage extracts the routed DEF with the extractor that sign-off
  runs (tools/README.rst), repairs slew, setup and hold on those wires, and
  routes the changed nets again.

Each step was judged by an extraction of the routed DEF timed with the same
commands that sign-off runs, at SS (setup) and FF (hold), func mode:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS
     - Setup TNS
     - Hold at FF
   * - run 011 (commit 87a6596)
     - -320 ps
     - -70.2 ns
     - -18.6 ps
   * - anchored relay stages
     - -180 ps
     - -15.8 ns
     - -21.6 ps
   * - and SLVT tree, ECO on the extracted wires (commit e618440)
     - -138 ps
     - -1.5 ns
     - met
   * - and bank clock lines from the root, wide
       lines, CoW completion anchored (commit d7aba2e)
     - -76 ps
     - -2.0 ns
     - met
   * - and slew repair in the ECO (commit ebb6a4d)
     - -66 ps
     - -1.1 ns
     - met

Tried and dropped, each on one full run from placement: the gates of four
levels in front of an anchored flop (global route -515 ps, hold -126 ps at
SS); the memory core's command and write data registers anchored with its
arbiter in the east column (-369 ps at global route) or at the top of the
west column (-87 ps, TNS -4.4 ns); the free list anchored in the west column
(-180 ps in the flow).

The finish stage's ECO repairs hold into the banks with 35 ps of uncertainty
at their clock pins (commit cc2eba7), since flat timing had read bank 1's fill
inputs 20 ps short at FF. With the grid change of commit 6c28683 the same
extraction read -99 ps of setup (TNS -1.3 ns) and met hold.

Sign-off runs
-------------

The bank's whole run (``signoff run signoff/l2p_bank.toml --record -j 6``,
commit ebb6a4d, bank layout unchanged since run 011) ended OPEN: 26 groups
pass, among them the timing audit that had timed out in run 011, and the
mutant check catches 24 of 30 against 85%.

The top's whole run (``signoff run signoff/l2p.toml --record -j 8``, commit
cc2eba7, about 55 minutes, drc included):

.. code-block:: text

   OPEN  slack        setup/func/SS -0.070403 ns, u_mem_core.g_queue[3]...head_data[258]
                      to u_mem_core.command_data[2]; 26 of 46809 endpoints
                      output_setup/func/SS -0.099117 ns, u_bank0/scan_out[14]; 17 of 581
                      hold met at SS, TT and FF in both modes
   OPEN  electrical   slew/func/SS 243 pins over; worst load_slew21099/A 0.9438 ns
   OPEN  ir           drop/VDD 5.9431 %, drop/VSS 4.113 % (at most 2.5), at u_bank0
   FAIL  clocks       pending/port_skew: nothing fails under the pending row
   OPEN  levels       l2p_bank: its report says OPEN
   OPEN  goals        lookups 571 (980), CoW writes 110 (245)
   PASS  23 groups, among them drc, lvs, mutants, bench, coverage, gatesim,
         equiv, crossings, sdc, constrained, exceptions and power

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run 011
     - Run 012
   * - setup at SS
     - -0.320 ns (1,158 endpoints)
     - -0.070 ns (26 endpoints), scan outputs -0.099 ns
   * - hold at FF
     - -0.019 ns
     - met
   * - static drop, VDD and VSS
     - 6.5 %, 8.9 %
     - 5.9 %, 4.1 %
   * - slew misses
     - 246 pins
     - 243 pins
   * - port skew
     - 47.5 ps against 43.5 ps
     - met

Flat timing (``make l2p-flat-SS l2p-flat-FF``) on the build of cc2eba7: setup
-184.0 ps at SS, on shift paths that the flat check times at the functional
clock and on the request and result ports; hold -5.9 ps at FF on one result
output, with the paths into the banks met. The scan shift of all 80 chains
and the floorplan targets pass on that build (SLVT 10.5% of the top's cells).

Open: the clocks group fails only on the stale port-skew row, which is now
removed; the drop at bank 0 in the whole run and at the register files in the
ir-only run were not reconciled; the free list and the memory core's command
register keep placing across the columns from run to run.
