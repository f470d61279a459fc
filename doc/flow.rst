Flow
====

The flow takes a block of the encoder from RTL to a GDS and a set of
hand-off views on ASAP7. It is a chain of make targets, each a plain Yosys,
OpenROAD or OpenSTA script that reads the last checkpoint and writes the
next, and it ends with the ``signoff`` command, which judges the result. It
was built for ``bouzouki``, and the other blocks of the encoder use it by
supplying their own netlist, floorplan, constraints and limits. The design
of ``bouzouki`` itself is in :doc:`specification`.

Stages and checkpoints
----------------------

Every stage writes its checkpoint into ``$(BUILD)``, and make rebuilds a
stage only when its checkpoint is older than its inputs, so a run can be
stopped after any stage and picked up from there. A stage's scripts and
settings (thread count, repair switches) enter through a content stamp in
``$(BUILD)/stamps``, which is rewritten only when their checksums change. A
fresh checkout gives every file a new date, so with a build folder that
outlives the checkout (``build`` linked to a cache folder) only the stages
whose inputs really changed run again. ``make -n`` cannot run the stamps and
therefore lists every stage.

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - target
     - script
     - checkpoint
     - what the stage does
   * - ``tech``
     - ``flow/tech/*``
     - ``tech/``
     - merged Liberty per corner, macro views, cell lists, tracks, paths
   * - ``synth``
     - ``synth.tcl``, ``synth_timing.tcl``
     - ``synth/bouzouki.v``, ``synth/timing.rpt``
     - Yosys at SS, one unit at a time through ABC, then OpenSTA at SS
       against the synthesis margin
   * - ``floorplan``
     - ``floorplan.tcl``, ``scan_swap.tcl``
     - ``pnr/2_floorplan.odb``
     - scan flops, fixed outline, macro placement, rows, tracks, taps
   * - ``pdn``
     - ``pdn.tcl``
     - ``pnr/2_pdn.odb``
     - rails, straps, mesh and the supply pins
   * - (part of ``place``)
     - ``global_place.tcl``
     - ``pnr/3_1_global.odb``
     - pins by interface, then global placement by timing and congestion
   * - ``place``
     - ``place.tcl``, ``scan_stitch.tcl``, ``slvt_assign.tcl``
     - ``pnr/3_place.odb``
     - scan chains and the enable tree, port buffers held at their pins,
       repair, SLVT by slack, legalisation, closing checks
   * - ``cts``
     - ``cts.tcl``, ``clock_trunk.tcl``, ``clock_balance.tcl``,
       ``port_gates.tcl``, ``cts_pclk.tcl``, ``hold_unshare.tcl``
     - ``pnr/4_cts.odb``
     - register tree, leaf buffers at their registers, balance, SRAM branch
       with a lead per SRAM, enable logic of port-fed gates, APB clock delay
       line, hold repair at FF with its cells trimmed off setup paths
   * - ``global-route``
     - ``global_route.tcl``, ``useful_skew.tcl``, ``cone_pull.tcl``,
       ``hold_keepout.tcl``, ``hold_unshare.tcl``
     - ``pnr/5_1_grt.odb``
     - global routing, useful skew, repair on its parasitics, cone pull,
       a second round of useful skew and repair, hold repair, and a last
       trim of delay cells off setup misses
   * - ``route``
     - ``route.tcl``
     - ``pnr/5_2_route.odb``
     - detailed routing on M2 to M7
   * - ``eco``
     - ``eco_extract.tcl``, ``eco.tcl``, ``eco_route.tcl``,
       ``eco_report.tcl``
     - ``pnr/5_3_eco.odb``
     - extraction in a session that saves nothing (it drops the router's
       patches from the block), extracted timing at SS, TT and FF, slew,
       setup and hold repair, and an incremental reroute of the touched nets
       in a session of its own, unless ``PNR_ECO=0``
   * - ``finish``
     - ``finish.tcl``, ``gds.py``
     - ``pnr/6_final.odb``, ``.def``, ``.v``, ``.gds``
     - fill, final checks, netlist, GDS streamed by KLayout
   * - ``views``
     - ``views.tcl``, ``view_*.tcl``
     - ``views/``
     - hand-off views, each read back (see below)
   * - ``signoff``
     - ``Makefile``
     - ``signoff/``
     - everything above, then ``signoff run`` in both modes at every
       corner, beside the four-state run and the own checks

The scripts sit in ``flow/scripts`` and share ``session.tcl``, which reads
the technology set-up and holds the few procedures that several stages use
(constraints that stop on any warning, layer settings, pin sides, timing
summaries). Each stage ends with its own checks and stops with ``ERROR:``
and a reason when one fails, such as an unclean ``check_setup``, an illegal
placement or a supply pin off the grid. Every stage checks that each supply
pin is on its net; the check that both nets are connected in metal
(``check_power_grid``, about three minutes a net) runs at the end of the
place stage, the first with the cells on the rails, and at finish, since the
stages between add only legally placed cells and signal wires.

The main make variables are these, with their defaults in ``Makefile`` and
``flow/*.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - effect
   * - ``BUILD``
     - output folder; ``build`` may be a link to a disk outside the checkout
   * - ``PNR_THREADS``, ``PNR_ROUTE_THREADS``, ``SYNTH_THREADS``,
       ``VIEWS_THREADS``, ``CHECK_THREADS``
     - threads of each tool. Runs repeat exactly only at a fixed count, and
       the detailed router's memory grows with its threads (45.2 GB at 10 in
       run ``route_r6``).
   * - ``PNR_QUICK``
     - ``1`` places without the timing and routability passes (CI)
   * - ``PNR_GRT_REPAIR``, ``PNR_ECO``
     - repair after global routing and on the routed block
   * - ``PNR_ROUTE_ITERATIONS``, ``PNR_ECO_ROUTE_ITERATIONS``
     - the detailed router's last iteration, in the route and ECO stages
   * - ``PNR_ECO_SETUP_MOVES``
     - the ECO's setup moves, ``vt_swap`` by default; ``vt_swap,sizeup,swap``
       adds sizing and pin swaps, which send nets to the router
   * - ``PNR_ECO_ROUTE_MINUTES``
     - the ECO router's time bound (75); past it the routed block passes on
       unrepaired
   * - ``PNR_NETLIST``, ``PNR_SDC``
     - the netlist and constraints that the physical stages read
   * - ``SAMPLES_PER_CYCLE``
     - the RTL parameter of ``bouzouki`` (``make synth-trials`` builds the
       other values)

Technology set-up
-----------------

``make tech`` writes everything that depends on the kit into
``$(BUILD)/tech``, so that no stage reads the kit's files by its own paths.

Merged Liberty
  ``flow/tech/merge_liberty.py`` merges the kit's 15 files of one corner
  (AO, INVBUF, OA, SIMPLE and SEQ, each in RVT, LVT and SLVT) into
  ``lib/asap7_SS.lib``, ``_TT`` and ``_FF``. It stops when the files
  disagree on any attribute that the timing depends on (units, thresholds,
  nominal voltage and temperature). The SRAM views are copied as they are,
  since the kit has them at the typical corner only, and every corner reads
  the same copy.

Tracks
  ``flow/tech/tracks.py`` rewrites the kit's ``make_tracks.tcl`` with every
  third M7 track held back, which reserves them for the encoder top's
  reference-fetch bus. Track k from the die's left edge is held back when k
  mod 3 is 2. The script also sets ``m7_reserved_offset`` and
  ``m7_reserved_pitch``, from which the grid script centres its via stacks
  on free tracks and the views state and check the reservation.

Cell lists
  ``flow/tech/cells.tsv`` gives every cell role with a pattern and a reason
  (don't-use cells for the whole flow and for synthesis only, scan flops and
  their twins, clock buffers, the clock gate, lockup latch, hold buffers, tie
  cells, tap and fill). ``flow/tech/cell_lists.py`` expands it against the
  merged Liberty and the cell LEFs into ``cells.tcl``, and the reasons go
  along as comments. A pattern that matches no cell stops the set-up
  (``make check-tech-bad``).

Paths
  ``views.tcl`` names the technology and cell LEFs, the GDS of each Vt
  flavour, the Liberty of each corner and the extraction rules.

Parasitic estimates
-------------------

Before routing, every stage estimates wires from ``flow/tech/rc.tcl``. It
sets a resistance and capacitance per unit length for each routing layer
and a resistance per cut for each via layer, values for unrouted signal
nets, and puts the clock nets on M5's values (the kit's default clock
wire is more than twice as resistive as any layer from M4 up). M8 and M9
get the extraction rules' resistance, because the kit gives them none and
grid analysis would stop.

The values are fitted, not taken from the kit. ``make check-rc`` extracts a
routed block with OpenRCX, routes it globally again, and fits each layer's
values by least squares to the extracted nets (``flow/checks/rc_fit.py``).
It then judges the estimate against extraction and fails when a layer's
estimated capacitance is more than 5% from the extracted one, when fewer
than 90% of the 1,000 worst setup endpoints are within 15 ps of their
extracted slack, or when any is more than 40 ps off. The fitted file is
written beside the result, and ``make rc-update`` copies it into
``flow/tech/rc.tcl``. The figures of the last fit are in the run records
(``runs/route_r9.rst`` for run ``route_r9``, whose fit the file now holds:
the layers moved by under 4%, the vias by up to 4%, and the clock nets' capacitance from 0.138 to
0.155 fF/um, which the fit of ``route_r6`` had left 11.1% under extraction). A new block should run
``check-rc`` on its first routed database before trusting the stage margins.

``flow/scripts/correlation_rst.py`` writes ``runs/correlation.rst`` from the
record of ``check-rc`` (``build/checks/rc/record.txt``) and the log that holds
the report of ``check-stage-margins``; it fails on a line it does not
understand or a missing section::

   python3 flow/scripts/correlation_rst.py --run RUN --commit COMMIT \
       --record build/checks/rc/record.txt --margins-log LOG --output runs/correlation.rst

Threshold voltage, port buffers and useful skew
-----------------------------------------------

Synthesis maps in LVT and RVT, and each repair swaps threshold voltage one cell at a time on its
worst endpoints only. The placement stage therefore ends its repair with an SLVT pass
(``slvt_assign.tcl``): every logic cell whose worst setup slack at SS is under the stage's margin
takes its SLVT twin, worst first, until SLVT makes up 18% of the logic cells. Registers, latches,
clock gates, hold buffers and clock buffers keep their threshold voltage. The later repairs swap
about 2% more each (global route and ECO), which stays under the 25% cap that ``make check-slvt``
holds. On ``route_r8``'s global routes the same pass (at 20%, slack under 0 ps) took the total
negative slack from -28,803 to -451 ps and the failing endpoints from 1,840 to 15.

The port buffers that ``buffer_ports`` puts at the pins stay there: the net from each port to its
buffer is marked do-not-touch, so no repair removes the buffer or buffers that net again, while
the buffer itself can still be resized. Left free, repair had taken the buffer out of 229 of the
609 input nets of ``route_r8`` and driven up to 107 um of wire from the constraints' BUFx2 driver.

The global-route stage starts its repair with useful skew (``useful_skew.tcl``), in up to two
rounds that are each routed before the next. A register that launches paths under the stage's
margin moves its clock pin from its leaf net to the input net of the leaf's buffer (one level
earlier), and a register that captures a failing path from a data input port takes a BUFx2 in
front of its clock pin (about 24 ps later). A move is made only where the register's paths on the
other side keep the move plus 15 ps, and where its clock latency at SS, midway between early and
late arrival as sign-off measures it, stays within 35 ps of the register mean (sign-off allows
45.45 ps for registers on port paths). A move never crosses a clock gate. The stage's hold repair
follows. On ``route_r9``'s tree (trial ``grt_skew_t3``) the first round lagged 23 registers and
led 33, and the second lagged 3 and led 14, which took the total negative slack on the global
routes from -6,542 to -2,915 ps before any repair; the worst path, from ``recon_x[10]`` at the top
edge (-150.6 ps), is a long wire to a register already 38 ps after the mean.

Run ``route_r10`` then showed that those rounds change the repair's start but not its end: after
the repair its global routes read -64.5 ps (total -912 ps), as ``route_r9``'s without useful skew
(-64.5 ps, -888 ps). Launch paths that the repair mends had held the moves back:
``candidates.entry_bi``, the worst endpoint, showed 7.3 ps of slack on its launch side before the
repair and 102.6 ps after it. The stage therefore runs up to two more rounds on the repaired
routes, each routed, and repairs setup a second time. On ``route_r10``'s repaired routes (trial
``skew2``) that went from -57.3 ps (total -1,469 ps) to -39.0 ps (total -188 ps), with FF hold at
-36.2 ps for the hold repair that follows. A lead leaves the last load of a leaf buffer where it
is, so that no buffer is left without loads. After each round the parasitics are estimated from
placement and then from the global routes: estimated from the routes alone, a round of leads only
stopped the next repair on EST-0104 (``runs/route_r10.rst``). With these rounds and the tree of
be0421f, trial ``grt_r14`` ended its global route at -34.8 ps (total -414 ps).

Cone pull and the last delay-cell trim
--------------------------------------

Repair sizes, swaps and buffers cells but never moves one, so logic that global placement left
far from the register it feeds stays there. On ``route_r9``'s global placement the path from
``pred_data[231]`` to ``candidates.entry_fits`` and ``entry_bi`` ran from the west port to the
entry registers at (83, 110) um, 100 um east to a multiplexer placed beside the ``cand_dir``
registers that feed its other inputs, and 100 um back: 408 um of wire between ends 174 um apart.
It was the worst path of trial ``grt_r14`` (-34.8 ps). ``cone_pull.tcl`` takes the worst 40
endpoints under the stage's margin, keeps the registers whose worst path is at
least 100 um longer than the straight line between its ends and at least twice as long, groups
registers within 20 um of each other, and moves each cell of the group's fan-in cone whose loads
all lie in that cone, and which is more than 40 um away, next to the registers. Port buffers and
cells on do-not-touch nets stay. After legalisation a group whose worst endpoint reads worse is
put back, and every group is when the block's worst slack reads worse. The global-route stage
calls it after its first repair, routes the moved cells' nets, and its second round of useful
skew and repair follows. In the placement stage, where the detour starts, the worst 200
endpoints gave six groups in the planar engine and the candidate store with one far cell each,
whose side inputs then ran far: the worst slack went from +12.7 to -69.6 ps and every move was
put back (trial ``place_r17``), so the placement does not call it.

The global-route stage's hold repair on the global routes lays a whole delay cell where a path
misses its 15 ps margin by a few ps, after the stage's trim of delay cells off setup paths has
run. Trial ``grt_r14`` ended with two or three delay cells on each ``recon_*`` input path, +64 ps
of FF hold against -24 ps of SS setup. The stage therefore trims delay cells once more at its end,
on the same rule: a cell whose loads miss setup is removed or replaced by a shorter one as long as
every load keeps the hold margin at FF.

Stage margins
-------------

``flow/tech/margins.tcl`` holds the setup slack that each stage must keep at
SS for what the later stages take away, and the hold margin of each repair
from the clock tree on. The stages repair to these values. The table and
what each margin covers are derived in :doc:`specification`. ``make
check-stage-margins`` compares each stage's slack with the signed-off slack
and fails when a stage is more than 25 ps off its margin. The margins are
refitted once a block closes.

ECO stage
---------

The ECO stage repairs the routed block on its extracted parasitics and
routes again only what it changed. Its parts run in sessions of their own,
because of three things met on this block:

* ``extract_parasitics`` rewrites the block's wires and drops every patch
  that the detailed router laid (route_r8: 197,906 patches in the routed
  DEF, none after extraction). A block saved after it reads as millions of
  violations to the router, so ``eco_extract.tcl`` extracts in a session
  that writes only the SPEF, and ``eco.tcl`` reads that SPEF.
* The detailed router keeps every net that still has wires and routes the
  others in its first three iterations, but each of those iterations visits
  the whole block: 36 minutes and about 40 GB at 8 threads on route_r8,
  however few nets changed. It runs alone (``eco_route.tcl``), and the
  repair tries to leave as few nets without wires as it can.
* A threshold-voltage swap keeps the cell's layout, and every other move
  costs nets. The setup repair swaps threshold voltage only, unless
  ``PNR_ECO_SETUP_MOVES`` asks for more, and cells that only changed
  threshold voltage stay locked during legalisation. The incremental global
  route still takes the wires of every net on a swapped cell (route_r14: 14
  nets for 4 swaps), so every net that had wires before the repair and has
  none after it goes to the router. The router is skipped only when no net
  lost its wires.
* Only the nets whose pins changed and the nets of new, moved and resized
  cells lose their wires. A cell that only saw one input move to a new net
  keeps its other nets. Each net laid anew beside kept wires still left
  about six markers after the router's first pass on route_r8 (3,466 for
  377 nets, 4,740 when 354 neighbouring nets were laid anew as well), which
  the later passes clear (``runs/eco_r8.rst``).
* The router computes its own pin access for the whole block. With the
  access points that the routing stage had stored (``-no_pin_access``) it
  stopped twice on route_r8 in its third pass with DRT-1231, on an
  unchanged register's D pin whose access point was stored, after 70 to 80
  minutes each time.
* The router therefore has a time bound, ``PNR_ECO_ROUTE_MINUTES`` (75).
  Past it the routed block passes on unrepaired, ``5_3_eco_unrepaired.txt``
  says so, and the report stage reads the routed block's figures, so that
  ``make signoff`` ends within a session whatever the router does.

The repair runs in this order: slew and capacitance (``repair_design``),
setup on the worst endpoints (swap, size, pin swap), hold at every corner
with delay cells in front of single pins for what the repair leaves, and
the shift-mode clock crossings, which get a delay cell only where func's
setup slack at the pin leaves 60 ps. ``eco_report.tcl`` extracts the
result again and reports every corner and the shift crossings.

Constraints
-----------

The flow reads one SDC for all modes, named by ``PNR_SDC``. It is in ps and
fF, and it needs the cell Liberty loaded first. These conventions hold for
every block that uses the flow:

- The mode comes from ``SIGNOFF_MODE`` (``func`` or ``shift``, which the
  sign-off sets). The flow runs with neither, so that the scan enable is
  timed as a signal and the shift paths get hold repair.
- Clocks are propagated once ``::clock_tree_built`` is set, which the stages
  after the clock tree do before they read the SDC.
- Port budgets count from the mean register arrival through the sign-off's
  ``at_mean_arrival``, so the SDC is read again after the tree is built.
- With ``SDC_VIEW`` set, the SDC leaves out ``set_driving_cell``, for the
  hand-off views.
- Every warning while reading the SDC stops the stage, such as a name that
  matches nothing.

Own checks
----------

The sign-off leaves some questions to the project, and the flow answers them
with its own scripts in ``flow/checks``. Each has a target that must pass
and a ``-bad`` target that puts a known fault in and must fail on it:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - target
     - what it checks
   * - ``check-floorplan``
     - floorplan, pins, scan and layers of the placed block
   * - ``check-place-bad``
     - unmatched and missing constraints, macro overlap and a loose supply
       stop the place stage
   * - ``check-sram-branch``
     - the SRAM clock branch against its lead and spread at FF
   * - ``check-slvt``
     - the SLVT share of the cells
   * - ``check-clock-slew``
     - clock slew at every corner and mode
   * - ``check-flat-timing``
     - setup and hold at every corner and mode, one session each
   * - ``check-sram-power``
     - SRAM power, accessed and idle
   * - ``check-scan-shift``
     - every chain flushes in simulation of the routed netlist
   * - ``check-rc``
     - the RC estimate against extraction
   * - ``check-stage-margins``
     - each stage's slack against its margin and the signed-off slack
   * - ``views-check``
     - the hand-off views read back, see below

``make signoff-scripts`` and ``make signoff-scripts-bad`` run them all.

Hand-off views
--------------

``make views`` builds the hand-off set from ``pnr/6_final.odb`` and its GDS
into ``views/``, and fails when any view cannot be read back:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - view
     - written by
     - read back by
   * - GDS
     - a copy of the finish stage's stream
     -
   * - LEF abstract
     - ``views.tcl``, from ``write_abstract_lef`` with its real shapes
     - OpenROAD (``view_lef.tcl``): outline, every netlist port a pin on
       M4 to M6 at the edge, supply pins on M9, covered layers, no M7 shape
       on a reserved track
   * - netlist, SPEF
     - ``views.tcl``, one OpenRCX extraction
     - OpenSTA (``view_netlist.tcl``) at each corner and mode, with the
       cell Liberty and the mode's SDC: no physical cells, every driver
       annotated, the SDC read without a warning, worst slack reported
   * - Liberty per corner
     - ``view_timing.tcl``, one session per corner
     - OpenSTA (``view_liberty.tcl``) as a cell under a wrapper, with the
       constraints it was written under; then the corners are compared
       with each other and with the netlist's own clock-to-output
   * - SDC per mode
     - ``view_constraints.tcl``, one session per mode
     - with the netlist above

Four rules of the views come from traps met with these tools. The abstract
is written without bloat, since the default bloat of ten spacings closes the
reserved M7 tracks, and the layers below M7 are then covered whole apart
from a band along the edges. Each Liberty view is written in a session with
only its corner loaded, since with several corners the fast view takes the
slow clock-to-output, and the read-back fails unless SS, TT and FF have the
same arcs and get faster in that order. The views are written with the SDC
read under ``SDC_VIEW``, since ``write_timing_model`` counts the input
driving cell into every arc. The model is written before any other timing
query of its session, since a mean-arrival query before it left derated
arrivals that made ``final_data[0]`` 12.7 ps slower than in a view written
first. The read-back therefore holds each view's mean clock-to-output
within 2 ps of the netlist's, timed with the same SPEF and no derate.
``make views-check-bad`` cuts a Liberty view in half, passes the SS view
off as the FF one and puts an M7 shape on a reserved track of the abstract,
and each must be refused.

The views README names the database and the flow commit, and says whether a
sign-off report with SIGNOFF PASS stands beside it. Until then the views are
from an unsigned block.

Using the flow for another block
--------------------------------

A block brings the parts that describe it, and the flow's scripts stay as
they are where they are generic:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - what it must give
   * - RTL and ``design.json``
     - top name, file list, clocks and resets, for synthesis and the
       sign-off; or a synthesised netlist through ``PNR_NETLIST``, with bus
       ports kept and scan-ready flops
   * - floorplan script
     - outline, macro places, pin sides, as ``flow/scripts/floorplan.tcl``
       does for ``bouzouki``
   * - SDC
     - one file through ``PNR_SDC`` that follows the conventions above
   * - limits and sign-off configuration
     - ``signoff/<block>.limits.toml`` with the specification's limits, and
       ``signoff/<block>.toml`` with files, modes, macros and the listed
       exceptions
   * - macro models
     - a simulation model for every macro whose kit view lacks one
   * - cell table
     - changes to ``flow/tech/cells.tsv`` only with a reason in its row

These scripts still hold ``bouzouki``'s own names and must be adapted
for another block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - what is specific
   * - ``floorplan.tcl``
     - outline, the four macro columns and their instance names
   * - ``pdn.tcl``
     - strap pitch derived from the M7 reservation, macro grids
   * - ``session.tcl``
     - pin sides by port name (``constrain_pins``) and the timing groups of
       two units in ``report_timing_summary``
   * - ``synth.tcl``
     - the list of units that ABC maps one at a time
   * - ``cts.tcl``, ``cts_pclk.tcl``
     - the SRAM branch for the fakeram macros, the APB clock's delay line
   * - ``scan_stitch.tcl``
     - chain count, scan port names and the clock each chain ends in
   * - ``views.tcl``, ``view_*.tcl``, ``flow/views.mk``
     - the block's name in the view files, the supply and pin layers that
       the read-back expects

The machine's installed tools are needed: Yosys with read_slang, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, the
ASAP7 kit and the ``signoff`` command. On this block, a full ``make signoff``
took about 6 hours at 10 threads and up to 45 GB (run ``route_r6``). On
that run's block ``make views`` took about half an hour at 3 threads and
5.4 GB, of which the read-back was 10 minutes.
