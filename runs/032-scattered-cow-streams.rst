032: scattered CoW streams, the free list's refill level, new layouts
=====================================================================

CoW streams whose old count lines fall in random banks and count sets, with
free extents in blocks of 16 at random places, missed 245 writes per 1,000
cycles on some placements, and the free list read one block past its refill
level. Both were mended in the RTL, which changed both levels, so both were
laid out again.

Scattered CoW streams
---------------------

test=cow_scattered_push and test=cow_scattered_stack (commit 11141e5) build
a version of 8 root bits with four LBAs of four groups on every root slot of
every bank, place each old count line (one LBA of count 1 and three PENs of
count 2) in a random bank and count set, and take free extents in blocks of
16 consecutive PENs at random places. Writes are answered 180 clk_mem
cycles after their address in the window, as reads are. Each run draws 52
placements of 1,500 writes, a free push after each write or free extents
from the free stack, and fails on the lowest rate. The simulator gave, on
the RTL before the mends:

.. code-block:: text

   seed            1    2    3    4
   free push     256  247  255  239
   free stack    258  251  236  253

Counters on the ports of the update pipelines and the CoW unit, in a scratch
copy of the testbench, showed two causes in the slow placements:

- Each bank's context requests wait in four slots of the CoW unit, which were
  a FIFO. A head whose bank had no update credit held up every request behind
  it, and each head waited for a credit in about half of the cycles. The
  banks' contexts then stood about ten at a time waiting to send.
- The most loaded bank's update pipeline stalled on a full writeback buffer.
  At 180-cycle writes a dirty count victim holds its entry about 260 core
  cycles, four of the eight entries are kept for pushes in flight, and that
  bank evicts a dirty count line about every 40 cycles. Its update pipeline
  made 145 stalled decisions in one stream of 6,322 cycles, each costing a
  select, read and latch.

The CoW unit's slots now go out of order, the oldest request whose bank has a
credit first, so requests to one bank keep their order (commit 473ee03), and
the writeback buffer has 12 entries (commit 9b4735f). Lowest rate of 52
placements, seeds 1 to 6:

.. list-table::
   :header-rows: 1

   * - RTL
     - Free push
     - Free stack
   * - before (commit 99aedc6)
     - 239 (seed 4)
     - 236 (seed 3)
   * - out-of-order slots alone
     - 242 (seed 5, a miss)
     - 245 (seed 6)
   * - 16 writeback entries with the slots in order, a trial, seeds 3 to 6
     - 274
     - 281
   * - both (commit 9b4735f)
     - 267 to 288
     - 278 to 291

A larger writeback buffer gave most of the gain, and the slots the rest. test=cow_rates now ends with one placement of each scattered
stream, and reads 303 (seed 1) against 293 before. Sign-off's bench,
coverage and mutant checks of the top on commit 9b4735f pass: mutants 27 of
30 (90.0%) and 19 of 20 in the control set. One new survivor lies in the CoW
unit's lock count (``rtl/top_cow.sv``, the in-place compare of
``lock_answered``).

The memory model flagged a read of a count block while a write of it was
outstanding from any bank. The interface allows one bank's read beside
another bank's write of its own lane, and the scattered streams did that. The
model now checks each source against its own writes (commit 31382c4). With
the bank's on-chip serving of matched refills switched off, it still flags
reads in test=random (seed 1).

Free list refill level
----------------------

test=refill_level (commit 331ee7d) resumes a held engine with 100 blocks on
the free stack and an empty ring. The free list read 33 blocks and the next
flush wrote 33 blocks of the ring back, one past the refill level. The sum
that it compares with 256 added the blocks in flight of this cycle to a free
count registered a cycle earlier, so for the cycle after a block landed it
was eight short. Both terms are now registered in the same cycle (commit
99aedc6), and the test reads 32 blocks and writes 32 back. The flush writes
the ring back onto the stack, so the depth after it is 100 either way.

Layouts
-------

Both levels were laid out again on the RTL of commit 9b4735f. The outlines follow the
synthesized cell area: the bank is 308.88 x 155.52 um and the top 406.08 x
749.52 um, so the bump sites and drop maps follow the new die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - cells after synthesis (run 030)
     - 93,371 (89,265)
     - 56,836 (55,098)
   * - utilization, placed and routed
     - 56.7%, 62%
     -
   * - global-route overflow
     - 2,403 tracks over the adjusted capacity, no edge short of tracks
     - 4 tracks, no edge short of tracks
   * - router DRC markers
     - 0
     - 0
   * - flow's setup at SS, hold at SS and FF
     - +23.8 ps, +36.7 ps, +20.7 ps
     - +12.3 ps, +25.5 ps, +11.5 ps
   * - flat timing of the top with its banks, func
     -
     - setup +12.3 ps at SS, hold +25.5 ps at SS and +11.9 ps at FF

