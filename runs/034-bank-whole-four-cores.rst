034: bank whole run at patience 5, on four cores
================================================

Sign-off of the bank on the layout of run 032 (RTL of commit 9b4735f),
with the time-out of its timing audits at 300 minutes (patience 5, commit
25a871c). Commit f6030b0 only adds, beside that layout, a GDS merge that
writes no time stamps, so that a layout merged again gives the same bytes
(the bank's GDS, merged twice, gave SHA-256 6db62117... both times).

Eight cores
-----------

``signoff run signoff/l2p_bank.toml --record -j 8`` on commit f6030b0,
alone on the machine, was ended by the kernel for lack of memory about 16
minutes in: its own process (12.4 GB) was the one chosen, while several
timing sessions of 4.3 GB each and two simulator builds of 3 to 4 GB ran
beside it. The machine's memory log shows 46.1 GB in use a minute before.
It wrote no report. Run 033 had peaked at 46.9 GB at the same point and
had not been ended. Commit ee18944 has ``make signoff`` give each run four
cores (SIGNOFF_JOBS).

Four cores
----------

``signoff run signoff/l2p_bank.toml --record -j 4`` on commit f6030b0,
alone on the machine, took 4 h 47 min and ended SIGNOFF OPEN, on the
mutant check alone (runs/excerpts/l2p_bank-f6030b0-whole.txt):

.. code-block:: text

   PASS  26 checks: lock, size, structure, design, grid, placement, equiv,
         lvs, crossings, rtl, electrical, parasitics, slack, corners, bench,
         coverage, power, macros, ir, routing, gatesim, drc, exceptions,
         constrained, clocks, sdc
   OPEN  mutants      1 of 2 items passed, 12810 s
           fail all: 83.333 % (at least 85), 25 of 30 caught [open: l2p_bank:mutants]
   SIGNOFF OPEN l2p_bank (not signed off): 26 passed; open: mutants

Its peak was 32.5 GB, 41 minutes in. The timing audits (clocks, sdc,
constrained, exceptions) started 71 and 76 minutes into the run and
passed 17,166 s after its start, about 3 h 35 min after their sessions
began, within the 300-minute time-out. Their figures are now in
runs/signoff.csv: 145,218 timed endpoints, one exception, no excepted
endpoint. The other figures are those of runs 032 and 033 on the same
layout: setup +28.0 ps at SS and hold +25.5 ps at SS and +14.7 ps at FF in
the func mode, shift setup +1,684.8 ps, drop 0.26%, 97.6 mW, lines 99.3%
and branches 98.1%. The mutant check keeps the same five survivors (6, 15,
17, 18 and 19) and control survivors (99, 102, 107 and 108); by the
design's bench alone it catches 73.3% of the draw, which binds at a
release. On four cores the mutant check ended 3 h 34 min into the run
(77 minutes in on eight cores, run 033).

The top's levels check
----------------------

``signoff run signoff/l2p.toml --only levels -j 4 --out
build/signoff/l2p-levels`` on commit ee18944, after the bank's run, ended
OPEN in 37 s: "build/signoff/l2p_bank/report.json says OPEN", listed at the
bank's level (runs/excerpts/l2p-ee18944-levels.txt). A run with --only is
no sign-off. The top's GDS was merged again without time stamps before
it; its layout is that of run 032, whose whole run (run 033) passed the
top's 28 other checks.

What was not run
----------------

- A whole run of the top on this commit, which with the bank OPEN can end
  OPEN at best.
- Sign-off of both kit-update ECOs on the updated kit.
- ``make signoff`` in one go, and a release of the current RTL.
