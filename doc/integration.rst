Integration notes
=================

``bouzouki`` goes into the encoder core as one flat hard block. These notes
give what the chip team needs to place it, connect it, clock it and time it,
and what the block expects from the rest of the encoder. Ports and registers
are defined in :doc:`interface`, and the arithmetic in :doc:`specification`.

The block is not signed off yet. The hand-off views now come from run
``route_r9`` (flow of commits 9d51bbc and 1d10aea, ECO repair off), whose
sign-off ended in SIGNOFF FAIL on setup and data-pin slew only, and they say
so in their README. Figures below name their run; those from run
``route_r6`` (commit f941c48, RTL of commit d420166) are kept where no later
run has measured them again. Views from a later run replace them once that
run signs off.

Outline and pins
----------------

The outline is 303.264 x 254.88 um (77,296 um2) with its origin at the lower
left corner. The core sits inside a 2.16 um margin, and the height is a
multiple of both the 0.27 um row and the 0.048 um M4 pitch. Pins follow the
data flow and sit on the die edge, each 84 nm deep on M4 and M5 and 69 nm on
M6:

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 34

   * - edge
     - interface
     - layers
     - pins (run ``route_r6``)
   * - west
     - prediction blocks (``pred_*``), headers and descriptors (``cand_*``)
     - M4 and M6
     - 270: 171 on M4, 99 on M6
   * - north
     - original blocks (``orig_*``), reconstructed samples (``recon_*``)
     - M5
     - 265
   * - east
     - final prediction (``final_*``), decision record (``dec_*``)
     - M4 and M6
     - 228: 135 on M4, 93 on M6
   * - south
     - APB4 slave with ``pclk`` and ``presetn``, ``clk``, ``rst_n``, scan
     - M5
     - 126
   * - over the core
     - ``VDD`` and ``VSS``
     - M9
     - 14 straps each

On the south edge ``clk`` is at x = 123.94 um, under the clock spine, and
``pclk``, ``rst_n`` and ``presetn`` sit between x = 233.6 and 240.8 um. The
16 scan-in and scan-out pairs stand along the south edge of both bays in
chain order.
The LEF abstract gives every pin shape exactly.

Layers and the M7 reservation
-----------------------------

Signals and clocks of the block route on M2 to M7. M8 and M9 carry only the
supply mesh. Every third M7 track is reserved for the encoder top's
reference-fetch bus, and the block has no metal on those tracks, neither
signal, clock nor supply. The reserved centre lines are at
x = 0.144 + k x 0.192 um from the block's left edge (k = 0 to 1,578), each for
a wire of the M7 minimum width (32 nm). The LEF abstract states the same
numbers in its header, and ``make views`` checks that no M7 shape of the
block comes within M7 spacing of a reserved track.

With the kit's track grid, M7 tracks run at x = 0.016 + k x 0.064 um from
the origin, at the top as in the block. The block must therefore be placed
with its origin on a multiple of 0.192 um in x, so that its reserved tracks
fall on the tracks that the top keeps for the bus. The outline is 1,579.5
reserve pitches wide, so a mirrored placement (MY) keeps the reserved tracks
on the same lattice.

In the abstract, M1 to M6 are covered whole except for a 1.08 um band along
the edges, where the pins and their wires are drawn as they are. M7, M8 and
M9 are drawn as they are, so the top can route its bus across the block on
the free M7 tracks.

Supply
------

``VDD`` and ``VSS`` are pins on M9, 14 vertical straps each, 1.6 um wide on
a 21.6 um pitch, over the full core height (y = 2.151 to 252.729 um). The top
must land its own supply on every strap. There is no other supply pin, and
the macros take their supply from the block's own M5 straps.