The first top of this run kept the bump grid of the former floorplan. Its
flow met timing (setup +21.4 ps, hold +5.3 ps at FF), but sign-off's ir
check (``--only power,ir`` on commit 1f9641b) failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2584 s
           fail drop/VDD: 3.2547 % (at most 2.5), 22.8 mV at u_read_data_fifo.g_macro[3].u_regfile.u_macro (144.5, 733.2)

The taller die had moved the north register files (centre 733.28 um) 27 um
above the nearest VDD row, and the bank column's centre line 3.5 um east of
the bump columns. The bump grid now stands on this floorplan, VDD rows 10
um under the files and VSS rows 10 um over them, with the columns either
side of the centre line (commit 36c61af), and the top was laid out again.
The figures in the table are of that second top.

Flat timing of the top with its four banks (``make l2p-flat-MODE-CORNER``)
passes in both modes: shift setup +360.6 ps at SS, hold +25.5 ps at SS and
+11.9 ps at FF. The project's targets pass at both levels but the placed
bank's utilization (56.7%, listed), with SLVT at 19.7% (bank) and 9.1%
(top). The scan shift simulation passes the bank's 20 chains (longest
1,424 flops) and the top's 96 (longest 1,450), the reset X check reads 0
unknown of 31 control outputs, and both levels' last netlists are proved
equal to the RTL (``make l2p_bank-equiv l2p-equiv``).

Kit-update ECO
--------------

``make kit eco`` took both new layouts through the kit update, the top on its
second layout:

.. list-table::
   :header-rows: 1

   * - Level
     - Banned cells
     - Instances changed
     - Setup at SS, hold at FF after the final stage
   * - l2p_bank
     - 2,667 to 0
     - 4.79%
     - +13.8 ps, +19.8 ps
   * - l2p
     - 955 to 0
     - 2.05%
     - +15.2 ps, +11.8 ps

Both final stages end with no slew or capacitance miss, and the ECO
netlists are proved equal to the RTL, the frozen checks pass and the
change count's test passes (``make l2p_bank-eco-equiv l2p-eco-equiv
l2p_bank-eco-frozen l2p-eco-frozen eco-changes-test``).

Sign-off
--------

The bank's whole run (``signoff run signoff/l2p_bank.toml --record -j 8`` on
commit 0737bf2) judged 23 checks in 88 minutes
(runs/excerpts/l2p_bank-0737bf2-whole.txt): 22 passed, and mutants stayed
open on its pending row, 25 of 30 (83.3%) with the survivors of runs 030
and 031 (6, 15, 17, 18 and 19). Its control set passed at 80% (16 of 20).
Three of the four control survivors lie in the writeback buffer: entry 10's
data load held on, which only a buffer with ten or more entries in use can
show, and the reset values of the refill preference and of the event flag. Slack,
worst of each mode over the corners:

.. code-block:: text

   func   setup +28.0 ps (SS)    hold +25.5 ps (SS), +14.7 ps (FF)
   shift  setup +1,684.8 ps (SS) hold +25.5 ps (SS), +14.7 ps (FF)
   drop   VDD 0.23%, VSS 0.26%

Its clocks, sdc, constrained and exceptions checks take each port of the
bank in turn, in a first pass and then a second. The first pass took about
90 minutes in each mode. 40 minutes into the second, the functional mode
had reached 92 of about 1,085 ports and shift mode 186, so the run could not
end within the session, and it was stopped after 3 hours 6 minutes, with no
verdict, report or record row.

On the first top, the timing group without its audits (``--only
slack,electrical,corners,parasitics`` on commit 1f9641b) passed: setup +22.9
ps, hold +11.1 ps at FF.

The second top's whole run (``signoff run signoff/l2p.toml --record -j 6``
on commit 36c61af) passed all 24 checks that it had judged when it was
stopped at landing, after about 85 minutes
(runs/excerpts/l2p-36c61af-whole.txt). Its clocks, sdc, constrained and
exceptions checks took about 80 minutes for both passes over the top's
ports. Slack and drop:

.. code-block:: text

   func   setup +12.6 ps (SS)    hold +25.5 ps (SS), +11.9 ps (FF)
   shift  setup +363.2 ps (SS)   hold +25.5 ps (SS), +11.9 ps (FF)
   drop   VDD 2.29%, VSS 1.91%; with the bank's, 2.52% and 2.17%

Its DRC, routing and mutant checks had not ended, so it has no verdict or
record row, and its levels check could not have passed without a report
of the bank's whole run on this GDS and RTL.

What was not run
----------------

- The bank's clocks, sdc, constrained and exceptions checks, and so its
  verdict, and with it the top's levels check.
- Sign-off of both kit-update ECOs on the updated kit.
- The first top's bench, timing audits, DRC and LVS in sign-off; only its
  timing group and its power and drop were run before it was laid out
  again.
- The hand-off views of these layouts (``make handoff``) and the ECO's
  clock latencies.
- The second top's DRC, routing and mutant checks in its whole run, and its
  verdict. Its mutant check passed on commit 9b4735f in a run of the
  function checks.
- ``make signoff`` in one go, and a release of the current RTL.
