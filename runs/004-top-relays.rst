004: relay stages at the top
============================

Run 003 showed that bank results, CoW replies and bridge traffic cannot
cross the top in one cycle. Commit 064d60a added a plain register at the
egress input for each bank's results, a second relay stage on the banks'
CoW, reply and memory outputs toward the north band, and a register on the
CoW completions into the in-flight counts. The hit latency in the testbench
went from 11 to 12 cycles, the specification's limit. The relay flops raised
the top's clk_core flops to about 20,400, so the top's own clk_core logic now
takes 15 scan chains and clk_mem one.

.. list-table::
   :header-rows: 1

   * - Figure (after routing, flow timing with the flow's extraction)
     - Run 003
     - Run 004
   * - top cells from synthesis
     - 47,469
     - 52,210
   * - worst setup slack, SS
     - -262 ps
     - -188 ps
   * - failing clk_core endpoints, SS
     - 1,403 (at global routing)
     - 256
   * - worst hold slack, FF
     - +10.7 ps
     - +10.7 ps
   * - router violations
     - 0
     - 0

The worst path now runs from bank 3's CoW output to the first relay stage
toward the north band (-188 ps), and the failing endpoints are the result
register of the egress (96) and its queue head (68), the free list's
prefetch buffer and top block (about 55), and ten scan outputs. The
remaining paths from the egress queues to the result register and from the
ingress into the free list's prefetch are the next changes.

The top's GDS merge stopped on 36 cell masters for which it found no layout,
although the kit's GDS holds them, and is not yet explained. Not run: the
sign-off command on this layout, IR drop, flat timing.
