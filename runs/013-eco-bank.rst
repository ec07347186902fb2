013: the bank's kit update ECO
==============================

The ECO ran on the bank's finished database of commit c2302d6 (the main
build), with the scripts of commit 6ee204b and the updated kit of
``make kit``:

.. code-block:: sh

   make kit
   make l2p_bank-eco l2p_bank-eco-equiv

The replace, repair and route stages took 13, 63 and 68 s on four threads,
and the whole target with the GDS and the three timing views about 4 minutes.

What changed
------------

The baseline bank holds 2,522 banned cells, nearly all OAI22x1 in RVT:

.. code-block:: text

   OAI22x1_ASAP7_75t_R 2219   OAI22x1_ASAP7_75t_L 228   OAI22x1_ASAP7_75t_SL 37
   AOI22x1  33 (three Vts)    AOI211x1  5 (three Vts)

The kit has no legal non-inverting cell of four inputs with the same
function, so each AOI22 and OAI22 became an AO22x1 or OA22x2 of its Vt under
its own name, driving a new INVx1 onto the old output net. Each AOI211
became an AO21x1 of three of its inputs and a NOR2x1 with the fourth, which
is smaller than an AO211x2 and an inverter and adds no stage to the B input.
The replacements come from the Liberty functions of both kits
(scripts/eco_cell_map.py). Legalization moved only these cells (at most
2.2 um), with every other cell locked.

On the updated rules the bank then missed setup at SS by 4.6 ps on 38
endpoints and was 1.5 ps short of its 25 ps hold margin at FF. The repair
resized 64 cells and added 206 buffers, 205 of them for hold. The route
stage routed again the 10,269 nets of the 5,522 changed cells.

``make l2p_bank-eco-changes``, against the baseline netlist:

.. code-block:: text

   baseline_instances 97673
   added 2728
   removed 0
   resized 59
   remastered 2522
   changed_pct 5.44
   banned_before 2522
   banned_after 0

Before and after
----------------

The baseline column is the finish stage's own report on the installed kit,
with the router's extraction. The other two are the ECO's, from OpenROAD's
extraction of the DEF with the updated rules, read back at each corner.

.. list-table::
   :header-rows: 1

   * - Bank figure
     - Baseline
     - Replaced, updated rules
     - After the ECO
   * - setup at SS
     - +12.7 ps
     - -4.6 ps (TNS -10 ps)
     - +7.3 ps
   * - hold at SS
     - +35.2 ps
     - +39.0 ps
     - +38.2 ps
   * - setup at FF
     - +127.4 ps
     - +115.6 ps
     - +112.7 ps
   * - hold at FF
     - +24.9 ps
     - +23.5 ps
     - +24.2 ps
   * - banned cells
     - 2,522
     - 0
     - 0
   * - standard-cell area
     - 15,648 um2
     - 
     - 15,773 um2
   * - router violations
     - 0
     - 
     - 0

The worst paths after the ECO, with no slew or capacitance violator in the
report:

.. code-block:: text

   setup SS  base_count_q[0] -> u_update.flush_line_address[0][20]              7.3 ps
   hold SS   fill_data[58] -> fill_data_q[58]                                   38.2 ps
   hold FF   u_update.entry_line[8][22] -> u_update.entry_line[0][38] (scan)    24.2 ps

``make l2p_bank-eco-equiv`` proved the ECO netlist equal to the RTL
(EQUIVALENT, exit 0). A copy of an earlier ECO netlist with one OA22x2
changed to an AO22x2 ended INCONCLUSIVE (exit 2), which the target takes as
a failure.

An earlier run of the same stages let the hold repair pad every end near its
margin against crosstalk. It added 2,038 hold buffers, changed 7.61% of the
instances and left the same slack within 1 ps. The repair now pads only the
ends that miss the margin (tools/README.rst).

Sign-off's slack and electrical groups pass on this layout, at commit
b3b015b:

.. code-block:: text

   signoff run signoff/l2p_bank.toml -D variant=eco --only slack,electrical -j 4 --out build/signoff-eco-bank

   PASS  electrical   13 of 13 items passed, 750 s
   PASS  slack        36 of 36 items passed, 751 s
   setup/func/SS  0.000411 ns, fill_data[129] to fill_data_q[129]$_DFF_P_/D
   hold/func/FF   0.024201 ns, u_update.entry_line[8][22]$_DFFE_PP_/QN to u_update.entry_line[0][38]$_DFFE_PP_/SI

Setup at SS is met by 0.4 ps there, on an input port under sign-off's own
port budget and driver, where the flow read 7.3 ps on an internal path.

A second run passed routing, found antenna not applicable, and errored in
frozen, because the check reads the baseline DEF with the updated kit's
LEFs, which no longer hold the banned cells that it places.

.. code-block:: text

   signoff run signoff/l2p_bank.toml -D variant=eco --only frozen,routing,antenna -j 4 --out build/signoff-eco-bank-layout

   [WARNING ODB-0092] error: unknown library cell referenced (OAI22x1_ASAP7_75t_SL) for instance (_073966_)
   [ERROR ODB-0421] DEF parser returns an error!

Unchecked
---------

The frozen table of the ECO's configuration needs a start that the updated
kit can read. The other groups of sign-off have not run on the ECO, among
them drc, lvs and equiv. Hold at FF ends 0.8 ps under the
25 ps margin that the bank keeps for the difference between the router's
extraction and sign-off's, while the ECO already times OpenROAD's. The
updated rules hold one extraction model, so one SPEF serves every corner, as
in the baseline.
