022: the bank's whole runs, baseline and kit update ECO
=======================================================

Both whole runs of the bank were made on a new machine, on layouts that the
main build rebuilt from commit 1a39935 (bank flow, ``make kit``,
``make l2p_bank-eco``); the bank's RTL, constraints and scripts are the same
at every later commit of this record.

.. code-block:: text

   signoff run signoff/l2p_bank.toml --record -j 8
   SIGNOFF PASS l2p_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   signoff run signoff/l2p_bank.toml -D variant=eco --record -j 8
   SIGNOFF FAIL l2p_bank-eco (not signed off): 23 passed; failed: gatesim, size, equiv, corners; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults, record

The baseline run took about 90 minutes and the ECO run about 84, each beside layout
work at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (run 020)
     - Baseline, this run
     - ECO, this run
   * - verdict
     - PASS
     - PASS
     - FAIL (see below)
   * - setup at SS
     - +3.5 ps
     - +3.5 ps
     - +0.4 ps
   * - hold, worst corner
     - +24.6 ps
     - +24.6 ps
     - +24.2 ps
   * - static IR drop
     - 0.25%
     - 0.25%
     - 0.25%
   * - power at TT
     - 90.6 mW
     - 90.6 mW
     - 90.8 mW
   * - mutants, design's bench / with the bank's own
     - 80% / 90%
     - 80% / 90%
     - 80% / 90%
   * - placed cells, utilisation
     - 97,664, 64.1%
     - 97,664, 64.1%
     - 100,392, 64.4%
   * - router and DRC markers judged
     - 0
     - 0
     - 0

The baseline repeats run 020 figure for figure, so the layout rebuilds from
committed files.

The ECO run failed on its configuration, not on its layout:

- size, equiv and gatesim read the baseline's synthesized netlist as
  ``files.synth``. It holds the cells that the kit update bans (AOI22,
  AOI211, OAI22 and the rest), which the updated kit's Liberty no longer
  defines ("9 cell types with no Liberty").
- corners: the eco variant's Liberty glob took both SIMPLE RVT FF files of
  the kit (211120 and 250407), so 28 cells were defined twice at FF.

Commit ede6d1a gives the ECO's routed netlist as ``files.synth`` and lists
each corner's Liberty files as the platform does. Those five groups then
pass on the same ECO layout:

.. code-block:: text

   signoff run signoff/l2p_bank.toml -D variant=eco --only size,equiv,corners,structure,gatesim --out build/so_beco_fix -j 3
   PASS size, equiv (6 of 6), corners, structure (7 of 7), gatesim (20 of 20); synth_cells=100,390
   SIGNOFF PARTIAL l2p_bank-eco (not signed off): 5 passed

No whole run of the eco variant has been made with the corrected
configuration.

The frozen check was tried again with signoff 1.6d and stops as before:
"start.v holds no cell in l2p_bank", since it reads the stripped start DEF
with the updated kit's LEFs, which lack the banned cells. The pending row
l2p_bank-eco:frozen stays, and ``make l2p_bank-eco-frozen`` stands in.
