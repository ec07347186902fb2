Quelea-L2P integration notes
============================

``l2p`` is delivered as a hardened block of 406.08 x 749.52 um on ASAP7. It
contains four instances of the hardened map bank ``l2p_bank`` (308.88 x
155.52 um), stacked in one column, and 12 SRAM and register file macros of its
own. The behaviour at the ports is specified in the Quelea-L2P interface
document, and the floorplan and clocking are derived in the implementation
plan. The bank's whole sign-off run on the baseline kit holds
its mutant check open, a testbench measure, and passed the other 22 checks
that it judged before it was stopped; its clocks, sdc, constrained and
exceptions checks had not ended (run 032). The top's whole run on the layout of run 032
passed every check that it had judged when it was stopped, timing, drop and
LVS included, but had not judged DRC, routing or mutants, and has no
verdict. The open items at
the end of this document say what is not yet done.

Views
-----

``make handoff`` builds both levels from the checkout when needed and writes
their views for the baseline and for the kit update ECO:

.. code-block:: sh

   make handoff            # both variants
   make handoff-baseline   # the baseline alone
   make handoff-eco        # the ECO alone

Every file of a level stands in ``build/handoff/VARIANT/LEVEL/``, where
VARIANT is ``baseline`` or ``eco`` and LEVEL is ``l2p`` or ``l2p_bank``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - LEVEL.gds
     - Layout. The top's GDS includes the banks' own.
   * - LEVEL.lef
     - Abstract with pins, supply pins and obstructions on every layer used
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - Timing model at each corner, clock insertion included in every arc
   * - LEVEL.v
     - Final netlist. It is also the scan netlist (see below).
   * - LEVEL_power.v
     - Final netlist with supply pins, for LVS and power-aware simulation
   * - LEVEL_ss.spef, LEVEL_tt.spef, LEVEL_ff.spef
     - Parasitics of the routed DEF. The kit's flow gives one extraction
       rule file for every corner, so the three files hold the same
       extraction under each corner's name
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - Constraints of the functional and the shift mode
   * - LEVEL_scan_chains.txt
     - Scan chain definition
   * - LEVEL.def
     - Placed and routed layout

``build/handoff/VARIANT/manifest.txt`` lists every file with its SHA-256,
its size in bytes, the commit that it was built from and its view. The
target fails if a view is missing or empty, or if the checkout has
uncommitted changes.

The chains are stitched at placement, and every later stage keeps them, so
the final netlist is the scan netlist. The netlist after the scan stage has
its flops swapped for scan flops with open scan inputs and is of no use for
test generation, so it is not delivered.

