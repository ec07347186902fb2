015: lookup and CoW rates at the specification's operating point
================================================================

The specification states both rates at 90% node hits, two probes per lookup
and 290-cycle refills, but neither testbench run stood there. test=workload
sends one lookup in ten to a cold group whose root and child both miss, and
its hot set adds conflict misses, so 0.27 node misses fall on each lookup
(13% of probes). test=cow writes each LBA once, at random, so nearly every
write misses the node cache in its walk and the count cache at COW_LOCK, and
holds its context for about 580 cycles.

Two runs now stand at the operating point that the plan states (Sizing,
Operating point of the rate runs), test=lookup_rate and test=cow_rate. They
print ``lookups_per_kcycle`` and ``cow_writes_per_kcycle``, which the
sign-off goals read, and the figures of their point. Lines that a run keeps
cached lie in sets 0 to 127 of the node and count caches and missed lines in
sets 128 to 255, so a miss never evicts a kept line. The CoW run writes one
LBA of each kept group before its window, because a child node holds only
four entries. The older streams stay as stress runs and print
``stress_lookups_per_kcycle``, ``stress_refill_cycles`` and
``stress_cow_writes_per_kcycle``.

The first version of the runs (commit e6ac2f5) took its refill time as the
memory's latency plus the testbench's 12-cycle estimate of the path on
chip, and read 290. Lone lookups with two missed lines showed about 309
cycles a refill at the ports with the memory at 193 clk_mem cycles, so the
path on chip takes about 31 cycles and those runs stood 6% off the stated
refill time. With those refills 16 contexts gave 718 to 759 lookups and 173
to 177 CoW writes per 1,000 cycles, and 25 contexts were the fewest that
reached 980 lookups on every seed. The runs now measure the refill time that way before their
window, and the memory answers after 180 clk_mem cycles, which gives 290.5.
The stress runs keep 190 clk_mem cycles, about 305 cycles a refill, and
their refill figure still adds the old estimate.

Figures come from commit 6ed778a, with the testbench built by Verilator as
sign-off builds it. The context counts were set in a copy of the RTL under
build/, and the RTL's default stays at 16:

.. code-block:: sh

   cp -r rtl tb models build/sweep/wc24/
   sed -i 's/WALK_CONTEXTS = 16,/WALK_CONTEXTS = 24,/' build/sweep/wc24/rtl/l2p_bank.sv
   cd build/sweep/wc24
   verilator --binary --timing -Wno-fatal -j 1 --top-module l2p_tb -f tb/files.f -Mdir obj -o sim
   obj/sim +test=lookup_rate +seed=2 +period_ns=0.869

At 16 contexts, seed 1:

.. code-block:: text

   refill: 290.5 core cycles, 290.0 to 394.0 over nine lone lookups, memory latency 180 clk_mem cycles
   lookup_rate: 6426 lookups in a window of 8000 cycles, 12852 probes, 1286 node reads
   FIGURE lookups_per_kcycle 803
   FIGURE lookup_node_hit_pct 90.0
   FIGURE lookup_probes 2.00
   FIGURE lookup_refill_cycles 291
   cow_rate: 1088 replacing writes in a window of 6000 cycles, 2176 probes, 222 node reads, 380 count reads
   FIGURE cow_writes_per_kcycle 181
   FIGURE cow_node_hit_pct 89.8
   FIGURE cow_count_hit_pct 82.5
   FIGURE cow_probes 2.00
   FIGURE cow_refill_cycles 291

The first lone lookup after the start takes about 100 cycles longer than the
others, which the median leaves out. The check was seen to fail twice, on
copies of the testbench with a wrong stated point (16 contexts,
test=lookup_rate, seed 1). With node hits stated at 95% (commit e6ac2f5):

.. code-block:: text

   FIGURE lookup_node_hit_pct 89.9
   BENCH ERROR node hits per probe 89.92 is off the operating point 95.00 by more than 1.00
   %Fatal: l2p_tb.sv:2208: Assertion failed in l2p_tb: BENCH FAIL 1 errors

