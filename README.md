# BOUZOUKI-CIIP

BOUZOUKI-CIIP is the merge evaluator of a VVC encoder core. For each luma CU of
up to 32x32 samples it scores up to six merge candidates, each with the five
BCW weights and CIIP, by 4x4 Hadamard SATD against the original plus lambda
times the estimated bits. It then sends a 64-bit decision record and the
winner's final prediction, blended bit-exactly and clipped to 10 bits. It is
one flat block, `bouzouki`, on ASAP7 with 18 SRAM macros, built by our own
Yosys and OpenROAD Tcl flow for 909 ps (1.1 GHz) at SS 0.63 V 100 C.

<img src="runs/route.png" alt="routed block" width="420">

The picture is the routed block of run `route_r11` (scripts of commit 2ca8ec3,
ECO repair off, not signed off), drawn from its GDS by
`flow/scripts/route_picture.py`: routing on M3 to M7 (M5 in red carries the
vertical supply straps) inside the die outline. `runs/place.png` shows the
placed block with its four macro columns.

## Release 1.0

Release 1.0 is commit 3071b73 (tagged `release-1.0`), at which one `make signoff`
from a clean checkout (run `route_r13`) builds the block from the RTL to its
GDS, views and sign-off verdict; `signoff run signoff/bouzouki.toml
--release` is then run on that block and its verdict recorded. The commits
after the tag touch only records (`runs/`, this README and the pending rows).
Until those records land, the figures below are those of the runs they name.
The first clean `make signoff` (run `route_r12`, on e4b6ec0) stopped in the
global-route stage on EST-0104 after 3 h 45 min; the tagged commit mends that
stop.

Run `route_r13` (`runs/route_r13.rst`) is that `make signoff`. It started in
a fresh clone of c65d51f; four minutes into its tree stage the clone was
moved to the tagged 3071b73, which changes the tree script only, and make
kept the earlier stages by their unchanged content stamps. Its first sitting
ended the tree (register skew 54.0 ps at SS, worst tree net 58.7 ps) and the
global route (-18.7 ps at SS, total -65.4 ps, hold 15.0 ps at FF) in 2 h 7 min
of stage time and started the detailed route, which the sitting's end stops.
The run goes on from the global route's checkpoint with `make signoff` in the
same clone; until then it has no routed block, no verdict and no release
figures.

## Targets and results

The block is **not signed off**. The last whole sign-off run is `signoff run
--record` on the final block of run `route_r9` (`make` in a clean clone; the
placement, tree and global route of 9d51bbc and 1d10aea; ECO repair off;
`runs/route_r9.rst`), which ended SIGNOFF FAIL with setup and data-pin slew
open and everything else passing, hold in both modes included. Against run
`route_r8` it took setup from -89.1 to -65.3 ps at SS and the failing
endpoints from 1,324 to 84, hold from -1.0/-6.5 ps to a pass, and slew from
267 pins to 8. The figures of that run are in `runs/signoff.csv`. Figures
name their run, and each run names its commit in `runs/runs.csv`.

The last routed block is run `route_r11` (`runs/route_r11.rst`): trial
`grt_r14`'s global route (the tree of be0421f, the scripts of 2ca8ec3)
routed, finished and signed off by hand in a copy outside the checkout, with
the ECO repair off and without `--record`. It ended SIGNOFF FAIL: setup
-61.0 ps on 44 endpoints, now in the planar engine, data-pin slew on 3 pins,
and the register clock-pin slew at TT, which `route_r9` passed, at 67.0 ps
on 4 pins; the other 25 classes pass. Its figures are in the table where
they are newer than `route_r9`'s.