The parasitics are extracted from the routed DEF with the kit's extraction
rules, as sign-off extracts them (the ECO with the updated kit's rules). The
kit has one set of rules, which sign-off takes for every corner, so the SS,
TT and FF files are one extraction and have the same checksum. The Liberty
views are written one corner a session. The top's, and both levels' in the
ECO, are timed on the same extraction of the DEF as the delivered SPEF. The
baseline bank's are timed on the router's own extraction, which breaks each
wire into pieces of about 50 ohm (tools/README.rst).

The constraints place the port budgets at the mean clock arrival at the
level's own registers through the sign-off tool's SDC helper
(``at_mean_arrival``). Without it, the budgets can be applied against the
clock with the mean latencies of the table under Clocks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
   * - clk_core
     - clk_core, north edge, x = 207.9 um
     - 0.869 ns (1.15 GHz)
     - 5.0 ns
   * - clk_mem
     - clk_mem, north edge, x = 152.0 um
     - 1.25 ns (800 MHz), asynchronous to clk_core
     - 5.0 ns, from the same source as clk_core

The uncertainty is 26 ps for setup and 8 ps for hold in both modes. Every
path between the clocks ends at the first stage of a two-flop synchronizer
and is bounded to one clk_core period (the scan period in shift mode) with
its hold check cut.

The latencies below are the clock arrival at the registers, midway between
the early and late arrival (5% derate each way), over the flops, the macros
and the banks' clock pins of each level. They are taken with the script of
``make baseline-LEVEL-clock-latency`` on the layouts of run 032, with the
parasitics of the hand-off (run 032).

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Sinks
     - SS
     - TT
     - FF
   * - l2p, clk_core
     - 21,748 flops
     - 610 (555 to 669)
     - 484 (442 to 531)
     - 417 (381 to 460)
   * - l2p, clk_core
     - 9 macro clock pins
     - 633 (586 to 677)
     - 501 (466 to 535)
     - 432 (402 to 461)
   * - l2p, clk_core
     - 4 bank clock pins
     - 426 (382 to 481)
     - 347 (309 to 405)
     - 306 (271 to 365)
   * - l2p, clk_mem
     - 1,040 flops
     - 192 (174 to 211)
     - 147 (134 to 162)
     - 124 (112 to 137)
   * - l2p, clk_mem
     - 3 macro clock pins
     - 198 (182 to 215)
     - 152 (140 to 167)
     - 129 (118 to 142)
   * - l2p_bank, clk_core, from its own pin
     - 28,468 flops
     - 435 (380 to 510)
     - 310 (270 to 369)
     - 240 (209 to 289)
   * - l2p_bank, clk_core, from its own pin
     - 9 SRAMs
     - 422 (328 to 496)
     - 309 (245 to 358)
     - 245 (199 to 281)

Figures are the mean latency in ps, with the earliest early and the latest
late arrival in parentheses. The ECO variant has not been measured on
these layouts. On the previous layouts its figures
(``make eco-LEVEL-clock-latency``) were 2 to 21 ps later than the
baseline's, from the heavier wires of the updated kit.

Each bank's clock pin is fed by a buffered line of its own, set to arrive
about 250 ps ahead of the mean arrival at the top's registers, because a
bank's functional outputs change 546 to 668 ps after its clock pin at SS
(the bank's view of run 027 under the top's loads). On the layouts of run
030 the bank pins lead the top's flops by 182 ps at SS. The bank's
Liberty arcs include the bank's own insertion from its clock pin, so a tool
that times the top against the banks' views sees the bank registers at the
sum of both.

Resets
------

Both resets are asynchronous and active low, and each is released inside
the block through a two-flop synchronizer of its own clock. Both clocks must
run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Note
   * - rst_core_n (west edge)
     - 32 clk_core cycles
     - req_ready stays 0 after the release until every transaction on m_axi
       is complete. The engine then starts held.
   * - rst_mem_n (north edge)
     - 32 clk_mem cycles
     - It must also reset the AXI interconnect and memory port behind
       m_axi, so that no transaction issued before it is answered after it.
   * - both
     - 32 cycles of each clock
     -

Each reset input is bounded to one period of its clock (0.869 and 1.25 ns)
from the port to its synchronizer, with the hold check cut.

The two state machines of the bridge (bridge_state on the core side and
side_state on the memory side) are not reset, and settle from any start
state. A four-state gate-level simulation from power-up must initialize
them. Otherwise req_ready, rsp_valid, m_axi_arvalid, m_axi_rready,
m_axi_awvalid and m_axi_wvalid stay unknown.

Port timing
-----------

Budgets are the delays outside the block, counted from the mean clock
arrival at the block's own registers. The minimum delay is 0 for every port.
Ports are driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Functional mode
     - Shift mode
   * - req_valid, req_data[127:0] in, req_ready out
     - west, y = 229.5 to 429.3 um
     - clk_core
     - 390 ps
     - 2,250 ps
   * - rsp_ready in, rsp_valid, rsp_data[95:0] out
     - east, y = 263.3 to 308.5 um
     - clk_core
     - 435 ps
     - 2,250 ps
   * - m_axi_* (726 pins)
     - north, x = 2.0 to 207.9 um
     - clk_mem
     - 500 ps
     - 2,000 ps
   * - scan_in[94:0] in, scan_out[94:0] out
     - see Scan
     - clk_core
     - 174 ps
     - 1,000 ps
   * - scan_en in
     - south
     - clk_core
     - held at 0
     - 1,000 ps
   * - scan_in[95], scan_out[95]
     - south
     - clk_mem
     - 250 ps
     - 1,000 ps

In functional mode the scan outputs carry no function, and only their hold
is timed. Pins are on M4 on the west and east edges and on M5 on the north
and south edges. The positions are those of the top's layout of run 032
(the RTL of commit 9b4735f). The pin placer may move a pin within its span from one build to the
next, so the LEF of the delivered variant is the reference. The ECO keeps
the baseline's pins.

scan_en must be held at 0 in functional mode, where it is not timed. In
shift mode its budget is timed for setup and hold against the scan clock,
to the scan enable of every scan flop and the test enable of every clock
gate. Inside the block it reaches each bank's scan_en pin, which is timed
against the setup and hold of the bank's timing view.

The bank's budgets, for timing it inside the top, are 521 ps outside for
every functional port and 174 ps for scan_in and scan_out in functional
mode, and 3,000 and 1,000 ps in shift mode. Its scan_en is held at 0 in
functional mode and has 1,000 ps in shift mode. The top's scan_en reaches
the banks' pins about 2.2 ns into the scan period at SS, later than that
budget, and the top's sign-off judges that path by the setup and hold of
the bank's view rather than by the budget. Every bank input is on its west edge and every output
on its east edge.

Scan
----

The block has 96 chains and one scan_en port, on the south edge. In shift
mode scan_en is 1 and both clock ports carry the 200 MHz scan clock. Clock
gates are ICG cells whose test enable is scan_en, so every gated register
shifts. The project's shift simulation holds both resets deasserted during
shift. For capture, scan_en is 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Ports
   * - 0 to 79
     - the banks, bank b holding chains 20b to 20b + 19
     - clk_core
     - scan_in on the west edge and scan_out on the east edge, beside the
       bank
   * - 80 to 94
     - the top's own clk_core flops
     - clk_core
     - south edge
   * - 95
     - the top's own clk_mem flops
     - clk_mem
     - south edge

A bank's 28,468 scan flops stand in 20 chains of at most 1,424 flops. The
top's own 22,782 stand in 14 chains of 1,450 flops and one of 1,444 (chain
94) on clk_core and one of 1,038 on clk_mem (chain 95), so the longest chain
holds 1,450 flops. These are the lengths of the layouts of run 032, and the
chain lists of ``make handoff`` are the reference.

