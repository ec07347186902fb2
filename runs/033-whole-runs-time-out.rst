033: whole runs of both levels on the layouts of run 032
========================================================

Sign-off of both levels on the layouts of run 032 (RTL of commit 9b4735f),
with no change to RTL, constraints or layout. Commit 722cac1 differs from
the layouts' commits only in documents and pending rows.

Bank, whole run
---------------

``signoff run signoff/l2p_bank.toml --record -j 8`` on commit 722cac1,
alone on the machine, ended after 3 h 38 min with SIGNOFF FAIL
(runs/excerpts/l2p_bank-722cac1-whole.txt):

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings,
         bench (14), lvs, rtl, coverage, electrical, parasitics, slack (36),
         corners, macros, power, routing, ir, gatesim, drc
   OPEN  mutants      1 of 2 items passed, 4615 s
           fail all: 83.333 % (at least 85), 25 of 30 caught [open: l2p_bank:mutants]
   ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed, 13077 s
           error run: openroad had not finished after 180 minutes (patience = 3
           triples every time-out); see .../timing/func/SS/audit.log
   SIGNOFF FAIL l2p_bank (not signed off): 22 passed; failed: clocks, sdc,
         constrained, exceptions; open: mutants

The 22 checks that passed give the figures of run 032, as the layout is
the same: setup +28.0 ps at SS, hold +25.5 ps at SS and +14.7 ps at FF in
the func mode, shift setup +1,684.8 ps, drop 0.23% (VDD) and 0.26% (VSS),
97.6 mW, lines 99.3% and branches 98.1% by the design's bench. The mutant
check keeps the same five survivors (6, 15, 17, 18 and 19) and the same
control survivors (99, 102, 107 and 108); 73.3% of the main draw by the
design's bench alone. Its 13 figures replaced the bank's rows in
runs/signoff.csv. The figures that the timing audits give
(excepted_endpoints, exceptions, timed_endpoints) were not written, since
the audits did not end.

The four failed checks read one timing session a mode, which traces each
of the bank's 1,085 ports on its own in a first and then a second pass.
The sessions started 33 minutes into the run. The first pass took 121
minutes in func mode and 123 in shift mode; the ports of a bus run at very
different speeds (the first 313 ports, base_count to fill_data, took 71
minutes, and the next 350 five). When the time-out of 180 minutes ended the
sessions, the second pass had reached 758 ports (func) and 715 (shift),
past the slowest ports of the first pass. From the first pass, the rest
takes about 30 minutes, so the two passes need about 215 minutes. The
time-out is 60 minutes times the configuration's patience, which was 3.
Commit 25a871c sets it to 5, 300 minutes a session, so that a whole run
of the bank takes about four and a half hours. The runs of runs 031 and 032
had been stopped before they reached the time-out.

Memory: the bank's run peaked at 46.9 GB of the machine's 47 GB 15 minutes
in, and its own process holds 13 GB to the end, with 5 GB for each audit
session. Two runs of the top beside it were ended by the kernel for memory,
both with their scores raised so that they, and not the bank's run, would
be chosen: the top's whole run (``-j 4``, started once the bank's timing
checks had ended) when its own process reached 13.4 GB during the bank's
mutant check, and ``--only drc,routing,mutants -j 4`` (its own --out) when
its process reached 13.5 GB and one of its timing sessions 11.6 GB, beside
the bank's audits. Neither wrote a report. The two levels' runs therefore
go one after the other.

Top, whole run
--------------

``signoff run signoff/l2p.toml --record -j 8`` on commit 722cac1, alone on
the machine once the bank's run had ended, took 2 h 5 min and ended
SIGNOFF FAIL on its levels check alone, which can only fail while the
bank's report says FAIL (runs/excerpts/l2p-722cac1-whole.txt):

.. code-block:: text

   PASS  28 checks, among them bench (16), slack (42), clocks (16), sdc (21),
         constrained (19), exceptions (3), ir, lvs, gatesim, routing, drc,
         mutants and goals (3)
           drc: the deck ran on 615 of the die's 3075 windows
           mutants: 90.0% of the draw and 95.0% of the control set, by the
           design's own bench alone; survivors 5, 8 and 26, control 98
   FAIL  levels       0 of 1 items passed
           fail l2p_bank: build/signoff/l2p_bank/report.json says FAIL
   SIGNOFF FAIL l2p (not signed off): 28 passed; failed: levels

Slack and drop are those of run 032 on the same layout:

.. code-block:: text

   func   setup +12.6 ps (SS)    hold +25.5 ps (SS), +11.9 ps (FF)
   shift  setup +363.2 ps (SS)   hold +25.5 ps (SS), +11.9 ps (FF)
   drop   VDD 2.29%, VSS 1.91%

The top's clocks, sdc, constrained and exceptions checks passed in 64
minutes for both passes over its ports. Its DRC took most of the run (7,388 s); routing
and mutants passed for the first time on this layout. Its 26 figures
replaced the top's rows in runs/signoff.csv.

What was not run
----------------

- A bank whole run at patience 5, and so the bank's verdict, and with it
  the top's levels check.
- Sign-off of both kit-update ECOs on the updated kit.
- ``make signoff`` in one go, and a release of the current RTL.

Next
----

The bank's whole run needs about four and a half hours and the top's
about two, and the two cannot run side by side in the machine's
memory, so they do not both fit in one session with time to land. The
bank's run goes first, at the start of a session.
