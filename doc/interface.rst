Quelea-L2P interface
====================

Quelea-L2P maps a namespace and a logical block address (LBA) to a physical
extent number (PEN). Each namespace has a newest version, and each version has
a path of older versions that ends at the base map. A lookup walks that path
from the newest version to the base map and returns the first mapping found.
A copy-on-write (CoW) write gives the newest version a private extent for one
LBA. Everything in this document can be observed at the ports of ``l2p`` or
in map memory, and the testbench checks against it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Core clock, 1.15 GHz
   * - rst_core_n
     - in
     - 1
     - async
     - Core domain reset, active low
   * - clk_mem
     - in
     - 1
     -
     - Map memory clock, 800 MHz, asynchronous to clk_core
   * - rst_mem_n
     - in
     - 1
     - async
     - Map memory domain reset, active low
   * - req_valid, req_ready, req_data
     - in, out, in
     - 1, 1, 128
     - clk_core
     - Requests and configuration packets
   * - rsp_valid, rsp_ready, rsp_data
     - out, in, out
     - 1, 1, 96
     - clk_core
     - Results
   * - m_axi_aw*, m_axi_w*, m_axi_b*
     - 
     - 
     - clk_mem
     - AXI4 write channels, 256-bit data, 15-bit ID
   * - m_axi_ar*, m_axi_r*
     - 
     - 
     - clk_mem
     - AXI4 read channels, 256-bit data, 15-bit ID
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 96, 96
     - both
     - Scan shift; held at 0 in functional mode

Both request and result ports use the usual valid/ready handshake. A transfer
takes place on a rising edge of clk_core on which valid and ready are both 1.
Once valid is 1 it stays 1, with the data unchanged, until the transfer.
req_ready and rsp_valid are 0 while rst_core_n is asserted, from the first
rising edge at which it is seen asserted onwards.

Requests
--------

Every request carries an opcode in req_data[127:124]. Fields not listed are
written as 0 and ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
   * - 0x1
     - LOOKUP
     - ns [123:120], tag [111:96], lba [31:0]
   * - 0x2
     - COW
     - ns [123:120], tag [111:96], lba [31:0]
   * - 0x8
     - SET_NS
     - ns [123:120], tag [111:96], valid [7], newest version [6:0]
   * - 0x9
     - SET_VER
     - tag [111:96], half [95], version [94:88], four path steps [63:0]
   * - 0xA
     - SET_BASE
     - select [119:116], tag [111:96], value [39:0]
   * - 0xB
     - FREE_PUSH
     - tag [111:96], pen [25:0]
   * - 0xC
     - FLUSH
     - tag [111:96]
   * - 0xD
     - RESUME
     - tag [111:96]

SET_VER carries only 64 bits of entry, so a version entry is written in two
halves. req_data[95] selects the half (0 for steps 0 to 3, 1 for steps 4 to
7), and req_data[63:0] holds the four steps of that half, step 0 or 4 in
bits [15:0].

