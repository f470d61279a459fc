Run route_r10 and the trials after it
=====================================

``route_r10`` is ``make global-route PNR_THREADS=8`` in a clean clone of main at 5dadd3c, on
``route_r9``'s checkpoints up to its tree (the scripts of those stages did not change between the
two). It is the first run with the useful skew of 9a9180e. It was not routed: its global route
ended where ``route_r9``'s had, and detailed routing is started only with timing nearly met. The
trials after it, each on a copy of a checkpoint outside the checkout, led to be0421f and 2ca8ec3.
Rows for each are in ``runs.csv``.

Global route of route_r10
-------------------------

43 minutes at 8 threads. The two useful-skew rounds before the repair made 56 and 17 moves, as in
trial ``grt_skew_t3``, and took the total negative slack from -6,542 to -2,915 ps. After the repair
the global routes read -64.5 ps at SS, total -912 ps, against -64.5 ps and -888 ps for
``route_r9`` without useful skew: the rounds changed where the repair started, not where it
ended. The worst endpoint, ``candidates.entry_bi`` (from ``pred_data[231]``), had been refused a
lag for 7.3 ps of slack on its launch side, which the repair then raised to 102.6 ps. SLVT 17.1%,
130,015 cells, shift-mode crossings -10.8 -> +15.0 ps at FF.

The path from ``pred_data[231]`` to ``entry_bi`` runs from the port buffer at (37.5, 201.4) um to
its first gate at (42.1, 126.6) um, then east to a mux at x = 185 um and back to the register at
(82.3, 109.9) um, about 200 um out and back, with four buffers; the external delay counts from the
late arrival at the reference register (511.9 ps) while the capture register takes its early
arrival (428.5 ps), and the input delay's reference pin gets no reconvergence credit.

Useful skew after repair (trial skew2)
--------------------------------------

On ``route_r10``'s repaired checkpoint, routed again from scratch (-57.3 ps, total -1,469 ps), two
useful-skew rounds (62 moves, then 1) and a second setup repair reached -39.0 ps, total -188 ps,
with FF hold at -36.2 ps for the hold repair that follows. ``entry_bi`` took one 24 ps lag; the
second was refused by 1.1 ps of the 35 ps window.

Clock slew (trial slewcal)
--------------------------

``route_r9``'s tree checkpoint read again for slew at SS on its worst routed tree pins:

.. list-table::
   :header-rows: 1

   * - pin
     - placement, route_r6 RC (ps)
     - placement, route_r9 RC (ps)
     - global routes (ps)
     - routed, own check (ps)
   * - ``sram_branch_47/A``
     - 51.1
     - 55.9
     - 73.7
     - 104.9
   * - ``clkbuf_leaf_57_datapath.weighted_clock/A``
     - 39.2
     - 42.8
     - 52.2
     - 76.3
   * - an SRAM gate's output (ICGx5)
     - 73.3
     - 73.3
     - 73.5
     - 74.2

The SRAM gates' outputs read 73 to 75 ps on every estimate, while the repair read only the
SRAM's pin (58 ps; the SRAM views measure slew from 20% to 80%). With clock nets on M4 to M7 the
global routes of the two worst nets between tree cells went from 72.9 to 63.0 ps and from 64.1 to
54.8 ps; ``sram_branch_47``'s 89 um segment, left by a repeater moved off a macro, rose to 84.6
ps. These led to be0421f.

Trees with the changes (cts_r13, place_r14, cts_r14)
----------------------------------------------------

``cts_r13`` (``route_r9``'s placement, SRAM lines with repeaters every 50 um) brought the SRAMs 24
ps later at FF than ``route_r9`` (lead to the earliest register 17 to 33 ps), so the lines went
back to the trunk's 75 um with the segment guard. ``place_r14`` placed ``route_r9``'s global
placement again with the refitted wire RC and margins (+6.1 ps, 18.0% SLVT, 14 minutes at 4
threads). ``cts_r14`` built the committed tree on it: -51.2 ps, total -967 ps at SS, skew 48.8 ps
(target 40), SRAMs 202.4 to 249.0 ps and registers from 239.6 ps at FF, worst SRAM input hold 20.1
ps, 50 minutes at 4 threads. With the route_r9 RC fit the slew repair reads 59.3 ps at SS on 18
builder nets over their 42 ps limit, driven by BUFx12f with loads it cannot downsize.

The stop on EST-0104 (grt_r13 and after)
----------------------------------------

The global route with useful skew after repair stopped on ``[ERROR EST-0104] inconsistent
parasitics state`` at the first ``repair_design`` in five trials (``cts_r13``'s tree with clock nets
on M4 to M7 and on M2 to M7, with the last load kept on its leaf buffer, with pins moved by network
edits, and on ``cts_r14``'s tree). Each failing run's second round held leads only; ``route_r10``'s
second round, which passed, had 3 lags. A forced round of leads only reproduced the stop
(``lead2_A``), routing every net again did not clear it (``lead2_C``), and estimating from
placement and then from the global routes did (``lead2_D``). 2ca8ec3 does the latter after every
round.

Global route with every change (grt_r14)
----------------------------------------

``cts_r14``'s tree with the scripts of 2ca8ec3, at 8 threads (69 minutes beside a CI run):

.. code-block:: text

   global route: useful skew round 0: 104 moves, setup -146.6 ps, total -4749.3 ps at SS
   global route: useful skew round 1: 20 moves, setup -146.6 ps, total -4770.8 ps at SS
   global route: repaired: setup -34.8 ps, total -387.5 ps at SS
   global route: useful skew after repair, round 0: 9 moves, setup -34.8 ps, total -290.0 ps at SS
   global route: useful skew after repair, round 1: 4 moves, setup -34.8 ps, total -408.6 ps at SS
   wns max -34.8
   tns max -414.2
   cells: 130067, 17152.7 um2, SLVT 17.4%

Worst endpoints: ``candidates.entry_fits`` -34.8 ps and ``entry_bi`` -25.7 ps (from
``pred_data``), ``planar_unit.port_data`` from ``recon_data`` -23.1 ps, ``planar_unit.port_y[1]``
-22.2 ps, ``planar_unit.engine.stage_two.sum_stage[0][6]`` -15.1 ps, ``candidates.next_blocks[4]``
-14.5 ps. FF hold was +2.8 ps on the routes before their hold repair and +10.8 ps after it (margin
15 ps); shift-mode crossings +15.1 ps. Against ``route_r10`` (-64.5 ps, total -912 ps) that is 30
ps better at the worst endpoint; part of it comes from the new placement and tree, since
``cts_r14`` read -51.2 ps against ``route_r9``'s -57.6 ps. It is not routed, so routed clock slew,
RC correlation and stage margins on it are not measured.

Clock slew on the global routes (grtslew)
-----------------------------------------

Every tree pin at SS on the global routes, laid again from scratch with clock nets on M4 to M7:
``route_r10``'s tree (``route_r9``'s) has 33 of 18,985 pins over 60 ps, led by the 18 SRAM gate
outputs (73.6 to 75.1 ps); ``grt_r14``'s tree has 15 of 19,199, none of them SRAM gates, led by a
register clock pin at 69.0 ps (``planar_unit.engine.stage_two.top_stage[2][3]``) and leaf-buffer
inputs on the ungated nets ``clock_free_1`` and ``clock_free_3`` at 60 to 69 ps. Routed slew has
read up to 1.4 times the global-route estimate on this block, so the tree is not yet within the
60 ps limit; the leaf nets that the new tree left slower were not examined in this session.
