Quelea-L2P implementation plan
==============================

Quelea-L2P is the snapshot copy-on-write map engine of an all-flash array
controller. It maps a namespace and a logical block address (LBA) to a
physical extent through a shared base map and one delta tree for each
snapshot version, walking the versions of a namespace from the newest to the
base map. The block is one top level, ``l2p``, with four instances of one
hardened map bank, ``l2p_bank``, on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C).
The behaviour at the ports is specified in the Quelea-L2P interface document;
this document covers the structure, the clocking, the floorplan and the
budgets behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ingress
     - top
     - 128-bit request parser, configuration packets, hold state
   * - namespace table
     - top
     - 16 entries in flops: valid and newest version
   * - version table
     - top
     - 128 entries of eight 16-bit path steps in two 128x64 SRAMs
   * - dispatch
     - top
     - bank hash, version path, extent reservation for each CoW write,
       credits to the banks
   * - CoW unit
     - top
     - routes context requests to the bank that owns a physical extent and
       replies back, counts the CoW writes in flight per namespace
   * - free-extent list
     - top
     - ring of 1,024 extent numbers in two 256x64 SRAMs, spilled to and
       refilled from a stack in map memory
   * - AXI bridge
     - top
     - AXI4 master on clk_mem, eight two-clock 64x64 FIFOs
   * - egress
     - top
     - merges bank and top results into the 96-bit result port
   * - map bank (x4)
     - partition
     - input queue, walk contexts, lock table, node cache, count cache,
       update pipeline, writeback buffer

The map in memory is made of version trees of at most two levels. A root node
lies at a slot computed from the version, the bank and the LBA, so a request
carries only its path of version numbers (and the size of each version's root
table) and a bank walks without returning to the top. A node is 256 bits with
four entries, and one probe compares the LBA with all four in parallel. A
mapping in the newest version is found by one probe (a direct entry in the
root) or two (a child entry, then the child node), which bounds the hit
latency below.

Bank pipeline
-------------

Cycle numbers count clk_core cycles after the request transfer at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - ingress register, decode, namespace table read, bank hash, version
       table address
   * - 2
     - version table read into the dispatch register
   * - 3
     - bank input register, after the wire along the west column
   * - 4
     - lock check and grant, context allocation, root set index
   * - 5
     - first probe: tag and data read of both ways, tag compare
   * - 6
     - way select, key compare of four entries, child set index
   * - 7, 8
     - second probe
   * - 9
     - bank result register at the east edge
   * - 10
     - egress input register, after the wire along the east column
   * - 11
     - result merge and egress register, rsp_valid
   * - 12
     - reserve

The first routed top showed that a bank result cannot cross to the egress
and through the merge in one cycle, so the relay register that the reserve
allowed for is in cycle 10. By this table a two-probe hit presents its result
in cycle 11. The testbench measures 12 cycles (test=latency), one more than
the table, and the stage that adds it has not been located yet, so the
reserve is used up. The SRAM read and the tag compare share
cycle 5, and the 4 x 64-bit key compare with the way select and the next set
index share cycle 6, so each of these must fit one period with the SRAM's
clock-to-output at SS.

Bank caches
-----------

The node cache and the count cache of a bank each have 256 sets of two ways.
The set and the tag of a line follow from the line's number alone, as the
table gives them, so a test can place several lines in one set.

.. list-table::
   :header-rows: 1

   * - Cache
     - Line
     - Set
     - Tag
   * - node cache
     - node n (28 bits), 256 bits
     - n[7:0] ^ n[15:8] ^ n[23:16] ^ n[27:24]
     - n
   * - count cache
     - the four counts of the PENs p that share p[25:4], 64 bits
     - p[11:4]
     - p[25:12]

A line that was filled for a context that must read it again stays in the
cache until that context has read it, so that a set crowded with misses
cannot evict it first. In the node cache this is a writer woken by the fill
of its node: a miss sees that way as pending and takes the other, and a miss
that finds both ways so held is retried. A picked writer waits in the wake
register while another entry write is in the loop, rather than being passed
over. In the count cache the operations that an install wakes are taken
before any other ready operation, and no other ready operation follows an
install at once.

Update entries and lock waits
-----------------------------

