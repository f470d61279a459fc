RC correlation and stage margins of run route_r6
================================================

Every figure here comes from the routed block of run ``route_r6`` (commit f941c48, database
``6_final``), timed at SS in func mode. Extraction is OpenRCX with the platform's rules. The
estimate is the one the flow's global-route stage uses: the block is routed globally again on the
same placement with the flow's layers and adjustments, and ``estimate_parasitics
-global_routing`` turns the routes into RC with the values of ``flow/tech/rc.tcl``. We checked
that this route matches the global-route stage's own (per-layer wire within 0.3%). The figures
were measured with ``make check-rc`` and ``make check-stage-margins`` on that database, with the
checks and values of this change.

Wire RC fit
-----------

``flow/checks/rc_fit.py`` fits each layer's resistance and capacitance per micron, and each cut
layer's resistance, to the extracted nets by least squares on their routed wire. Its output is now
``flow/tech/rc.tcl``. The platform values that it replaces came from other designs.

.. list-table::
   :header-rows: 1

   * - layer
     - share of wire
     - C before (fF/um)
     - C fitted
     - R before (kohm/um)
     - R fitted
   * - M2
     - 15.0%
     - 0.1845
     - 0.1707
     - 0.0462
     - 0.0297
   * - M3
     - 34.2%
     - 0.1540
     - 0.1603
     - 0.0363
     - 0.0313
   * - M4
     - 22.6%
     - 0.1894
     - 0.1826
     - 0.0203
     - 0.0180
   * - M5
     - 15.4%
     - 0.1716
     - 0.1765
     - 0.0193
     - 0.0190
   * - M6
     - 11.1%
     - 0.1761
     - 0.1838
     - 0.0119
     - 0.0119
   * - M7
     - 1.8%
     - 0.1470
     - 0.1680
     - 0.0125
     - 0.0125

The fitted resistances of M2 and M3 are the OpenRCX rules' own values (0.0297 and 0.0313
kohm/um), so the fit recovers what extraction uses. Cuts V1 to V5 fit at 17.4 to 17.8 ohm (V1 to
V3) and 12.3 ohm (V4, V5). V6 and V7 carry too few cuts to fit and keep the platform's 8.2 ohm.
The unrouted-net estimate (``set_wire_rc -signal``) is the average weighted by the routed wire,
0.0236 kohm/um and 0.172 fF/um, and clock nets before routing take the fitted M5 values.

Capacitance by layer
~~~~~~~~~~~~~~~~~~~~

Nets that run at least 60% on one layer, routed length times the layer's value against their
extracted capacitance:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - error before
     - error after
   * - M2
     - 37,551
     - +4.9%
     - -0.6%
   * - M3
     - 46,360
     - -3.7%
     - -1.8%
   * - M4
     - 6,563
     - +0.8%
     - -2.3%
   * - M5
     - 2,372
     - -4.4%
     - -2.2%
   * - M6
     - 1,720
     - -3.6%
     - +0.1%
   * - M7
     - 232
     - -12.9%
     - -2.0%

Every layer is now within the 5% that the check asks for.

Endpoint slack
--------------

The check compares the 1,000 worst setup endpoints of the extracted block with the same endpoints
on the estimate. It asks for 90% within 15 ps and none beyond 40 ps.