| target | limit | measured | run |
|---|---|---|---|
| worst setup slack at SS, placed | -45 ps or better | +7.5 ps with 18.0% SLVT (`route_r8` +6.0 ps) | `route_r9` (9d51bbc) |
| worst setup slack at SS, after the clock tree | 0 | **-57.6 ps** (total -590 ps; `route_r8` -62.2 and -18,589); `route_r13` **-69.7 ps** (total -1,122 ps) | `route_r9` (9d51bbc); `route_r13` (3071b73) |
| worst setup slack at SS, after global-route repair | 0 | **-64.5 ps** (total -888 ps; `route_r8` -64.7 and -28,802); `route_r10` with useful skew before repair -64.5 ps (total -912 ps); trial `grt_r14` with every change of 2ca8ec3 **-34.8 ps** (total -414 ps); trial `grt_r16` with the last delay-cell trim -34.8 ps (total -118.5 ps); `route_r12` -13.6 ps (total -24.6 ps, stopped after it); `route_r13` **-18.7 ps** (total -65.4 ps) | `route_r9` (1d10aea); `route_r10` (5dadd3c); `grt_r14` (2ca8ec3); `grt_r16` (the trim of 65e2799); `route_r12` (e4b6ec0); `route_r13` (3071b73) |
| worst setup slack at SS, routed (sign-off) | 0 | **-61.0 ps** (44 of 31,657 endpoints, total -0.707 ns, the planar engine first), ECO repair off; `route_r9` -65.3 ps on 84, input paths first | `route_r11` |
| worst setup slack at SS, routed, the flow's extraction (ECO stage) | 0 | **-63.8 ps** (total -794.8 ps); hold +23.2, +15.5 and +2.3 ps at SS, TT and FF (`route_r9`: -67.0 ps, total -1,253 ps) | `route_r11` |
| worst output setup slack at SS (sign-off) | 0 | **-5.4 ps** at `final_data[15]` (1 of 254 outputs) | `route_r9` |
| worst hold slack (sign-off, func and shift) | 0 | pass: +3.5 ps (`route_r9` +7.3 ps at FF shift) | `route_r11` |
| hold and removal in shift (sign-off) | 0 | pass at every corner | `route_r9` |
| register clock skew at SS, clock tree | 40 ps | **46.3 ps** (`route_r8` 39.2 ps); **54.0 ps** on `route_r13`'s placement (83.0 ps on the same placement before the gate groups were cut for their span, `route_r12`) | `route_r9` (clock tree); `route_r13` (clock tree) |
| port registers from their mean clock arrival (sign-off) | 45.45 ps | 26.7 ps (81.8 ps in `route_r6`) | `route_r9` |
| clock-pin slew at TT (sign-off) | 60 ps | **67.0 ps** on 4 of 14,129 register clock pins (`route_r9` 45.2 ps) | `route_r11` |
| clock slew on every tree pin, every corner (own check) | 60 ps | **72.2 ps** at SS on `clock_trunk_1/A`; 16 of 19,201 pins over at SS, 10 at TT and FF (`route_r9` 48 at SS, worst 104.9 ps) | `route_r11` |
| data pin slew (sign-off) | 320 ps | **333.5 ps** on 3 pins at SS (`route_r9` 8 pins, 390 ps) | `route_r11` |
| SRAM input hold at FF, each SRAM clocked no later than the register mean | 15 ps at the tree | 15.4 ps (`planar_unit.line_buffer[2]`) on the tree stage's checkpoint, no SRAM late (`make check-sram-branch`) | `route_r9` (clock tree) |
| routing violations | 0 | 0 after seven router iterations (3 h 04 min at 8 threads beside trials, 41.0 GB); `route_r9` 0 after eight (2 h 22 min alone, 43.8 GB) | `route_r11`, `route_r9` |
| DRC deck | clean | pass | `route_r9` |
| worst setup slack at SS, synthesis | +150 ps margin | +147.5 ps (RTL of d420166); +145.2 ps (RTL of e594a56) | `route_r7`; `make synth` at e594a56 |
| cells | planned 109,587, size bar 144,000 | 109,171 at synthesis, 119,800 placed, 129,947 final | `route_r9` |
| SRAM macros | 18 | 18 | `route_r9` |
| decision after the first block, 32x32 CU, six bi-predicted candidates | 800 cycles | 782 | bench `test=workload`, `route_r9` sign-off |
| last final block after the first block | 864 cycles | 862 | bench `test=workload`, `route_r9` sign-off |
| outline | die at most 77,300 um2, fixed | 303.264 x 254.88 um (77,296 um2) | `route_r9` |
| starting utilisation | 52% | 51.95% | `route_r9` (floorplan check) |
| SLVT share | 25% of cells | 17.19% of the final logic cells | `route_r9` (`make check-slvt`) |
| static IR drop | 2.5% | 1.20% (8.43 mV) at TT, 58.9 mW | `route_r9` (sign-off) |
| scan | 16 chains | 16 chains of 882 and 883 flops (14,118), 3 lockup latches, every chain ends in clk; all 16 flush in the scan shift simulation of the final netlist | `route_r9` |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `route_r9` sign-off (RTL of e594a56) |
| line and branch coverage | 90% | pass | `route_r9` (sign-off) |
| SRAM power | at least 2.0 mW accessed and 0.2 mW idle | pass (45.30 mW for the 18 macros) | `route_r9` (own check) |
| global routing overflow | 0 | 0 | `route_r9` |
| sign-off in both modes | SIGNOFF PASS | **SIGNOFF FAIL** (see `signoff/pending`) | `route_r9` |

