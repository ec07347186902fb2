016: flat timing of the top in both modes
=========================================

Cause
-----

The flat check (the top's netlist and parasitics with the four banks' inside
them, in sta) read only the functional constraints. Shift paths were
therefore timed against the 869 ps period, and the scan ports set its worst
setup figure in run 012 (-184.0 ps). Its port delays counted from the mean
clock arrival over every register of the flat netlist, and most of those
registers are the banks', which the clock reaches about 200 ps after the
top's. Sign-off times the top with the banks as abstracts, so its port
delays count from the top's own registers. The request and result ports were
therefore judged against another reference than sign-off's.

Two more differences from sign-off showed when the check was reworked. A
condition on the clock arcs of the kit's ICG cells stops OpenSTA from passing
the clock once scan_en holds the test enable at 1, so in shift mode every
register behind a clock gate would have been left untimed. The banks' node and count cache SRAMs
have typical views only, but the top's constraints give 10% derate only to
the top's memories.

Fix
---

- Each mode runs at SS and FF in its own sta session:
  ``l2p-flat-func-SS``, ``l2p-flat-func-FF``, ``l2p-flat-shift-SS`` and
  ``l2p-flat-shift-FF``, all four under ``make checks``. Each session judges
  setup and hold.
- The mode's constraint file is read as sign-off reads it, after the
  parasitics, with ``::clock_tree_built`` set and the mode, corner and role
  in the environment. That brings the 5% derates and the port delays at the
  mean clock arrival.
- The clock is cut at each bank's entry buffer while the constraints are
  read, so that the mean takes the top's registers alone, and is joined
  again before timing. The session prints the reference it found.
- The SEQ views are read from a copy in the build folder without the ICG
  arcs' condition.
- Every SRAM and register file view gets 10% derate, at both levels.
- A run fails on an unreadable input, a bank count other than four, a loaded
  driver without parasitics, a missing setup or hold report, or negative
  slack. make also requires both figure lines and the pass line in the log.

Results
-------

The inputs were the routed netlists and SPEF of the main build of commit
9dbe9f7 (bank and top), copied into the build folder. Each figure comes from
the check at commit 33941a9, run as

.. code-block:: sh

   make l2p-flat-func-SS STA_THREADS=2 \
       FLAT_TOP_NETLIST=build/input/l2p.v FLAT_TOP_SPEF=build/input/l2p.spef \
       FLAT_BANK_NETLIST=build/input/l2p_bank.v FLAT_BANK_SPEF=build/input/l2p_bank.spef

and likewise for the other three targets. A session took about 18 minutes
and 11 GB.

.. code-block:: text

   port reference of clk_core: 483.2 ps, the mean arrival at the top's registers
   setup worst -72.9 ps, TNS -157.6 ps, 11 endpoints below zero
   hold worst -9.2 ps, TNS -30.2 ps, 6 endpoints below zero
   FAIL flat timing func SS: setup -72.9 ps, hold -9.2 ps, 0 loaded drivers without parasitics

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, SS
     - -72.9 ps (11 endpoints)
     - -157.6 ps
     - -9.2 ps (6 endpoints)
     - -30.2 ps
   * - func, FF
     - +104.1 ps
     - 0
     - +1.2 ps
     - 0
   * - shift, SS
     - +2290.0 ps
     - 0
     - -9.2 ps (6 endpoints)
     - -30.2 ps
   * - shift, FF
     - +2420.1 ps
     - 0
     - +1.2 ps
     - 0

The port reference was 483.2 ps for clk_core and 174.4 ps for clk_mem at SS,
and 330.3 ps and 110.7 ps at FF, in both modes.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Former check, build of cc2eba7
     - Former check, build of 9dbe9f7
     - This check, build of 9dbe9f7
   * - setup at SS
     - -184.0 ps (TNS -16.0 ns), shift paths and ports
     - -95.6 ps (TNS -14.6 ns), rsp_ready to u_egress.out_data[70]
     - -72.9 ps in func, met in shift
   * - hold at SS
     - not judged
     - not judged
     - -9.2 ps in both modes
   * - hold at FF
     - -5.9 ps at rsp_data[37]
     - +2.2 ps, u_bank1/fill_data_q[120]
     - +1.2 ps in both modes, req_data[48]

The former check on the build of 9dbe9f7 ran as the script of commit c2302d6
with the same inputs and the functional constraints of this commit, which no
longer time the scan outputs' setup. Its reference, the mean over every register
with the banks', lay later, so the input ports lost setup (rsp_ready, -95.6
ps, and most of its TNS) and gained hold, and the hold paths from req_data
stayed out of its worst three.

