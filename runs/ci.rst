CI failure on commit 6cca6bc
============================

The landing of commit 6cca6bc failed in CI after 8,962 s, at the floorplan and scan check of
the placed database:

.. code-block:: text

   FAIL scan: datapath.block_difference\[0\]$_DFF_P_ SE is not driven from scan_en
   ...
   scan: 14000 flops, chain lengths 875 875 875 875 875 875 875 875 875 875 875 875 875 875 875 875
   floorplan check: 882 misses
   make[2]: *** [flow/pnr.mk:65: check-floorplan] Error 1

Cause
-----

The chains were whole, but repair_design had buffered the 14,000 scan-enable pins as one daisy
chain of over 300 ``load_slew`` buffers. The check follows a net back to its port through at
most 64 buffers, so 882 flops at the far end of the chain were reported as not driven from
``scan_en``. The chain was also poor design: the enable reached the last flops 2.4 ns after the
port (``registers.request_index[5]$_DFFE_PP_/SE`` at 2,389 ps in ``3_place_setup.rpt``).

The run was also slow. Placement repaired setup without a bound on moves, and its closing
congestion estimate (``global_route -allow_congestion``) took 94 minutes (``3_place.log``
written at 11:37, the congestion report at 13:11).

Fix
---

* ``scan_stitch.tcl`` now builds the scan-enable tree itself once the chains are known. Each
  chain's flops are taken in chain order in groups of 24 under a ``BUFx4f`` leaf buffer at the
  group's centre, and each chain's leaf buffers under a ``BUFx12f`` at their centre. Buffers
  that global placement had left on the old net are removed. The tree has 16 chain buffers and
  592 leaf buffers, three levels from the port.
* Placement repair stops after 1,500 moves, and the closing congestion route is gone.
* CI places with ``PNR_QUICK=1``: the same floorplan, grid, scan, repair_design and closing
  checks, but global placement without its timing and routability passes and no setup repair.
  Those passes decide nothing that CI checks, and the timing figures come from the full runs.
* ``build`` had been committed as a link into a local cache folder, so CI wrote into it. It is
  no longer tracked.

After the fix
-------------

``.ci/run`` on a clean clone of commit b46ff14 with an empty ``HOME`` passed in 34 min 45 s on a
machine that was also running two other jobs:

.. code-block:: text

   floorplan: utilisation 52.01%, aspect 1.209, core 300.2 x 248.4 um
   scan: 14000 flops, chain lengths 875 875 875 875 875 875 875 875 875 875 875 875 875 875 875 875
   floorplan check: pass
   FAIL orientation: candidates.candidate[0].list[0].prediction_store.macro is R0, its column wants MY
   floorplan check: 7 misses

The last two lines are the check's failing case, a macro turned to face the die edge.

Later runs of ``.ci/run`` on clean clones passed in 32 min 13 s (commit 4fb3d24) and 36 min 43 s
(commit a4957a7), the second beside a global-routing run of 14 threads.

Bench beside the placement
--------------------------

``make ci`` now starts the bench, coverage and mutant group in the background and runs the
four-state run, synthesis and the quick placement beside it, then the early sign-off and the
floorplan check's failing case together. ``.ci/run`` on a clean clone of commit 4de3085 with an
empty ``HOME`` passed in 24 min 15 s, while a global-route run of 8 threads and a clock-tree trial
of 6 threads shared the machine. The last clean run before the change took 26 min 37 s
(commit f941c48). The group took 5 min 8 s at 8 cores beside synthesis (4 min at 12 cores
alone). Synthesis took 3 min 33 s, the floorplan to the placed block 15 min 51 s, and the early
sign-off with the failing case 4 min 29 s. Nothing was left out, and the 20 minutes aimed at were
not reached: most of what is left is the placement chain itself.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 305 s
   floorplan check: pass
   FAIL outline: die height 255.150 um, fixed outline 254.880 um
   floorplan check: 273 misses
   PASS  sdc          23 of 23 items passed, 198 s
   real	24m15.367s

Content stamps and the generator equivalence
--------------------------------------------

Commit 13ddb6b made the stages depend on content stamps and added the planar generator's
equivalence check and its failing case to the last step of ``make ci``. ``.ci/run`` on a clean
clone with an empty ``HOME`` passed in 27 min 25 s, beside a placement of 8 threads and three
OpenROAD sessions of other work. The equivalence check (BMC of 31 frames and the proof) and its
mutant ran beside the early sign-off and the failing floorplan case.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 318 s
   FAIL generator equivalence: line_read_enable differs in frame 7
   PASS generator equivalence bad case: the mutant fails the BMC and the proof
   PASS generator equivalence: planar_generator.sv matches d420166
   PASS  sdc          23 of 23 items passed, 164 s
   real	27m25.563s

ECO stage rework
----------------

``.ci/run`` on a clean clone of fa1054f (the ECO stage's rework, the global-route slew margin and
shift-crossing repair, the hold margin of 15 ps) with an empty ``HOME`` passed in 26 min 17 s,
beside a clock-tree stage of 8 threads and the views and own checks of another run at 3 and 4.
The flow stages that changed are not in ``make ci``, which places with ``PNR_QUICK=1`` and stops
at the early sign-off; the failing floorplan and generator cases failed as they must.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS generator equivalence bad case: the mutant fails the BMC and the proof
   PASS generator equivalence: planar_generator.sv matches d420166
   PASS  sdc          23 of 23 items passed, 174 s
   real	26m17.480s

