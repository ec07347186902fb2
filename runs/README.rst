Runs
====

One row for each run that decided something. Slack is at the SS corner in
the func mode unless stated, in ns; overflow is global-route overflow; area is
standard-cell area in um2. Each run with a record has its own file beside this
one.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - l2p_bank
     - d57a140
     - synthesis (16, 20 and 24 contexts)
     - estimate met at 16
     - 
     - 
     - 
     - 
     - 19,386 at 16
     - 001-bank-sizing.rst
   * - 002
     - l2p_bank
     - 51b30fd
     - route
     - 0.008
     - 0
     - 0.008 (FF)
     - none short of tracks
     - 0
     - 
     - 002-bank-first-route.rst
   * - 003
     - l2p
     - 1d19c1b
     - route
     - -0.262
     - -101.6
     - 0.011 (FF)
     - 3 tracks at grt
     - 0
     - 
     - 003-top-first-route.rst
   * - 004
     - l2p
     - 064d60a
     - route
     - -0.188
     - -62.0
     - 0.011 (FF)
     - 
     - 0
     - 
     - 004-top-relays.rst
   * - 005
     - l2p_bank
     - bd7a43b
     - sign-off (whole run)
     - 0.050
     - 0
     - -0.016 (FF)
     - 
     - 0 (routing check)
     - 
     - 005-bank-first-signoff.rst
   * - 006
     - l2p_bank
     - 6b9318a
     - route (CI build)
     - 0.014
     - 0
     - 0.008 (FF)
     - 
     - 0
     - 
     - 
   * - 006
     - l2p
     - 6b9318a
     - route (CI build)
     - -0.166
     - -62.1
     - 0.010 (FF)
     - 
     - 0
     - 
     - 
   * - 007
     - l2p_bank
     - fb516e9
     - route (CI build)
     - 0.028
     - 0
     - 0.024 (FF)
     - 
     - 0
     - 
     - 
   * - 008
     - l2p_bank
     - 9bcbdc7
     - sign-off (six groups)
     - 0.016
     - 0
     - 0.025 (FF)
     - 
     - 0 (windows drawn)
     - 
     - 008-bank-parasitics.rst
   * - 009
     - l2p
     - 66d6389
     - sign-off (all but drc, mutants)
     - -0.469
     - -70.3
     - -0.001 (FF)
     - 
     - 0 (router)
     - 15,083
     - 009-top-first-signoff.rst
   * - 010
     - l2p
     - 03580e6 to 2b4ddd4
     - route (four repair orders)
     - -0.143 (kept)
     - -19.7
     - -0.010 (FF)
     - 3 tracks
     - 0
     - 
     - 010-top-repair-order.rst
   * - 011
     - l2p_bank
     - 9324c31
     - sign-off (whole run)
     - met
     - 0
     - met
     - 
     - 0
     - 
     - 011-signoff-both-levels.rst
   * - 011
     - l2p
     - 87a6596
     - sign-off (all but drc, mutants)
     - -0.320
     - -69.3
     - -0.019 (FF)
     - 
     - 0 (router)
     - 16,139
     - 011-signoff-both-levels.rst
   * - 012
     - l2p_bank
     - ebb6a4d
     - sign-off, whole run
     - met
     - 0
     - met
     - 
     - passes
     - 15,648
     - 012-top-crossings.rst
   * - 012
     - l2p
     - cc2eba7
     - sign-off, whole run
     - -0.070 (scan outputs -0.099)
     - -0.69 (setup)
     - met
     - 
     - passes
     - 15,655 (top cells)
     - 012-top-crossings.rst
   * - 013
     - l2p_bank
     - 6ee204b
     - kit update ECO, routed
     - 0.007
     - 0
     - 0.024 (FF)
     - none short of tracks
     - 0
     - 15,773
     - 013-eco-bank.rst
   * - 014
     - l2p
     - 6ee204b
     - kit update ECO, routed
     - -0.166
     - -1.256
     - 0.012 (FF)
     - none short of tracks
     - 0
     - 15,850 (top cells)
     - 014-eco-top.rst
   * - 015
     - l2p
     - 6ed778a
     - testbench rate runs, 8 to 32 contexts
     - 
     - 
     - 
     - 
     - 
     - 22,146 a bank at 24 contexts (synthesis)
     - 015-rates.rst
   * - 017
     - l2p
     - 2e2e448
     - finish (wire model fit and trial)
     - -0.150 to -0.001 (flow, seven runs)
     - -0.74 to 0 (flow)
     - 0.011 to 0.013 (FF, flow)
     - 
     - 0 (router)
     - 
     - 017-wire-rc-fit.rst
   * - 018
     - l2p
     - 5d8f3fd
     - GDS, sign-off slack and electrical
     - -0.0165
     - -0.18
     - 0.012
     - none short of tracks
     - 0 (router)
     - 
     - 018-top-memory-core.rst
   * - 019
     - l2p_bank
     - d211b6e
     - sign-off, mutants only (27 of 30)
     - 
     - 
     - 
     - 
     - 
     - 
     - 019-bank-mutants.rst
   * - 016
     - l2p, flat with the banks
     - 9dbe9f7
     - flat timing, func and shift at SS and FF
     - -0.073 (func)
     - -0.16 (func)
     - -0.009 (SS, both modes)
     - 
     - 
     - 
     - 016-flat-timing.rst
   * - 020
     - l2p_bank
     - 0841127
     - sign-off, whole run: SIGNOFF PASS
     - 0.0035
     - 0
     - 0.025
     - 
     - 0
     - 15,648
     - 020-bank-signoff.rst
   * - 021
     - both, eco
     - c8c53f2
     - sign-off groups on the ECO; top's drop
     - 0.0004 bank, -0.0038 top
     - -0.01 (top)
     - 0.024 bank, 0.012 top
     - 
     - 0 (router)
     - 
     - 021-eco-signoff-groups.rst
   * - 022
     - l2p_bank, baseline and eco
     - 1a39935
     - sign-off, whole runs: PASS (baseline), FAIL on configuration (eco)
     - 0.0035 baseline, 0.0004 eco
     - 0
     - 0.025 baseline, 0.024 eco
     - 
     - 0
     - 15,648 baseline, 15,773 eco
     - 022-bank-whole-runs.rst
   * - 023
     - l2p
     - e06efbc
     - sign-off groups on three builds: setup, slew, drop; flat func SS
     - 0.015
     - 0
     - 0.012 (FF)
     - 2 tracks
     - 
     - 
     - 023-top-closure.rst
   * - 024
     - l2p_bank, l2p
     - 1611cfb (layouts), 2333b7e
     - whole runs: bank PASS, top OPEN (goals), bank ECO PASS, top ECO OPEN (goals); flat timing in both modes at SS and FF; frozen on both ECOs
     - 0.0035 bank, 0.015 top
     - 0
     - 0.025 bank, 0.012 top (FF)
     - 
     - 0
     - 15,648 bank
     - 024-flat-frozen-whole-runs.rst
   * - 025
     - l2p_bank, l2p
     - efd8306, 8d5307e
     - rates at 24 contexts; bank route (flow); top route (flow)
     - 0.009 bank (flow)
     - 0 bank
     - 0.025 bank (FF, flow)
     - 
     - 0 bank
     - 
     - 025-rates-architecture.rst
   * - 026
     - l2p_bank, l2p
     - d01cdc7, a9c4ae3, 58ef52b
     - top finish (flow); bank whole run SIGNOFF PASS; top whole run SIGNOFF FAIL (ir, drc)
     - 0.0029 bank, 0.0042 top
     - 0 both
     - 0.0236 bank, 0.0101 top (FF)
     - 
     - 0 bank; 8 top (inside the banks)
     - 
     - 026-top-setup-bank-mutants.rst
   * - 027
     - l2p_bank, l2p
     - fedb9a0, 7f7dfb0, f483110, dde02c6
     - bank whole run SIGNOFF PASS; top whole run SIGNOFF PASS
     - 0.0008 bank, 0.0114 top
     - 0 both
     - 0.0241 bank, 0.0122 top (FF)
     - 
     - 0 both
     - 
     - 027-cow-reply-drop-spacing.rst
   * - 028
     - l2p_bank, l2p
     - 911ba19
     - bank and top whole runs SIGNOFF PASS on one commit; clean rebuild byte for byte; bank ECO whole run SIGNOFF FAIL (slew, 3 pins), fixed in 59e4a27
     - 0.0008 bank, 0.0114 top
     - 0 both
     - 0.0241 bank, 0.0122 top (FF)
     - 
     - 0 both
     - 
     - 028-one-commit-whole-runs.rst
   * - 029
     - l2p
     - bb86412, e223b90, bc27b9c
     - RTL only: CoW rate streams in the testbench and sign-off's bench group; not laid out
     - 
     - 
     - 
     - 
     - 
     - 
     - 029-cow-rate-streams.rst
   * - 030
     - both
     - 4a53d46 (bank), 549ee02 (top)
     - set-conflict and free-stack mends, scan_en in shift mode; both levels laid out again; bank whole run SIGNOFF FAIL on mutants alone (83.3%); top not signed off; ECOs meet the flow's timing on the updated kit
     - 0.0113 bank; top flat 0.0171
     - 0 bank
     - 0.0248 bank (FF); top flat 0.0101 (FF)
     - 
     - 0 both
     - 
     - 030-set-conflicts-new-layouts.rst
   * - 031
     - both
     - 9035984
     - test=crowded_reads weighs the kept-way mutants; bank whole run: mutants open (pending), 22 checks pass, four timing checks not ended; top timing group: slack passes
     - 0.0113 bank; top 0.0176
     - 0 bank
     - 0.0248 bank (FF); top 0.0101 (FF)
     - 
     - 0 bank
     - 
     - 031-crowded-root-reads.rst
   * - 032
     - both
     - 9b4735f (RTL), 0737bf2 (bank run), 36c61af (top run)
     - scattered CoW streams and the free list's refill level mended; both levels laid out again, the top twice for its drop; bank whole run stopped with mutants open and 22 checks passed, top whole run stopped with 24 checks passed; ECOs meet the flow's timing on the updated kit
     - 0.0280 bank; 0.0126 top
     - 0 both
     - 0.0147 bank (FF); 0.0119 top (FF)
     - bank 2,403 tracks over the adjusted capacity, top 4; no edge short of tracks
     - 0 both (router)
     - 
     - 032-scattered-cow-streams.rst
   * - 033
     - both
     - 722cac1 (layouts of run 032)
     - bank whole run SIGNOFF FAIL: its four timing audit checks ended by the 180-minute time-out (patience now 5), 22 checks passed, mutants open; top whole run SIGNOFF FAIL on levels alone (the bank's report), 28 checks passed, DRC, routing and mutants included
     - 0.0280 bank; 0.0126 top
     - 0 both
     - 0.0147 bank (FF); 0.0119 top (FF)
     - as run 032
     - bank sign-off 3 of 3 items; top sign-off 615 of 3,075 windows
     - 
     - 033-whole-runs-time-out.rst
   * - 034
     - both
     - f6030b0 and ee18944 (layouts of run 032)
     - bank whole run on four cores SIGNOFF OPEN on mutants alone, 26 checks passed, timing audits included (on eight cores it ran out of memory); top levels check alone OPEN (the bank's report)
     - 0.0280 bank
     - 0 bank
     - 0.0147 bank (FF)
     - as run 032
     - bank sign-off 3 of 3 items
     - 
     - 034-bank-whole-four-cores.rst