The update unit of a bank works on one operation at a time: it selects it,
reads the count cache, latches the read and decides. It takes an installed
count line first, then a parked operation that is ready again, and only then
the head of its update channel, so the channel's operations are taken in
order. The next operation is selected in the decision cycle of the one
before, so back-to-back operations take three cycles each. That selection
sees the entries as they were before the decision, leaves out the operation
being decided, and takes nothing from the channel when the decision wakes
parked operations (an install, a release, or a lock request that ends
without the lock). The woken operations then go ahead of later ones from the
channel, as they would after a select cycle of its own. An operation found
in the decision cycle otherwise waits for the select cycle. The update
channel has 8 credits.

Every update operation that a context sends gets a reply. A context whose
write replaces an entry sends COW_SET_ONE and goes on to wait for earlier
results of its LBA and to send COW_DEC_RELEASE without waiting for the first
reply. It ends only when both replies are back, in either order, so every
update of a write has been applied in its bank when the result leaves. A
write that adds an entry waits for the reply to its COW_SET_ONE. An operation that hits the count
cache is answered at once. One that misses parks in one of the 16 update
entries until its count line is installed, and may take any free entry. A
lock request (COW_LOCK) on an extent whose lock the bank holds waits for the
lock in an entry, but only while more than four entries are free, so that
four are always left for misses. A new lock request queues behind those that
wait for the lock of its extent, also in the cycles between a release and the
next grant. COW_SET_ONE and COW_DEC_RELEASE never wait for a lock, and a
LOOKUP waits only for its node lines and for earlier COWs of its LBA, so each
has its reply or result within a few refill times. At refills of at most 290
cycles the bank's testbench allows 2,000 cycles. The bank's own testbench
checks the rules below at the bank's ports.

A COW_SET_ONE whose count line is being refilled does not park. When its
line is pending in one way of its set and that way has a refill owner (the
update entry whose miss started the refill, a count fetch included), the
operation is answered in its decision cycle and takes no entry. Its lane is
recorded in the owner entry, which holds one bit for each of the line's four
lanes. The install writes the filled line with those lanes set to 1 and
marks it dirty, so the counts reach map memory at its eviction or at the
next flush. Operations of other lanes that wait on the same refill are
replayed after the install and change only their own lanes. A COW_SET_ONE
whose line is neither cached nor pending starts the refill and parks as its
owner, as any other miss does.

The early reply is safe because the new count does not depend on the line
and nothing else can be pending on that extent. The extent was reserved from
the free list with a count of 0, so no map entry holds it, and the only other
operation on it in flight is the CoW unit's count fetch, which changes no
count. A COW_LOCK of the extent can only come from a later write of the same
LBA, which is granted its logical lock after the write that set the count
has both replies. If the line is still pending then, the lock request parks
on the refill and is decided on the installed line, which holds 1. A bank
starts its flush only when every update entry is free, owner entries
included, so every set lane is in the cache before the flush writes it back.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - COW_LOCK on an extent whose lock the bank holds, or for which an
       earlier COW_LOCK waits in an entry for the lock
     - parked if more than four update entries are free, else answered
       REP_BUSY at once. It is never granted while the lock is held.
   * - operation that misses the count cache, or whose line is being
       refilled
     - parked in any free entry. The channel waits only while all 16
       entries are taken, or while a dirty victim waits for room in the
       writeback buffer.
   * - COW_SET_ONE whose line is being refilled by an owner entry
     - answered REP_LOCKED at once, with no entry taken. The lane is set to
       1 when the fill is installed.
   * - context answered REP_BUSY
     - sends COW_LOCK again 16 cycles later. At the ports of its bank the
       retry leaves 19 cycles after the reply arrives, or later by the
       cycles in which the context request port carries other requests or
       waits for a credit.

**Context request queues.** Each bank's context requests wait in four slots
of the CoW unit, one for each of the bank's credits. The slots are not a
FIFO: the unit offers the oldest request whose bank has an update credit, or
that it answers or frees itself, so requests to one bank keep their order and
a request for a bank whose channel is full does not hold up those behind it.
With one queue in order, each head waited for a credit of a busy bank in
about half of the cycles of a scattered stream (run 032).