Every request returns exactly one result, with its tag. Tags need not be
unique. A configuration packet or FREE_PUSH applies to every request accepted
after it. Results of different requests can leave in any order, except as
stated under Ordering.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:92]
     - status
   * - [91:88]
     - opcode of the request
   * - [87:72]
     - tag of the request
   * - [71:68]
     - namespace (LOOKUP, COW; else 0)
   * - [67:61]
     - version in which the mapping was found (LOOKUP MAPPED); newest
       version (COW MAPPED, NODE_FULL, NO_SPACE); else 0
   * - [60]
     - in place (COW completed on the extent that it already had)
   * - [59:58]
     - 0
   * - [57:32]
     - PEN (LOOKUP MAPPED, COW MAPPED); else 0
   * - [31:0]
     - LBA (LOOKUP, COW; else 0)

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x0
     - MAPPED
     - LOOKUP found a mapping; COW completed
   * - 0x1
     - UNMAPPED
     - LOOKUP found no mapping down to the base map
   * - 0x2
     - NO_SPACE
     - COW found no free extent and changed nothing
   * - 0x3
     - NODE_FULL
     - COW found no free entry in the node that must take its private entry,
       and changed nothing
   * - 0x4
     - DONE
     - configuration packet, FLUSH or RESUME completed
   * - 0x5
     - HELD
     - LOOKUP or COW received while the engine is held, not executed
   * - 0x6
     - BAD
     - unknown opcode, SET_BASE with a select above 3 (nothing changes), or
       LOOKUP or COW on a namespace that is not valid (also while held)

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Size
     - Written by
     - Reset value
   * - namespace table
     - 16 x (valid, newest version 7 bits)
     - SET_NS
     - all invalid
   * - version table
     - 128 x 128 bits
     - SET_VER
     - undefined; must be written before use
   * - node base
     - 40 bits, 32-byte aligned
     - SET_BASE select 0
     - 0
   * - count base
     - 40 bits, 32-byte aligned
     - SET_BASE select 1
     - 0
   * - free stack base
     - 40 bits, 32-byte aligned
     - SET_BASE select 2
     - 0
   * - free stack depth
     - 32 bits, in blocks of 8 extents
     - SET_BASE select 3
     - 0

A version table entry is eight path steps of 16 bits, step 0 in bits [15:0].

.. list-table::
   :header-rows: 1

   * - Bits of a step
     - Field
   * - [15]
     - valid
   * - [14:8]
     - version number
   * - [7:4]
     - root bits: the version's tree has 2^root bits root slots in each bank
   * - [3:0]
     - 0

Step 0 names the version itself. The path is the valid steps from step 0 up
to the first invalid one, newest first, and its last step is the base map,
which is a version tree like the others. A path has 1 to 8 steps.

Base registers, the version table and the namespace table can be written at
any time. A LOOKUP or COW reads the namespace table and the version table
once, when it is accepted, and uses that path to the end. SET_BASE must only
be sent while the engine is held (see Flush and hold), and a node base or
count base written otherwise gives undefined results.

Map memory
----------

Map memory is byte addressed, little endian, and read and written only in
aligned 32-byte blocks.

**Nodes.** Node n lies at node base + 32 n. Node numbers have 28 bits. A node
holds four entries of 64 bits, entry 0 in bits [63:0].

.. list-table::
   :header-rows: 1

   * - Bits of an entry
     - Field
   * - [63]
     - valid
   * - [62]
     - child: 1 if the value is a node number, 0 if it is a PEN
   * - [61:60]
     - 0
   * - [59:28]
     - key: the LBA, or for a child entry an LBA whose bits [31:2] name the
       group of four LBAs that the child covers
   * - [27:0]
     - value: a PEN in bits [25:0], or a node number

**Banks.** Bank b owns the LBAs whose bits give b = lba[3:2] ^ lba[11:10] ^
lba[19:18] ^ lba[27:26], and the PENs whose bits [3:2] equal b. All LBAs of a
group of four (same lba[31:2]) are in one bank.

**Root slots.** The root of version v for LBA x in bank b is node number
{1, 00, v, b, s}, where s is 16 bits, s = (x[17:2] ^ {00, x[31:18]}) masked to
the low root-bits bits of the path step. Nothing else is placed in the upper
half of the node space by the engine; host software places child nodes in the
lower half (node numbers below 2^27).

**Probe.** A probe of node n for LBA x matches entry i if it is valid and
either child is 0 and key == x, or child is 1 and key[31:2] == x[31:2]. A
direct match (child 0) wins over a child match, and a lower entry over a
higher one. Host software never writes two entries of one node that match
the same LBA.

**Walk.** A lookup of x in a path probes the root of step 0. A direct match
is the mapping. A child match probes the child node, in which only a direct
match counts. Anything else means that the version has no mapping for x, and
the walk moves to the next step. A version tree has at most two levels, so a
mapping in the newest version takes one probe (root entry) or two (child
entry). After the last step the result is UNMAPPED.

