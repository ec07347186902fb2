002: first routed bank
======================

The bank's RTL at 16 walk contexts (commit 51b30fd) was taken from synthesis
to GDS, LEF and Liberty at SS, TT and FF by the project flow (``make
l2p_bank-finish l2p_bank-gds l2p_bank-views l2p_bank-picture``), on four
threads, in about seven minutes. Synthesis gave 69,523 cells (8.4% SLVT),
and the outline came to 274.3 x 138.2 um from the synthesized area with a
growth factor of 1.30.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization (%)
     - Instances
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - place
     - 59.3
     - 82,482
     - -392.5
     - -9.5
     - 117.5
     - -10.8
   * - cts
     - 61.1
     - 86,357
     - 4.8
     - 13.4
     - 145.4
     - 6.2
   * - grt
     - 61.4
     - 87,145
     - 17.5
     - 21.4
     - 115.9
     - 6.5
   * - route
     - 61.4
     - 87,363
     - 8.3
     - 24.3
     - 134.3
     - 8.3

Setup and hold are met after detailed routing by the flow's own timing, at
both corners, with parasitics from the flow's extraction. The scan stage's
figure (-46.7 ns) is an artefact of timing the open scan enable before the
chains are stitched and is not a path of the design. Utilization after
routing is 61.4% against the specification's 62%.

Not yet checked on this layout: the sign-off command's timing with its own
extraction, IR drop, DRC and LVS decks, equivalence, and flat timing with
the top. The Liberty view's clock-to-output arcs run from 647 ps, because
they include the bank's clock insertion delay, and the top's clock tree must
be balanced against that latency.