**Lock admission.** A bank holds at most 16 physical locks, and a COW_LOCK
that finds them all taken is answered REP_BUSY. The CoW unit counts the
locks of each bank, from each COW_LOCK that it sends to the bank until the
COW_DEC_RELEASE of that extent leaves for the bank, or until the bank answers
the COW_LOCK in place or busy. A COW_LOCK offered from a context request
queue while its bank stands at 16 is taken out of the queue and answered
REP_BUSY by the CoW unit itself, which changes no state, and its context
sends it again as after a busy reply from the bank. A lock request parked in
the bank stays counted until its own release, so the count never falls below
the locks that the bank holds. Without the count, the retries of the most
loaded bank took turns of its update pipeline ahead of the releases that
free its locks, and its lock table stood full for more than half of a CoW
stream (run 029).

Sizing
------

**Walk contexts.** Each bank sees a quarter of the lookups, 0.25 per cycle at
the full rate. A lookup probes twice on average, so with 90% node hits it
misses at least once with probability 1 - 0.9^2 = 0.19, and each miss costs
a 290-cycle refill. Its mean lifetime is about 8 + 0.19 x 290 = 63 cycles, or
about 70 with queueing, and Little's law gives 0.25 x 70 = 18 contexts busy
on average in each bank. Misses arrive in bursts, and the in-order dispatch
waits for the bank that has the most, so WALK_CONTEXTS is 24 as planned: 22
contexts miss 980 lookups per 1,000 cycles on two of four seeds, and 24 are
the fewest tested that reach it on every seed (run 015). At 8 contexts a
bank completes at most 8 / 70 = 0.11 lookups per cycle, so four banks give
about 0.46 per cycle, which halves the rate. At 32 the port limits the rate.
The measured rate is the lookup rate run's figure, not this estimate.

**Bank size.** The requirements estimate 68,000 cells a bank. Synthesis
gives 87,620 cells and 27,077 registers at 24 contexts (run 025), 29%
more. A context costs about 630 registers and 1,800 cells, three cells for
each stored bit with its enable and its share of the read multiplexers, and
the bank without its contexts about 43,000 cells. The estimate allows
about 1,000 cells a context. The current node (256 bits) is over a third of
a context, and the COW state, the result and the lock-wait vector, which
most requests never use, are another 150 bits (run 015). They stay in the
context, because sharing them changes what a context holds.

**Update entries.** At one CoW write every four cycles each bank receives
about 0.19 update operations per cycle. Sixteen entries per bank hold the
operations that miss the count cache or wait for a physical lock, and four
of them are kept for cache misses alone, so that lock waits cannot block the
operations that would release them.

A lock wait that finds no free entry beyond those four is answered
REP_BUSY and the context sends COW_LOCK again (see Update entries and lock
waits), so a lock wait never blocks the head of the update channel, and the
holder's COW_DEC_RELEASE behind it always reaches the bank.

**Count fetch.** One cycle after the dispatch accepts a COW that has
reserved an extent, the CoW unit sends a fetch for the count line of that
extent to the bank that owns it, so that the later COW_SET_ONE finds the
line cached instead of waiting for a second refill in series with the first.
A fetch is update kind 3 and a hint. It is sent only if that bank's update
channel is otherwise idle and has a credit, and its credit returns when it
leaves the bank's input, like that of any other operation. In the bank it is
dropped on a hit, on a pending line, when both ways of its set are pending,
or when no more than the four reserved update entries are free. A fetch that
misses takes an update entry until its fill is installed, changes no count
and gets no reply. A bank starts its flush only when every update entry is
free, so the fill of a fetch is installed before the caches are invalidated
and cannot bring a stale count line back after DONE. A FLUSH also waits at
the ingress until no COW is in flight, so no update or fetch reaches a bank
after its flush has started.

The update entries bound the CoW rate as well when every write misses, as in
the CoW stress run. Each write that misses holds one entry for about 290
cycles at COW_LOCK and one for the new extent's count line, whether the
fetch or COW_SET_ONE takes it. With 12 entries per bank open to them, the bound is about 64 / 580 = 110 writes per 1,000 cycles
when consecutive extents do not share a count line, and the measured 106
rests on the free list handing out extents in order, four to a line. At
245 writes per 1,000 cycles the lock misses alone would hold about 18
entries in each bank.