No ASAP7 scan flop has a Q output, so each flop inverts the bit that it
passes on. The reset synchronizer flops are the only ones on no chain, and
no chain ends on a synchronizer's first stage.

A chain list gives one line for each chain, followed by one line for each of
its flops in shift order, the flop next to scan_in first:

.. code-block:: text

   chain index 0 in scan_in[0] out scan_out[0] clock clk_core length 1354 inverted 0
   flop 0 u_bank0/upd_data_q[1]$_DFF_P_ 0
   flop 1 u_bank0/upd_data_q[6]$_DFF_P_ 1

``inverted`` on a chain line says that scan_out shows the complement of the
bit that entered at scan_in, and on a flop line that the flop holds the
complement. Names are the netlist's instance names without the escape
backslash, and the top's list names a bank flop through its instance
(``u_bank0/``). The script reads the chains from the database, through the
buffers and inverters that repair placed, and stops on a chain that is open,
a net that reaches two scan loads, or a scan flop that is on no chain. The
lengths and inversions of the chain lists equal those that the project's
shift simulation measures (``make l2p_bank-scan-shift l2p-scan-shift``) for
the bank's 20 chains and the top's 96 on the same layouts, with no chain
missed.

Flat timing
~~~~~~~~~~~

The top read flat, with the four banks' routed netlists and parasitics,
meets setup and hold in both modes at SS and FF (the script of
``make l2p-flat-MODE-CORNER`` on the layouts of run 032): setup +12.3 ps
in func mode and +360.6 ps in shift mode at SS, and hold +25.5 ps at SS and
+11.9 ps at FF in both modes (run 032). A net that enters a bank has
two parts, one in the top's parasitics and one in the bank's, and a flat
analysis must join them. On the layout of commit e06efbc, a timer that kept
only the top's part read hold at bank 3's fill input 52 as -5.8 ps, against
+48.4 ps with both parts.

Power
-----

The supply nets are VDD and VSS. A bank takes its supply on its M6 straps,
which are its supply pins, and the top joins them from M7. The top carries
its supply on M7, M8 and M9 and is fed from bump sites on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps at the top
   * - M9
     - 1.9 um, VDD and VSS alternating every 4 um, through the bump columns,
       from die edge to die edge
   * - M8
     - 1.9 um, VDD and VSS alternating every 2.9 um
   * - M7
     - 0.544 um, a VDD and VSS pair every 5.4 um, one pair centred on the
       bank column's centre line (x = 208.44 um)
   * - M6
     - 0.288 um, pitch 5.4 um, outside the banks
   * - M5
     - 0.12 um, pitch 2.7 um
   * - M1, M2
     - rails, 0.018 um