The bench figures come from `make bench` (`signoff run signoff/bouzouki.toml
--only lock,design,bench`). Two control mutants survive the bench: 93
(`cost_select.sv`, `costs.bits_ready` stuck at 1) and 98 (`winner_emit.sv`, the
last-column compare stuck at 1). Probes on all twelve runs found no port-visible
effect of either: the bits setup always ends at least 2 cycles before the
evaluation set is loaded, and a right column is rewritten only before any load
reads it. The mutant check's own proofs of both ran out of time, so they stay
listed as survivors. Mutant 103 (`planar_generator.sv`, `merge_done` stuck at
1), which appeared with e594a56, is caught by the `ciip_refs` run since its
third session (a 64x64 CTU of 8x8 CUs with reconstruction that meets the
reference loads). With every register starting at one, the RTL bench stops at
time 0 on the `sram_128x64` single-port assertion, before reset takes hold; the
bench starts from zero or random states only.

## Status

Closed:

- specification, interface, integration notes, the flow document and the
  design review table (`doc/`), with all eighteen review cases in the table
- the reference model and the self-checking testbench (12 runs), passing on the
  RTL and on the synthesised and routed netlists (gatesim), with mutants and
  line and branch coverage run by `make ci`
- the full RTL at `SAMPLES_PER_CYCLE` = 8; its only change after the freeze at
  d420166 is the planar generator's registered macro ports (e594a56), proved
  sequentially equivalent to the frozen generator
- technology set-up, synthesis, floorplan with the fixed outline, power grid,
  scan stitching, placement, the designed clock tree, global and detailed
  routing, the ECO stage, fill, GDS and hand-off views as one scripted flow,
  run by `make signoff`; stages rerun only when the content of their scripts
  or settings changes, so a build folder can outlive its checkout
- sign-off checks that pass on `route_r9`'s final block: size, structure,
  placement, design, bench, coverage, crossings, grid, equiv, rtl, routing,
  clocks, drc, lvs, macros, power, gatesim, ir, parasitics, corners,
  exceptions, sdc, constrained, mutants and goals; with this run hold in both
  modes at every corner (+7.3 ps at FF), and `runs/signoff.csv` is written
- hand-off views from the final database, each read back by `make views`
  (on `route_r9`'s unrepaired block, which is not signed off: GDS, LEF with
  1,579 reserved M7 tracks free, Liberty at SS, TT and FF each in its own
  session and within 0.5 ps of the netlist's mean clock-to-output, netlist,
  SPEF per corner, SDC per mode)
- own scripts that pass on run `route_r9`'s final block: SLVT share (17.19%),
  SRAM power (45.30 mW), the floorplan check, the scan shift (all 16 chains
  flush) and the four-state Icarus run (`make xcheck`, also in `make ci`)
- the wire RC refitted to `route_r9`'s extraction (41a4c9c) and the stage
  margins refitted to its stages (3d35907); on `route_r9` itself every stage
  now reads within 2.6 ps of its signed-off slack, which is a fit to that
  run and not yet a test on a new one
- `make ci` in 18 min 7 s on a clean clone of 41a4c9c, in 32 min on
  2ca8ec3 beside a global route at 8 threads, in 34 min 42 s on e9a82fa
  beside one at 4 threads, in 22 min 57 s on d1c1a76 (31 min 30 s on
  cbfbe12 under the same load) once the supply grid's metal check ran at
  placement and finish only, and in 15 min 58 s on 3071b73 beside a tree
  stage (`runs/ci.rst`)

Open (each with its figures in `signoff/pending`):

- setup: -61.0 ps at SS at `route_r11`'s sign-off with the ECO repair off, on
  44 endpoints (total -0.707 ns), led by the planar engine's `stage_two`
  registers, which read -15.1 ps on the global routes: the routed clock
  arrived 24.5 ps earlier than the global-route estimate on average, with a
  standard deviation of 8.9 ps and up to 15 ps between units, 24.8 ps of it
  against the worst path. The input paths to `candidates.entry_fits` and
  `entry_bi` (-34.9 ps) ran 408 um for 174 um between their ends; the cone
  pull on the global routes mends them (trial `grt_r16a`: -28.9 to +18.5 ps
  on estimates, -15.1 ps for the block after the second repair), and the
  last delay-cell trim took the `recon_*` input paths off the list (trial
  `grt_r16`: total -414 to -118.5 ps); neither is routed yet
- the sign-off's register clock-pin slew at TT: 67.0 ps on 4 pins on
  `route_r11` (limit 60, `route_r9` 45.2 ps), all below one builder net of
  nine registers and eleven leaf buffers whose wire sets the slew; the tree
  stage now splits nets that stay over their limit with their buffer at its
  largest size (50c6082; trial `cts_r18`: 15 nets over the tree stage's estimate limit instead of 18)
  and cuts a gate's register group that spans more than 60 um (3071b73; on
  `route_r13`'s placement the worst tree net after the slew repair fell from
  98.8 to 58.7 ps and the skew from 83.0 to 54.0 ps), not yet routed