**Counts.** The reference count of PEN p is a 16-bit unsigned number at count
base + 2 p. A count is the number of map entries (direct entries in any
version tree) that hold p. Host software sets counts when it builds a base map
or a clone. Creating a snapshot (a new version whose path starts with it and
continues with the older path) changes no count.

**Free stack.** The free stack in map memory holds blocks of eight PENs,
block k at free stack base + 32 k, PEN j of the block in bits [32 j + 25 : 32
j]. The free stack depth register counts the blocks. Block k lies below depth
and is taken or written at the top of the stack only. After a FLUSH the
32-byte state block at free stack base - 32 holds the depth in bits [31:0],
and the PENs that did not fill a last block (0 to 7 of them) in its words 1
to 7, each as a PEN in bits [25:0] of the word with bit 31 set, and 0 in the
unused words.

Lookup
------

A LOOKUP reads the namespace's newest version and that version's path when it
is accepted, walks as above and returns MAPPED with the PEN and the version
of the step that held the mapping, or UNMAPPED. A LOOKUP on an invalid
namespace returns BAD. A lookup changes nothing.

CoW write
---------

A COW of LBA x in namespace ns first reserves a free extent N when it is
accepted. The free list is the on-chip ring together with the free stack in
map memory. If both are empty the COW returns NO_SPACE at once and changes
nothing. If the ring is empty while the stack is not, the COW waits at the
dispatch until a block has been read back, and the request port takes at
most one more request meanwhile. Otherwise it walks the path like a lookup
and acts on what it finds.

.. list-table::
   :header-rows: 1

   * - Found
     - Count of the found PEN P
     - Outcome
   * - direct entry in the newest version's tree
     - 1
     - Completed in place: the map is unchanged, N returns to the free list,
       result MAPPED with P and in place 1
   * - direct entry in the newest version's tree
     - above 1
     - The entry's value becomes N, count(N) = 1, count(P) decreases by 1,
       result MAPPED with N
   * - entry in an older version or the base map, or none
     - not read
     - A new direct entry (x, N) is added to the newest version's tree,
       count(N) = 1, no other count changes, result MAPPED with N
   * - entry in an older version or the base map, or none, and no free entry
     - not read
     - NODE_FULL, N returns to the free list, nothing else changes

A PEN that a COW returns to the free list can reach it after that COW's
result has left, so a COW accepted in between can return NO_SPACE.

The new entry goes into the newest version's tree in the node where the walk
would look for x: into the child node if the root holds a child entry that
covers x, and into the root otherwise. It takes the lowest invalid entry of
that node at the moment the entry is written. A count is only decreased
from above 1, so with counts kept as stated it never reaches 0. A COW that
finds a count of 0 in the newest version replaces the entry as for a count
above 1, leaves the count at 0 and returns the PEN to the free list. Counts
that would pass 65,535 saturate and are reported nowhere; host software must
keep counts below that.

A COW on an invalid namespace returns BAD and reserves nothing.

Free list
---------

The free list is a ring of up to 1,024 PENs on chip, backed by the free stack
in map memory. FREE_PUSH adds one PEN (host software fills the list this way
or through the free stack). The engine takes one PEN for each accepted COW and
returns PENs as stated above. When the ring holds more than 768 PENs it writes
a block of eight to the top of the free stack, and when it holds fewer than
256, counting the blocks still being read, and the stack is not empty it reads
the next block below the top, with up to 16 block reads in flight. A block
whose data finds no room is dropped with the reads issued after it, and those
blocks are read again. While the engine is held it reads no block back, so a
depth written with SET_BASE select 3 is the only record of the stack. Which
free PEN a COW receives is not specified, only that it is free: not held by
any map entry and not reserved by another COW.

Flush and hold
--------------