**Operating point of the rate runs.** The specification states both rates
at 90% node hits, two probes per lookup and 290-cycle refills. Two testbench
runs stand at that point, test=lookup_rate and test=cow_rate, and their
figures are the lookup and CoW rates of the specification. Each run also
prints the figures of its point and fails when a hit ratio lies more than one
point from the table below, or another figure more than 1%.

.. list-table::
   :header-rows: 1

   * - Figure
     - test=lookup_rate
     - test=cow_rate
   * - node hits per walk probe
     - 90%
     - 90%
   * - walk probes per request
     - 2.00
     - 2.00
   * - refill time
     - 290 cycles
     - 290 cycles
   * - count-cache hits per count-line access
     -
     - 82.5%

The node hit ratio is one minus the node refill reads divided by the walk
probes of the requests that complete in the window, and the count-cache hit
ratio is one minus the count refill reads divided by two accesses a write. A
probe that finds its line already pending would count as a hit, so each
missed line in these runs is wanted by one request only. The refill time is
measured at the ports before the window. A lone lookup whose root and child
are both missed takes two refills more than the same lookup with its lines
cached, and half the difference, the median of nine such lookups, is the
refill time with the probe that follows the fill. The memory answers reads
after 180 clk_mem cycles in these runs, which gives 290 core cycles. Lines
that the lookup run keeps cached are placed in sets 0 to 127 of the node and
count caches and the lines that it misses in sets 128 to 255, so that no miss
evicts a kept line and the ratios hold at every context count. The CoW run
uses sets 0 to 191 and 192 to 255 in the same way, because it needs more
kept groups (see below).

Every lookup of the lookup run finds its mapping behind a child entry of the
newest version's root, so it takes exactly two probes. Nine lookups in ten
go to 1,024 LBAs whose roots and child nodes stay cached, and the tenth to a
group of its own whose root and child are both missed, which is 0.2 misses in
two probes.

A CoW write walks like a lookup and then reads two count lines, the old
extent's at COW_LOCK and the new extent's for the fetch or COW_SET_ONE. The
count cache has the node cache's shape, 512 lines of four in each bank, so it
covers as many extents as the node cache covers entries. The run takes the
four extents of a child node from one count line, as host software that
allocates a map's extents in order does, so the old extent's line is cached
when the write's child node is, which is 90% of the time. New extents leave the free list in order, four to a count line,
so three in four of their lines are cached. The two accesses together hit
(90 + 75) / 2 = 82.5% of the time. A child node holds four entries and a
replacing write uses up one of them, so writes alone cannot keep 90% of
their probes hitting. The CoW run therefore writes one LBA of each kept group
before the window opens, which brings in its root, its child node and its
count line, as an earlier write of the same group would. The window writes
the other three LBAs of the kept groups in random order, and one write in ten
goes to a group whose root, child node and count line are all missed.
Every write takes two request transfers, the COW and the FREE_PUSH that
refills the free list, so the request port carries at most 500 writes per
1,000 cycles. The run prepares kept groups for that rate over its warm-up,
window and drain (7,100 cycles by default), which is 68 roots a bank with
340 kept node lines, and it fails if it still runs out of them.

**Rates.** A walk context stays allocated through every refill that its
request waits for, so the lookup rate follows from Little's law with the
refill time. At the operating point a lookup misses 0.2 times and holds its
context for about 70 cycles, so four banks of 24 contexts could complete
about 1.4 lookups per cycle, and the request port's one a cycle binds. The
lookup rate run gives 990 to 1,000 per 1,000 cycles over seeds 1 to 4
(run 025).

A CoW write holds its context for its whole sequence. At the operating
point it costs about 4.6 operations in the update pipelines: COW_LOCK,
COW_SET_ONE and COW_DEC_RELEASE, a fetch unless the channel was busy, an
install for each count-line miss and a retry for each operation that
missed, counted in a prototype (run 025). With back-to-back operations at
three cycles, four banks serve at most 4 x 1,000 / (3 x 4.6) = 290 writes
per 1,000 cycles. The CoW rate run
gives 219 to 221 at 24 contexts with 8 update credits (run 025). In a
prototype with counters, the update pipelines were busy about 75% of the
window, their channels full 8% to 19% of it, and the contexts of the most
loaded bank waited to send to the CoW unit most of the time, so the update
pipelines and the credit loops in front of them bind together. The
specification's 245 writes need about 2.6 cycles an operation at the same
load, which an
update pipeline that reads the next line while it decides the last one
would give, with a bypass for two operations on one set. That is not built.
Answering COW_SET_ONE while its line is being refilled (see Update entries
and lock waits) frees the contexts that waited for those replies, and the
CoW rate run then gives 286 to 289 writes per 1,000 cycles over seeds 1 to 4
at 24 contexts, against 220 to 224 without it on the same run.
The update entries are not the limit. A write misses 0.35 count lines,
each miss holds an entry for about 300 cycles, and 245 writes per 1,000
cycles would keep about 0.245 x 0.35 x 300 = 26 entries busy, 6.5 in each
bank against 16.

