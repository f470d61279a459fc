Run route_r8: registered generator ports, a lead per SRAM and port-fed gates
============================================================================

Run ``route_r8`` is ``make signoff PNR_THREADS=8`` in a clean clone, started at commit 61eb510
(synthesis and placement) and continued at commit 713d242 from the clock tree on, when the
port-fed gate step landed. The content stamps kept synthesis and placement, and the clock tree
stage ran again. It is the first run with the planar generator's registered macro ports
(e594a56), the macro stacking gap (ff0174f), the lead per SRAM (4eb35b9), the leaf buffer
placement (61eb510) and the port-fed gate enables (9784961). The hold cell trim (71799b4) came
later and is not in it.

Synthesis and placement
-----------------------

Synthesis gave 109,189 cells (37,279 um2), 399 more than route_r7's 108,790, for the new port
registers and their window. The placed block has 119,800 cells (15,800.9 um2 of standard cells,
SLVT 2.6%) and its setup slack at SS is +6.0 ps with no negative endpoint, where route_r7 placed
at -13.9 ps. Synthesis to the placed block took 46 min 35 s at 8 threads.

Clock tree
----------

.. code-block:: text

   cts: 41 leaf buffers moved to the centre of their registers
   cts: balanced: registers 432.9 to 472.1 ps at SS (skew 39.2 ps, mean 448.5 ps), group means 437.5 to 456.9 ps
   cts: balanced: gated mean 448.1 ps, ungated mean 449.3 ps, port registers 1858 within 15.6 ps of the mean
   port gates: candidates.orig_gate.icg from orig_valid: enable -198.0 -> 35.5 ps at SS, ... 2 copied
   port gates: candidates.entry_gate.icg from pred_valid: enable -60.5 -> 25.7 ps at SS, ... 2 copied
   [INFO RSZ-0032] Inserted 4535 hold buffers.
   cts: legalised: SRAMs 182.1 to 239.4 ps at FF, registers from 227.7 ps (mean 239.2 ps),
        worst SRAM input hold 13.4 ps (planar_unit.line_buffer\[0\].memory.macro), 3 misses
   timing: worst setup slack -62.2 ps, total negative slack -18588.6 ps
   cts: shift mode: worst hold slack 15.0 ps

.. list-table::
   :header-rows: 1

   * - at the clock tree
     - route_r7
     - route_r8
   * - worst setup at SS
     - -188.2 ps
     - -62.2 ps
   * - total negative slack at SS
     - -71,312.7 ps
     - -18,588.6 ps
   * - register skew at SS
     - 46.6 ps
     - 39.2 ps (target 40)
   * - port registers from the mean at SS
     - 28.5 ps
     - 15.6 ps
   * - worst clock net slew at SS (placement estimate)
     - 107.4 ps
     - 64.4 ps
   * - hold cells of the FF repair
     - 6,930
     - 4,535
   * - cells
     - 127,742
     - 128,868


The worst setup paths are now inside the transform datapath (``datapath.block_intra``) and the
planar engine's adder stage, which the global-route repair is there for. The three line buffers
end 0.6 to 1.6 ps under the tree stage's 15 ps hold margin on their inputs at FF after
legalisation (13.4 ps worst), since their ports now come straight from flops and each was moved
2 to 3 cells later for its enable. That is still 13.4 ps of hold slack. The stage took 46 minutes.

Global route
------------

Setup at SS read -126.8 ps on the global routes before repair (route_r7 -210.6 ps). The repair
took it to -64.7 ps and -28,801.8 ps in total (route_r7 -74.9 and -43,331.4), with 2,736 cells
resized (2,624 Vt swaps) and 22 buffers, SLVT 4.4% of 129,089 cells. No overflow. The stage took
about 35 minutes.

.. code-block:: text

   timing: worst setup slack -64.7 ps, total negative slack -28801.8 ps
   timing: group reworked worst setup slack -49.0 ps
   timing: group path delay worst setup slack -42.8 ps

The worst endpoints are control registers of the candidate store (``entry_fits``, ``next_lists``,
``next_dir``, -60 to -65 ps) and the planar engine's adder stage (-48 ps). The repair worked on 184
of its 1,840 violating endpoints, the 10% it is set to.