The block's static IR drop may be at most 2.5% of the supply on each rail
(17.5 mV at 0.7 V). That is the block's own share, measured from its M9 pins
held at the supply, and the top must budget its own drop down to those pins
on top of it. Run ``route_r9`` read 1.20% (8.43 mV) at TT with 58.9 mW of
total power, of which 11.2 mW is the SRAMs' and 2.66 mW leakage (see below
for why these are estimates); run ``route_r6`` had read 2.30%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - everything but the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave, asynchronous to ``clk`` in func

Both clocks are built inside the block from their ports, so the block
brings its own insertion delay. The mean clock arrival at the block's
registers, counted from the port with an ideal edge there and read on the
extracted block of run ``route_r9`` when its views were built, was:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``clk``
     - 439.6 ps
     - 336.0 ps
     - 277.1 ps
   * - ``pclk``
     - 441.8 ps
     - 325.9 ps
     - 257.4 ps

The ``pclk`` figure includes a chain of buffers at the port. It is there
to bring the APB registers level with the core registers for scan shift,
where the tester drives both clocks in phase; in run ``route_r9`` the two
means are 2.2 ps apart at SS, and shift-mode hold passes at every corner
(in run ``route_r6`` the chain overshot by 252.1 ps).
In func the two clocks are unrelated and only the APB budgets below count.

Every port budget of the block counts from the mean register arrival of its
clock, not from the clock port. For the budgets below to hold, the top must
clock the registers that drive and sample these ports at that mean arrival,
which means its own tree reaches the block's ``clk`` port earlier than its
registers by the insertion above. The Liberty views already contain the
insertion in their arcs, which are referred to the clock ports, and they
carry it again as the clock-tree path arcs of ``clk`` and ``pclk`` for a tree
builder that balances hard blocks by them. The views were written with an
ideal edge at the clock port, so the top's own slew and buffering at the
port come on top. Inside the block the port registers spread about the mean
(26.7 ps in run ``route_r9``'s sign-off against the block's limit of
45.45 ps; 81.8 ps in run ``route_r6``).

.. list-table:: Port budgets in func (from the mean register arrival)
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget
     - clock
   * - ``pred_*``, ``cand_*``, ``dec_*``
     - 365 ps
     - ``clk``
   * - ``orig_*``, ``final_*``
     - 410 ps
     - ``clk``
   * - ``recon_*``
     - 500 ps
     - ``clk``
   * - APB4 ports
     - 4.0 ns
     - ``pclk``

A budget is the largest delay outside the block, on the far side of the
port, that the block allows. The minimum outside delay is 0 for inputs and
outputs alike. The block
was timed with a BUFx2 driving each input and 5 fF on each output, which the
top must not exceed. In shift, the tester drives and samples every port at
4.0 ns in its 10 ns cycle.

Resets
------

Both resets are active low, asserted asynchronously at the pin and released
inside the block through a two-stage synchroniser in each clock domain that
uses them. The top may assert them in any cycle and needs no timing relation
between them and the clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears every CU in flight, the reference stores' state, the registers
       and the error bits; ready and valid outputs stay low until the second
       rising ``clk`` edge after release
   * - ``presetn``
     - 2 ``pclk`` cycles
     - resets the APB slave; an access in progress is abandoned

Neither minimum depends on the other clock, because each reset reaches the
other domain with an asynchronous assertion. An APB access that meets a core
reset ends with ``pslverr`` and is never performed later. In shift,
``scan_mode`` bypasses the synchronisers, so the tester drives the resets
directly. The first header after a core reset must be the first CU of a tile.

Handshakes and back-pressure
----------------------------

Every data port except APB4 is a valid/ready pair on the rising edge of
``clk``. A transfer happens in a cycle where both are high. Once valid is
high it stays high with its data unchanged until the transfer, in both
directions. No ready or valid output depends combinationally on an input, so
the top may register either side or neither. A ready may be high with
nothing to accept.

The block applies back-pressure as follows:

