010: the top's hold and slew repair order
=========================================

Three layouts of the top at the RTL of commit 03580e6 differed only in where
hold and slew are repaired. Figures are the flow's, after routing, with the
tree's clocks (the flow checks had timed ideal clocks until commit c7ef9ab).

.. list-table::
   :header-rows: 1

   * - Hold rounds
     - Slew round after setup repair
     - Setup at SS
     - Hold at SS / FF
   * - global route only, margin 0
     - no
     - -148.8 ps
     - -29.3 / -47.1 ps
   * - global route only, margin 30
     - no
     - -136.9 ps
     - -73.9 / -82.4 ps (27,704 endpoints found, repair gave up)
   * - tree and global route, margin 0
     - no
     - -143.2 ps
     - -6.2 / -10.1 ps
   * - tree and global route, margin 10
     - yes
     - -421.4 ps
     - +16.3 / +3.1 ps

The ports that feed a bank directly (the scan inputs and the work data) need
their data about 140 ps after the bank's clock pin at FF. Without the tree
stage's round, global route's repair could not add that delay without
breaking setup. A second slew repair after the setup repair removed 246
slew misses but undid most of the setup repair. The third row is kept
(commit 2b4ddd4); its slew and hold misses stand in signoff/pending.
