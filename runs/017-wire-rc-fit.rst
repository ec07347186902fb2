017: wire model fitted to the extraction
========================================

Cause
-----

Before routing, the layout flow estimates each wire from the platform's
resistance and capacitance per um, which the platform correlated on other
designs. Sign-off extracts the routed DEF with the kit's rules. Run 012 found
one crossing of the bank column at 164 ps in the flow against 249 ps in
sign-off, and the top's whole run left 243 pins over the 320 ps slew limit
after the finish stage's repair.

Fit
---

``scripts/fit_wire_rc.py`` reads a routed DEF and its SPEF. For each signal
net it takes the routed length on every layer and the vias on every cut layer
from the DEF, and the total capacitance and the sum of the resistors from the
SPEF. Capacitance per um is fitted by least squares on the lengths, and
resistance on the lengths and the via counts. Each net's row is scaled by one
over the square root of its length. Clock nets are fitted apart and give the
``set_wire_rc -clock`` line. The averages of ``set_wire_rc -signal`` and
``-clock`` are weighted by routed length over M2 to M7 and M4 to M7. M1
carries no routed wire and keeps the platform's values.

The top was fitted on ``l2p.def`` and ``l2p.spef`` of the build of commit
2e2e448, whose SPEF is the finish stage's extraction with the extractor that
sign-off runs, and again on the build of commit c2302d6 with the same
constraints. The bank was fitted on ``l2p_bank.def`` of the build of commit
c2302d6, twice: with its own ``l2p_bank.spef``, which the router extracts,
and with an extraction of the same DEF by flow/top/extract.tcl (sign-off's
extractor).

.. code-block:: sh

   make l2p-wire-rc l2p_bank-wire-rc        # at commit 0d27ec2
   python3 scripts/fit_wire_rc.py --def build/l2p/l2p.def --spef build/l2p/l2p.spef \
       --lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --platform-rc $PLATFORM_DIR/setRC.tcl \
       --commit 2e2e448 --output flow/top/wire_rc.tcl
   # the bank with sign-off's extractor: extract, then fit and compare as the make
   # target does, with build/bank/l2p_bank_rcx.spef in place of the bank's own SPEF
   EXTRACT_LEFS="$LEFS" EXTRACT_DEF=build/l2p_bank/l2p_bank.def \
       EXTRACT_SPEF=build/bank/l2p_bank_rcx.spef PLATFORM_DIR=$PLATFORM_DIR \
       openroad -no_splash -threads 1 -exit flow/top/extract.tcl

``$LEFS`` holds the technology LEF, the three cell LEFs and the bank's four
SRAM LEFs. Values are in fF/um and ohm/um here. The generated file is in
kohm/um and fF/um, the Liberty units that ``set_layer_rc`` takes and that the
platform's setRC.tcl uses.

.. list-table::
   :header-rows: 1

   * - Layer
     - C platform
     - C bank
     - C top
     - R platform
     - R bank
     - R top
   * - M2
     - 0.185
     - 0.193
     - 0.156
     - 46.2
     - 29.7
     - 29.7
   * - M3
     - 0.154
     - 0.156
     - 0.176
     - 36.3
     - 31.3
     - 31.3
   * - M4
     - 0.189
     - 0.190
     - 0.143
     - 20.3
     - 18.0
     - 18.0
   * - M5
     - 0.172
     - 0.169
     - 0.204
     - 19.3
     - 19.0
     - 19.0
   * - M6
     - 0.176
     - 0.195
     - 0.169
     - 11.9
     - 11.9
     - 11.9
   * - M7
     - 0.147
     -
     - 0.208
     - 12.5
     -
     - 12.5
   * - signal average
     - 0.173
     - 0.179
     - 0.180
     - 32.3
     - 22.0
     - 21.1
   * - clock average
     - 0.145
     - 0.155
     - 0.149
     - 51.4
     - 16.9
     - 15.1

The bank column uses sign-off's extractor. Resistance is fitted exactly
(0.2% rms over the nets), because the extraction takes it from length, width
and sheet resistance. The via resistances come out 2 to 5% above the
platform's (17.5 to 17.8 ohm on V1 to V3 against 17.2). Capacitance scatters
by coupling to the neighbours.

