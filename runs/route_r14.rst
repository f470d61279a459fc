Run route_r14: make signoff on the RTL of 6647367
=================================================

``route_r14`` is one ``make signoff`` in a fresh clone of 6647367 with an empty build folder, at the
pinned 8 threads. 6647367 changes the candidate store only: prediction blocks tagged candidate 6
or 7 fail their input check, and an evaluated CU finishes once its last final block has been sent.
The flow's scripts are those of 3071b73. The run started at 00:10:40, alone on the machine apart
from one CI run (00:31 to 00:43) and the bench runs of the new tests.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - time
   * - technology set-up and synthesis
     - 00:12:56
     - 2 min 16 s
   * - floorplan and pdn
     - 00:13:01
     - 5 s
   * - global placement
     - 00:27:03
     - 14 min 2 s
   * - placement
     - 00:35:45
     - 8 min 42 s

Synthesis and placement
-----------------------

Synthesis (``make build/synth/timing.rpt`` in the clone, ideal clocks at SS): +148.3 ps setup,
109,494 cells, 37,325.6 um2 with the SRAMs (route_r13 on the RTL before 6647367: +145.2 ps). The
margin table asks +210 ps at this stage, so it is 61.7 ps short.

Placement ended at +47.0 ps at SS (total 0), with 18,176 cells swapped to SLVT (18.0% of 119,305
logic cells); the stage repairs to its 75 ps margin and is 28.0 ps short of it. route_r13 read
-9.4 ps at the same stage. The worst endpoints are ``orig_ready`` (+47.0 ps),
``candidates.entry_fits`` and ``entry_bi`` (+56.2 and +58.4 ps, the input checks that 6647367
padded) and ``recon_ready`` (+58.7 ps). Scan: 16 chains of 882 to 883 flops, 3 lockup latches.

Clock tree
----------

The tree stage ran from 00:35:45 to 01:00:57 (25 min). 13 gate groups were cut for their span (52
gate copies). The slew repair ended at 73.2 ps at SS on ``clock_split_13_out`` (a BUFx12f at its
largest size) with 15 nets over their 42 ps estimate limit (route_r13: 58.7 ps). Balance:

.. code-block:: text

   cts: balanced: registers 448.4 to 496.7 ps at SS (skew 48.4 ps, mean 469.6 ps), group means 459.5 to 477.1 ps
   cts: balanced: gated mean 468.9 ps, ungated mean 470.9 ps, port registers 1858 within 27.1 ps of the mean
   cts: legalised: SRAMs 195.7 to 255.1 ps at FF, registers from 240.0 ps (mean 251.5 ps, ...), worst SRAM input hold 15.8 ps (...), 1 misses
   timing: worst setup slack -31.2 ps, total negative slack -73.6 ps
   cells: 128393, 16830.9 um2, SLVT 16.7%
   cts: shift mode: worst hold slack 15.0 ps

Setup -31.2 ps at SS (total -73.6 ps) meets the stage's -45 ps margin (route_r13: -69.7 ps, total
-1,122 ps). The worst endpoints are the clock-gate enables of two prediction stores (-31.2 and
-30.3 ps) and ``candidates.entry_fits`` (-0.6 ps). Register skew 48.4 ps misses the stage's 40 ps
target (route_r13: 54.0 ps). One SRAM, ``candidates.candidate[2].list[1]``, is clocked 3.6 ps
after the register mean at FF (the lead limit), with its input hold at 22.1 ps.

Global route
------------

The stage ran from 01:00:57 to 01:27:48 (26 min 51 s; route_r13 52 min).

.. code-block:: text

   timing: worst setup slack -141.2 ps, total negative slack -1332.4 ps          (before repair)
   global route: useful skew round 0: 42 moves, setup -141.2 ps, total -680.1 ps at SS
   global route: useful skew round 1: 2 moves, setup -141.2 ps, total -675.0 ps at SS
   global route: repaired: setup 0.0 ps, total 0.0 ps at SS
   cone pull: no cone moved
   global route: hold on placement estimates, now 8.6 ps on the global routes
   hold trim: 9 cells looked at, 6 trimmed (0 removed, 6 downsized), setup -7.0 to 3.9 ps and TNS -19.2 to 0.0 ps at SS, hold 9.9 to 9.9 ps at FF (41 s)
   global route: delay cells trimmed on the global routes: setup -12.9 ps, total -12.9 ps at SS, hold 15.0 ps at FF
   cells: 128808, 16874.8 um2, SLVT 16.7%
   global route: shift mode crossings after repair: hold 16.5 ps at FF

The repair met setup on the global routes (0.0 ps) for the first time on this block; the hold
repair on placement estimates and the second hold pass then left one endpoint,
``planar_unit.port_data[76]`` (a ``recon_data`` input capture), at -12.9 ps (total -12.9 ps).
route_r13 ended its global route at -18.7 ps (total -65.4 ps) on the RTL before 6647367. Hold
15.0 ps at FF, shift crossings 16.5 ps. The detailed route started at 01:27:48.

