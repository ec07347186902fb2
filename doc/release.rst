Quelea-L2P releases
===================

Release 1.0
-----------

Release 1.0 is the commit tagged ``1.0``. Its layouts are those of the build
of commit 5d8f3fd, which the later commits of the release leave unchanged,
with the baseline of both levels and the kit update ECO of both. The bank is
signed off; the top is not. The sign-off command's release bars (``signoff run ... --release``)
allow no open item, so they were not run.

What it contains:

- the RTL of ``l2p`` and ``l2p_bank`` at full size, the testbenches with the
  reference model, and the specification, plan and review table in doc/
- the layout flow of both levels to GDS, with scan chains, clock trees and
  power grids (``make l2p_bank-gds l2p-gds``)
- the kit update script (``make kit``) and the ECO stages of both levels on
  the updated kit (``make eco``), with the count of changed instances and
  the proof of each ECO netlist against the RTL
- the hand-off views of both levels for the baseline and the ECO, with
  manifests (``make handoff``), described in doc/integration.rst
- the sign-off configuration of both levels and both variants in signoff/,
  with every open item in signoff/pending

Notes
~~~~~

- The bank passes every check of its own whole sign-off run on the baseline
  layout; the figures and the run are in the README.
- The top is open on setup at SS (tens of picoseconds on a few endpoints),
  on slew at the far ends of the wires that cross the bank column through
  the channels between banks, and on static IR drop. Its levels check
  follows the bank's run.
- The throughput goals are missed at the specification's operating point
  (run 015): 24 walk contexts would meet the lookup rate, and the CoW rate
  is held by the bank's update pipeline.
- ``make signoff`` from a clean checkout, which rebuilds every level and
  variant and runs sign-off and the project's checks, was not run for this
  release. Its parts ran separately on one build machine, as the README's
  table and runs/ record.

After release 1.0
-----------------

The commits after the tag ``1.0`` change the top's layout and one top RTL
unit, and are not yet a release:

- the CoW unit decodes its completions ahead of their register (a change
  after RTL freeze, for the worst path of the top's sign-off report);
- the channels between banks keep rows for repeaters, and the top's grid,
  bump sites and port budgets in the flow were redone (run 023);
- the eco variant's sign-off configuration reads the ECO's netlist and the
  platform's own Liberty lists (run 022), and the frozen check's start keeps
  every cell that the updated kit defines, so that the check can read it
  (run 024);
- flat timing of the top with its banks runs in a timer that joins both
  parts of each net across a bank's edge, and passes in both modes at SS and
  FF (run 024).

On the build of commit e06efbc the top meets setup, hold, slew and its
share of the static drop in sign-off (run 023). Its whole run on a rebuild of
that layout ends SIGNOFF OPEN, with every check passed but the throughput
goals (run 024).
The bank's layout and views are those of release 1.0. The bank's kit update
ECO ends SIGNOFF PASS in a whole run on the updated kit, and the top's ECO
SIGNOFF OPEN on the throughput goals alone (run 024).

After commit b518708 the bank's RTL changed for the rates (run 025): the
update pipeline takes an operation every three cycles, a replacing write
overlaps the reply to its COW_SET_ONE with its decrement, the update
channel has 8 credits, and a bank has 24 walk contexts and 20 scan chains,
so the top has 96 scan ports. Both levels were laid out again, with larger
outlines, and the ECO's frozen outline and pins of release 1.0 no longer
apply to them. A release of the current RTL needs its whole sign-off runs
and the kit-update ECO again.

Run 026 laid the top out again with the port reference taken on routed
wires and the relay stages held at the channels, gave the bank's testbench
tests for its surviving mutants, and added a final stage to the kit-update
ECO that repairs on the routed wires. The ECO of the current layouts meets
timing in the flow at the bank and misses setup by 20.2 ps at the top,
whose bank clock lead does not yet follow the ECO bank's slower tree; its
whole runs on the updated kit were not made. No release was cut from the
current RTL.

Run 027 answers a COW_SET_ONE on a count line being refilled at once
(commit fedb9a0), which met the CoW rate goal, corrected the M4 spacing at
the bank's tag SRAM and fed the top from bump rows beside the register
files. Both levels ended SIGNOFF PASS in whole runs on the baseline kit, the
bank on commit f483110 and the top on commit dde02c6. The ECO of these
layouts meets timing in sign-off's timing on the updated kit at both levels,
but its whole runs were not made, so no release was cut from the current
RTL and release 1.0 remains the last.

Run 028 repeated both whole runs on one commit, 911ba19, and both ended
SIGNOFF PASS on the baseline kit with the figures of run 027. A fresh clone
of that commit rebuilt both levels, their kit-update ECOs and the hand-off
views of both variants (``make handoff``) with the same DEFs and netlists,
and the project's checks passed on that clean build. ``make signoff`` was
not run in one go: its four whole runs take about six hours in series.

The whole run of the bank's kit-update ECO on the updated kit (run 028)
failed on the slew of three pins that the ECO's final stage left, 0.381 ns
against 0.32. Commit 59e4a27 repeats that stage's round until slew and
capacitance are met and makes the stage read the route stage's own
extraction. The rebuilt ECOs of both levels pass sign-off's electrical,
slack and corner checks on the updated kit and their proofs against the
RTL, but have had no whole run, so no release was cut from the current RTL
and release 1.0 remains the last.

Runs 029 and 030 changed the RTL of both levels: the CoW unit counts each
bank's locks, both caches of a bank keep a filled line for the context
woken to read it, so that a crowded set no longer stops a bank, and the
free list keeps up to 16 stack reads in flight. The shift constraints time
scan_en, and CI takes the top through its finish stage. Both levels were
laid out again with larger outlines. The bank's whole run of commit
9035984 holds its mutant check open and had not judged its clocks, sdc,
constrained and exceptions checks when recorded (run 031), and the top
and the kit-update ECOs of these layouts have had no sign-off run, so no
release was cut from the current RTL and release 1.0 remains the last.

Run 032 changed the RTL of both levels again: the CoW unit's request slots
go out of order, a bank's writeback buffer has 12 entries, and the free
list reads no block past its refill level. Both levels were laid out again
with larger outlines, and the top's bump grid was set for the new
floorplan. The bank's whole run of commit 0737bf2 holds its mutant check
open and passed the 22 other checks that it judged before it was stopped
with its clocks, sdc, constrained and exceptions checks unfinished, and
the top's whole run passed the 24 checks that it judged before it was
stopped with its DRC, routing and mutant checks unfinished, so no release was cut from the current RTL and release
1.0 remains the last.