.. list-table::
   :header-rows: 1

   * - Fit
     - Nets
     - C residual, rms
     - C residual per layer, rms
     - Spread of C
   * - top, signal
     - 73,234
     - 1.42 fF (22.8%)
     - 21 to 25%
     - M2 0.112 to 0.178, M3 0.163 to 0.187, M4 0.131 to 0.170, M5 to M7
       within 0.02
   * - top, clock
     - 1,323
     - 0.85 fF (11.2%)
     - 8 to 23%
     - within 0.022
   * - bank, signal
     - 58,524
     - 0.76 fF (20.2%)
     - 18 to 24%
     - M2 0.178 to 0.214, others within 0.02

The residual per layer is over the nets with at least half their wire on that
layer. The spread is the range over three weightings of the rows (none, the
one above, and one over the length), which is far wider than the standard
errors (0.0008 fF/um at most), so M2 and M4 are fitted loosely. The fit on
the build of c2302d6 gives the same values to within 0.007 fF/um and 0.1% of
the resistance. The router's own extraction of the bank reads 7.8% more total
capacitance than sign-off's extractor on the same DEF (12.5% on the median
net) and 1.7% less resistance, which puts its M2 at 0.236 fF/um.

Estimates against the extraction
--------------------------------

``scripts/compare_wire_rc.tcl`` times the 1,000 longest signal nets of the
top (96 to 308 um, 997 of them driven from a pin) from the routed DEF with
four estimates (the platform's and the fitted values, each at placement and
on a fresh global route) and then with the SPEF. The table gives medians of
extraction over estimate, and how many of the nets over 320 ps in the
extraction the estimate reads over the limit less a margin.

.. list-table::
   :header-rows: 1

   * - Estimate
     - C
     - Delay
     - Slew
     - Slew, 90%
     - Seen at 0, 15, 30% margin
   * - platform, placement
     - 0.91
     - 0.67
     - 0.84
     - 1.18
     - 261, 261, 261
   * - platform, global route
     - 0.91
     - 0.99
     - 0.98
     - 1.37
     - 161, 216, 258
   * - fitted, placement
     - 0.88
     - 0.96
     - 0.97
     - 1.46
     - 261, 261, 261
   * - fitted, global route
     - 0.88
     - 1.10
     - 1.00
     - 1.58
     - 58, 150, 245

The extraction puts 261 of these nets over 320 ps. The finish stage's own
report on the same build lists 261 pins over the limit, the worst
rebuffer6417/A at 0.656 ns, which this comparison reads as 0.656 ns too. 224
of the 261 are straight runs of 240 um or more on M4, M6 or M2, which cross
the bank column through the channels between banks (368 of the nets), where
no buffer can be placed. On those the extraction reads 1.29 times the slew of
the fitted global-route estimate (1.87 at the 90th percentile), while its
capacitance is 0.88 of the estimate's on the median. The gap there lies in
how the timer sees a straight run as one resistor (run 012), not in the
values per um. On the other 629 nets the extraction reads 0.95 times the
slew of the fitted global-route estimate on the median and 1.13 at the 90th
percentile, against 0.98 and 1.26 with the platform's values.

The fitted values therefore match the extraction's totals but do not close
the slew gap. After global routing they read 58 of the 261 misses where the
platform's read 161. They are lower on M4 (capacitance, by 24%) and on M2 and
M3 (resistance, by 36% and 14%), and each repeater's input slew comes from
the net before it, so the lower slews add up along the chains of repeaters.
With a slew margin of 30% they read 245. The placement estimate, with one
average for every layer, reads all 261 with either set of values. The build
of c2302d6 gives the same picture (263 misses, 226 on straight runs, 43
against 140 read after global routing).

On the bank (968 of its 1,000 longest nets, 94 to 250 um, with sign-off's
extractor) no net is over the limit. The extraction reads 1.00 (platform) and
0.98 (fitted) times the slew of the global-route estimate on the median, and
1.36 and 1.33 at the 90th percentile.

Repeater spacing
----------------

The far-end slew of a buffered wire of length L is taken as 2.2 times its
Elmore delay, S = 2.2 (Rd (c L + Cin) + r L (c L / 2 + Cin)). The output slew
of BUFx12f_ASAP7_75t_SL at SS rises 0.944 ps per fF between 92 and 184 fF, so
Rd = 0.43 kohm, and Cin is 2.34 fF. M5 is the worst layer (r = 0.0190 kohm/um,
c = 0.204 fF/um). On the nets that a buffer can reach, the extraction reads
up to 1.13 times the slew of the fitted global-route estimate (90th
percentile, 1.18 on the build of c2302d6), so with the larger factor the
estimate must stay under 320 / 1.18 = 271 ps:

.. code-block:: text

   0.00194 L^2 + 0.132 L + 1.0 = 271 / 2.2 = 123 ps   gives L = 219 um (M5)
   0.00131 L^2 + 0.120 L + 1.0 = 123 ps               gives L = 263 um (M7)

Routed nets run up to 1.10 times the placed length that the repair measures
at placement (90th percentile over the 1,000 nets, 1.07 on the build of
2e2e448), so 219 / 1.10 = 199 um. The fitted values thus suggest a
max_wire_length of 200 um at placement, as now, and 220 um after global
routing. No length reaches the channel crossings, which are about 283 um long
with nowhere to put a buffer.

Layout trial
------------

The top was placed and routed again from the scan checkpoint of the build of
commit 2e2e448, with two threads and the stage scripts of commit c2302d6,
which from placement on are those of 2e2e448, once with the
platform's values and once with flow/top/wire_rc.tcl sourced after the
platform's setRC.tcl, each with placement seeds 1 and 2 and with and without
a slew margin of 30% on the repair after global routing
(``repair_design -slew_margin 30`` in flow/top/grt.tcl). Slack is the finish
stage's report on the extracted DEF, at SS.

.. list-table::
   :header-rows: 1

   * - Wire model
     - Seed
     - Setup after global route
     - Setup at finish
     - Setup TNS at finish
     - Pins over the slew limit
     - Instances
   * - platform
     - 1
     - -218.9 ps
     - -142.0 ps
     - -742 ps
     - 261
     - 389,714
   * - platform
     - 2
     - -307.7 ps
     - -36.2 ps
     - -36 ps
     - 287
     - 389,216
   * - fitted
     - 1
     - -25.1 ps
     - -6.2 ps
     - -6 ps
     - 259
     - 384,820
   * - fitted
     - 2
     - -142.4 ps
     - -149.8 ps
     - -286 ps
     - 270
     - 385,684
   * - platform, slew margin 30%
     - 1
     - -113.3 ps
     - -6.3 ps
     - -11 ps
     - 292
     - 384,819
   * - fitted, slew margin 30%
     - 1
     - -146.9 ps
     - -0.5 ps
     - 0
     - 243
     - 380,578
   * - fitted, slew margin 30%
     - 2
     - -4.7 ps
     - -2.1 ps
     - -2 ps
     - 274
     - 380,776

The run with the platform's values and seed 1 repeats the main build exactly.
Without the margin the seed alone moves the setup slack at finish by over
100 ps, and the fitted values show no gain beyond that spread. The three runs
with the margin all end within 6.3 ps of meeting setup, with about 1% fewer
instances than the same runs without it. The slew misses stay between 243
and 292 in every run, because most of them are the channel crossings. Hold
at finish is between +26.7 and +32.5 ps at SS and +10.6 and +12.8 ps at FF
in every run.

Failed inputs
-------------

The fit stops with exit code 1 and one line, and writes no Tcl file, on each
of these inputs:

.. code-block:: text

   route_first.spef of the same bank (before the hold repair of the route stage)
   fit_wire_rc: 2193 routed DEF nets have no SPEF net (first ['net33185', 'net33186', 'net33187']) and 0 SPEF nets are not in the DEF (first [])
   the top's SPEF with the bank's DEF
   fit_wire_rc: the DEF is of l2p_bank and the SPEF of l2p
   a SPEF path that does not exist
   fit_wire_rc: missing file build/l2p_bank/missing.spef
   a setRC.tcl with M4's capacitance in pF/um
   fit_wire_rc: M4 fitted to 0.01803 kohm/um and 0.204 fF/um against the platform's 0.02031 and 0.0001894

Not done
--------

The flow does not source flow/top/wire_rc.tcl. The layout trial has one or
two runs of each kind, too few to show a change smaller than the seed's
spread, and was not taken to sign-off, so the effect of the fitted values
and of the margin on sign-off's slack is not measured. The margins above are measured on
the finished netlist, not on the one that the repair sees after global
routing. The comparison covers func mode at SS only, and its delay is the
wire's alone, from the driver pin to the slowest load. The bank's make target
fits the router's extraction, since that is the SPEF that the bank's flow
writes; the sign-off extraction of the bank was run by hand with the command
above.