The bump sites stand on a 40 um grid for each rail: VDD at (6.44 + 40 i,
43.28 + 40 j) um with j from 0 to 17, and VSS at (10.44 + 40 i, 23.28 + 40
j) um with j from 0 to 18, i from 0 to 9, so 180 VDD and 190 VSS sites. A VDD
column and a VSS column stand 2 um either side of the bank column's centre
line, and each site lies on an M9 strap of its rail. The analysis takes a
pad of 10 um on each site, joined to that strap along its length, so the
package's pads must be at least 10 um long along the straps, and the sites
along both die edges must be populated. The LEF abstract gives the whole grid
as supply pin shapes, but the block is meant to be fed at the bump sites
only.

The specification's 3% static drop on each rail is shared as 2.5% for the
top, from the bumps to the bank pins, and 0.5% inside a bank. The analysis
takes SRAM power as 6 mW per 256x128, 3 mW per other single-port macro and
2 mW per register file, and the kit's SRAM views are typical only, so these
drops are estimates. On the previous layouts, with a single point a bump
and VDD rows at 14 + 40 j, the top dropped 3.31% on VDD at the register
files along the north edge (run 026). On the layouts of run 027 the bank
dropped 0.25% and the top 2.04% on VDD and 2.17% on VSS (run 027), so each
rail stayed within 2.5% at the top and within 3% in all. On the layouts of
run 032 the bank drops 0.23% on VDD and 0.26% on VSS (run 032), and the
top drops 2.29% on VDD and 1.91% on VSS (run 032), 2.52% and 2.17% in
all. On the first top of run 032, whose bump
rows had kept the settings of the former floorplan, the nearest VDD row
stood 27 um under the register files, and the top dropped 3.25% on VDD, so
the bump grid was set again for this floorplan. Sign-off's
analysis draws each bank's current at the middle of its M6 supply pins, on
the bank column's centre line, which is where the top's M7 pairs and bump
columns stand.

Keep-outs
---------

The top routes signals on M1 to M7, and M8 and M9 carry only the supply.
The abstract blocks every layer from M1 to M9 over the whole outline, so
the chip must not route over the block, and its bumps over the block must
sit on the sites above. Inside the block nothing crosses a bank but the
supply and the top's M7 wires, and the channels between the banks are
10.8 um. The core is 2.16 um inside the die edge on every side, and that
margin holds only the pins and their wires.

Kit update
----------

The ECO variant is built on a copy of the kit with the late release
applied: INVxp33, INVxp67 and every four-input AOI and OAI cell banned in
all Vts, and 10% more wire capacitance on M1 to M7. The outline, macro
placement and pins are those of the baseline, so the LEF of either variant
fits the same place in the chip. The figures below are those of the ECO of
the layouts of run 032, in the flow's own timing on the updated kit after
the ECO's final stage. The bank's ECO puts a buffer on the
clock pin of each of the walk's four data macros, so their clock arrives
later than on the baseline.

.. list-table::
   :header-rows: 1

   * - Level
     - Banned cells before and after
     - Instances changed
     - Setup at SS, hold at FF after the ECO
     - Record
   * - l2p_bank
     - 2,667 to 0
     - 4.79%
     - +13.8 ps, +19.8 ps
     - run 032
   * - l2p
     - 955 to 0
     - 2.05%
     - +15.2 ps, +11.8 ps
     - run 032

Neither ECO of these layouts has had a sign-off run on the updated kit, so
the ECO views are not signed off. On the layouts of run 027 the ECOs
passed sign-off's electrical, slack and corner checks on the updated kit
(run 028), and on the layouts with 16 walk contexts the bank's ECO ended
SIGNOFF PASS in a whole run on the updated kit and the top's SIGNOFF OPEN
on the throughput goals alone (run 024). The frozen check reads a start
that keeps every cell the updated kit defines.

Open items
----------

Each item stands in the project's list of open items with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Effect for integration
   * - planned cell counts
     - locked at twice the specification's estimates
     - None.
   * - sign-off of the bank
     - mutant check 83.3% against 85%, listed as pending; its timing
       slack, drop, DRC and LVS passed, and its clocks, sdc, constrained
       and exceptions checks were not judged (run 032)
     - None on the views; the bank's timing, drop, DRC and LVS passed.
   * - sign-off of the top
     - 24 checks passed in a whole run stopped before its DRC, routing
       and mutant checks ended; levels waits on the bank (run 032)
     - The top's views are not signed off.
   * - kit update ECO
     - flow's setup on the updated kit: bank +13.8 ps, top +15.2 ps (run
       032); no sign-off run
     - The ECO views are not signed off.

Not done for integration: test patterns (no ATPG has run on the chains) and
a capture-mode simulation.