Detailed route
--------------

The route stage ran from 01:27:48 to 03:04:52 (1 h 37 min, of which the router 1 h 30 min at 8
threads, peak 43.5 GB). Violations after each iteration: 28,300, 4,073, 2,559, 125, 11, 0 (six
iterations; route_r11 needed seven, from 26,858).

ECO and finish
--------------

The ECO stage (03:04:52 to 03:20:02) extracted the routed block in its own session and timed it
at every corner:

.. code-block:: text

   eco: before: 0 slew and capacitance violations over the corners
   eco: before: SS setup -42.1 ps (total -168.2), hold 15.4 ps (total 0.0)
   eco: before: TT setup 106.7 ps (total 0.0), hold 14.1 ps (total 0.0)
   eco: before: FF setup 146.8 ps (total 0.0), hold 4.9 ps (total 0.0)
   eco: after setup repair: worst setup slack -6.9 ps, worst hold slack 4.9 ps
   eco: 0 cells added, 0 moved or resized, 4 threshold-voltage swaps, 0 reconnected in place; 0 nets to route again, 0 of them only for changed pins
   eco: after: SS setup 2.7 ps (total 0.0), hold 15.4 ps (total 0.0)
   eco: after: FF setup 146.8 ps (total 0.0), hold 4.9 ps (total 0.0)
   eco: after: shift mode crossings: FF hold 4.9 ps

The routed block read -42.1 ps at SS on the flow's extraction, 29.2 ps below its global route
(route_r11 lost 29.0 ps the same way). The misses were on the write-data registers of
``candidates.candidate[0].list[0].prediction_store`` (-42.1 to -28.7 ps). Four threshold-voltage
swaps took the block to +2.7 ps at SS, and since a swap keeps the cell's footprint and pins, no
net was routed again (``5_3_eco_route.txt``: none). Hold stays positive at every corner (4.9 ps
at FF), over the sign-off limit of 0 but under the flow's 15 ps margin. Fill, the final database,
the netlist and the GDS followed (03:20 to 03:23; 198,912 router patches on 132,604 nets in the
GDS).

First sign-off: 14 open nets
----------------------------

