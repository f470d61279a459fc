# BOUZOUKI-CIIP

BOUZOUKI-CIIP is the merge evaluator of a VVC encoder core. For each luma CU of
up to 32x32 samples it scores up to six merge candidates, each with the five
BCW weights and CIIP, by 4x4 Hadamard SATD against the original plus lambda
times the estimated bits. It then sends a 64-bit decision record and the
winner's final prediction, blended bit-exactly and clipped to 10 bits. It is
one flat block, `bouzouki`, on ASAP7 with 18 SRAM macros, built by our own
Yosys and OpenROAD Tcl flow for 909 ps (1.1 GHz) at SS 0.63 V 100 C.

<img src="runs/route.png" alt="routed block" width="420">

The picture is the final block of run `route_r14` (RTL of 6647367, ECO repair
left out, not signed off), drawn from its GDS by
`flow/scripts/route_picture.py`: routing on M3 to M7 (M5 in red carries the
vertical supply straps) inside the die outline. `runs/place.png` shows the
placed block with its four macro columns.

## Status

The block is **not signed off**. The RTL changed at 6647367: prediction
blocks tagged candidate 6 or 7 now fail their input check, and an evaluated CU
finishes once its last final block has been sent, so that a held decision
record no longer holds `recon_ready`. The bench tests `tag67` (run
`test=malformed`) and `recon_hold` (run `test=backpressure`) and the
four-state run (`make xcheck`) cover both. The change restarts the flow from
synthesis: run `route_r14` (`runs/route_r14.rst`) is `make signoff` from a
clean clone of 6647367 at 8 threads, and the figures below come from it. Its
ECO stage was run again with e34ff32's script and its router then stopped, so
its final block comes from `make signoff PNR_ECO=0` at e34ff32 (the routed
block without the ECO's repair). Its sign-off ended **SIGNOFF OPEN**: setup at
SS misses by 37.9 ps on 8 endpoints and one register clock pin has 62.9 ps of
slew at TT, both in `signoff/pending`, and the other 25 classes pass. The
commits after e34ff32 change the records, the documents and the pending rows
only.

No release has been made. The tag `release-1.0` marks commit 3071b73, whose
`make signoff` (run `route_r13`) ended at its global route when its build
folder was lost.

## Targets and results

Each stage's setup limit is its margin in the margin table
(`flow/tech/margins.tcl`), the slack at SS that the stage keeps for what the
later stages take away. A figure in bold misses its limit. Runs name their
commit in `runs/runs.csv`.

| target | limit | measured | run |
|---|---|---|---|
| worst setup slack at SS, synthesis (ideal clocks) | +210 ps | **+148.3 ps** (61.7 ps short) | `route_r14` |
| worst setup slack at SS, placed | +75 ps | **+47.0 ps** (28.0 ps short), 18.0% SLVT | `route_r14` |
| worst setup slack at SS, after the clock tree | -45 ps | -31.2 ps (total -73.6 ps), worst the clock-gate enables of two prediction stores | `route_r14` |
| worst setup slack at SS, after global-route repair | 0 | **-12.9 ps** on one endpoint (`planar_unit.port_data[76]`, a `recon_data` capture), total -12.9 ps; hold 15.0 ps at FF | `route_r14` |
| worst setup slack at SS, routed, the flow's extraction (ECO stage) | 0 | **-42.1 ps** (total -168.2 ps); +2.7 ps with the ECO's four threshold-voltage swaps, which the final block does not have (the ECO router stopped on DRT-1231) | `route_r14` |
| worst setup slack at SS, routed (sign-off) | 0 | **-37.9 ps** on 8 of 31,665 endpoints (total -0.150 ns), `candidates.skid_valid` to one prediction store's write-data registers; hold passes at every corner in both modes | `route_r14` (`make signoff PNR_ECO=0`) |
| worst hold slack (sign-off, func and shift) | 0 | pass: +4.1 ps at FF in shift, +6.4 ps at FF in func | `route_r14` |
| register clock skew at SS, clock tree | 40 ps | **48.4 ps** | `route_r14` |
| port registers from their mean clock arrival | 45.45 ps | 27.1 ps at the tree stage | `route_r14` |
| clock-pin slew at TT (sign-off) | 60 ps | **62.9 ps** on 1 of 14,128 pins (`candidates.candidate[4].list[1].prediction_store.read_done`), both modes | `route_r14` |
| clock slew on every tree pin, every corner (own check) | 60 ps | **89.7 ps** at SS on `clkbuf_leaf_25_candidates.operand_clock/A`; 10 of 19,034 pins over at SS, 4 at TT and FF | `route_r14` |
| port registers from their mean clock arrival (sign-off) | 45.45 ps | 32.5 ps | `route_r14` |
| flat timing, the flow's extraction (own check) | 0 | **-42.1 ps** at SS func (total -181.6 ps); hold +3.2 ps at FF shift | `route_r14` |
| data pin slew (sign-off) | 320 ps | pass | `route_r14` |
| routing violations | 0 | 0 after six router iterations (1 h 30 min at 8 threads, 43.5 GB) | `route_r14` |
| cells | planned 109,587, size bar 144,000 | 109,494 at synthesis, 119,305 placed, 128,811 final | `route_r14` |
| SRAM macros | 18 | 18 | `route_r14` |
| decision after the first block, 32x32 CU, six bi-predicted candidates | 800 cycles | 782 | bench `test=workload` (`make ci` on 2e3494a) |
| last final block after the first block | 864 cycles | 862 | bench `test=workload` (`make ci` on 2e3494a) |
| outline | die at most 77,300 um2, fixed | 303.264 x 254.88 um (77,296 um2) | floorplan |
| SLVT share | 25% of cells | 16.73% of the final logic cells | `route_r14` (`make check-slvt`) |
| scan | 16 chains | 16 chains of 882 and 883 flops (14,117), 3 lockup latches; all 16 flush in the scan shift simulation of the final netlist | `route_r14` |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `make ci` on 2e3494a |
| line and branch coverage | 90% | 99.70% and 99.61% | `signoff run --only coverage` on 2e3494a |
| DRC, LVS (the signoff command's own checks) | clean | pass (0 DRC violations; no opens or shorts) | `route_r14` |
| static IR drop | 2.5% | 1.99% (13.9 mV), 58.0 mW | `route_r14` (sign-off) |
| sign-off in both modes | SIGNOFF PASS | **SIGNOFF OPEN** (setup and clock-pin slew open, 25 classes pass) | `route_r14` (`make signoff PNR_ECO=0`) |

The bench figures come from `make bench` (`signoff run signoff/bouzouki.toml
--only lock,design,bench`). Two control mutants survive the bench: 93
(`cost_select.sv`, `costs.bits_ready` stuck at 1) and 98 (`winner_emit.sv`, the
last-column compare stuck at 1). Probes on all twelve runs found no port-visible
effect of either: the bits setup always ends at least 2 cycles before the
evaluation set is loaded, and a right column is rewritten only before any load
reads it. The mutant check's own proofs of both ran out of time, so they stay
listed as survivors. With every register starting at one, the RTL bench stops
at time 0 on the `sram_128x64` single-port assertion, before reset takes hold;
the bench starts from zero or random states only. The Verilator bench reads 0
beyond a vector, so `tag67` passed there on the RTL before 6647367 as well;
the four-state run is the test that failed on it (ERROR read X and the held
block was never taken).

## Open

The sign-off and own-check items among these have their rows in
`signoff/pending`.

- setup at SS: -37.9 ps at sign-off on 8 endpoints of `route_r14`, the
  write-data registers of one prediction store (`candidates.skid_valid` to
  `candidate[0].list[0]`); the flow's extraction and the own flat timing read
  -42.1 ps. The global route had left -12.9 ps, so the routed block lost
  29.2 ps, as `route_r11` lost 29.0 ps
- clock slew: 62.9 ps at TT on one register clock pin at sign-off; the own
  check on every tree pin reads 10 pins over 60 ps at SS, worst 89.7 ps on a
  leaf buffer's input of `candidates.operand_clock`
- the ECO stage: its four threshold-voltage swaps take the routed block to
  +2.7 ps at SS, but the incremental global route takes the wires of the
  swapped cells' 14 nets (e34ff32 now routes them again), and the ECO router
  then stopped on DRT-1231, a pin without an access point on a register that
  the ECO had not touched, after 1 h 10 min
- stage slack against the margin table: synthesis reads +148.3 ps against
  its +210 ps margin and placement +47.0 ps against +75 ps on `route_r14`;
  the tree's register skew is 48.4 ps against its 40 ps target
- the RC and slack correlation on `route_r14`: M7 -6.0% and clock nets +6.8%
  from extraction (limit 5%), and 51.9% of the 1,000 worst setup endpoints
  within 15 ps (limit 90%), 14 beyond 40 ps (`runs/correlation.rst`)
- `make signoff` from a clean checkout has not yet reached its verdict in one
  uninterrupted run within a session: `route_r14` took 2 h 54 min to its
  first final block, and its ECO stage, run again after the fix of e34ff32,
  stopped in the router after 1 h 20 min

## Closed

- specification, interface, integration notes, the flow document and the
  design review table (`doc/`), with all eighteen review cases in the table
- the reference model and the self-checking testbench (12 runs) with mutants
  and line and branch coverage, run by `make ci`, which passed in 13 min 31 s
  on a clean clone of 4090af0 (`runs/ci.rst`)
- the RTL at `SAMPLES_PER_CYCLE` = 8; after the freeze at d420166 it changed
  twice: the planar generator's registered macro ports (e594a56), proved
  sequentially equivalent to the frozen generator by `make ci`, and the
  candidate store of 6647367
- technology set-up, synthesis, floorplan with the fixed outline, power grid,
  scan stitching, placement, the designed clock tree, global and detailed
  routing, the ECO stage, fill, GDS and hand-off views as one scripted flow,
  run by `make signoff`; stages rerun only when the content of their scripts
  or settings changes, so a build folder can outlive its checkout
- sign-off classes that pass on `route_r14`'s final block: size, structure,
  placement, design, crossings, grid, bench, coverage, equiv, lvs, power,
  macros, electrical, parasitics, corners, gatesim, mutants, ir, rtl, routing,
  drc, exceptions, constrained, sdc and goals, hold in both modes included
- own checks that pass on it: the four-state Icarus run, the floorplan check,
  SLVT share (16.73%), SRAM power (46.14 mW), the scan shift simulation
  (all 16 chains flush) and the stage margins (every stage within 25 ps of
  the signed-off -37.9 ps)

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
In run `route_r14` (clean clone, 8 threads) synthesis took 2 minutes, global
placement 14, placement 9, the tree 25 and the global route 27 (`runs/route_r14.rst`); in run
`route_r9` detailed routing took 2 h 22 min at up to 43.8 GB, and the detailed
router and the ECO's router each need the machine's memory to themselves.
`make ci` took 13 min 31 s on a clean clone of 4090af0 beside the own checks of `route_r14`
(`runs/ci.rst`). It places with `PNR_QUICK=1`, which leaves out the timing and
routability passes of global placement and the setup repair; the timing
figures above come from the runs named there.
