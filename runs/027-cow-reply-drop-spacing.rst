027: the early COW_SET_ONE reply, the top's drop and the M4 spacing in the banks
==============================================================================

CoW rate: the early reply
-------------------------

The CoW rate stood at 219 to 221 writes per 1,000 cycles against 245 (run
025). Counters in copies of the RTL had placed the limit in the walk
contexts that wait for the reply to a COW_SET_ONE while the new extent's
count line is being refilled (run 026). The update unit now answers such a
COW_SET_ONE at once (commit fedb9a0). The lane to be set waits in the
refill owner's entry, and the install writes it into the filled line and
marks the line dirty. The new extent was reserved at count 0, so no other
count operation on it can be pending, and a later lock on it comes after
both replies and parks on the refill.

The change was checked in this order before the layouts were made again:

- The bank's pipeline model answers a COW_SET_ONE on a pending line at
  once and checks that the installed count equals the set value, with both
  extents on one count line and, in a second variant cut to two writers, on
  a line each. ``make model``: cow_protocol 4,237,489 states (243 s),
  bank_pipeline 2,160,577 (28 s), bank_pipeline_split 3,536,301 (49 s), no
  error. Two broken copies of the model, not committed, failed as they
  should (a clean install, a dropped lane).
- A reading review of the change against the requirements and the plan
  found no fault in the RTL and three in what surrounds it, rows S1 to S3
  of the design review.
- The bank testbench gained test=ones: two lanes of one line set while a
  release waits on its refill, and one lane set behind a count fetch. Each
  reply must come within 24 cycles of its send and before the fill (7, 10
  and 7 cycles), and every lane's count is read back through lock, release
  and a writeback. On the update unit before the change it fails with
  "context 1.11 has 0 replies, expected 1", three errors.
- The CoW rate run prepared too few writes for rates above about 265 in its
  default window. It now prepares kept groups for one write every two
  cycles, the request port's limit with a free push for each write, and
  keeps its count lines in sets 0 to 191. It still fails when it runs out.

.. list-table::
   :header-rows: 1

   * - Seed
     - CoW writes per 1,000 cycles
     - node hits
     - count hits
     - probes per lookup
     - refill cycles
     - lookups per 1,000 cycles
     - hit latency
   * - 1
     - 287
     - 90.1%
     - 82.3%
     - 2.00
     - 291
     - 1,000
     - 12
   * - 2
     - 286
     - 90.0%
     - 82.3%
     - 2.00
     - 291
     - 992
     - 12
   * - 3
     - 288
     - 89.8%
     - 82.3%
     - 2.00
     - 291
     - 990
     - 12
   * - 4
     - 289
     - 89.9%
     - 82.3%
     - 2.00
     - 291
     - 996
     - 12

The same run on the update unit before the change gives 224, 223, 224 and
220. The stress streams were run on seeds 1 and 2 only (test=workload 790
and 719 lookups per 1,000 cycles). Synthesis of the bank gives 87,643 cells
(23 more), and the outline, which follows the cell area, grew to 302.4 x
151.2 um, and the top's to 399.6 x 732.24 um.

Bank: M4 spacing at the tag SRAM
--------------------------------

The top's whole run of run 026 found eight M4.S.2 markers inside every bank
at the west edge of the update unit's tag SRAM. A core M5 strap crossed
that SRAM 60 nm from its pin edge, and its vias onto the SRAM's M4 supply
rails stood 39 nm from the wires that end on the SRAM's pins, where the
macro's own metal does not fill the gap in the GDS. The power grid stage
now removes every M4 to M5 via within 0.1 um of a macro's pin edge at both
levels (flow/common/pdn.tcl, commit a2106a2); each rail keeps the vias of
its other straps. On the bank of run 026 it removed the 55 vias of the tag
SRAM. With the CoW change the macro row moved, the tag SRAM stands at x =
253.04 um, and no via falls within reach (0 removed).

Top: static drop at the register files
--------------------------------------

The register files along the north edge dropped 3.31% on VDD (run 026).
They draw their current from below, and the nearest VDD bump row stood 22
um under them. Three changes:

- A bump's pad lands on the M9 strap of its rail, and sign-off feeds it as
  a column of points along 10 um of that strap instead of one point of the
  strap's width (scripts/bump_sites.py, ``bump_pad``).
- The rows stand at 26 + 40 j for VDD and 6 + 40 j for VSS, 10 um either
  side of the files, with VSS rows at both die edges.
- The M9 straps run to the die edge, so that the outer pads land on them.

.. list-table::
   :header-rows: 1

   * - Sources
     - Layout
     - VDD
     - VSS
   * - one point a bump, rows 14 and 34 + 40 j
     - commit d01cdc7 (run 026)
     - 3.31%
     - 2.30%
   * - 10 um pads, rows 14 and 34 + 40 j
     - commit d01cdc7
     - 2.87%
     - 1.85%
   * - 10 um pads, rows 26 and 6 + 40 j
     - top of fedb9a0, M9 short of the die edge
     - 2.04%
     - not read (a pad point off the strap)
   * - 10 um pads, rows 26 and 6 + 40 j
     - commit 7f7dfb0
     - 2.04%
     - 2.17%

