024: flat timing's reader, the ECO's frozen start, and whole runs on a new machine
==================================================================================

Every layout of this record was rebuilt on a new machine from commit 1611cfb
(``make l2p_bank-gds l2p_bank-views``, ``make l2p-gds``, ``make kit
l2p_bank-eco``, ``make l2p-eco``). Later commits of this record change no
input of either level's layout. The top's stage table repeats run 023's
build of e06efbc figure for figure (finish: setup +15.0 ps at SS, hold +26.7 ps
at SS and +12.1 ps at FF, 420,157 instances), so the layouts rebuild from
committed files.

Flat timing
-----------

Run 023 listed one hold miss in the flat timing of the top with its banks:
-5.8 ps at SS on the fill relay into bank 3's fill register 52. The same
script in laypnr's timer read +48.4 ps on that path. The two timers agree on
every cell delay but two:

.. list-table::
   :header-rows: 1

   * - Point of the path
     - sta
     - laypnr
   * - ``rebuffer3489/Y`` (top), drives the bank's pin ``fill_data[52]``
     - 38.7 ps
     - 60.3 ps, 25.2 fF
   * - ``u_bank3/rebuffer313/Y`` (inside the bank)
     - 38.0 ps
     - 85.9 ps
   * - capture clock at ``u_bank3/fill_data_q[52]``
     - 735.5 ps
     - 751.0 ps
   * - hold slack
     - -5.8 ps
     - +48.4 ps

The net from ``rebuffer3489`` crosses the bank's edge: its top part in the
top's parasitics holds 1.07 fF, its bank part (bank pin to
``rebuffer313``) 23.77 fF in the bank's. laypnr loads the driver with both
(25.2 fF with the pin); sta reported 4,312 drivers with partial parasitics
and timed this one with the top's part alone, which also sharpened the
slew into ``rebuffer313``. The same holds for the clock net into each bank.
The -5.8 ps came from that reader, not from the layout.