``make signoff`` then started the sign-off run beside the views and the own checks (03:23). By
03:55 it had found the block open:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 437 s
         fail opens: 14 of 133262 nets open: net35156 (_105939_/A on M1 at 48.312 213.102 um does not reach _105921_/A), ...
   FAIL  electrical   13 of 14 items passed, 485 s
         fail pending/*: nothing fails under the pending row bouzouki:electrical: remove the row
   FAIL  parasitics   0 of 3 items passed, 485 s
         fail SS: 14 of 132618 loaded nets have no or partial parasitics (unrouted or open?): _000909_, _000910_, _000911_, _000912_, _010981_ and 9 more
   FAIL  slack        39 of 40 items passed, 488 s
         fail pending/*: nothing fails under the pending row bouzouki:slack: remove the row
   FAIL  routing      5 of 6 items passed, 1639 s
         fail opens: 14 of 133260 signal nets open: ...
   PASS  gatesim      24 of 24 items passed, 1696 s

size, structure, placement, design, crossings, grid, bench, coverage, equiv, corners, power,
macros and ir passed as well; drc, clocks and the rest had not reported when the run was stopped.
Setup and data-pin slew passed, so the class rows of ``signoff/pending`` for them failed as rows
with nothing under them.

The 14 nets were the nets of the four cells that the ECO had swapped (``_111819_``,
``_111820_``, ``place35156``, ``place30232``): they had wires in ``5_2_route.odb`` and none in
``5_3_eco.odb``. The ECO's own wire removal had found no net to route, but
``global_route -end_incremental`` removes the wires of every net on a cell whose master changed,
a threshold-voltage swap included, so the block went to fill and the GDS with 14 unrouted nets.
The ECO stage had never run its repair on a signed-off block before (route_r9 and route_r11 ran
with it off). e34ff32 records which nets have wires before the repair and sends every one that
has lost them to the ECO router.

At 04:28 the run was stopped, the clone moved to e34ff32 (ECO script only; every earlier stage
kept by its content stamp) and ``make signoff`` started again; it reran the ECO stage and
everything after it.

ECO again with e34ff32, and the router's stop
---------------------------------------------

The ECO stage ran again from 04:28:46. The repair made the same four swaps (-6.9 ps after the setup
repair) and now sent their nets to the router:

.. code-block:: text

   eco: 0 cells added, 0 moved or resized, 4 threshold-voltage swaps, 0 reconnected in place; 0 nets to route again, 0 of them only for changed pins
   eco: 14 nets lost their wires in the incremental global route; 14 nets to route again
   eco: guides kept on 14 nets

The ECO router (its own session, 8 threads, 40 GB) took 43 minutes for its first pass over the
block (706 violations), 581 after the second, and then stopped at 05:48:33 in its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin planar_unit.engine.left_difference\[76\]$_DFF_P_/SI does not have access point

That register is none of the swapped cells. make stopped with the stage failed (no
``5_3_eco.odb``). With 2 h 20 min of the session left, ``make signoff PNR_ECO=0`` was started at
05:49 in the same clone: the ECO stage then passes the routed block on unchanged, without the
four swaps, and fill, the GDS, the views, the sign-off run and the own checks follow. The
sign-off rows in ``signoff/pending`` were rewritten for that block before its sign-off run: the
clock-pin slew at TT (62.9 ps on one pin in both modes, read by ``signoff run --only clocks`` on
the first final block, whose tree the ECO did not touch) and setup at SS; the data-pin slew row
was dropped, since that item passed in the first sign-off.

Sign-off of the final block (PNR_ECO=0)
---------------------------------------

``make signoff PNR_ECO=0`` (05:49:09) passed the routed block on unchanged from the ECO stage
(05:54), filled it and wrote the GDS (06:04), and ran ``signoff run -j 8 --record`` with the
pending rows of 9cf413c beside the views, the four-state run, the floorplan check and the own
checks:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 1042 s
         fail setup/func/SS: -0.037879 ns (at least 0), candidates.skid_valid$_SDFF_PP0_/QN to
              candidates.candidate[0].list[0].prediction_store.macro_write_data[140]$_DFF_P_/D; 8 of 31665 endpoints miss, by 0.1499 ns in all
   PASS  lvs          7 of 7 items passed, 606 s
   PASS  electrical   13 of 13 items passed, 1033 s
   PASS  parasitics   3 of 3 items passed, 1036 s
   PASS  routing      6 of 6 items passed, 2512 s
   PASS  drc          3 of 3 items passed, 2558 s
   OPEN  clocks       14 of 16 items passed, 2895 s
   SIGNOFF OPEN bouzouki (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: everything that failed is on the pending list, and the block is not
signed off. Setup misses by 37.9 ps at SS on 8 endpoints, all on the write-data registers of
``candidates.candidate[0].list[0].prediction_store`` (the paths that the ECO's swaps had mended),
and the register clock-pin slew at TT is 62.9 ps on one pin in both modes
(``candidates.candidate[4].list[1].prediction_store.read_done``). Hold passes at every corner in
both modes (worst +4.1 ps at FF in shift, +6.4 ps at FF in func). Figures from the report: 58.0 mW,
static IR drop 1.99% (13.9 mV), clock skew 77.9 ps and port registers within 32.5 ps, utilisation
55.2%, 1,335 mm of wire, 0 DRC violations; ``runs/signoff.csv`` holds the recorded figures.

Own checks on the final block:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run (``make xcheck``)
     - pass
   * - floorplan check
     - pass
   * - SLVT share
     - pass, 21,544 of 128,811 logic cells (16.73%)
   * - clock slew on every tree pin
     - fail: 10 of 19,034 tree pins over 60 ps at SS, 4 at TT and FF; worst
       ``clkbuf_leaf_25_candidates.operand_clock/A`` 89.7 ps at SS, the register pin
       ``read_done`` above 67.7 ps
   * - flat timing (the flow's extraction)
     - fail: setup -42.1 ps at SS func (total -181.6 ps); hold +6.2 ps at FF func, +3.2 ps at FF
       shift
   * - SRAM power
     - pass, 46.14 mW for the 18 macros
   * - scan shift simulation of the final netlist
     - pass, all 16 chains flush (901 bits compared on each, 0 wrong, 0 unknown)
   * - RC and slack correlation (``check-rc``)
     - fail: M2 to M6 within 2.9% of extraction, M7 -6.0%, clock nets +6.8% (limit 5%); 51.9%
       of the 1,000 worst setup endpoints within 15 ps (limit 90%), 14 beyond 40 ps (largest
       +52.3 ps)
   * - stage margins against the signed-off -37.9 ps
     - pass (07:20)

.. code-block:: text

   stage        parasitics         slack  margin     less  difference
   synthesis    none               148.3   210.0    -61.7       -23.8
   2_floorplan  none               134.2   195.0    -60.8       -22.9
   3_place      placement           47.0    75.0    -28.0         9.9
   4_cts        placement          -97.9   -45.0    -52.9       -15.0
   5_1_grt      global_routing     -14.4     0.0    -14.4        23.5
   5_2_route    extracted          -42.1     0.0    -42.1        -4.2
   stage margins: pass

Every stage's slack less its margin is within 25 ps of the signed-off slack. The tree stage reads
-97.9 ps here, on placement estimates of its checkpoint, where the stage itself printed -31.2 ps.
``make signoff`` ended at 07:20:38 with exit
status 2, from the own checks that failed (clock slew, flat timing, RC correlation).

Stage times of the whole run: synthesis to the global route 1 h 17 min, detailed route 1 h 37 min,
first ECO and finish 18 min, first sign-off stopped after 65 min, second ECO stopped after 80 min,
the ECO without repair, finish and GDS 15 min, sign-off run 51 min (06:04 to 06:55), the own checks and the stage margins to 07:20.