.. list-table::
   :header-rows: 1

   * - values
     - within 15 ps
     - beyond 40 ps
     - mean difference
     - largest
   * - platform values (route_r6's own run)
     - 34.4%
     - 31
     - -19.2 ps
     - -63.6 ps
   * - fitted values
     - 63.3%
     - 17
     - -11.7 ps
     - -60.6 ps

The estimate is still pessimistic, and the check still fails on both counts. A negative
difference means the estimate reads less slack than extraction.

Why the estimate still misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the platform values, the estimated data paths were 25.7 ps slower than extracted on average
and the clock arrivals about 60 ps later, which cancel to within 3 ps in the skew. With the
fitted values, the data paths are 19.2 ps slower (10% to 90% of the endpoints: +3.7 to +36.7 ps)
and the skew differs by -10.2 to +3.0 ps. Most of what is left comes from the global route itself:

.. list-table::
   :header-rows: 1

   * - layer
     - routed (um)
     - global route (um)
     - ratio
   * - M2
     - 199,360
     - 319,778
     - 1.60
   * - M3
     - 454,769
     - 556,293
     - 1.22
   * - M4
     - 300,780
     - 296,840
     - 0.99
   * - M5 to M7
     - 376,180
     - 383,293
     - 1.02

The global router joins pins at gcell centres, so a short net gets a whole gcell of wire or more.
Nets with less than 2 um of routed wire (79,623 of them) get twice their routed length, and on the
estimate the signal nets under 5 um carry 1.53 times their extracted capacitance, while nets over
50 um are within 1%. Short nets run on M2 and M3, which is where the extra wire is. Three smaller
effects add to it:

* The ``clk`` port net runs 164 um, mostly on M3 along the spine, and extracts at 0.104 fF/um
  against 0.16 on the estimate, since it has few neighbours. The root of the tree is 28 ps later
  on the estimate. That delay is common to launch and capture, so it costs little slack.
* High-fanout nets are routed as a different tree than the global router's. On ``net36991`` (62
  loads) the wire delay to ``_105205_`` is 118 ps extracted and 79 ps estimated, which makes the
  ``candidates.operand_p1_n`` endpoints up to 27 ps optimistic.
* The global route has 620,395 vias against 1,272,904 routed, since it reaches the pins on M1
  without V1. At 17 ohm a cut this is a few ohm a net and does not show in the slack.

``set_wire_rc -clock`` does not act on the global-route estimate at all (the worst slack was the
same to the femtosecond after changing it), so it is no cause here. It sets the clock wire only
for the placement estimate of the tree stage.

Two estimates of the same block can also differ where the global router takes another way for a
net. Between our trial session and the check, 225 of the 1,000 endpoints moved by more than 1 ps,
and the clock-gate enable ``planar_unit.corner_map.gate.icg/ENA`` by 47 ps (now -60.6 ps from
extraction, the largest difference).

Trials of other values
~~~~~~~~~~~~~~~~~~~~~~

We scaled the fitted values for the estimate in trial sessions on the same database:

.. list-table::
   :header-rows: 1

   * - values for the estimate
     - within 15 ps
     - beyond 40 ps
     - mean
   * - fitted
     - 61.2%
     - 15
     - -11.8 ps
   * - fitted, every layer's C x0.96
     - 75.4%
     - 3
     - -4.0 ps
   * - fitted, every layer's C x0.92
     - 74.0%
     - 22
     - +3.7 ps
   * - fitted, M2 and M3 C x0.92
     - 80.4%
     - 6
     - -1.2 ps
   * - fitted, M2 and M3 C x0.88
     - 77.9%
     - 25
     - +4.0 ps
   * - C refitted on the global-route wire
     - 47.8%
     - 41
     - +14.6 ps
   * - R and C scaled by routed over global-route length
     - 17.3%
     - 209
     - +29.2 ps

None of them reaches 90% within 15 ps. The best one leaves the spread at 12.9 ps (one standard
deviation) against the 9 ps that 90% within 15 ps needs, and it puts M2 and M3 8% and 9% under
extraction on routed wire, so it fails the layer check instead. Matching the global route's wire
per layer is far too optimistic, because the error sits on the short nets, not on a layer. We
keep the fitted values. What would close the gap is a finer gcell grid for the global-route
estimate or a length-dependent correction, and neither is offered by ``set_layer_rc``.

Stage margins
-------------

``flow/tech/margins.tcl`` now holds margins fitted to this run. A stage's setup margin is its
worst setup slack at SS less the signed-off -132.6 ps, rounded to 5 ps. The check asks that every
stage's slack less its margin is within 25 ps of the signed-off figure. Stage slacks with the
fitted RC values:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - slack
     - margin
     - slack less margin
     - difference
   * - synthesis
     - none
     - 155.0
     - 290
     - -135.0
     - -2.4
   * - floorplan
     - none
     - 140.9
     - 275
     - -134.1
     - -1.5
   * - placement
     - placement
     - -4.2
     - 130
     - -134.2
     - -1.6
   * - clock tree
     - placement
     - -197.1
     - -65
     - -132.1
     - +0.5
   * - global route
     - global route
     - -148.9
     - 0
     - -148.9
     - -16.3
   * - detailed route
     - extracted
     - -132.9
     - 0
     - -132.9
     - -0.3

