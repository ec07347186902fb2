026: top setup, the bank's surviving mutants and the ECO after routing
======================================================================

Top: the port reference and two anchors
---------------------------------------

The top of commit 8d5307e missed setup by 43.9 ps after routing in the
flow's own timing (run 025). The reports and the placement showed three
causes.

- The port budgets count from the register whose clock arrival stands
  nearest the mean, which the constraints pick as they are read. The
  global-route, route and finish stages read them before any wire was
  estimated, so they took a register that stood 45 ps after the mean at FF
  once the wires were in. The result outputs then showed hold misses at
  global routing and took up to seven hold buffers each (rsp_data[37]:
  arrival 1,033 ps against 989 ps required at SS). These stages now
  estimate or extract the wires first and read the constraints after them,
  as sign-off does.
- Bank 0's first memory relay stage stood at y = 639 um, beside the north
  band and 640 um from its bank (-51.1 ps at global routing). Its valid
  flop's D gate also takes the reset from a flop in the north band, and the
  anchor took the first source that it found. A bank pin now wins over a
  flop.
- The second stages of the CoW and reply relays took their first
  placement's height in the west column. No signal layer below M7 crosses a
  bank and M7 runs north, so the crossing takes a channel between banks.
  Bank 0's second reply stage stood 270 um above its first, and the wire
  went up, across and down again (-43.2 ps). The second stages now stand at
  the height of the channel nearest to their first stage.

.. list-table::
   :header-rows: 1

   * - Top, flow's own timing
     - Commit 8d5307e (run 025)
     - Commit d01cdc7
   * - setup at SS after the tree, global routing, routing, finish
     - +2.6, -51.1, -43.9 ps, finish not run
     - +1.0, +15.8, +10.2, +2.5 ps
   * - hold at SS and FF after routing
     - -25.5, -24.3 ps
     - -63.0, -58.1 ps
   * - hold at SS and FF after the finish stage
     - not run
     - +30.7, +10.1 ps
   * - instances after routing, after the finish stage
     - 105,498, not run
     - 119,436, 459,247 (with fill)
   * - utilization after the finish stage
     - 
     - 71.2%

The hold misses after routing are taken out by the finish stage's round on
the extracted DEF, as before, and the row stays in signoff/pending because
CI stops the top at routing. The second stages at the channels cost about
14,000 more repair buffers (119,436 against 105,498 instances after
routing), on the wires from those stages to their readers.

Sign-off's timing of this layout (``signoff run signoff/l2p.toml --only
timing``, stopped after the slack check, whose items had all passed):

.. code-block:: text

   func SS setup +4.2 ps   hold +30.7 ps
   func FF setup +193.4 ps hold +10.1 ps
   shift SS setup +2.296 ns, shift FF hold +10.1 ps
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed

The worst setup path is a CoW relay crossing, bank 1's first stage to its
second stage in the west column (+2.5 ps in the flow, 770 ps of data path
behind six repeaters).

The project's checks on this layout, with the bank of commit 8d5307e:

.. code-block:: text

   pass flat timing func SS: setup 2.5 ps, hold 30.7 ps
   pass flat timing func FF: setup 192.7 ps, hold 10.1 ps
   pass flat timing shift SS: setup 2296.1 ps, hold 30.7 ps
   pass flat timing shift FF: setup 2489.5 ps, hold 10.1 ps
   scan shift: 96 chains, the longest 1432 flops, 0 misses
   reset X check: 31 control outputs over 400 clk_core and 278 clk_mem cycles, 0 unknown
   pass outline: die 399.2 x 732.2 um, 1.83 times as tall as wide
   pass slvt: 8246 of 122418 cells SLVT, 6.7% (at most 25%)
   pass channels: 4 banks in one column, widest channel 10.80 um

Bank: tests for the surviving mutants
-------------------------------------