Each row is ``signoff run signoff/l2p.toml --only ir``. The worst VDD point
is still the register file at (144.5, 715.9) um, and the worst VSS point is
at bank 0.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Flow's own timing
     - Bank (RTL of fedb9a0)
     - Top (commit 7f7dfb0)
   * - setup at SS after the tree, global routing, routing, finish
     - +5.4, -2.9, +17.2, +17.2 ps
     - +5.1, +17.9, +35.5, +2.1 ps
   * - hold at SS and FF after routing
     - +35.5, +24.3 ps
     - -0.9, -2.4 ps
   * - hold at SS and FF after the finish stage
     - +35.5, +24.4 ps
     - +26.7, +12.2 ps
   * - instances after routing, after the finish stage (with fill)
     - 123,721, 265,955
     - 103,551, 443,797
   * - utilization after placement, after the finish stage
     - 57.4%, 61.8%
     - 69.6%, 70.5%

The top's hold misses after routing are taken out by the finish stage's
round on the extracted DEF, and the row stays in signoff/pending because CI
stops the top at routing.

The project's checks on these layouts:

.. code-block:: text

   pass flat timing func SS: setup 2.1 ps, hold 26.7 ps
   pass flat timing func FF: setup 182.6 ps, hold 12.2 ps
   pass flat timing shift SS: setup 2300.7 ps, hold 26.7 ps
   pass flat timing shift FF: setup 2494.9 ps, hold 12.2 ps
   scan shift: 20 chains, the longest 1358 flops, 0 misses      (bank)
   scan shift: 96 chains, the longest 1432 flops, 0 misses      (top)
   reset X check: 31 control outputs over 400 clk_core and 278 clk_mem cycles, 0 unknown
   pass slvt: 7562 of 100057 cells SLVT, 7.6% (at most 25%)
   pass channels: 4 banks in one column, widest channel 10.80 um
   l2p_bank targets: all checks passed
   l2p targets: all checks passed
   pass ir_split/VDD: top 2.04% + bank 0.25% = 2.29% (at most 3.0%)
   pass ir_split/VSS: top 2.17% + bank 0.25% = 2.42% (at most 3.0%)

Kit-update ECO on these layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - banned cells
     - changed instances
     - flow setup, hold SS, hold FF after the final stage
   * - bank
     - 2,484 to 0
     - 5,707 of 119,526 (4.77%)
     - +6.9, +32.1, +25.0 ps
   * - top
     - 749 to 0
     - 1,661 of 100,073 (1.66%)
     - +8.5, +26.7, +11.8 ps

Sign-off's timing of the ECO variants on the updated kit (``signoff run
... -D variant=eco --only timing``, stopped after the slack and corners
checks, whose items had all passed): bank setup +5.4 ps, hold +31.8 ps at
SS and +25.0 ps at FF; top setup +9.2 ps, hold +26.7 ps at SS and +11.8 ps
at FF. The top's ECO no longer misses on bank 3's result outputs (-20.2 ps
in the flow in run 026). Neither ECO had a whole run, since a whole bank
run takes over two hours and one runs at a time.

Sign-off
--------

The bank's whole run on commit f483110 (``signoff run
signoff/l2p_bank.toml --record -j 6``, 2 h 19 min, beside the top's flow
and the ECO stages):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 31 (all): rtl/bank_update.sv:315: bit 0 of a constant inverted in 'entry_tag[e]', in the logic of u_update.owner_found_now
   SIGNOFF PASS l2p_bank: 27 passed

Setup +0.8 ps, hold +24.1 ps at FF and +45.1 ps at SS, 96.8 mW, drop 0.25%,
mutants 26 of 30 (survivors 6, 16, 17 and 31). The five worst paths of each
mode are runs/excerpts/l2p_bank-f483110-worst-paths.txt; the worst setup
paths are the fill data inputs to their port registers.

Survivor 31 is new: the search for a line's refill owner reads the tag of
the entry's pair. In test=ones every refill owner stood in entry 0, so a
mutation of any other entry changed nothing there. test=owners (commit
caf9854) makes entries 0 to 15 the owners of 16 lines, each with its pair
owning another set's line, sets a lane of each line early and reads every
lane back after the fills, in both ways. Copies of the RTL mutated in every
entry, and in each entry alone, fail it. Sign-off's bench and mutant checks
on caf9854 (``--only bench,mutants``) pass with 27 of 30 (90.0%),
survivors 6, 16 and 17. The whole run was not repeated for that test.

Two more samples of the bank's DRC (``--only drc --seed 2`` and ``--seed
3``, 100 windows each) pass.

The top's whole run on commit dde02c6 (``signoff run signoff/l2p.toml
--record -j 8``, 82 minutes, after the bank's PASS, which its levels check
reads):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 592 of the die's 2960 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS l2p: 29 passed

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Commit 58ef52b (run 026)
     - Commit dde02c6
   * - verdict
     - SIGNOFF FAIL (ir, drc), goals open
     - SIGNOFF PASS, 29 checks
   * - setup at SS, hold at SS and FF
     - +4.2, +30.7, +10.1 ps
     - +11.4, +26.7, +12.2 ps
   * - static drop, worst rail
     - 3.31% (VDD)
     - 2.17% (VSS; VDD 2.04%)
   * - CoW writes, lookups per 1,000 cycles
     - 219, 1,000
     - 287, 1,000
   * - power
     - 498.3 mW
     - 500.9 mW
   * - mutants
     - bar passed
     - 93.3%

The worst setup path runs inside the free list, between two bits of its
spill count; the five worst paths of each mode are
runs/excerpts/l2p-dde02c6-worst-paths.txt.

Not done in this run: a whole run of either level on one commit (the bank's
is on f483110 and the top's on dde02c6, with no file that the bank's run
reads changed between them), a bank whole run with test=owners, and whole
runs of the ECO variants.
