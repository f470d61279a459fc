Run route_r7: the designed clock tree through routing
=====================================================

Run ``route_r7`` takes the fixes of this round through the physical flow on a fresh netlist, so
that each can be judged at the stage where it first shows. It is a development run, not the
kept sign-off run: it was started in a clean clone at commit b2689d3 and moved forward between
stages with ``make -o`` on the finished checkpoints, as the later fixes landed. Every move left
the inputs of the finished stages alone, except the tech set-up (the clock gate condition of
commit f41afbc changes only the ICG cells) and the margin table, which the placement stage had
already used at its old values. Threads were pinned at 8.

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time
   * - synthesis to placement
     - b2689d3
     - 50 min
   * - clock tree
     - 82e7f3e
     - 44 min
   * - global route with repair
     - 4de3085
     - 54 min (7 min of it pin access)
   * - detailed route
     - 4de3085
     - see below

Synthesis and placement
-----------------------

Synthesis now keeps every register array whole (no ``opt_mem`` or ``opt_mem_widen``), which gives
108,790 cells against 109,587, and the stitch ends every chain in clk with each synchroniser's
first stage followed by its second. Placement ended at -13.9 ps at SS (route_r6: -24.3 ps) with
118,210 cells, 16 chains of 879 and 880 flops, and the floorplan check passed (utilisation
51.90%, outline as fixed).

Clock tree
----------

The register tree is built by ``clock_trunk.tcl`` and balanced by ``clock_balance.tcl``:

.. code-block:: text

   cts: 12 tap regions
   cts: 42 clock gate copies
   cts: trunk of 23 buffers to 12 taps
   cts: balanced: registers 440.9 to 487.5 ps at SS (skew 46.6 ps, mean 469.4 ps), group means 463.2 to 475.9 ps
   cts: balanced: gated mean 469.4 ps, ungated mean 469.4 ps, port registers 1858 within 28.5 ps of the mean
   cts: branch built: SRAM branch misses its target (lead 29.1 ps, spread 12.0 ps)
   cts: pclk delay line of 15 buffers, mean register arrival 431.7 ps against clk 436.1 ps at SS (gap 4.3 ps), gap 14.4 ps at FF
   cts: shift mode: worst hold slack 15.0 ps

The register skew came down from 156.6 ps to 46.6 ps and the port registers lie within 28.5 ps
of the mean (81.8 ps of port skew at sign-off in route_r6). The pclk line measured its own step
each round and stopped 4.3 ps short of the core mean, against a 126 ps overshoot in route_r6.
The stage still missed three targets: the SRAM lead (27.9 ps after legalisation against 40 ps),
the clock slew (34 nets over 55 ps at SS, worst 107.4 ps on a gate copy that the builder left
unbuffered) and setup, which stood at -188.2 ps after the hold repair at FF.

Two causes lie behind that setup figure. The SRAM gates clock 80 to 119 ps ahead of the register
mean at SS, so their enables miss by up to 114 ps (``runs/sram_gates_r7.rst``). And the hold
repair at FF put 6,930 buffers in, one of which (an HB4xp67 of 119 ps at SS on
``emission.em_pl_block[3]``) sits in front of a cone of 437 planar engine endpoints that were
already 49 ps short. Of the 1,518 failing endpoints, 506 had a hold buffer on the path, and 349
of those would have passed without it.

Global route
------------

The stage now reads the constraints after the first estimate, repairs hold on placement estimates
with one incremental route, and keeps new hold cells out of the SRAM pin strips:

.. code-block:: text

   timing: worst setup slack -210.6 ps, total negative slack -121273.6 ps
   [INFO RSZ-0051] Resized 2111 instances: 147 up, 0 up match, 0 down, 1964 VT
   global route: hold on placement estimates, now -3.0 ps on the global routes
   timing: worst setup slack -74.9 ps, total negative slack -43331.4 ps
   cells: 127919, 16860.7 um2, SLVT 4.5%

Setup after the repair is -74.9 ps against -156.1 ps in route_r6, with 5,120 fewer cells, and the
hold repair took two rounds of a few minutes where route_r6 spent 30. The worst endpoints are the
SRAM gate enables.

Detailed route
--------------

The router now runs to convergence on 8 threads. Its first iteration left 26,947 violations
after 39 min, at a peak of 42.4 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26947.
   [INFO DRT-0267] cpu time = 04:49:51, elapsed time = 00:38:54, memory = 39984.53 (MB), peak = 42370.53 (MB)
   [INFO DRT-0267] cpu time = 06:56:56, elapsed time = 00:55:48, memory = 40971.06 (MB), peak = 44245.91 (MB)