- data-pin slew: 3 pins over 320 ps at SS on `route_r11` (8 on `route_r9`);
  the ECO's repair would mend them but needs its router, which visits the
  whole block on every pass and now has a 75-minute bound
- the own clock-slew check: 16 of 19,201 tree pins over 60 ps at SS on
  `route_r11`, 10 at TT and FF (48 at SS on `route_r9`), worst 72.2 ps on
  the root's net (`clock_trunk_1/A`) and the builder net above; the SRAM
  gates, which led `route_r9` at 74.2 ps, read 44.9 ps
- flat timing on `route_r11` shows the same setup miss (-63.8 ps at SS) and
  no hold miss
- the RC correlation on `route_r9` (with `route_r6`'s fit): every layer
  within 2.7% of extraction, but clock nets -11.1% and 66.0% of the 1,000
  worst endpoints within 15 ps against 90%. The refit (41a4c9c) corrects
  the clock nets; the endpoint spread is left, and neither has been measured
  on a new routed block with the check: `route_r11` ran its stages in
  another copy. The stage margins pass on `route_r9` only because they were
  fitted to it
- `make signoff` from a clean checkout has not yet reached its verdict
  within one session. The first clean run of the present flow (`route_r12`,
  e4b6ec0, `runs/route_r12.rst`) took 3 h 45 min to the global route, partly
  beside CI and trials, and stopped there on EST-0104 in the shift-mode hold
  repair, mended in c65d51f. Run `route_r13` took 2 h 7 min of stage time to
  the end of the global route (synthesis 4 min, global placement 21,
  placement 13, tree 37, global route 52; d1c1a76 took the repeated grid
  checks out); at `route_r9`'s times for the rest (detailed route 2 h 22 min
  at 8 threads and up to 43.8 GB, ECO and fill about 25 min, sign-off run 54
  min at 8 jobs) a whole run takes about 6 h, plus up to 75 minutes when the
  ECO routes
- the routed figures of the present flow: `route_r12`'s and `route_r13`'s
  global routes (-13.6 and -18.7 ps) are the best of the block so far, but
  `route_r11` lost 29.0 ps between its global route and its routed block to
  the earlier routed clock arrivals, and no block of the present tree has
  been routed yet

## Building

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), the ASAP7 kit in `$PDK_ROOT` with its platform in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state Icarus run, synthesis through placement, `signoff run --early` on the placed database, the floorplan check with its failing case, and the planar generator's equivalence with its frozen version and its failing case |
| `make bench` | `signoff run signoff/bouzouki.toml --only lock,design,bench` |
| `make tech` | merged Liberty per corner, tracks with the M7 reservation, cell lists |
| `make synth` | synthesis at SS into `build/synth/` |
| `make place` | floorplan, power grid, global placement and placement into `build/pnr/` |
| `make cts`, `make global-route`, `make route` | the designed clock tree, global routing with repair (`PNR_GRT_REPAIR=0` leaves the repair out) and detailed routing to convergence on `PNR_ROUTE_THREADS` (default 8) |
| `make eco` | extraction of the routed block in a session of its own, timing at SS, TT and FF, slew, setup (threshold-voltage swaps unless `PNR_ECO_SETUP_MOVES` adds more), hold and shift-crossing repair, and a reroute of the nets that lost their wires, bounded by `PNR_ECO_ROUTE_MINUTES` (75), past which the routed block passes on unrepaired (`PNR_ECO=0` passes it on unchanged from the start) |
| `make finish` | fill, final database, DEF, netlist and GDS |
| `make signoff` | the flow to the GDS, then `signoff run` in both modes at every corner beside the views, the four-state run, the floorplan check and the own scripts, and the stage margins against the sign-off report last |
| `make signoff-scripts` | the project's own checks on the final database |
| `make check-sram-branch` | each SRAM's input hold at FF against the tree stage's 15 ps margin, and its clock against the register mean |
| `make check-gds-bad` | the stream of a routed DEF without router patches must stop |
| `make views` | GDS, LEF abstract with the reserved M7 tracks free, Liberty per corner (each in its own session), netlist, SPEF per corner and SDC per mode in `build/views/`, each read back by OpenROAD or OpenSTA; `make views-check-bad` shows that broken views are refused |

`build/` may be a link to a folder outside the checkout, and is not tracked.
In run `route_r8` (clean clone, 8 threads) synthesis to the placed block took
44 minutes, the tree 46, the global route 35, detailed routing 2 h 18 min at
up to 43.4 GB, fill and the GDS 17 and the sign-off run 56 minutes at 8 jobs;
the detailed router and the ECO's router each need the machine's memory to
themselves. `make ci` took 21 minutes on a clean clone of commit a4b24a3 on a
loaded machine (`runs/ci.rst`). It places with `PNR_QUICK=1`, which leaves out
the timing and routability passes of global placement and the setup repair;
the timing figures above come from the runs named there.