**CoW streams.** The CoW rate must hold wherever the free extents come from
and however the old extents fall over the banks, so three streams stand
beside the operating point. Each writes LBAs held as direct entries of the
newest version's roots, each LBA sharing its PEN with one other LBA (count
2). An old count line holds one LBA of count 1 and three such pairs and lies
in a bank drawn at random. Before the stream, a lookup of each root and a COW
of each LBA of count 1 bring the roots and the old count lines into the
caches (count sets 0 to 127, the free extents' lines in sets 128 to 255).
Map memory answers after 180 clk_mem cycles and rsp_ready stays at 1. A
stream fails when fewer than 245 writes per 1,000 cycles complete between
the results at one eighth and at seven eighths of its writes.

.. list-table::
   :header-rows: 1

   * - Test
     - Free extents
     - Writes
   * - test=cow_stack
     - 1,564 pushed while held, so the ring spills down to 768 and the rest
       is on the free stack
     - 1,500 back to back
   * - test=cow_push
     - 200 pushed while held, then a FREE_PUSH after each write
     - 1,500
   * - test=cow_ring
     - 752 pushed while held, below the spill point
     - 740 back to back
   * - test=cow_scattered_push
     - as test=cow_push, in blocks of 16 consecutive PENs at random places
     - 1,500 in each of 52 placements
   * - test=cow_scattered_stack
     - as test=cow_stack, in blocks of 16 consecutive PENs at random places
     - 1,500 in each of 52 placements

The scattered streams place each old count line in a random bank and count
set, use a version of 8 root bits with four LBAs of four groups on every root
slot, and have writes answered after 180 clk_mem cycles in the window. Each
run draws 52 placements, and the stream fails on the lowest.

The node set index cancels the bank bits of a root slot, so the roots of one
version with 10 or more root bits fall into a quarter of the node sets of
each bank, and at most 128 roots a bank stay cached. The streams' versions
have 12 root bits, and the second LBA of each pair lies in a root that the
stream never reads. The bench takes at most twelve runs, so test=cow_rates
runs the operating point, the three streams and one placement of each
scattered stream, each from a reset with its own version and extents.
Sign-off takes a figure from the last line that prints it in a run, and the
run ends with the lowest of its six rates, so the CoW rate goal holds for
each of them. With the lock admission the free-
push stream gives 289 to 299 writes per 1,000 cycles over seeds 1 to 12 and
the ring stream 293 to 317 over seeds 1 to 26, against 191 to 266 and 166 to
280 without it (run 029). The free list keeps up to 16 reads of stack
blocks in flight, so the free-stack stream gives 293 to 300 over seeds 1 to
4 (run 030), against 55 to 57 when it read one block at a time. The
scattered streams give 267 to 288 (free push) and 278 to 291 (free stack) as
the lowest of 52 placements over seeds 1 to 6, against 239 and 236 at seeds 4
and 3 with queues in order and 8 writeback entries (run 032).

**Stress runs.** The earlier streams stay in the testbench as stress runs
(test=workload and test=cow), with their own figures. The workload run sends
one lookup in ten to a cold group, and its hot set adds conflict misses, so
it measures 0.27 node misses per lookup (13% of probes) and 0.06 waits on
another context's refill. A lookup then holds a context for about 100
cycles, and four banks complete at most 4 x 16 / 100 = 0.64 lookups per
cycle. The run gives 538 to 595 per 1,000 cycles over seeds 1 to 4. Its
memory answers after 190 clk_mem cycles, and a lone refill takes about 305
core cycles, because the path on chip takes about 31 cycles. Its refill
figure (285) adds the testbench's older estimate of 12 cycles instead. Its
request port is not ready in 41% to 46% of the window because the dispatch
waits for the bank with the most misses. Input queues of 64 entries instead
of 16 gave 648 lookups per 1,000 cycles, which bounds what a dispatch that
passes a full bank can add. In the CoW stress run each LBA is written once,
at random, so almost every write misses the node cache during its walk and
the count cache at COW_LOCK, one refill after the other. A write holds its
context for about 580 cycles, and 64 contexts give 108 to 110 writes per
1,000 cycles (86 without the count fetch, at an earlier commit). Entries
that hold a COW outside its context while it waits for the reply to COW_LOCK
were tried and left out. Four per bank gave 117 writes per 1,000 cycles for
5,400 more cells, and sixteen gave 132 for 12,600 more cells and 24,153
flops, more than the bank's scan chains hold.

**Scan chains.** A chain holds at most 1,500 flops. A bank has 20 chains
(30,000 flops of capacity against 27,077 registers at 24 contexts). The top's
own logic has about 20,400 flops on clk_core, which take 15 chains, and about
1,030 on clk_mem, which take one, so the top has 96 scan inputs and outputs:
0 to 79 through the banks, 80 to 94 on clk_core and 95 on clk_mem. The ports
of a bank's 20 chains stand beside that bank, the inputs on the west edge and
the outputs on the east edge. A bank drives its scan outputs about 850 ps
after its clock pin at SS, which leaves too little of the period for a wire
to the south edge. The ports of the top's own chains are on the south edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 0.869 ns
     - everything but the AXI side of the bridge
   * - clk_mem
     - 1.25 ns
     - AXI4 side of the bridge, asynchronous to clk_core

The modes are ``func`` and ``shift``. In shift both clock ports carry the
200 MHz scan clock (5.0 ns) and scan_en is 1. Every crossing between the two
clocks goes through a two-flop synchronizer or through a two-clock FIFO
whose Gray-coded pointers are synchronized, and is bounded by a maximum
delay of one clk_core period in the constraints. Each domain has its own
reset synchronizer, and clk_core a second one beside the result port on the
east edge, which gates rsp_valid. Their flops are the only ones off the scan
chains. No
scan flop in the kit has an asynchronous reset, so every other flop resets
synchronously. Clock gates are ICG cells in a wrapper whose test enable is
scan_en. A chain never mixes the two clocks and never ends on the first stage
of a synchronizer.

clk_core enters at the middle of the north edge, above the bank column.
Nothing but M7 crosses the bank column, so the tree reaches the south ends of
the west and east columns down their own rows, over about 850 um each. From
the middle of the west edge the south end of the east column was about
1,350 um away, round through the north band, and the late derate of that
longer tree cost every path between distant registers.

The banks are clocked ahead of the top's registers. A bank output changes 550
to 620 ps after the bank's clock pin at SS, so with the pin at the mean
register arrival a bank output would have under 300 ps for the wire to the
first register of the top. Each bank clock pin is therefore fed through a
line of buffers of its own, taken from the tree net in the west column whose
arrival brings the pin about 250 ps ahead of the mean arrival at the top's
registers. A path from the top into a bank then keeps a period less about
250 ps, which its register at the bank edge meets.

Floorplan
---------

**Bank.** The outline is set from the synthesized cell area A as (g A +
8,124 um2 of SRAM) / 0.62, twice as wide as tall, so that the routed
partition is at 62% utilization. The plan started from g = 1.15 and about
250 x 125 um. On the first routed bank the scan flops, the clock tree, hold
buffers and repair added 29% to the cell area, so g was 1.30, and at 16 walk
contexts the bank was 274.3 x 138.2 um (run 002). At 24 walk contexts the
update repair spends more area, g is 1.37, and the bank was 301.968 x 151.2
um (run 025). The early COW_SET_ONE reply brought synthesis to 87,643 cells
(23 more) and the bank to 302.4 x 151.2 um (run 027), and with the kept
lines of both caches it is 89,265 cells and 302.832 x 153.36 um (run 030). The macros stand in one row along the north
edge in mirrored pairs that share pin channels: node tags, node data for way
0 and way 1, then the count tag and count data. The band below the row is
about 35 um tall and cannot hold the context flops, so the contexts and the
input queue take the west end at full height next to the request and fill
pins, and the compare, update and result logic the east end, where results
leave. Every input is on the west edge and every output on the east edge.
Signals route on M1 to M6.

**Top.** Planned at about 310 x 620 um, twice as tall as wide. With the
routed bank's outline, a 52 um west column and a 41 um east column (sized by
the wires that pass the tables and the egress) and a 91 um north band, the
top was 371.5 x 680.4 um (run 003). Around the banks of 24 walk contexts it
was 399.168 x 732.24 um (run 025), 399.6 x 732.24 um around the banks of
run 027, and it is 400.032 x 740.88 um around the banks of run 030. The four banks stand in
one column with plain channels of at most 12 um. A west column holds the
ingress, the namespace and version tables at mid-height and the dispatch and
fill relays. An east column holds the result relays and the egress at
mid-height. A north band holds the AXI bridge with its eight FIFO macros
along the north edge, the free-extent list and the CoW unit. Data circulates
west to east through the banks and back through the north band, and nothing
crosses a bank at the top but power and the top's M7 wires. Requests enter
on the west edge, results leave on the east edge and AXI4 is on the north
edge. clk_core enters at the middle of the north edge, and the scan ports of
each bank's chains stand beside that bank. Signals route on M1 to M7, and M8
and M9 carry power only.