The bank's whole run on commit 8d5307e caught 25 of 30 drawn mutants. Each
survivor was traced in the RTL, and the bank's own testbench gained two
runs and four checks at the bank's ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it breaks
     - Test
   * - 32, writeback buffer's serve flag
     - a writeback entry is freed once its write response is in, while a
       refill of the same block still waits to be served from it, and a new
       writeback then overwrites it
     - test=served: two dirty roots written back with memory held, read again
       behind 16 count fills, the second response released first and a third
       root written back. The lookup of the second root is never answered
       (a_result_time)
   * - 23, a lock request queued behind parked ones
     - in the cycles between a release and the next grant, a new lock request
       took an entry kept for misses instead of being answered REP_BUSY
     - test=waiters (a_park_reserve on extents with parked waiters)
   * - 16, the phase set at COW_LOCK
     - nothing: the phase already holds PH_LOCK there, since only allocation
       and the later phases write it and no later phase returns to a walk
     - none possible
   * - 17, the clear of the owed COW_SET_ONE reply
     - nothing at the ports: probe_set is read only by contexts that can be
       woken, and a context that owes the reply never walks again before it
       is allocated anew
     - none possible
   * - 6, the result pick's rotation
     - the order in which waiting results of different contexts leave, only
       when the last pick was context 18. The interface leaves that order
       free and the context numbers are not seen at the ports
     - not caught

The new rules are in the plan (Update entries and lock waits) and the
interface (Ordering). On the last run's mutated netlist the new runs caught
23 and 32 and lost no earlier catch.

Kit-update ECO after routing
----------------------------

The ECO of both levels was run again from the current layouts. Its repair
stage times the new cells on the baseline's wires, and after routing on the
updated kit setup fell to -55.1 ps at the bank and -28.0 ps at the top. A
final stage now repairs on the route stage's extraction and routes the
changed nets again, and repeats that on each new extraction, three rounds
at most. The repair stage reads the constraints on extracted wires.

.. list-table::
   :header-rows: 1

   * - ECO, flow's own timing at SS
     - Bank
     - Top
   * - banned cells before, after
     - 1,760, 0
     - 756, 0
   * - instances changed
     - 3.27%
     - 1.54%
   * - setup after the route stage
     - -55.1 ps
     - -28.0 ps
   * - setup after one final round
     - -1.9 ps
     - -11.1 ps
   * - setup after the final stage's rounds
     - +2.3 ps (two rounds)
     - -20.2 ps (three rounds), around the bank's ECO views of the two
       rounds
   * - hold at SS and FF at the end
     - +30.9, +24.9 ps
     - +30.7, +11.5 ps

Sign-off's timing of the bank's ECO (``signoff run signoff/l2p_bank.toml -D
variant=eco --only timing``, stopped after its slack check) read setup
-2.2 ps after one round, on an SRAM address path, and after the two rounds
setup +0.4 ps, hold +30.8 ps (SS) and +24.9 ps (FF), with every slack item
passed. The constraint audits of that group were not waited for. The top's ECO misses on bank 3's result outputs. The
bank's clock tree is about 25 ps slower on the updated kit (the required
time of its outputs, which counts from the mean register arrival, moved from
731.9 to 757.2 ps at SS), so every output of its ECO views leaves later,
by 38 ps on rsp_host_valid at the smallest load, while each output still
meets the bank's own budget (worst +16.3 ps). The top keeps the baseline's
clock lead to the bank pins, so those paths lose the difference. Taking it
back needs the top's ECO to feed the bank clock pins earlier by the views'
added latency, which is not built. The ECO's whole sign-off runs were not
made on these layouts.

CoW rate: second attempt, measured in copies
--------------------------------------------

Counters in copies of the RTL (test=cow_rate, seed 1, not committed)
showed that the bank's walk contexts, not its update pipeline, bound the
CoW rate: about 10 of a bank's 24 contexts waited for the reply to their
COW_SET_ONE. The new extent's count line is fetched when the write is
accepted, but three or four writes' COW_SET_ONE reach it while it is still
being refilled (about 290 cycles), and each one parks, takes an update
entry and is decided again after the install: about 260 such retries and
100 stalls on a full set of entries a bank. Changes to the pipeline alone
(review finding U5, applying the owner's operation at the install, skipping
a repeated fetch) stayed at 216 to 231 writes.