- ``pred_ready`` is low until the current CU's originals are complete and
  its evaluation set is loaded. Between CUs it stays low until the previous
  CU's last final block has been sent, which ties it to ``final_ready``.
  While a decision record is held (``dec_valid`` high) it is also low once
  two or fewer of the current CU's blocks remain to be written, which ties
  it to ``dec_ready``.
- ``orig_ready`` is high only while a CU whose header has been accepted
  still lacks original blocks.
- ``recon_ready`` can stay low from a CU's first group until that CU has
  become current, which ties it to ``final_ready`` through the CU before,
  and to ``dec_ready`` only where a held record keeps back that CU's last
  prediction block. Otherwise it is low for at most 22 consecutive cycles
  (see :doc:`interface`).
- ``cand_ready`` is low only in reset and while the next-CU slot holds a CU
  with all its descriptors, until that CU becomes current.

The east ports accept back-pressure without limit. With ``final_ready`` low
the block holds its output, and the next CU's prediction blocks wait,
because that CU becomes current only once the last final block has been
sent. With ``dec_ready`` low the block holds the record, and the next
evaluated CU's last prediction block waits until the record is taken. The
decision record follows the CU's last prediction block within the time given
in :doc:`interface`.

What the encoder must send
--------------------------

Every CU of the tile gets one header on ``cand_data``, in coding order,
including the CUs that the block does not evaluate (larger than 32x32, intra,
or chosen elsewhere), which carry a candidate count of 0 and only their x
and y fields. An evaluated CU's header is followed by one descriptor per
candidate. The residual stage returns the bottom row and the right column of
every CU, again in coding order and including the CUs with a count of 0,
since later CUs take their CIIP references from them. The header and
descriptor formats are in :doc:`interface`.

Prediction samples are 14-bit unsigned. H.266 interpolation of 10-bit video
can leave that range across sharp edges (a 0 to 1,023 step reaches 18,414 and
-2,046), so motion compensation must clip to 0 to 16,383. The blend is
bit-exact on the samples received. Where motion compensation had to clip,
the emitted block differs from the decoder's. For example, with P0 = 18,414
and P1 = 8,000 the decoder averages to 825 and the clipped pair to 762. The
block cannot detect this, so it is a risk for the encoder top.

The sequence parameter set must meet these assumptions:

- DMVR and BDOF are disabled. With either on, the decoder refines the
  default-weight bi-prediction of equally distant references, which one
  stored pair of blocks cannot give together with CIIP and the other weights.
- LMCS is off for the CUs that the block evaluates, since CIIP with LMCS
  combines in the mapped domain.
- CTUs are 64x64, and one tile is coded at a time, CTU row by CTU row.

Reconstruction latency and CU period
------------------------------------

The evaluation of a CU does not wait for the previous CU's reconstruction,
but its emission does. The emission set is loaded once the reconstruction of
every earlier CU has arrived. With a residual-stage latency below the
evaluation time of a CU (about 780 cycles for a 32x32 CU with six
bi-predicted candidates), emission never waits. A longer latency adds to the
CU period, because the next CU's blocks wait until emission has read the
last block.

For a 32x32 CU with six bi-predicted candidates the period is 879 cycles at
8 samples per cycle and 877 at 16, when every next header, descriptor and
original is waiting and neither east port is held. It is made up of 768
blocks, 14 cycles to the decision, the emission set load, 64 final blocks
and the next CU's evaluation set load. At 1.1 GHz that is about 1.25 million
such CUs per second per core.

Scan
----

Full scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, of 879 and
880 flops, shifted at 100 MHz with ``scan_en`` and ``scan_mode`` high. A chain
changes clock only through a lockup latch. Chains 12 to 14 hold the APB
registers and pass from pclk to clk once, and every chain ends on a clk flop,
so ``scan_out`` is timed against clk in both modes. The chains end on
inverting scan flops, so the pattern tool must read the netlist. In func,
``scan_en``, ``scan_mode`` and ``scan_in`` must be held low, and during a
shift ``rst_n`` and ``presetn`` must be held high.