``scripts/flat_timing.tcl`` now fails on any driver with partial parasitics,
and was seen to fail so with sta (``tools/logs/flat/sta-func-SS.log``: "FAIL
flat timing func SS: ... 4312 with partial parasitics"). The timer is
laypnr's (tools/README.rst), which takes 20 seconds and 2.5 GB a run against
sta's 21 minutes and 15 GB. ``make l2p-flat-MODE-CORNER`` on this build:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Partial drivers
   * - func, SS
     - +17.5 ps
     - +26.7 ps
     - 0
   * - func, FF
     - +208.7 ps
     - +11.9 ps
     - 0
   * - shift, SS
     - +2328.4 ps
     - +26.7 ps
     - 0
   * - shift, FF
     - +2519.9 ps
     - +11.9 ps
     - 0

The worst hold path in each run is the top's own (relay stages), the same
ends as in sign-off's top-level timing (+26.7 ps at SS, +12.1 ps at FF).
Both flat rows leave the pending list.

The ECO's frozen check
----------------------

The frozen check read its start, the signed-off DEF stripped of every cell
and wire, with the updated kit's LEFs, and stopped: "start.v holds no cell".
``scripts/frozen_start.py`` now keeps every cell that the updated kit still
defines and leaves out only the banned cells (which the ECO replaces) and
the wiring; the items that the check compares (ports, pins, pin order,
outline) are the signed-off DEF's. The script fails on a DEF without
COMPONENTS and on one that holds no banned cell.

.. code-block:: text

   frozen_start: build/eco/l2p_bank/frozen_start.def from build/l2p_bank/l2p_bank.def: 210550 of 213072 cells, 2522 banned cells and the NETS and SPECIALNETS left out
   frozen_start: build/eco/l2p/frozen_start.def from build/l2p/l2p.def: 419474 of 420157 cells, 683 banned cells and the NETS and SPECIALNETS left out

   signoff run signoff/l2p_bank.toml -D variant=eco --only frozen --out build/signoff/eco-bank-frozen
   PASS  frozen       4 of 4 items passed, 101 s
   signoff run signoff/l2p.toml -D variant=eco --only frozen --out build/signoff/eco-top-frozen
   PASS  frozen       4 of 4 items passed, 144 s

The two tool: rows for frozen leave the pending list.

Routed picture of the top
-------------------------

doc/images/l2p.png is drawn by KLayout from the top's GDS
(``scripts/routed_picture.py``, part of ``make l2p-pictures``): the top's own
wires on M2 to M7, each bank and macro as its outline. The router's GUI,
which drew the older picture, fails to write the top's image here. The
script fails on a missing file, a layer that the layer table lacks and a
blank picture (seen once, with the hierarchy depth at 0).

Whole run of the bank
---------------------

.. code-block:: text

   signoff run signoff/l2p_bank.toml --record -j 8
   SIGNOFF PASS l2p_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run took 97 minutes; its last 55 went to the constraint audits of the
two SS modes alone, after every other group had passed (mutants at 41
minutes). Its figures equal run 022's
(setup +3.5 ps, hold +24.6 ps, 90.6 mW, drop 0.25%), so runs/signoff.csv
is unchanged. The top's levels check reads this run.

Whole run of the top
--------------------

Made after the bank's run above, whose PASS the top's levels check reads.

.. code-block:: text

   signoff run signoff/l2p.toml --record -j 8
   SIGNOFF OPEN l2p (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The run took 77 minutes: the constraint audits ended at 35, routing at 49,
mutants at 59 and drc, on 525 of the die's 2,622 windows, at 76. Every check
passed but goals, whose two failing items are the rates on the pending list
(803 lookups and 181 CoW writes per 1,000 cycles against 980 and 245). The
figures equal run 023's sign-off groups on the build of e06efbc:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - setup at SS, func
     - +15.0 ps (42 of 42 slack items)
   * - hold
     - +12.1 ps (FF)
   * - static drop, VDD / VSS
     - 2.43% / 2.35%; with the bank's 0.25% / 0.24%, 2.68% / 2.58%
       (``make ir-split``)
   * - power at TT
     - 475.3 mW, each bank counted with its own run's 90.55 mW
   * - bench, gate simulation
     - 16 of 16, 24 of 24
   * - mutants
     - pass; survivors 7 (the bridge's early clear acknowledge) and 26
       (the core reset synchronizer's first stage unreset) with every
       bench, and 91 (a parked update entry's wait) with the design's bench
       alone
   * - placed cells, synthesized cells
     - 420,157 instances; 54,678 synthesized

The five worst paths of each mode, corner and check are in
runs/excerpts/l2p-1611cfb-worst-paths.txt, and the bank's in
runs/excerpts/l2p_bank-1611cfb-worst-paths.txt (``scripts/worst_paths.sh``).
``make l2p-pictures`` on this build and run redraws every committed picture
of the top and the bank's placement bit for bit.

Whole run of the bank's kit update ECO
--------------------------------------

On the bank's ECO rebuilt on the same machine (``make kit l2p_bank-eco``), with
the configuration corrected in commit ede6d1a and the frozen start of this
record:

.. code-block:: text

   signoff run signoff/l2p_bank.toml -D variant=eco --record -j 8
   SIGNOFF PASS l2p_bank-eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The run took 74 minutes. On the updated kit (no banned cell in its views,
10% more capacitance on M1 to M7):

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline, this record
     - ECO, this run
   * - setup at SS, func
     - +3.5 ps
     - +0.4 ps
   * - hold
     - +24.6 ps
     - +24.2 ps
   * - static drop, VDD / VSS
     - 0.25% / 0.24%
     - 0.25% / 0.24% (1.72 / 1.66 mV)
   * - power at TT
     - 90.6 mW
     - 90.8 mW
   * - corners
     - 11 of 11
     - 17 of 17
   * - frozen (ports, pins, pin order, outline)
     - not applicable
     - 4 of 4
   * - mutants, design's bench alone
     - 80%
     - 80%

Changed instances and banned cells are as in run 022 (2,522 banned cells to
0, 5.44% of instances changed).

Whole run of the top's kit update ECO
-------------------------------------

Made after the bank's ECO run above, whose PASS the levels check reads, on
the top's ECO rebuilt around the bank's ECO views (``make l2p-eco``):

.. code-block:: text

   signoff run signoff/l2p.toml -D variant=eco --record -j 8
   SIGNOFF OPEN l2p-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The run took 78 minutes. Every check passed but goals, on the same two rates
as the baseline's run (the RTL is unchanged by the ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline, this record
     - ECO, this run
   * - setup at SS, func
     - +15.0 ps
     - +9.3 ps
   * - hold
     - +12.1 ps
     - +12.1 ps
   * - static drop, VDD / VSS
     - 2.43% / 2.35%
     - 2.43% / 2.35% (17.0 / 16.5 mV)
   * - power at TT
     - 475.3 mW
     - 476.4 mW
   * - frozen (ports, pins, pin order, outline)
     - not applicable
     - 4 of 4
   * - mutants
     - pass, survivors 7, 26 and 91
     - pass, the same survivors

Banned cells 683 to 0 and 1.43% of instances changed, as in run 023.
