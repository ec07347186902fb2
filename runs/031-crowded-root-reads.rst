031: reads of crowded roots, and the bank's whole run on commit 9035984
=======================================================================

Run 030 left five of the bank's mutants alive in its whole run, 25 of 30
caught (83.3%) against the specification's 85%. Survivors 15 and 17 change
the walk's compare that keeps a way filled for a waiting writer out of the
victim choice (rtl/bank_walk.sv, ``a_owed``). This run looked for a check
that tells them from the design, and ran the bank's whole sign-off on the
result.

Reads of crowded roots
----------------------

test=crowded_reads (commit d2ff41a) puts 4, 6 or 8 roots of bank 0, the
bank that the mutant check mutates, into the first node-cache set that
holds that many, and sends 3 or 4 inserting COWs on each root, all
together, offset by offset or root by root, at memory latencies of 10, 60,
150, 197 and 250 cycles: 60 cases. Each case ends with the flush check of
the map, as in test=crowded_set. The bench counts the AXI reads of each
crowded root, and the most reads of one root with no write of it between.

It was run in the compiled bench of the mutant check of run 030 (its
``mutants/`` folder: the mutated netlist, its models and its select), built
again with the testbench of commit d2ff41a, with ``+signoff_mutant=150``
(no mutant), ``0`` (a mutant that the check proved equivalent), ``15`` and
``17``; seed 1. The runs without a mutant and with mutant 0 read the same
in every case. Against them:

.. code-block:: text

   every case, all four runs: every result right, map check clean
   mutant 15: reads differ in 15 of 60 cases, -2 to +6 (12 more, 3 fewer); 755 reads against 737
   mutant 17: reads differ in  6 of 60 cases, -1 to +3 (4 more, 2 fewer);  741 reads against 737
   most reads of one root with no write of it between: 2, in every case of all four runs

So with either mutant a crowded root that is read again after its writer's
fill had been evicted is, in these cases, always a line that an earlier
writer had already written back, and no case reads a root three times in
a row. Neither survivor changes a result, the map or a bound that the
interface specification states; each only moves the count of reads by a
few in either direction. No check of the bench's was added: a bound on the
count that the design meets in all 60 cases and the mutants break in some
would be tuned to these cases, not derived from the specification. Two
bounds that are derived were tried and dropped: "each crowded root is read
once when its writers are sent root by root" fails on the design itself (7
of 8 roots are read twice, once to probe and once to write, since a probe
fill is not kept for writers that then turn to insert), and "at most two
reads of a root with no write between" holds for the design and both
mutants alike.

The mutant check's score therefore stays at 25 of 30, and signoff/pending
holds it as ``l2p_bank:mutants`` with each survivor's reason (commit
9035984), so that the bank's whole run ends SIGNOFF OPEN rather than FAIL
on it, and the top's levels check can read the bank's run.

The case sweep takes about 9 minutes in the compiled bench and is not in
any sign-off bench list.

Bank whole run on commit 9035984
--------------------------------

The bank's whole run was started on commit 9035984 with the layout of run
030 (``signoff run signoff/l2p_bank.toml --record -j 8``). When this was
recorded, after 2 h 47 min, it had judged:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, bench (14), coverage,
         crossings, lvs, electrical, parasitics, slack (36), corners, rtl, macros,
         power, routing, ir, gatesim, drc
   OPEN  mutants      1 of 2 items passed, 4844 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
           [open: the l2p_bank:mutants row]
   N/A   rebuilt, frozen, antenna

The same five mutants survive as in run 030 (6, 15, 17, 18 and 19), and the
control set passes. The timing reports give the figures of run 030, as the
layout is the same: setup +11.3 ps at SS, hold +28.8 ps at SS and +24.8 ps
at FF in the func mode, shift setup +1,663 ps.

Its clocks, sdc, constrained and exceptions checks had not ended. They
read one timing session a mode, and in it take the paths of each of the
bank's 1,084 ports in turn, in two passes. After about 2 h 15 min the
func session had reached 253 ports of its second pass and the shift
session 138, at about 18 ports a minute over the last minutes, so the
whole run needs about three and a half hours or more. The run was ended at the
stop, so it has no verdict and no row in runs/signoff.csv. The bank's
whole run of run 030 had ended the same way, before these checks.

A run of the top's timing group on the same commit and the layout of run
030 (``--only timing``, -j 2, beside the bank's run) had passed slack (42
items), corners, electrical and parasitics when recorded: setup +17.6 ps
at SS, hold +27.8 ps at SS and +10.1 ps at FF in the func mode, shift setup
+201.4 ps. Its clocks, sdc, constrained and exceptions checks had not
ended either.

Next
----

The bank's whole run needs three and a half hours or more, so it has to start at the
beginning of a session for its verdict to be read, and the top's whole run
after it.