FLUSH waits until every accepted request has its result, then writes every
dirty node and count line to map memory, invalidates both caches in every
bank, writes the ring to the free stack in whole blocks and the depth and
the remaining PENs to the state block, and returns DONE. Results of LOOKUPs
accepted before the FLUSH are not ordered with its DONE. The ring is then
empty, so the free list is entirely in map memory. The engine never reads
the state block: host software returns the PENs of words 1 to 7 with
FREE_PUSH after RESUME, or rebuilds the stack while held. A FREE_PUSH
accepted between a FLUSH and its DONE is carried out after the DONE, so its
PEN is in neither the free stack nor the state block of that FLUSH. Requests
accepted before the FLUSH are carried out as usual, including a COW that
waits for a block of the free stack to be read back. From the FLUSH on, the
engine is held: LOOKUP and COW are answered HELD and change nothing, while
SET_NS, SET_VER, SET_BASE, FREE_PUSH, FLUSH and RESUME are carried out.
RESUME ends the hold and returns DONE. The engine also starts held after
rst_core_n.

While the engine is held, host software may edit map memory (nodes, counts,
the free stack and its depth, which it then writes with SET_BASE select 3).
Every edit of map memory by the host must be made while the engine is held
after a FLUSH, because the caches would otherwise hide it. Reusing a version
number is such an edit.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - LOOKUP then COW on one LBA (any namespaces)
     - The lookup returns the mapping before the write.
   * - COW then LOOKUP on one LBA (any namespaces)
     - The lookup returns the mapping after the write.
   * - Two COW on one LBA (any namespaces)
     - They are carried out one after the other in acceptance order; the
       second is granted in the cycle after the first releases the LBA.
   * - Two COW whose found entries hold one PEN P (count above 1)
     - Each decrements P once under its own lock on P, one after the other in
       an order that is not specified; the final count is exact.
   * - Two COW on different LBAs that insert into one node
     - Both entries are added, in free entries chosen when each is written;
       if only one free entry is left, the second returns NODE_FULL.
   * - SET_NS that changes the newest version, with COW of that namespace in
       flight
     - The packet waits at the ingress until every COW of that namespace
       accepted before it has its result; later requests wait behind it.
   * - FLUSH with COW writes in flight
     - The FLUSH waits at the ingress until every COW accepted before it has
       its result; later requests wait behind it. Every such COW result
       leaves rsp_data before the FLUSH's DONE, and the counts and nodes that
       the COWs changed are in map memory when DONE leaves.
   * - SET_VER, SET_NS with LOOKUP or COW in flight
     - A request uses the tables as they were when it was accepted.
   * - COW that lowers count(P), with an earlier LOOKUP of the same LBA whose
       result (PEN P) has not left rsp_data
     - The count is not decreased until that lookup's result has left the
       result port. A later COW of another LBA that holds P can complete in
       place on P only after the decrement, so the flash back end sees the
       lookup's result before any result that lets P be overwritten.
   * - COW whose new extent N has its count block still being read from map
       memory, then a later COW that finds N
     - The first COW's result can leave before the count block arrives.
       count(N) is 1 for every later request that reads it, and in map
       memory when the next FLUSH's DONE leaves.
   * - Refill of a block and writeback of the same block
     - The refill returns the written data: a refill whose address matches a
       writeback that has not had its write response is served on chip, also
       when that write response arrives before the data has been served.
   * - Free stack refill and spill
     - A block is read back only after its write response; the ring never
       reads a block that is still being written.
   * - Writebacks of one block
     - A write to bytes that a write still in flight covers is issued only
       after the first has its write response, so map memory keeps the newer
       data. Writes to different lanes of one block may overlap in time.
   * - Results of different requests
     - Free, except that a COW answered MAPPED or NODE_FULL follows the
       results of every earlier LOOKUP or COW on the same LBA that was not
       answered NO_SPACE, HELD or BAD. NO_SPACE, HELD and BAD results are not
       ordered with other results.

Resets
------