With the refill time stated at 300 cycles (commit 6ed778a):

.. code-block:: text

   FIGURE lookup_refill_cycles 291
   BENCH ERROR refill cycles 290.50 is off the operating point 300.00 by more than 3.00
   %Fatal: l2p_tb.sv:2238: Assertion failed in l2p_tb: BENCH FAIL 1 errors

.. list-table::
   :header-rows: 1

   * - Figure at 16 contexts, seeds 1 to 4
     - Before (stress streams)
     - After (operating point)
   * - lookups per 1,000 cycles
     - 538 to 595 (test=workload)
     - 750 to 803 (test=lookup_rate)
   * - CoW writes per 1,000 cycles
     - 108 to 110 (test=cow)
     - 175 to 185 (test=cow_rate)
   * - node misses per lookup
     - 0.27
     - 0.20 (90.0% hits)
   * - old extent's count line at COW_LOCK
     - missed by nearly every write
     - cached for nine writes in ten (82.4% to 82.5% of both count
       accesses hit)
   * - refill time
     - about 305 cycles
     - 290.5 cycles

The stress figures are those of the same commit. The stress runs do not
print their hit ratios, so the 0.27 misses and the count-line misses are
the plan's account of those streams.

Rates against walk contexts
---------------------------

Both rate runs passed their point on every seed and count, with node hits
between 89.8% and 90.7% and count hits between 82.2% and 83.4%. Cells and
registers are the bank's synthesis with tools/synth.tcl on copies of the
RTL set the same way.

.. list-table::
   :header-rows: 1

   * - WALK_CONTEXTS
     - Lookups, seeds 1 to 4
     - CoW writes, seeds 1 to 4
     - Cells
     - Registers
   * - 8
     - 414, 393, 387, 433
     - 150, 139, 147, 147
     - 57,929
     - 16,948
   * - 16
     - 803, 750, 795, 793
     - 181, 185, 175, 184
     - 70,379
     - 21,865
   * - 20
     - 967, 898, 940, 933
     - 180, 189, 182, 187
     - 79,939
     - 24,378
   * - 22
     - 995, 952, 982, 978
     - 178, 188, 182, 181
     - 82,087
     - 25,640
   * - 24
     - 1000, 992, 990, 996
     - 180, 186, 180, 185
     - 86,359
     - 26,910
   * - 25
     - 1000, 994, 997, 999
     - 176, 180, 179, 184
     - 89,056
     - 27,548
   * - 26
     - 999, 1000, 998, 999
     - 181, 177, 182, 181
     - 90,240
     - 28,188
   * - 28
     - 999, 999, 999, 999
     - 170, 184, 178, 178
     - 93,322
     - 29,474
   * - 32
     - 999, 999, 999, 999
     - 170, 169, 181, 174
     - 101,922
     - 32,070

The lookup rate at 8 contexts is half that at 16 and 0.40 of that at 24,
close to the halving that the requirements expect. Little's law with 70
cycles a lookup predicts about 0.9 lookups per cycle at 16, and the run
gives 0.75 to 0.80, because misses arrive in bursts and the in-order
dispatch waits for the bank that has the most. 24 contexts are the fewest
tested that reach 980 lookups per 1,000 cycles on every seed (990 at the
lowest), at 86,359 cells a bank, 27% over the requirements' estimate. 22
miss it on seeds 2 and 4, and 23 was not tried.

