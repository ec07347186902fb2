Quelea-L2P integration notes
============================

``l2p`` is delivered as a hardened block with its GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and the constraints of both modes. The map bank
``l2p_bank`` is hardened inside it and is delivered with the same views for
flat timing. The behaviour at the ports is specified in the Quelea-L2P
interface document.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - req_valid, req_ready, req_data[127:0]
     - west, mid-height
     - clk_core
     - 390 ps, from the mean clock arrival at the port registers
   * - rsp_valid, rsp_ready, rsp_data[95:0]
     - east, mid-height
     - clk_core
     - 435 ps
   * - m_axi_*
     - north
     - clk_mem
     - 500 ps each way
   * - clk_core, rst_core_n
     - west
     -
     -
   * - clk_mem, rst_mem_n
     - north
     -
     -
   * - scan_en, scan_in[79:0], scan_out[79:0]
     - south
     - shift clock on both clock ports
     - 20% of the period

Signals route on M1 to M7. M8 and M9 carry power only, and the supply is
taken from bump sites on M9 at a pitch of 40 um over the bank column.

Clocks, resets and modes
------------------------

clk_core runs at 1.15 GHz and clk_mem at 800 MHz, asynchronous to each
other. In the shift mode both clock ports carry the 200 MHz scan clock and
scan_en is 1. Both resets are asynchronous, active low, and must be held for
at least 32 cycles of their own clock with both clocks running. rst_mem_n
must also reset the AXI interconnect and memory port behind m_axi, so that
no transaction issued before it is answered after it.

Scan
----

The block has 80 chains of at most 1,500 flops: 0 to 63 run through the
four banks (16 each), 64 to 78 through the top's clk_core logic and 79
through its clk_mem logic. A chain shifts on one clock. The scan cells of
ASAP7 have only an inverted output, so a chain may invert between its input
and output; the shift simulation of the project gives the polarity of each
chain. The reset synchronizer flops are not on any chain.

Map bank
--------

Each bank takes every input on its west edge and drives every output from its
east edge, and every bank port is one register away from its pin. The
bank's supply pins are its M6 straps, which the top joins from M7. Its
Liberty arcs include its own clock insertion delay, so the top's clock tree
is balanced against the latency that the views give.
