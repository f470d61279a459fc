Run route_r13: make signoff of release 1.0, first sitting
=========================================================

``route_r13`` is the ``make signoff`` of release 1.0 (the commit tagged ``release-1.0``, 3071b73).
It started at 15:08:35 in a fresh clone of c65d51f with an empty build folder, at the pinned 8
threads, alone on the machine apart from trials ``grt_r20`` (to 16:08) and ``cts_r21`` (15:30 to
15:52) and one CI run (16:23 to 16:39). At 15:51, four minutes into its tree stage, make was
stopped, the clone was moved to 3071b73, which changes the tree stage's script only (gate groups
cut for their span, trial ``cts_r21``), and ``make signoff`` was started again at 15:51:53. Make
kept synthesis, floorplan, pdn and both placement stages by their content stamps, which the move
left unchanged (only ``cts.sum`` was rewritten), and ran the tree stage and everything after it
with 3071b73's scripts. The stages it kept are what a clean checkout of 3071b73 gives: trial
``grt_r20`` and trial ``cts_r21`` repeated the figures of the same stages of other runs to the tenth
of a picosecond at the same thread count.

The detailed route started at 17:22:15 and could not end before this sitting's end; the run goes
on in the next sitting from the global route's checkpoint, by ``make signoff`` in the same clone.
The figures below are those of the stages that ended.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - time
   * - technology set-up and synthesis
     - 15:12:35
     - 4 min
   * - floorplan and pdn (no metal check since d1c1a76)
     - 15:13:06
     - 31 s
   * - global placement
     - 15:33:40
     - 20 min 34 s
   * - placement
     - 15:46:18
     - 12 min 38 s
   * - clock tree (from 15:51:53)
     - 16:29:01
     - 37 min 8 s
   * - global route
     - 17:20:59
     - 51 min 58 s

Up to the end of the global route the run took 2 h 7 min of stage time (route_r12: 3 h 45 min
beside CI and trials). At route_r9's times for the rest (detailed route 2 h 22 min, ECO and fill
about 25 min without the ECO's router, sign-off run 54 min) a whole run would take about 6 h, and
up to 75 minutes more when the ECO routes.

Placement
---------

-9.4 ps setup at SS on placement estimates, as in route_r12.

Clock tree
----------

.. code-block:: text

   cts: 14040 register clock pins, 55 register clock gates
   cts: 12 tap regions
   cts: 7 gate groups cut for their span
   cts: 53 clock gate copies
   cts: trunk of 24 buffers to 12 taps
   cts: clock slew round 0: worst 74.1 ps at SS, 39 nets over their limit, 262 cells resized, 13 nets split
   cts: clock slew round 3: worst 58.7 ps at SS, 8 nets over their limit, 0 cells resized, 0 nets split
   cts: balanced: registers 460.9 to 514.9 ps at SS (skew 54.0 ps, mean 493.3 ps), group means 484.8 to 506.8 ps
   cts: balanced: gated mean 493.6 ps, ungated mean 492.9 ps, port registers 1858 within 32.5 ps of the mean
   cts: pclk delay line of 17 buffers, mean register arrival 474.2 ps against clk 474.2 ps at SS (gap 0.0 ps), gap 11.7 ps at FF
   cts: legalised: planar_unit.corner_map.macro misses its limit (clock 251.2 ps at FF, input hold 13.6 ps)
   cts: legalised: planar_unit.line_buffer\[2\].memory.macro misses its limit (clock 258.9 ps at FF, input hold 14.4 ps)
   timing: worst setup slack -69.7 ps, total negative slack -1122.1 ps
   cts: shift mode: worst hold slack 15.2 ps

Against route_r12's tree on the same placement: worst tree net 58.7 ps instead of 98.8 ps after the
slew repair, register skew 54.0 ps instead of 83.0 ps, port registers within 32.5 ps instead of
51.0 ps; setup at the end of the stage the same (-69.7 against -69.8 ps, total -1,122 against
-1,066 ps). The worst nets left are two split nets (58.7 and 50.6 ps), a builder net of
``datapath.tree[1]`` (58.4 ps against its 55 ps limit) and three SRAM branch nets (42.3 to 51.3 ps).
Two SRAMs still miss the tree's SRAM lead limit at FF with their input hold at 13.6 and 14.4 ps,
as in route_r12.

Global route
------------

.. code-block:: text

   timing: worst setup slack -147.3 ps, total negative slack -4921.6 ps          (before repair)
   global route: useful skew round 0: 98 moves, setup -147.3 ps, total -2840.3 ps at SS
   global route: useful skew round 1: 10 moves, setup -147.3 ps, total -2635.2 ps at SS
   global route: repaired: setup -31.8 ps, total -89.4 ps at SS
   cone pull: candidates.entry_fits$_DFFE_PP_, candidates.entry_bi$_DFFE_PP_: 45 of 61 cells whose loads are all in the cone moved, -35.2 to 10.7 ps, taken back
   cone pull: worst slack -46.7 ps after the moves against -35.2 ps before, every move taken back
   global route: useful skew after repair, round 0: 3 moves, setup -18.6 ps, total -75.7 ps at SS
   global route: hold on placement estimates, now 1.5 ps on the global routes
   global route: delay cells trimmed on the global routes: setup -18.7 ps, total -61.2 ps at SS, hold 14.4 ps at FF
   global route: hold repaired again on the global routes: setup -18.7 ps, total -65.4 ps at SS, hold 15.0 ps at FF
   cells: 129600, 17068.5 um2, SLVT 17.0%
   global route: shift mode crossings: hold 14.7 ps at FF
   global route: shift mode crossings after repair: hold 15.1 ps at FF

The stage ended normally, through the shift-mode repair that stopped route_r12. Setup -18.7 ps at
SS (total -65.4 ps) is 5.1 ps behind route_r12's global route on the older tree (-13.6 ps) and 16.1
ps ahead of ``grt_r14``, which became route_r11 (-34.8 ps). The cone pull again mended the
``entry_fits`` group and took it back for the paths it made worse elsewhere. Route_r11 lost 29.0
ps between its global route and its routed block, mostly to the earlier routed clock arrivals;
the routed figure of this run decides whether the tree of 3071b73 keeps that loss smaller.

End of the run
--------------

The run did not reach a routed block. Its build folder, with the global route's checkpoint, did
not survive to the next sitting, so the detailed route was never resumed, and release 1.0 has no
routed figures or verdict. Its successor is run ``route_r14`` (``runs/route_r14.rst``), a new
``make signoff`` from synthesis on the RTL of 6647367.
