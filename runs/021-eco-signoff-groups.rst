021: sign-off groups on the kit update ECO, and the top's drop
=============================================================

These runs judged the ECO of both levels on the updated kit, built by
``make kit eco`` from the baseline layouts of commit 5d8f3fd, and the top's
static drop with the bank's own run counted. None is a whole run.

.. code-block:: sh

   signoff run signoff/l2p_bank.toml -D variant=eco --only slack,electrical,frozen,routing --out build/so_bank_eco -j 3
   signoff run signoff/l2p.toml -D variant=eco --only slack,electrical,frozen --out build/so_top_eco -j 3
   signoff run signoff/l2p.toml --only power,ir --out build/so_ir2 -j 3

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, ECO
     - Top, baseline (run 018)
     - Top, ECO
   * - banned cells
     - 2,522 to 0
     - 690
     - 0
   * - instances changed
     - 5.44%
     - 
     - 1.48% (714 added, 66 resized, 690 remastered)
   * - setup at SS
     - +0.4 ps
     - -16.5 ps, 19 endpoints
     - -3.8 ps, 5 endpoints (TNS -0.01 ns)
   * - hold
     - +24.2 ps
     - +12.2 ps
     - +12.5 ps
   * - slew pins over 0.32 ns at SS
     - 0
     - 212
     - 246
   * - routing
     - passes
     - 
     - not run

The top's ECO repair took the baseline's worst paths back into setup on
the updated kit (-177 ps after the cell swap, -4.7 ps in the flow after
routing). Its worst path is now the free list's state into the memory
core's write data (``u_free_list.mem_state[2]`` to
``u_mem_core.wdata_data[12]``). The heavier wires add 34 slew pins to the
baseline's.

The frozen check stopped at both levels. It reads the start with the eco
variant's LEFs, which no longer define the banned cells that the signed-off
DEF holds (ODB-0092), and a start DEF without cells stops it too ("start.v
holds no cell"). ``make l2p_bank-eco-frozen l2p-eco-frozen`` compares the die
area, rows, pins and fixed macros of each ECO's DEF with the signed-off DEF
and finds them unchanged (824 and 4,872 rows, 1,123 and 1,120 pins, 9 and 16
macros); it fails on the bank's DEF against the top's.

Static drop
-----------

With the bank's own run of run 020 in place, the top's drop is 5.94% on
VDD and 4.11% on VSS (41.6 mV at u_bank0, 192.0, 71.6 um), for 474 mW in
all, exactly as run 012 read. The earlier ir-only runs, made before the
bank's report existed, counted the banks at 0 mW (112 mW in all) and found
the worst drop at the north band's register files (4.68%). The drop at the
banks' feed is the open item; the grid over the bank column was not
redesigned in this run.

Not run: the ECO's drc, lvs, equiv (the ECO netlists are proved equal to
the RTL by ``make LEVEL-eco-equiv``, run 013 and 014), power, ir and the
function groups, and every whole run of the eco variant.
