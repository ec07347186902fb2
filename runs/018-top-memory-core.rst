018: the top's memory core, result port reset and wire model
============================================================

Run 012 left the top 70 ps short at SS on 26 endpoints, the memory core's
command register among them, and 99 ps short on the banks' scan outputs.
This run took the top through five layouts on one build machine, each
through ``make l2p-gds`` and sign-off's slack and electrical checks
(``signoff run signoff/l2p.toml --only slack,electrical --out ...``).

Command register
----------------

The first layout of the day (the build of commit c2302d6, before any change)
read -72.9 ps on the path from ``u_mem_core.second_q[0]`` to
``u_mem_core.command_data[21]``. It runs from the grant register through the
select of bank 0's queue head, some 500 um north along the east column, and
into the command register beside the north band's FIFOs, so one cycle held two
crossings. Each bank source now registers its granted word beside its own queue
(a pick stage, cleared in the cycle after its use so that the words merge by
OR), and the command register takes the merged word a cycle later. The room
thresholds rise from 4 to 5 command entries and from 8 to 10 data entries.

With a pick stage for the free-list source too, that source's pick registers
landed beside the free list in the west column, 450 um from the grant
register (-142.0 ps, ``grant_q[4]`` to ``g_pick[4].request_q[33]``). The free
list now keeps its word a cycle longer and is popped a cycle after its grant,
and its word goes straight into the merge.

The top's bench passes 14 of 14 runs after each change
(``--only bench``): 564 lookups and 108 CoW writes per 1,000 cycles, against
571 and 110 before, one cycle more on every memory command.

Result port reset
-----------------

rsp_valid was gated by the core's reset synchronizer, which stands beside the
request port on the west edge (-26.0 ps, ``u_core_reset.stage2`` to
rsp_valid). The result port has its own synchronizer of rst_core_n. Its release
can fall a cycle apart from the core's, which the port does not show, since
the egress holds its output valid at 0 through its own reset.

Scan outputs
------------

The functional constraints cut the setup check of every scan output, with the
reason that the interface states (scan_out is undefined and not sampled while
scan_en is 0). Hold stays timed, and shift mode times the scan outputs against
the 5 ns scan clock. Sign-off's sdc, constrained, exceptions and clocks checks
pass with it, and no output endpoint misses setup.

Regions tried and dropped
-------------------------

Inclusive regions in the north band, for the free list and for the whole
memory core, held the units' registers in place but not their unnamed gates.
With the memory core's region, its queues' registers moved north while their
logic stayed along the east column (-3.8 ns at placement). The free list's
region alone, first from the bank column's west edge and then from the
core's, packed its logic against the SRAMs' pins and the west column's wires
into the band, and global routing stopped with overflow (GRT-0116, 524% of
capacity near 53.6, 580.3 um). Wires twice as wide on the 401 nets that cross
the bank column (M2 to M7, then M6 and M7 alone) overflowed the channels too.
None of these is in the flow.

Wire model and slew margin
--------------------------

The top's placement, tree and global-route stages take the per-layer values
fitted to the extraction (run 017), and the repair after global routing aims
30% under the slew limit.

.. list-table::
   :header-rows: 1

   * - Build
     - Route, flow
     - Finish, flow
     - Sign-off setup at SS
     - Endpoints
     - Slew pins
   * - c2302d6, as landed
     - not read
     - -73.2 ps
     - -72.9 ps
     - 10
     - 263
   * - 2e2e448, pick stage for every source
     - -143.6 ps
     - -142.0 ps
     - -141.9 ps
     - 22
     - 261
   * - 5d8f3fd, free list held, fitted wires, slew margin
     - -18.5 ps
     - -16.4 ps
     - -16.5 ps
     - 19
     - 212

Hold is met at every corner in sign-off on the last build (+12.2 ps). The
worst setup path is now the CoW unit's completion into its in-flight counters
(``u_cow.late_done_valid`` to ``u_cow.g_in_flight[8].count[3]``). The first
row's layout was built while the scan-output exception was being written, so
its synthesis ran without it.

Not done: the free list and the memory core still move from run to run, and
the slew misses that remain are the channel crossings of run 017, which need
a floorplan change (repeater rows with taps in the channels, or wider
channels).

The five worst paths of each mode, corner and check of sign-off's slack
check on the build of 5d8f3fd are in runs/excerpts/l2p-5d8f3fd-worst-paths.txt,
taken from its reports with
``awk '/^Startpoint/{s=$2} /^Endpoint/{e=$2} /slack \(/{print $1, s, "->", e}' MODE/CORNER/CHECK.rpt | sort -g | head -5``.