Worst paths
-----------

Setup at SS, func mode:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - -72.9 ps
     - u_mem_core.second_q[0]
     - u_mem_core.command_data[21]
   * - -26.0 ps
     - u_core_reset.stage2
     - rsp_valid
   * - -23.3 ps
     - u_mem_core.grant_q[2]
     - u_mem_core.command_data[32]
   * - -6.0 ps
     - u_free_list.prefetch_head[1]
     - u_free_list.spill[6][19]
   * - -5.5 ps
     - u_free_list.prefetch_head[1]
     - u_free_list.spill[2][19]

The command register's path has one wire of 227 ps (rebuffer42328) after the
arbiter's select. The same register set the top's worst setup in the whole
run of run 012. rsp_valid is gated by the core reset synchronizer's output,
which reaches the result port through one wire of 153 ps (rebuffer1458).

Setup at SS, shift mode: the result and request ports, rsp_valid from
u_core_reset.stage2 (+2290.0 ps), then req_data[18] to u_ingress.bank[0]
(+2339.1 ps), req_data[89] and req_data[54] to u_ingress.head_data
(+2351.5 and +2356.9 ps) and req_data[3] to u_ingress.bank[1] (+2363.5 ps).
Every scan path has more slack than these.

Hold at FF, func mode:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +1.2 ps
     - req_data[48]
     - u_ingress.skid_data[48]
   * - +2.2 ps
     - g_relay[1].u_fill_relay data[1][120]
     - u_bank1/fill_data_q[120]
   * - +3.1 ps
     - req_data[119]
     - u_ingress.skid_data[119]
   * - +3.3 ps
     - g_relay[3].u_fill_relay data[1][118]
     - u_bank3/fill_data_q[118]
   * - +4.0 ps
     - req_data[127]
     - u_ingress.skid_data[127]

Hold at FF, shift mode: the same five paths with the same slack. The kit's
scan flops keep their D checks while scan_en is 1, so shift mode repeats the
functional hold paths, and its own shift paths come later (+11.2 ps on
clk_mem, u_mem_axi.m_axi_awid[11] into u_command_fifo.slot_data[1][12]/SI).

Hold at SS fails in both modes on the same six paths, from the fill relays'
last stage into the banks' fill registers (g_relay[2] to
u_bank2/fill_data_q[58], -9.2 ps). The bank's register is clocked 215 ps
after the relay, all of it inside the bank:

.. code-block:: text

   463.6  clock network delay     g_relay[2]...data[1][58]/CLK
   644.2  data arrival time       u_bank2/fill_data_q[58]/D
   678.7  clock network delay     u_bank2/fill_data_q[58]/CLK
   -33.6  clock reconvergence pessimism
   -9.2   slack (VIOLATED)

The bank's Liberty view, by which the top's flow and sign-off time these
pins, holds that part of the tree in a hold constraint at the pin (240 to
268 ps for fill_data[120] at SS), and a constraint takes no derate. Flat, the
bank's own tree takes its 5%, about 10 ps at SS and 6 ps at FF. The top's
hold repair into the banks needs that much more margin at SS.

Failing inputs
--------------

Each target was run once on a bad input, with the same inputs otherwise and
FLAT_DIR pointed at a scratch folder. Each ended in FAIL and make stopped:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Target and override
     - Outcome
   * - missing top SPEF
     - l2p-flat-shift-SS, FLAT_TOP_SPEF=build/input/missing.spef
     - ``FAIL flat timing shift SS: cannot read build/input/missing.spef``,
       before sta read anything
   * - both scan clock periods cut from 5000 to 1000 ps
     - l2p-flat-shift-SS, FLAT_SDC set to such a copy of the shift
       constraints
     - setup -1710.0 ps on 1,297 endpoints, against +2290.0 ps with the real
       constraints
   * - constraints without clocks, so no report has a path
     - l2p-flat-func-FF, FLAT_SDC set to a file with one comment
     - ``FAIL flat timing func FF: no setup paths were reported``, where the
       real constraints pass

Note that the shift run at SS fails on hold with the real constraints too, so
the cut period shows in its setup figure rather than in its verdict.

Not checked
-----------

No sign-off run was made on this build, so the port references printed here
were not compared with sign-off's own choice, and the figures were not
compared with its slack. The shift runs were not repeated with the kit's own
SEQ views, so the number of gated registers that the copy brings into timing
was not counted. The banks' SRAM views are typical only, so every path through a
memory is an estimate.