Equivalence beside the placement
--------------------------------

``.ci/run`` on a clean clone of a4b24a3 (the SLVT pass, the kept port nets, the tree's slew
repair, useful skew at global route, and ``make ci`` running the generator's equivalence beside
the bench and the quick placement) with an empty ``HOME`` passed in 21 min 15 s, beside the ECO
and fill stages of run ``route_r9`` at 8 threads. The quick placement runs the new port-net step
(the SLVT pass and the global-route step are not in ``make ci``); the failing floorplan and
generator cases failed as they must.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 270 s
   bmc: no difference in 31 frames, 220 s
   PASS generator equivalence: planar_generator.sv matches d420166
   PASS generator equivalence bad case: the mutant fails the BMC and the proof
   PASS  sdc          23 of 23 items passed, 142 s
   real	21m14.779s

Wire RC from route_r9
---------------------

``.ci/run`` on a clean clone of 41a4c9c (``flow/tech/rc.tcl`` refitted to ``route_r9``) with an
empty ``HOME`` passed in 18 min 7 s, beside the global route of ``route_r10`` at 8 threads. The
quick placement reads the new wire values; the failing floorplan, pin and generator cases failed
as they must.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 19 s
   PASS  constrained  19 of 19 items passed, 131 s
   PASS  exceptions   3 of 3 items passed, 131 s
   PASS  sdc          23 of 23 items passed, 132 s
   real	18m6.854s

Tree and global-route changes
-----------------------------

``.ci/run`` on a clean clone of 2ca8ec3 (clock slew fixes, useful skew after repair) with an empty
``HOME`` passed in 31 min 58 s, while trial ``grt_r14`` ran its global route at 8 threads on the
same 15 cores; ``make ci`` runs neither the tree nor the global route, so its checks are those of
41a4c9c. The time is the oversubscribed machine's, not a measure of the CI's length.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 422 s
   PASS generator equivalence: planar_generator.sv matches d420166
   PASS generator equivalence bad case: the mutant fails the BMC and the proof
   PASS  placement    2 of 2 items passed, 29 s
   PASS  sdc          23 of 23 items passed, 180 s
   real	31m58.323s

Records after 2ca8ec3
---------------------

``.ci/run`` on a clean clone of 9406f79 (records, README and pending rows after 2ca8ec3) with an
empty ``HOME`` passed in 26 min 1 s, alone on the machine.

Cone pull, last trim, ECO bound and clock net split
---------------------------------------------------

``.ci/run`` on a clean clone of e9a82fa (65e2799 and 50c6082 with their records) with an empty
``HOME`` passed in 34 min 42 s, beside a global route at 4 threads (trial ``grt_r18``). The FAIL
lines in its log are the failing cases that the bad-case targets expect.

Grid check at placement and finish only
---------------------------------------

``.ci/run`` on a clean clone of d1c1a76 (the metal check of the supply grid, ``check_power_grid``,
no longer run in the pdn stage nor again in the tree, global-route and ECO stages) with an empty
``HOME`` passed in 22 min 57 s, beside the global placement and place stages of run ``route_r12``. The run
before it, on cbfbe12 beside the same run's synthesis, pdn and global placement, passed in 31 min 30
s, of which the pdn stage took 5 min 2 s, nearly all of it the two nets' metal check, which the
place stage repeats with the cells on the rails. The pdn stage now takes 8 s. The timeline of the
run on cbfbe12 (from time stamps on each line of its log):

.. code-block:: text

   11:20:25  start; bench, coverage, mutants and the generator equivalence start beside
   11:21:17  synthesis            5 min 37 s
   11:26:54  floorplan                   37 s
   11:27:31  pdn                  5 min  2 s   (metal check of VDD and VSS)
   11:32:33  global placement     3 min 47 s
   11:36:20  place               11 min 41 s   (repair 2 min 42 s, metal check 6 min 16 s)
   11:48:01  floorplan check             39 s
   11:48:40  early sign-off and the failing floorplan case, 3 min 13 s
   11:51:53  end

``make check-place-bad`` on the placed block of the same clone (not part of ``make ci``) still
stops the place stage on each of its four faults, the supply fault (188 vias removed over
``planar_unit.corner_map.macro``) included.

Delete on error, shift-repair fix and gate groups cut for their span
--------------------------------------------------------------------

``.ci/run`` on a clean clone of 3071b73 (``.DELETE_ON_ERROR``, both estimates before the shift-mode
hold repair of the global route, gate groups cut for their span in the tree stage; ``make ci`` runs
none of those stages) with an empty ``HOME`` passed in 15 min 58 s, beside the tree stage of run
``route_r13``.

RTL of 6647367 and the new bench tests
--------------------------------------

``.ci/run`` on a clean clone of 2e3494a (the candidate store of 6647367, the bench tests ``tag67``
and ``recon_hold``, the four-state run's tagged blocks) with an empty ``HOME`` passed in 12 min
15 s (00:31:09 to 00:43:24), beside the placement and tree stages of run ``route_r14`` at 8
threads. Bench 40 s, coverage 44 s, mutants 242 s, the generator's equivalence 7 s with its
failing case; peak memory 3.3 GB.

ECO fix and records
-------------------

``.ci/run`` on a clean clone of 4090af0 (e34ff32's ECO stage, which ``make ci`` does not run, and
the records of run ``route_r14``) with an empty ``HOME`` passed in 13 min 31 s (07:05:31 to
07:19:02), beside the scan shift simulation and the RC check of ``route_r14``.