Some signals that cross the column pass an extra register, where the cycle
is free. The update credits return from the banks to the CoW unit two cycles
later, which its eight credits per bank cover at the update rate. The work
credits leave a bank on its east edge and must round the bank to reach the
ingress, so they return a cycle later through a register of their own. The 16
credits per bank cover the longer loop. The base addresses reach each bank
through a register of their own, which delivers a new base ahead of the next
request, because the ingress takes no request in the cycle that applies it.

The ingress results cross to the egress in a cycle of their own. The egress
holds two of them, and the ingress two result slots. A slot returns five
cycles after its result leaves the ingress, so the two carry an ingress
result every 2.5 cycles, which covers a FREE_PUSH after every COW up to 400
writes per 1,000 cycles. The egress takes an ingress result out of its queue
in the cycle after the grant, so the grant never reaches the queue's head
register, and own results leave at most every other cycle. With these
registers the workload's lookup rate over seeds 1 to 4 moved from a mean of
567 to 562 per 1,000 cycles, well within the spread between seeds.

The memory request queues of the four banks lie along the north band, and
each takes its own copy of the restart window flag, registered from the same
terms, because one register could not reach all four in a cycle.

Power
-----

Banks have M1 and M2 rails and M5 and M6 straps, and their supply pins are
the M6 straps. The top carries power on M7, M8 and M9 and is fed from bump
sites on M9.

