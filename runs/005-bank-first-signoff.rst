005: first whole sign-off run of the bank
=========================================

``signoff run signoff/l2p_bank.toml -j 4`` ran on the bank routed at commit
bd7a43b (RTL of commit 064d60a). It ends SIGNOFF FAIL. The sign-off command
extracts and times the layout itself, so its slack is the first that does
not rest on the flow's own figures.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  drc          fail rule/M4.AUX.3: 68 of 'M4 may not bend' at (219.73, 51.86) ... stock blocks have none
   FAIL  structure    fail unread_input: 42 unread inputs not listed ... base_count[0] ...
   FAIL  electrical   fail port_buffers: 9 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/func/FF: -0.016289 ns ... 15 of 44593 endpoints miss
   FAIL  parasitics   fail SS: 38437 of 88178 loaded nets have no or partial parasitics
   FAIL  lvs          fail gds/cells: 383748 cells differ between the GDS and the database
   ERROR bench        the bench does not build: ... 'fakeram7_128x64' (a macro needs its [[macro]] entry ...)

Setup is met at every corner in both modes: the worst setup slack at SS is
+49.6 ps (u_update.u_tag.u_macro to u_update.victim_line_address[18]),
+139 ps at TT and +173 ps at FF. Paths through the SRAMs rest on typical-only
views and are estimates.

Causes and fixes:

- The bank's bench is the top's testbench around u_bank0, so the bank's
  configuration needs the top's macros too. The fakeram7_128x64 and
  fakeregfile_64x64 entries were added to signoff/l2p_bank.toml. Bench,
  coverage, mutants, gate simulation, power and IR drop did not run in this
  run because of it.
- The GDS of this run was older than the layout (the bank had been rebuilt
  through its views for the top without a new GDS), which is what lvs
  reports. It is not a fault of the layout, and the next run streams the GDS
  from the same layout.
- Hold misses by at most 16 ps on the fill data inputs and on the writeback
  data into the node SRAMs at FF. The flow repairs hold with a 6 ps margin
  on its own extraction, which reads about 20 ps more optimistic here.
- Nine single-bit inputs (fill_restart, fill_valid, fill_write_ack,
  mem_credit, req_rep_valid and four more) reach logic without an input
  buffer.
- The 42 unread inputs start with the low bits of the base registers, which
  are 32-byte aligned.
- Parasitics are partial on 38,437 nets although routing passed with no open;
  the cause is not found.

- The deck finds 68 bends on M4 (rule M4.AUX.3) near x = 220 um, y = 52 um,
  which the router's own check does not flag; not yet traced.
- record has no row yet in runs/signoff.csv, since no run has been recorded.

The run took 28 minutes on four threads. Power and IR drop did not run,
because they need the bench's activity.
