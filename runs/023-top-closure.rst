023: the top's setup, slew and static drop
==========================================

Three builds of the top, each judged by sign-off's groups on its own
layout (``signoff run signoff/l2p.toml --only ... --out build/so_topN``).
The bank is the layout of run 022 throughout.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup at SS
     - Hold
     - Slew
     - Drop VDD / VSS
   * - 5d8f3fd (run 018, 021)
     - 
     - -16.5 ps, 19 endpoints
     - +12.2 ps
     - 212 pins
     - 5.94% / 4.11%
   * - b9beac0 (so_top1)
     - CoW completions decoded ahead of their register; rows under a soft
       blockage in the channels between banks
     - -2.7 ps, 2 endpoints (request inputs)
     - +11.6 ps
     - 0 pins
     - not run
   * - ca2e039 (so_top2)
     - grid over the bank column redesigned, bump columns beside its
       centre line; setup margin in the finish ECO
     - -2.5 ps, 5 endpoints (request inputs)
     - +7.6 ps
     - 0 pins
     - 3.42% / 2.21%
   * - e06efbc (so_top3)
     - port budgets 15 ps tighter in the flow; bump rows beside the north
       register files
     - +15.0 ps
     - +12.1 ps (FF), +26.7 ps (SS)
     - 0 pins
     - 2.43% / 2.35%

Setup
-----

The worst path of run 018 ran from ``u_cow.late_done_valid``, one flop that
fed the namespace decode of all 16 in-flight counters, into their count
registers. The completion is now decoded ahead of the register
(``late_done[n]``), so that each counter reads its own flop; the design's
bench passes 16 of 16 on it.

On the next two builds the only misses were request inputs into the
ingress (``req_data[39]`` to ``u_ingress.head_data[39]``, then
``req_data[24]`` to ``u_ingress.skid_data[24]``), by 2.5 to 2.7 ps, while the
flow's own timing of the same extraction read +0.1 and +5.6 ps. Each port
budget is timed against the register nearest the mean clock arrival;
sign-off picks it with one corner loaded (a register behind a clock gate in
the egress, 586.6 ps at SS) and the flow with both corners at once, so the
two budgets differ. The flow now times every maximum port budget 15 ps
tighter (``::port_margin``, constraints/l2p_func.sdc); sign-off reads the
specification's budgets.

Slew
----

The 212 pins over the limit were the far ends of straight runs of 240 um
or more through the channels between banks, which had no rows, so the
repair could only buffer at the channel ends. The halo around the macros
now takes 1.08 um of rows off their north and south edges instead of half
the channel, and a soft blockage over each channel keeps the placer's logic
out while the legalizer still places the repair's buffers there. On
b9beac0 the channels held 1,802 buffers, 28 logic cells and 561 tap cells
(the rest fill and decap), and no pin was over the limit.

Static drop
-----------

Sign-off's analysis (its ir/VDD.tcl, rerun on its own database with single
layer resistances set near zero) showed how it loads a bank: the bank's
whole current is drawn at the middle of each of its 26 M6 supply pins, all
at x = 192.024 um, the bank column's centre line. On the grid of 5d8f3fd
the 41.6 mV at bank 0 fell to 15.4 mV with no M6 resistance, 24.9 mV with
none on M8 and 28.3 mV with none on M9. The current crossed up to 5 um of
the banks' 0.288 um M6 pins to the nearest M7 strap, then up to 12 um of
M8 to the nearest bump column.

The grid now has a VDD and VSS pair of M7 straps centred on that line
(0.544 um, 0.116 um apart) every 5.4 um, M8 straps of 1.9 um alternating
between the rails every 2.9 um, and M9 straps of 1.9 um every 4 um, with
one VDD and one VSS bump column 2 um either side of the line. Sign-off then
read 2.2% at the banks on both rails, but 3.42% on VDD at the north band's
register files, whose nearest VDD row was 14 um away. With the same layout
and the rows moved to 14 + 40 j (VDD) and 34 + 40 j (VSS), the analysis
read 2.43% and 2.34%; the build of e06efbc reads 2.43% on VDD (register
file u_read_data_fifo.g_macro[2], 135.1, 664.1 um) and 2.35% on VSS (bank
0). With the bank's 0.25% the sums are 2.68% and 2.60%, within 3%. The
margin to the top's 2.5% is 0.5 mV on VDD.

Trials that rebuilt the grid on the routed database (scratch scripts, not
committed) reproduced sign-off's VDD figure for the old grid exactly, but
read 41 to 44 mV on VSS in the north band for every grid, the old one
included: the grid generator, run after routing, leaves out via stacks
that signal wires block. Only the bank column's figures of those trials
were used.

Flat timing
-----------

``make l2p-flat-func-SS`` on the build of e06efbc: setup +18.5 ps (was
-72.9 ps on the build of 9dbe9f7), hold -5.8 ps on one endpoint, the fill
relay into bank 3's fill register (g_relay[3].u_fill_relay to
u_bank3/fill_data_q[52]), the class of run 016.