The specification's 3% static drop on each rail is shared out as 2.5% for the
top, from the bumps to the bank pins, and 0.5% inside a bank, because the two
drops add. SRAM power for the analysis is 6 mW per 256x128, 3 mW per other
single-port macro and 2 mW per two-clock macro. The data SRAMs of the four
banks line up in one strip at about 2.5 W/mm2 from SRAM power alone. A mesh
that dropped 1.3% at 1.6 W/mm2 with 50 um bumps scales with the power
density and the square of the pitch, so at 2.5 W/mm2 a 50 um pitch gives
about 2.0% and a 40 um pitch 1.3 x (2.5 / 1.6) x (40 / 50)^2 = 1.3%. The bump
pitch over the bank column is therefore 40 um, which leaves margin within
the top's 2.5%.

At most 25% of the cells at each level are SLVT.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Level
     - Use
   * - fakeram7_128x64
     - 2
     - top
     - version table, low and high word
   * - fakeram_256x64
     - 2
     - top
     - free-extent ring
   * - fakeregfile_64x64
     - 8
     - top
     - AXI FIFOs: one command, two write data, four read data, one response
   * - fakeram_256x128
     - 4 per bank
     - bank
     - node cache data, two per way
   * - fakeram7_256x34
     - 2 per bank
     - bank
     - node cache tags, one per way
   * - fakeram_256x64
     - 2 per bank
     - bank
     - count cache data, one per way
   * - fakeram7_256x32
     - 1 per bank
     - bank
     - count cache tags, both ways