Slacks are in ps. Our extraction reads 0.3 ps less than sign-off on the detailed route. Before the refit, only the detailed route was within 25 ps (synthesis +137.6,
floorplan +143.5, placement +38.3, clock tree -81.6, global route -31.9 ps).

The fitted RC values moved the stage slacks too. Placement reads -4.2 ps instead of -24.3 ps,
since the unrouted-net resistance fell from 0.0323 to 0.0236 kohm/um. The clock tree reads
-197.1 ps instead of -184.2 ps, and the global route -148.9 ps instead of -154.5 ps.

The clock-tree margin is negative because the global-route repair won back 64 ps of what the tree
cost (-220.2 to -156.1 ps in the stage's own report). It will change with the new tree. The
global-route fit gives -15 ps, but that margin is also the stage's repair target, so it stays at
0. A negative target would leave misses for the router on an estimate whose endpoint error
spreads by 13 ps.

Hold margins
~~~~~~~~~~~~

The register that the port budgets count from is chosen when the constraints are read, from the
clock arrivals at that time. Read before any parasitics, as the flow's stages and our stage check
did, it is another register than sign-off chooses: on the final block at FF func our session read
-28.4 ps of hold that way and -60.7 ps with the constraints read after the SPEF, which matches
sign-off (-60.669 ps). The stage check now reads the constraints after the parasitics for the
routed stages. With that, the global-route estimate reads -49.6 ps of hold at FF func, 11.1 ps
above the signed-off -60.7 ps, which sets the global-route hold margin at 10 ps. Our extraction
matches sign-off, so the detailed-route margin is 0. The tree stage's repair stopped early at
-44.0 ps in route_r6 and gives nothing to fit, so its 15 ps stays. The hold misses on the
``recon_*`` inputs were not seen by the global-route repair (+4.7 ps in its own report) for the
same reason, since ``global_route.tcl`` reads the constraints before the estimate.

Refitting from the next run
---------------------------

Both tables are refitted from a finished run's checkpoints and its sign-off report:

.. code-block:: text

   make check-rc CHECK_PNR=<run>/pnr CHECK_RUN=<run> BUILD=<folder>
   make rc-update BUILD=<folder>
   make stage-margins-fit MARGIN_RUN=<run> CHECK_PNR=<run>/pnr SIGNOFF_REPORT=<run>/signoff/bouzouki/report.json BUILD=<folder>

``rc-update`` copies the generated ``rc.tcl`` into the flow. ``stage-margins-fit`` prints each
stage's slack and the fitted margin as lines for ``flow/tech/margins.tcl``, beside the margin in
use. The stage slacks depend on ``rc.tcl``, so the RC values are refitted first. The clock-tree
margin must be refitted on the first run with the new tree. Hold margins are not printed by the
fit and are taken from the run's reports as above.

Not checked
-----------

The trials of other values ran in our own sessions with the same commands as the check, not
through ``make check-rc``. The stage slacks for synthesis and floorplan do not depend on
``rc.tcl`` and were taken as measured. None of the new values has yet been used by a full run, so
their effect on repair at placement (now working to 130 ps instead of 70 ps) and on the tree is
not known.

Clock-net estimate
------------------

The clock-tree stage times the tree on the placement estimate. It sizes the pclk delay line and
repairs hold against that estimate. Before this change, the estimate gave every clock net M5's
fitted values (0.0190 kohm/um and 0.1765 fF/um) with a via stack from M1 to M5 at each pin. On the
routed block the trunk runs on M2 and M3 with double spacing. It extracts at 0.10 to 0.14 fF/um
(the ``clk`` port net is 0.104 fF/um over 164 um, and ``clknet_0_clk_regs`` is 0.122 fF/um over
69 um). The trunk also carries the insertion delay of every register below it. As a result, the
estimate put the core tree's mean register arrival 62 ps late.

The placement estimate uses the clock values only on nets whose loads are all tree cells. In
route_r6 there are 432 such nets. A net that reaches a register (1,778 leaf nets) takes the
signal values, so the leaves were never part of the problem. ``rc_fit.py`` now fits the clock
values on the 432 nets. Each net is weighted by the number of registers below it, because its wire
delays every one of them. ``rc_extract.tcl`` counts these registers and writes them to
``clock_sinks.tsv``. The fitted cut resistance is taken out of the resistance before the fit.
With explicit values the estimate puts no vias, and a via stack at a pin carries only that pin's
load. With the vias left in (0.0312 kohm/um), the estimated wire delay was 26 ps too long.

.. list-table::
   :header-rows: 1

   * - clock-net estimate
     - resistance (kohm/um)
     - capacitance (fF/um)
   * - before (M5 layer values, via stack at every pin)
     - 0.01899
     - 0.1765
   * - fitted on route_r6 (``flow/tech/rc.tcl``)
     - 0.02533
     - 0.1381

``check-rc`` now also compares the clock value in use with extraction on the same 432 nets,
with the same weights and the same 5% tolerance as the layers. The M5 values read +27.8% and
fail. The fitted values read 0.0%.

Mean register arrival at SS, as sign-off computes it (``mean_clock_arrival``):

.. list-table::
   :header-rows: 1

   * - clock
     - extracted (6_final)
     - CTS estimate before (4_cts)
     - CTS estimate after (4_cts)
   * - clk
     - 511.3 ps
     - 573.6 ps (+62.3 ps, +12.2%)
     - 534.4 ps (+23.1 ps, +4.5%)
   * - pclk
     - 698.6 ps
     - 704.6 ps (+6.0 ps)
     - 696.8 ps (-1.8 ps)

Register by register, as the tree stage measures it (latest rising arrival at each clock pin,
with the 1.05 late derate):

.. list-table::
   :header-rows: 1

   * - clock, registers
     - extracted mean (min, max)
     - before: mean (min, max)
     - after: mean (min, max)
     - difference before
     - difference after
   * - clk, 13,999
     - 550.1 (456.5, 656.4) ps
     - 614.9 (533.0, 724.6) ps
     - 574.2 (492.4, 674.4) ps
     - +64.8 ps, sigma 10.5 ps
     - +24.0 ps, sigma 11.1 ps
   * - clk, 5,113 with no cell resized after CTS
     - 557.7 ps
     - 613.9 ps
     - 576.1 ps
     - +56.2 ps, sigma 10.4 ps
     - +18.4 ps, sigma 12.2 ps
   * - pclk, 86
     - 741.0 (739.4, 742.4) ps
     - 747.2 (746.1, 748.3) ps
     - 738.8 (737.7, 740.0) ps
     - +6.2 ps, sigma 0.4 ps
     - -2.1 ps, sigma 0.4 ps

The difference is the estimate less extraction. Sink by sink, 5% to 95% of the clk registers now
fall within +8.5 to +45.4 ps, where before they fell within +47.7 to +80.2 ps.

Two parts of the remaining +24 ps come from outside the clock-net values:

* After CTS, the global-route repair moved nine tree buffers and one clock gate to SLVT
  (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, seven ``delaybuf_*_clk``, ``clkbuf_leaf_8_clk`` and an
  ICG). This makes 8,886 of the clk registers 12.6 ps earlier on average on the routed block. We
  measured this by placing the same estimate on 4_cts and on 6_final.
* On the same tree (6_final, estimated against extracted), the estimate reads +12.6 ps (sigma
  9.7 ps) after the fit and +52.2 ps (sigma 8.6 ps) before it. Most of what is left is wire delay.
  The tables below give the mean over registers of the delays summed along each register's path.

.. list-table::
   :header-rows: 1

   * - parasitics on 6_final
     - wire delay
     - cell delay
   * - estimate before
     - 199.9 ps
     - 403.3 ps
   * - estimate after
     - 176.1 ps
     - 387.7 ps
   * - extracted
     - 166.4 ps
     - 384.9 ps

In the run record, the tree stage logged 605.1 ps for clk and 731.2 ps for pclk. It did so before
legalisation and hold repair, and with the platform RC values. On the saved 4_cts the same measure
reads 614.9 and 747.2 ps. Sign-off gives 511.3 and 698.6 ps on the routed block, so the
pessimism of the clock estimate was 62 ps and not 165 ps. 

Refitting follows ``make check-rc`` and ``make rc-update`` as before. The clock line now comes out
of the fit and is no longer carried over from the previous file.

Not checked: the fitted values have not yet been used by a tree stage. How the pclk delay line and
the hold repair respond to them is therefore measured on route_r6's tree only. The weighting by
registers below a net assumes the same delay per femtofarad on every net, and it ignores driver
strength. ``check-rc-bad`` greps for both the layer and the clock miss on its input
(tests/cases/rc_scaled.tcl, 0.223 fF/um on clock nets).