The second iteration left 3,763 violations after 56 min (route_r6: 3,940 after its second, where
its cap stopped it). Without the cap the router went on:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 26,947
     - 38 min 54 s
   * - 1
     - 3,763
     - 55 min 48 s
   * - 2
     - 2,527
     - 29 min 12 s
   * - 3
     - 96
     - 13 min 16 s
   * - 4 to 6 (guide tiles)
     - 14, 13, 13
     - 6 min 25 s
   * - 7 (stubborn tiles)
     - 8
     - 7 min 3 s
   * - 8 (guide tiles)
     - 8
     - 9 s

After that the count stayed at 8 through the router's last iteration (63), and the stage ended
after 197 min with 8 violations left. The
router's process reached 44.7 GB of the machine's 47 GB, so 8 threads is the most it can take
here, and nothing else can run beside it.

Checks run on the way
---------------------

``signoff run --only equiv,structure`` on the clock-tree database passed (equiv with the 42 clock
gate copies). ``--only crossings`` failed on one item, the shift-mode reset entry of the
configuration, which matched nothing once the SDC held both resets high in shift; with the entry
removed the check passed.

Routed and extracted
--------------------

The ECO stage ran with ``PNR_ECO=0``: it saved the routed block before extracting and timed it at
SS, TT and FF in func with the flow constraints read after the SPEF, without repair:

.. code-block:: text

   eco: before: SS setup -102.8 ps (total -41625.1), hold 22.7 ps (total 0.0)
   eco: before: TT setup 33.4 ps (total 0.0), hold 14.3 ps (total 0.0)
   eco: before: FF setup 68.3 ps (total 0.0), hold -1.0 ps (total -3.7)

.. list-table::
   :header-rows: 1

   * - routed, extracted, func
     - route_r6 (sign-off)
     - route_r7 (flow's extraction)
   * - setup at SS
     - -132.6 ps
     - -102.8 ps
   * - hold at SS, TT, FF
     - -65.3, -58.4, -60.7 ps
     - +22.7, +14.3, -1.0 ps
   * - cells after global route
     - 133,039
     - 127,919
   * - routing violations
     - 3,940 (capped)
     - 8

Hold, missed by 60 ps at every corner in route_r6, is now within 1 ps at FF, since the repair
counts the port budgets from the same register as sign-off. Setup is 30 ps better and is led by
the SRAM clock gate enables. The finish stage then filled the block and streamed it (197,108 router patches on 131,726 routed
nets, 15 min); ``runs/route.png`` is drawn from that GDS. Not run: the ECO repair (``PNR_ECO=1``) and the views.

``signoff run --only lvs`` on the final block passed every item (268 s), where route_r6 had 222
shorts; its only failure was the pending row ``bouzouki:lvs``, which is removed.

Sign-off of the final block
---------------------------

``signoff run signoff/bouzouki.toml -j 6`` on the final block (checkout at commit bac10c8 with
``build`` pointing at this run's netlist, database and GDS) took 68 minutes and ended SIGNOFF FAIL.
Every group passed except the following (the lock check had no lock in that scratch checkout):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 88 pins over; worst _154479_/A2 0.4201 ns (at most 0.32)
   OPEN  slack        35 of 39 items passed
           fail setup/func/SS: -0.10217 ns (at least 0), candidates.candidate[0].list[1].prediction_store.read_done
                to candidates.operand_p1_n[95]; 1549 of 31575 endpoints miss
           fail output_setup/func/SS: -0.03073 ns (at least 0), core_reset.stages[1] to recon_ready
           fail hold/func/FF: -0.001444 ns (at least 0), pred_data[209] to candidates.skid_data[209]; 7 endpoints
           fail hold/shift/FF: -0.001444 ns (at least 0), the same 7 endpoints
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 74.574 ps (at most 60), candidates.bypass_data[62]$_DFF_P_/CLK; 14 of 14088 pins over
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 8, rd_out[0] of a macro next to the macro below
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row bouzouki:drc: remove the row

The DRC deck passes (route_r6 had 40,725 V1.M2.EN.2 and 2,452 M3.S.6 markers in 162 windows), as
do lvs, crossings, structure, equiv, rtl, gatesim, power, ir and the port-register skew of the
clocks group. In shift mode only the 7 FF hold endpoints miss, where route_r6 missed hold by
223.5 ps and removal by 275.2 ps. The slew misses of the electrical group and the small hold
misses are what the ECO stage repairs, which was off. The 8 routing violations are the macro
stacking fixed in commit ff0174f.