That is 12 macros at the top and 9 in each bank, 48 in all, each inside a
wrapper module. The kit's macro views are typical only, so every figure that
rests on their timing or power is an estimate. A miss chooses its victim and
moves a dirty victim to the writeback buffer at once, so a returning refill
never waits for a buffer entry, and a refill whose block matches a buffered
writeback is served from the buffer.

The writeback buffer has 12 entries in each bank, and four of them are kept
for pushes in flight. A dirty victim holds its entry until its write
response, about 260 core cycles when map memory answers writes after 180
clk_mem cycles. The most loaded bank of a scattered CoW stream evicts a dirty
count line about every 40 cycles, so it keeps about 6.5 entries busy beyond
the four. With 8 entries its update pipeline stalled on a full buffer, and
the scattered streams fell to 236 writes per 1,000 cycles (run 032).

Kit update
----------

The baseline is built on the kit as installed and excludes from synthesis
only the platform's x1p and xp cells. A script writes an updated copy of the
platform views into the build area, banning INVxp33, INVxp67 and every
four-input AOI and OAI cell in all Vts and raising wire capacitance by 10% on
M1 to M7. The ECO swaps the banned cells on each level's routed database and
repairs timing with the outline, macro placement and pins frozen, changing
fewer than 15% of the instances of each level.

The updated platform is written by ``scripts/kit_update.py`` (``make kit``).
It reads the installed platform, ``$FLOW_HOME/platforms/asap7`` unless
``--kit`` names another, and writes a complete platform folder to
``build/kit/asap7`` with a list of every change in ``build/kit/changes.txt``.
Files that the update leaves alone are links to the installed ones, and the
file names are kept, so the folder serves as ``PLATFORM_DIR`` for the flow
and as the platform LEF, corner Liberty and extraction rules of the ECO's
sign-off variant. Make runs the script again when its content, the ban or
the content of any installed platform file changes. The script never
writes into the installed kit or the tracked part of the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - Liberty of the cells (every group, Vt and corner)
     - the cell groups of the banned cells are removed
   * - cell LEF of each Vt
     - the MACRO blocks of the banned cells are removed
   * - ``setRC.tcl``
     - capacitance of M1 to M7 and of the signal and clock wire averages
       times 1.1
   * - ``rcx_patterns.rules``
     - coupling and fringe capacitance of every table of metals 1 to 7
       times 1.1, with distances, resistances and the resistance tables kept
   * - technology LEF
     - none, since it has no capacitance on the routing layers

The ban is ``banned()`` in ``scripts/cell_counts.py``, which also counts the
banned cells of each netlist. It takes INVxp33, INVxp67, the AOI and OAI
cells whose input groups add up to four (AOI22, AOI211, AOI31, OAI22,
OAI211 and OAI31 at every drive), and the compound cells with four inputs
(A2O1A1I and O2A1O1I). That is 18 cells in each of the four Vts.

The script stops with one line and a non-zero exit on a missing view, on a
ban or layer that matches nothing, when the cells that leave a Vt's LEF and
its Liberty at any corner differ, and on an output folder inside the
installed kit or the repository. ``make kit-test`` runs it on bad platforms
and bad outputs that it builds under ``build/kit-test``, then on the
installed kit, and compares the result with the installed views. It also
has OpenROAD read every LEF and Liberty file of both platforms and fails on
a message that only the updated one gives.

The bank's finished DEF from the build of commit c2302d6, extracted by
``tests/kit_update/extract.tcl`` once with the installed rules and once with
the updated ones, shows the effect on real wires:

.. code-block:: sh

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DEF_FILE=build/l2p_bank/l2p_bank.def \
     RULES_FILE=build/kit/asap7/rcx_patterns.rules SPEF_FILE=build/kit/updated.spef \
     openroad -no_init -threads 1 -exit tests/kit_update/extract.tcl

The cell
LEFs are the installed ones in both runs, because the baseline DEF still
holds banned cells. The capacitance of the 99,041 nets sums to 164.76 pF
before and 181.24 pF after (1.1000 times), and net3081, the largest, goes
from 40.65 fF to 44.72 fF. Two nets rise by 10.5% and 12.3%, where a
coupling capacitance near the extractor's 0.1 fF threshold crosses it (the
extractor keeps 1,710,610 coupling capacitances after the update against
1,710,608 before).
