Run route_r12: the first clean make signoff, stopped in the global route
=========================================================================

``route_r12`` is ``make signoff`` on a fresh clone of e4b6ec0 (the flow of 65e2799 and 50c6082,
``make signoff`` with ``--record`` from 9dd0921), at the pinned 8 threads, with an empty build
folder. It started at 11:19:31 and stopped at 15:04:06 (3 h 44 min 34 s) in the global-route
stage on ``[ERROR EST-0104] inconsistent parasitics state``, in the shift mode's hold repair, after
the stage had written its checkpoint. Nothing after the global route ran, so the run has no routed
block and no sign-off verdict. The fix, c65d51f, is in the next clean run, ``route_r13``. Rows for
the run and for trial ``cts_r19`` are in ``runs.csv``.

Stage times
-----------

From the checkpoints' times. Beside the run were two CI runs (11:20 to 12:17) and, from 13:30 to
14:51, trial ``cts_r19`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - time
   * - technology set-up and synthesis
     - 11:25:32
     - 6 min
   * - floorplan
     - 11:26:12
     - 1 min
   * - pdn (with the metal check of both nets)
     - 11:31:32
     - 5 min 20 s
   * - global placement
     - 11:59:42
     - 28 min 10 s
   * - placement
     - 12:15:30
     - 15 min 48 s
   * - clock tree
     - 13:28:05
     - 1 h 12 min 35 s
   * - global route (stopped)
     - 15:04:06
     - 1 h 36 min

Synthesis gave 109,189 cells. The place stage ended at -9.4 ps setup at SS on placement estimates.

Clock tree
----------

.. code-block:: text

   cts: 14040 register clock pins, 55 register clock gates
   cts: 12 tap regions
   cts: 46 clock gate copies
   cts: trunk of 24 buffers to 12 taps
   cts: clock slew round 0: worst 119.6 ps at SS, 45 nets over their limit, 296 cells resized, 16 nets split
   cts: clock slew round 1: worst 101.3 ps at SS, 13 nets over their limit, 34 cells resized, 0 nets split
   cts: clock slew round 2: worst 98.8 ps at SS, 11 nets over their limit, 0 cells resized, 2 nets split
   cts: clock slew round 3: worst 98.8 ps at SS, 11 nets over their limit, 0 cells resized, 0 nets split
   cts: balanced: registers 461.0 to 544.0 ps at SS (skew 83.0 ps, mean 493.0 ps), group means 482.7 to 506.2 ps
   cts: balanced: gated mean 492.8 ps, ungated mean 493.3 ps, port registers 1858 within 51.0 ps of the mean
   cts: legalised: SRAMs 199.7 to 262.3 ps at FF, registers from 252.4 ps (mean 264.5 ps), worst SRAM input hold 13.6 ps (planar_unit.corner_map.macro), 2 misses
   timing: worst setup slack -69.8 ps, total negative slack -1065.9 ps
   cts: shift mode: worst hold slack 15.5 ps

On this placement the tree started with 45 nets over their estimate limit (``cts_r18`` on route_r9's
placement: 18) and a register skew of 83.0 ps (``cts_r18``: 43.0 ps). The worst nets after the
slew repair were two split nets (98.8 and 78.4 ps) and, below them, the builder's upper nets of two
gated trees in ``candidates``.

Trial ``cts_r19``: the same placement, the tree stage with the clock net split turned off (one line
in a copy), at 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - route_r12 (split on)
     - cts_r19 (split off)
   * - nets split
     - 18
     - 0
   * - worst tree net after the slew repair
     - 98.8 ps (``clock_split_4_out``)
     - 100.2 ps (``clknet_1_0_0_candidates.skid_clock``)
   * - register skew at SS, after balancing
     - 83.0 ps
     - 71.7 ps
   * - port registers within
     - 51.0 ps
     - 42.2 ps
   * - setup at SS at the end of the stage
     - -69.8 ps (total -1,065.9)
     - -74.4 ps (total -1,025.2)

The split neither mends nor causes the slow nets on this placement: without it the builder's upper
nets of the gated trees of ``candidates.skid_clock`` (100.2 ps) and ``candidates.entry_clock``
(82.8 ps) are the worst, each a BUFx12f at its largest size whose wire sets the slew. With it the
skew is 11.3 ps larger and the setup 4.6 ps better. It stays in, and the gated trees' upper nets are
listed as the cause to mend at the tree stage.

Global route
------------

.. code-block:: text

   timing: worst setup slack -148.9 ps, total negative slack -4532.5 ps          (before repair)
   global route: useful skew round 0: 92 moves, setup -134.5 ps, total -2581.8 ps at SS
   global route: useful skew round 1: 33 moves, setup -137.9 ps, total -2446.5 ps at SS
   global route: repaired: setup -31.4 ps, total -68.5 ps at SS
   cone pull: candidates.entry_fits$_DFFE_PP_, candidates.entry_bi$_DFFE_PP_: 45 of 61 cells whose loads are all in the cone moved, -34.0 to 11.6 ps, taken back
   cone pull: worst slack -50.9 ps after the moves against -34.0 ps before, every move taken back
   global route: after the cone pull: setup -35.0 ps, total -78.1 ps at SS
   global route: useful skew after repair, round 0: 4 moves, setup -17.4 ps, total -34.9 ps at SS
   global route: hold on placement estimates, now 2.6 ps on the global routes
   global route: delay cells trimmed on the global routes: setup -13.6 ps, total -24.6 ps at SS, hold 15.0 ps at FF
   cells: 129561, 17064.7 um2, SLVT 17.1%
   global route: shift mode crossings: hold 14.1 ps at FF
   [ERROR EST-0104] inconsistent parasitics state

The stage reached the best setup of any global route of this block so far (-13.6 ps, total
-24.6 ps; trial ``grt_r14``, which became route_r11, ended at -34.8 ps and -414.2 ps). The cone
pull found the detour of trial ``grt_r16a`` again (``entry_fits``: 389 um of wire for 178 um) and
mended the group (-34.0 to +11.6 ps), but the moves made other paths worse (-50.9 ps for the
block), so every move was taken back as the script provides.

The stop: after its checkpoint the stage times the clock crossings in shift mode and repairs hold
there when it is under the 15 ps margin. At 14.1 ps it started the repair, and the estimator
stopped on EST-0104. Before it, the stage had estimated the parasitics from the global routes
alone, after the trim's edits had been made on placement estimates; the same sequence stopped
trials ``grt_r13`` to ``grt_r16`` at other repairs, and estimating from placement and then from the
global routes (``estimate_skew_round``) cleared it there. c65d51f does the same before the shift
repair and after it. Trial ``grt_r20`` ran the stage of c65d51f on this run's tree at 8 threads
(59 min 32 s, beside the next run's placement and tree): every figure up to the stop was the same
to the tenth of a picosecond, the shift repair then ran and took the crossings from 14.1 to 15.1 ps
at FF, and the stage ended normally.

Since the stage had written ``5_1_grt.odb`` before it stopped and make leaves a failed recipe's
target in place, a second ``make signoff`` in the same folder would have routed the block without
the shift repair. c65d51f adds ``.DELETE_ON_ERROR`` so that a failed or stopped stage leaves no
checkpoint.

Run time
--------

Had the run gone on at route_r9's times, the detailed route (2 h 22 min), the ECO stage (about 15
min, or up to 75 more when its router runs), finish and the sign-off run (54 min) would have taken
it to about 7 h 50 min, against the six hours asked for. About 25 minutes of it was the metal
check of the supply grid repeated in the pdn, tree, global-route and ECO stages, which d1c1a76
keeps at placement and finish only.