One crossing path got worse than at the tree: ``registers.request_index[0]`` (pclk) to
``bcw_ld[22]`` misses func's one-period bound by 42.8 ps, because the shift-mode hold repair of
the tree stage put four HB4 cells on it (440 ps at SS), where shift's 10 ns period hid the bound.
That repair now keeps the bound in its session (commit b4d9ea2, not in this run). The ECO stage
times func only and may take those cells off again, which sign-off's shift hold would show.

Detailed route
--------------

With the stacked macros 0.432 um apart the router converged: 0 violations after seven iterations
in 2 h 18 min at 8 threads (peak 43.4 GB), where route_r7 stopped at the same 8 violations from
its ninth iteration to its 64th (3 h 17 min).

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 27,437
     - 43.0
   * - 1
     - 3,574
     - 55.1
   * - 2
     - 2,137
     - 22.7
   * - 3
     - 74
     - 10.4
   * - 4 and 5 (guides tiles)
     - 6
     - 3.1
   * - 6 (stubborn tiles)
     - 0
     - 4.0


The ECO stage followed at 03:51.

ECO
---

Extracted by the flow, the routed block read as follows before the repair (func):

.. code-block:: text

   eco: before: SS setup -88.5 ps (total -29730.6), hold 15.9 ps (total 0.0)
   eco: before: TT setup 36.7 ps (total 0.0), hold 8.7 ps (total 0.0)
   eco: before: FF setup 96.5 ps (total 0.0), hold -1.2 ps (total -2.1)
   eco: after setup repair: worst setup slack -43.8 ps, worst hold slack -1.2 ps
   eco: delay cells, round 1: 1, worst hold slack 0.1 ps
   eco: 3 cells added, 2334 threshold-voltage swaps, 103 moved, resized or reconnected; 312 nets to route again

Setup lost 23.8 ps from the global routes to the routed block (-64.7 to -88.5 ps at SS), where
route_r7 lost 27.9 ps. The repair took it to -43.8 ps on the ECO's own timing in 12 minutes. The
router then started in the same session, beside three corners of timing and their parasitics,
passed the machine's 47 GB and was killed by the kernel (49.0 GB resident). The router now runs in
a session of its own (commit 547acd6), and the stage was run again from the routed block with
``make -o`` on the earlier checkpoints, since the pull of that commit into the run's clone also
brought tree-stage changes that the run does not carry.
That pull first restarted the tree stage, which was stopped within a minute; its log
(``4_cts.log``) was overwritten then, so the tree figures above are the ones read from it before.

The rerun repaired the same way (setup -43.8 ps and hold +0.1 ps on the ECO's timing, 312 nets to
route again) and saved the block. The router in its own session then passed 45 GB as well and
reported 1,883,665 violations at 30% of its first pass, where the routed block had none, so it was
stopped at 04:42. Its session had read the saved block with the guides of the 312 nets only and
routed with ``-no_pin_access``. Why the router sees the untouched routed nets as violating after
the save and load was not found in this run. The block then went to fill and the GDS with
``PNR_ECO=0``, so that the routed, unrepaired block can be signed off for its figures.

Fill and GDS
------------

With ``PNR_ECO=0`` the ECO stage passed the routed block on (``eco route: nothing to route``,
``eco report: no repair``), and the finish stage filled it (223,315 fillers) and streamed it with
197,906 router patches on 132,896 routed nets, in 17 minutes. ``runs/route.png`` is drawn from that
GDS.

Sign-off of the unrepaired block
--------------------------------

``make signoff PNR_ECO=0`` with ``-o`` on the checkpoints up to the routed block ran
``signoff run -j 8`` on that GDS in 56 minutes (05:32 to 06:28). The own checks and views that the
target starts beside it were stopped at once, since without the ``-o`` options, which make does not
pass on, they would have rebuilt the tree stage; they did not run on this block. The verdict:

.. code-block:: text

   SIGNOFF FAIL bouzouki (not signed off): 23 passed; failed: routing, clocks; open: slack, electrical, record
   fail pending/*: nothing fails under the pending row bouzouki:routing: remove the row
   fail pending/*: nothing fails under the pending row bouzouki:clocks: remove the row
   fail slew/func/SS: 267 pins over; worst _156394_/B1 0.4159 ns (at most 0.32)
   fail setup/func/SS: -0.089107 ns (at least 0), cand_data[31] to candidates.next_dir[1]$_DFF_P_/D; 1324 of 31657 endpoints miss
   fail hold/func/FF: -0.000999 ns (at least 0), recon_data[48] to planar_unit.port_data[48]$_DFF_P_/D; 2 of 31650 endpoints miss
   fail hold/shift/FF: -0.0065 ns (at least 0), registers.request_index[2]$_DFFE_PP_/QN to bcw_ra[8]$_SDFFE_PP0P_/D; 32 of 31667 endpoints miss
   PASS  drc          3 of 3 items passed (162 of 806 windows)
   PASS  lvs          7 of 7 items passed

Routing and the clocks pass, so their two pending rows go: the macros apart gave a clean route and
the leaf buffers at their registers a clock-pin slew of 45.0 ps at TT against 60 (route_r7: 74.6).
Port-register skew is 31.7 ps at SS against 45.45. What is left is the ECO stage's work (slew on
broadcast nets, setup, hold at FF) and the shift-mode crossings at FF, which the tree stage had
repaired on placement estimates.

The worst setup path is an input: ``cand_data[31]`` is budgeted from the reference register
``planar_unit.left_column[441]`` (485.2 ps at SS with the late derate), and the capturing
register's clock arrives at 419.0 ps with the early derate. The two branches share only the
clock root, so about 44 ps of the 65 ps between them is the 5% derate on 450 ps of unshared
insertion, and 163 ps of the path's 495 ps is wire, 88.1 ps of it on one net of 24 loads.

The slew misses sit on broadcast nets of 40 to 60 loads over 50 to 60 um. One of them
(``net34420``, 55 loads, driven by ``place34421``) is routed on 91 um of M3, 59 um of M2 and 12 um of
M4 with 290 vias; its extracted resistance is 10.1 kohm, which rc.tcl's per-layer values give
within 3% from that geometry, but the global routes had its far pins at 291.6 ps of slew, against
420.9 ps routed (flow extraction). The ECO stage's repair_design mends such nets once they are
extracted.

Own checks and views of the unrepaired block
--------------------------------------------

``make -k views xcheck check-floorplan check-slvt check-clock-slew check-flat-timing
check-sram-power check-scan-shift check-rc check-sram-branch`` with ``-o`` on every checkpoint,
11:12 to 12:56 beside other runs at 3 and 4 threads:

.. code-block:: text

   view lef: bouzouki 303.264 x 254.880 um, signal pins 296 on M4, 391 on M5, 202 on M6, VDD and VSS on M9, 1579 reserved M7 tracks free of 1953 M7 shapes
   view liberty ss: mean clock-to-output 760.1 ps, netlist 760.5 ps
   XCHECK PASS
   floorplan check: pass
   slvt: pass
   FAIL clock slew: SS func: 189 pin edges on 117 of 18941 tree pins over the limit
   clock slew: buffer    4562 pins, worst 88.8 ps, 99 over
   clock slew: gate       230 pins, worst 74.7 ps, 18 over
   clock slew: flop     14126 pins, worst 53.2 ps, 0 over
   FAIL flat timing: negative slack at SS func
   FAIL flat timing: negative slack at FF func
   FAIL flat timing: negative slack at FF shift
   sram power: 18 macros, 45.30 mW in the workload with the added figures
   sram power: pass
   scan shift: all 16 chains flush
   FAIL rc: M7 capacitance is +7.1% from extraction
   FAIL rc: clock capacitance is -11.8% from extraction
   FAIL rc: only 73.7% of the endpoints are within 15 ps
   FAIL rc: 30 endpoints are more than 40 ps off
   sram branch: SRAMs 182.0 to 239.9 ps at FF, worst input hold 17.6 ps (planar_unit.line_buffer[2].memory.macro), 0 misses

The flat timing read SS func -87.2 ps setup, FF func -1.7 ps hold and FF shift -6.7 ps hold. The
SRAM branch check reads the tree stage's checkpoint, where the line buffers' inputs keep 17.6 ps
or more: the 13.4 ps in the stage's log comes right after legalisation, before the later hold
repair of that stage. Its pending row goes.