No count reaches 245 CoW writes per 1,000 cycles. The rate is the same from
16 to 32 contexts, so the contexts do not limit it. The bank's update
pipeline takes four cycles for each operation (selection, SRAM read, latch
and decision), and a write costs about 4.4 operations: COW_LOCK,
COW_SET_ONE, COW_DEC_RELEASE, a fetch unless the channel was busy, an
install for each count-line miss (0.35 a write, measured) and a retry for
each operation that missed. Four banks evenly loaded then serve at most
about 227 writes per 1,000 cycles, and at 180 each update pipeline is busy
about 80% of the time. This rests on the RTL and the measured misses, since
the testbench cannot see the pipeline. The update entries are not the limit
here. At 245 writes per 1,000 cycles the count-line misses would keep about
0.245 x 0.35 x 300 = 26 entries busy, 6.5 in a bank, against the 16 that
each bank has. The plan's 18 entries per bank at 245 writes, behind design
review finding F2, hold for writes that all miss, as in the stress run. 245
writes need an update pipeline that takes an operation at least every three
cycles, which is a change of architecture and needs its review.

What a context holds
--------------------

The synthesized netlist at 16 contexts (commit 2e2e448) has 605 registers
in each context, and the marginal cost from 8 to 32 contexts is 630
registers and 1,833 cells a context, about 3 cells for each stored bit with
its enable and its share of the read multiplexers. Besides its request, its
current node and its walk state, a context holds three groups that most
requests never use:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Used by
     - Could be
   * - request
     - 176 (path 96, LBA 32, tag 16, namespace 4, kind 2, new PEN 26)
     - every request, the new PEN only by a COW
     - kept, with the new PEN in the CoW entry below
   * - current node
     - 256
     - the probe that follows the context's own fill
     - kept, as the requirements describe the context
   * - walk state
     - 57 (state, step, level, node and set, wait tag, refill flags)
     - every request
     - kept; the 8-bit set could be computed from the node again
   * - lock waits (wait_on)
     - one bit for every context (16, or 24 at 24 contexts)
     - a request behind a COW on the same LBA
     - the number of the one context waited behind, 5 bits and a valid
   * - result
     - 38 (status, version, in place, PEN)
     - a result that finds the result register busy, and every COW
     - a queue of 8 results per bank, the bank's host credits
   * - CoW state
     - 62 (node to write, found PEN, phase, own-tree flag, busy count)
     - COW writes only
     - a pool of about 12 CoW entries per bank, from 245 writes per 1,000
       cycles of about 200 cycles each in four banks

At 24 contexts these groups and the new PEN come to about 150 bits a
context. Shared as in the last column they would save about 2,300 register
bits in a bank, roughly 7,000 cells at 3 cells a bit, and leave it near
79,500 cells, still above the requirements' estimate of 68,000. The bank
without contexts extrapolates to about 43,300 cells, which leaves about
1,030 cells a context at 24. The current node is the largest part of
a context (256 of 613 registers at 24). A few fill buffers shared by the
contexts of a bank would hold it for the one probe that uses it, and with
the groups above that would bring 24 contexts near the estimate, but it
changes what a context is in the architecture. These savings are estimates
from the register counts and have not been synthesized. The RTL is
unchanged, because the layout of both levels is being closed on it.

Sign-off and what was not run
-----------------------------

The sign-off command's bench group passed with the twelve runs at commit
6ed778a, which took 34 s together against the 40 s that the bench is given,
and its goals read the rate runs:

.. code-block:: text

   $ signoff run signoff/l2p.toml --only bench,goals --out build/bench3 -j 2
   PASS  bench        16 of 16 items passed, 94 s
   OPEN  goals        1 of 3 items passed, 0 s
           fail bench_lookups_per_kcycle: 803 (at least 980) [open: ...]
           fail bench_cow_writes_per_kcycle: 181 (at least 245) [open: ...]

After the merge with the memory core's later changes (commit 903a70a), the
four rate and stress runs gave the same figures at 16 contexts on seeds 1 to
4. The other counts were not run again.

Gate simulation, coverage and mutants were not run with the new runs, and
the bank's own configuration does not list them. The 12-cycle on-chip part
of the refill time is the testbench's estimate and was not measured at the
ports. The update pipeline's share of the CoW limit is derived from the RTL
and the measured count-line misses, not measured inside the bank. The
testbench does not run in the four-state simulator, which stops every run
tried, the stress runs included, with processes that wake each other at
time 0, so only Verilator ran it.