Corners and views
-----------------

The block is closed at SS and checked at TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - corner
     - supply, temperature
     - use
   * - SS
     - 0.63 V, 100 C
     - setup closure at 909 ps, hold
   * - TT
     - 0.70 V, 25 C
     - power and IR drop, hold
   * - FF
     - 0.77 V, 0 C
     - hold, clock-tree lead of the SRAMs

The kit's extraction rules have one RC model, so the same parasitics serve
all three corners.

``make views`` writes the hand-off set into ``build/views`` from the final
database and reads every file back in the tool that consumes it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and use
   * - ``bouzouki.gds``
     - layout with the kit's standard cells streamed in, for the top's merge
   * - ``bouzouki.lef``
     - abstract for placement and routing at the top
   * - ``bouzouki.v``
     - netlist without taps, decap and filler cells
   * - ``bouzouki_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the netlist, one extraction under three names
   * - ``bouzouki_ss.lib``, ``_tt``, ``_ff``
     - timing models in func mode, one written per session so that each has
       its own corner's delays, arcs referred to the clock ports, no driving
       cell and no derate in them
   * - ``bouzouki_ports.sdc``
     - the func constraints that the models were written under, naming only
       ports and clocks
   * - ``bouzouki_func.sdc``, ``bouzouki_shift.sdc``
     - the block's constraints per mode for timing with the netlist and
       SPEF, clocks propagated, without the driving cell, budgets counted
       from the register nearest the mean clock arrival
   * - ``README``
     - source database, flow commit, sign-off state and the read-back results

The timing models cover func only. Shift-mode timing of the block at the top
is done flat, with the netlist, the SPEF and ``bouzouki_shift.sdc``.

The views of run ``route_r6`` read back with these figures. Slack is the
block's own with its budgets, from the netlist, the SPEF and the mode's SDC
without the driving cell. Clock-to-output is the mean over the 254 clocked
outputs at 5 fF, from the Liberty view (the netlist gives the same within
1 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - func setup, hold
     - shift setup, hold
     - clock-to-output
   * - SS
     - -132.6 ps, -56.6 ps
     - 4,916.2 ps, -284.8 ps
     - 878.3 ps
   * - TT
     - 83.0 ps, -54.1 ps
     - 4,927.3 ps, -194.9 ps
     - 650.3 ps
   * - FF
     - 141.3 ps, -60.3 ps
     - 4,936.9 ps, -141.9 ps
     - 521.9 ps

The func setup at SS equals the sign-off's. Hold reads up to 8.4 ps better
than at sign-off, where the budgets counted from a register chosen at each
corner alone and the inputs had a driving cell. The shift figures follow the
SDC of commit b2689d3, which holds both resets inactive in shift, so they
differ from the sign-off run of ``route_r6``.

Figures that are estimates
--------------------------

The SRAM macros have typical Liberty views only. Every timing run takes a
10% derate on their arcs in each direction, and every figure that rests on
their timing or power is an estimate:

- setup and hold on paths into and out of the SRAMs at SS and FF, and the
  50 ps hold of the SRAM inputs that the clock tree allows for;
- the SRAMs' clock arrival at FF against the registers (272.0 to 291.5 ps
  against the earliest register at 260.3 ps in run ``route_r6``);
- power, since the SRAMs' share comes from the typical view at every corner
  (43.13 mW for the 18 macros in the block's own check, 11.2 mW in the
  sign-off power figure);
- the IR drop, which follows that power.

Open items that affect integration
----------------------------------

Run ``route_r6`` missed setup by 132.6 ps at SS inside the block, output
setup at ``final_data`` by 81.3 ps and hold at the ``recon_*`` inputs by
65.3 ps, and left 3,940 routing violations. The views from it are good for
floorplanning and early timing of the top, not for sign-off. The list of
misses is in ``signoff/pending`` and the run record in ``runs/route_r6.rst``.