Each domain has an asynchronous active-low reset that is deasserted inside
through a two-flop synchronizer. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - rst_core_n alone
     - 32 clk_core cycles
     - Clears the ingress, dispatch, banks, caches, CoW unit, free-list ring
       and egress, and returns the configuration registers to their reset
       values. The map in memory is inconsistent unless a FLUSH completed
       after the last COW. The mem side completes every AXI transaction
       already issued, may still issue transactions that were queued in the
       bridge before the reset, and drops the read data. req_ready stays 0
       until every transaction on m_axi is complete, at most 600 clk_mem
       cycles after the reset ends when map memory answers every read and
       write within 190 clk_mem cycles. The engine then starts held.
   * - rst_mem_n alone
     - 32 clk_mem cycles
     - Clears the mem side of the bridge and every two-clock FIFO. The core
       side then issues once more every refill without data and every
       writeback without write response. Nothing else that the core side
       issued or prepared before the reset reaches m_axi after it, except
       at most one free stack read, whose data is dropped. Every refill is
       therefore filled exactly once. Requests keep being accepted and wait
       for their refills. rst_mem_n must also reset the AXI interconnect and
       memory port behind m_axi, so that every transaction issued before it
       is completed or discarded before rst_mem_n is released.
   * - both
     - 32 cycles of each clock
     - As rst_core_n alone, with no drain. req_ready rises within the same
       bound.

During a reset, the ports of that domain accept nothing, including in the
cycle in which the reset is first seen: req_ready and rsp_valid for the core,
and every AXI valid and ready for the mem side, are 0.

The rule that req_valid stays 1 until the transfer does not hold while
rst_core_n is asserted, so the host may withdraw or change a request then.
A request that is still valid when the reset ends is transferred at the
first rising edge of clk_core with req_ready at 1, like any other request,
and is carried out on the state that the reset left. The host must therefore
withdraw a request that it no longer means to send before rst_core_n is
released.

Scan
----

In shift mode scan_en is 1 and both clock ports carry the scan clock. Each of
the 96 chains shifts one bit a cycle from scan_in to scan_out, chains 0 to 79
through the banks (20 each, bank b holding chains 20b to 20b+19), 80 to 94
through the top's own clk_core flops and 95 through its clk_mem flops. In
functional mode scan_en must be 0, scan_in is ignored, and scan_out carries
the last flop of each chain. The value of scan_out is undefined in functional
mode, and the chip must not sample it then, so the constraints time the
setup of scan_out in shift mode only.

AXI4 use
--------

Every transaction is one beat of 32 bytes: AxLEN 0, AxSIZE 5, AxBURST INCR,
and addresses 32-byte aligned. A node or free stack block is written whole
(WSTRB all ones); a count line is written as its own 8 bytes (WSTRB 0xFF
shifted to the line's lane). AWID and ARID carry the source in bits [14:12]
(banks 0 to 3, 4 for the free list) and the source's own tag. Read responses
of different IDs may return in any order, and those of one ID return in the
order of their reads, as AXI4 requires. The free list issues every read with
one ID. RRESP and BRESP other than OKAY are not expected and are counted
nowhere. A source never issues a read of a block while its own
write of that block is outstanding. Count blocks are shared by the four
banks, one 8-byte lane each, so one bank can read a count block while
another bank's write of its own lane of that block is outstanding. The
other lanes of such a read may hold old or new data, and the reading bank
uses only its own lane.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Conditions
   * - hit latency
     - at most 12 clk_core cycles
     - LOOKUP whose mapping is in the newest version, node lines cached, no
       other traffic, rsp_ready at 1; the number of rising edges of clk_core
       from the one that transfers the request to the first one at which
       rsp_valid is 1 with its result
   * - lookup rate
     - at least 980 per 1,000 cycles
     - 90% node hits, misses spread over the cache sets, two probes per
       lookup on average, 290 clk_core cycles from a bank's refill request
       to its fill, rsp_ready held at 1
   * - CoW rate
     - at least 245 per 1,000 cycles
     - COW writes that each replace an entry of count 2 (a decrement and a
       new entry)

The testbench's memory model answers a read 190 clk_mem cycles after the
address transfer, which with the path on chip gives about 305 clk_core cycles
from a bank's refill request to its fill. The lookup and CoW rate runs set
180 clk_mem cycles, which gives the 290 of the conditions above.