A copy in which a COW_SET_ONE that finds its line being refilled is answered
at once, and its count (1) is kept in the entry that owns the refill and
written when the line is installed, ran at 285, 289, 293 and 289 writes per
1,000 cycles on seeds 1 to 4 over a 4,000-cycle window
(runs/excerpts/026-set-one-on-refill.diff, against rtl/bank_update.sv; not
applied). In the default 6,000-cycle window the rate run stopped at 267 to
268 with BENCH FAIL, because it ran out of prepared LBAs (564 kept groups
allow about 265 writes per 1,000 cycles). Lookups stayed at 1,000, 992, 990
and 996, the hit latency at 12 cycles, the other eleven runs of the top's
testbench passed, as did random, cow, collide and reset_both on seeds 3 to
10 and the bank's own four runs, which do not reach the new path. Before it
can land, the rate run needs more prepared LBAs, the bank's testbench needs
a test of the new path, the plan's rule that an operation on a refilling
line parks must change, and both levels must be laid out and signed off
again. It was not synthesized or timed.

Whole run of the bank
---------------------

A first whole run on commit d828d5b, with the new tests, caught 27 of 30
mutants (90%, 76.7% by the design's bench alone), but failed its mutant
check on the stale pending row of run 025, which was removed (commit
a9c4ae3); it was stopped there. Every other group that it had reached had
passed. The whole run on commit a9c4ae3 (``signoff run
signoff/l2p_bank.toml --record -j 6``, 2 h 11 min):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 2797 s
   PASS  gatesim      20 of 20 items passed, 3405 s
   PASS  drc          3 of 3 items passed, 3907 s
   PASS  mutants      2 of 2 items passed, 4473 s
           note: survivor 6 (all), survivor 16 (all), survivor 17 (all)
   PASS  sdc          20 of 20 items passed, 7850 s
   SIGNOFF PASS l2p_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of run 025's whole run on the same layout: setup
+2.9 ps, hold +23.6 ps, 95.8 mW, static drop 0.26% (1.8 mV), 87,611
synthesized cells, so runs/signoff.csv is unchanged. The five worst paths of
each mode and corner are in runs/excerpts/l2p_bank-a9c4ae3-worst-paths.txt.
The top's levels check reads this run.

Whole run of the top
--------------------

Made on commit 58ef52b, after the bank's PASS above, which its levels
check read (``signoff run signoff/l2p.toml --record -j 8``, 77 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 1331 s
   FAIL  ir           1 of 2 items passed, 2097 s
           fail drop/VDD: 3.3106 % (at most 2.5), 23.2 mV at u_read_data_fifo.g_macro[3].u_regfile.u_macro (144.5, 715.92)
   PASS  mutants      2 of 2 items passed, 2892 s
   FAIL  drc          3 of 4 items passed, 4668 s
           fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (306.67, 312.53) in l2p, (306.63, 312.53) in l2p, (306.67, 150.53) in l2p and 5 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL l2p (not signed off): 26 passed; failed: ir, drc; open: goals

Setup is +4.2 ps (bank 0's memory outputs into their first relay stage),
hold +10.1 ps at FF, 498.3 mW, and the lookup goal and the hit latency are
met; runs/signoff.csv holds the run's figures. The five worst paths of each
mode and corner are in runs/excerpts/l2p-58ef52b-worst-paths.txt, and the
drop maps in doc/images/l2p_drop_vdd.png and l2p_drop_vss.png.

- **Static drop.** In the taller die the register files along the north
  edge are centred at 716 um, 22 um above the nearest VDD bump row
  (14 + 40 j), and read 23.2 mV (3.31%) on VDD. VSS reads 16.1 mV (2.30%),
  at bank 0, with a row 2.6 um from its pins; the files read 15.5 mV on VSS
  with a row 2 um away. An ir run with the VDD rows 10 um below the files
  (26 + 40 j, VSS 20 um above them) read 2.505% on VDD, and its first VSS
  row fell off the VSS straps; with the rows kept 20 um apart, one rail
  leaves either the files or bank 0. Moving rows alone does not close both
  rails, so the grid over the north band needs more metal, which changes
  the layout. The bump rows were left as the whole run read them
  (signoff/pending, l2p:ir:drop/VDD).
- **DRC.** The eight M4.S.2 markers lie inside the banks, at the same place
  in each: bank-local x = 252.6 um, y = 129.9, 138.4 and 148.4 um, the left
  edge of the update unit's tag SRAM (fakeram7_256x32), whose pins are on M4.
  The bank's own whole run checked 100 of its 496 windows and drew none of
  them, so its PASS does not cover them. The router reported no marker
  there. Correcting them changes the bank's layout (signoff/pending,
  l2p:drc:rule/M4.S.2).
- **Goals.** The CoW rate stays open at 219 (pending).
