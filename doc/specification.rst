BOUZOUKI-CIIP specification
===========================

BOUZOUKI-CIIP is the merge evaluator of one encoder core. For each luma CU of
up to 32x32 samples it scores up to six merge candidates, picks the cheapest
coding of the CU and sends the winner's final prediction to the residual
stage, together with a 64-bit decision record. A bi-predicted candidate has
six hypotheses (the five BCW weights and CIIP), a uni-predicted one has two
(its own prediction and CIIP). The cost of a hypothesis is the 4x4 Hadamard
SATD of its residual against the original plus lambda times its estimated
bits. The block is one flat level, ``bouzouki``, closed at 909 ps (1.1 GHz)
at SS 0.63 V 100 C on ASAP7, with 18 SRAM macros. Port and register formats
are in :doc:`interface`.

Operation
---------

A CU passes through the block in a fixed order:

#. Its header and descriptors arrive on the west descriptor port and wait in
   the next-CU slot. Its original blocks follow on the north port into the
   original bank that the current CU does not use.
#. It becomes current once the previous CU has finished (last final block
   sent). The scoreboard is cleared, the hypothesis bits are computed and
   the evaluation reference set is loaded.
#. Its prediction blocks are accepted once its originals are complete and
   the evaluation set is loaded. The last block also waits until no earlier
   decision record is held, because there is one record register. Each block
   is written to its own macro. A position (one 4x4 block index of one
   candidate) is evaluated in the cycle its last block is written: that
   block comes from the input register and the other list's block is read
   from its macro. The datapath scores all hypotheses of the position from
   three Hadamard transforms and adds them to the candidate's sums.
#. When the scoreboard is full the costs are compared and the decision
   record is sent.
#. The emission reference set is loaded once the reconstruction of every
   earlier CU has arrived. Emission then reads the winner's blocks, one per
   cycle, blends them bit-exactly and sends them east.

A CU with a count of 0 becomes current, updates the CU count used by the
reference stores, and is finished at once.

Cost
----

All cost arithmetic is exact integer arithmetic, so the reference model and
the RTL give the same numbers. For one position let O be the original block
scaled to 14 bits (O = orig << 4), P0 and P1 the prediction blocks of the
candidate (for a uni-predicted candidate P0 is its one list and P1 = P0),
and Q the 10-bit planar prediction of the position from the evaluation set
(see Planar prediction). With H the unnormalised 4x4 Hadamard transform
(rows, then columns, each the 4-point transform with outputs in the order
a+b+c+d, a-b+c-d, a+b-c-d, a-b-c+d):

- HR0 = H(O - P0)
- HD = H(P1 - P0)
- HRp = H(O - (Q << 4))

For hypothesis h the 16 coefficients of 8 times its residual transform are:

- h = 0 to 4 (BCW index h, L1 weight w = 4, 5, 3, 10, -2): C = 8 HR0 - w HD
- h = 5 (CIIP with intra weight wi): C = 2 wi HRp + (4 - wi)(2 HR0 - HD)

For a uni-predicted candidate HD = 0, so h = 0 is its own prediction. The
distortion of a hypothesis is D, the sum of abs(C) over the 16 coefficients
of every position of the CU. Magnitudes stay below 2^22 per coefficient and
2^33 per CU.

The bits of a hypothesis, in quarter bits:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - hypothesis
     - bits
   * - h = 0 of a uni-predicted candidate
     - merge_bits
   * - h equal to the inherited BCW index of a bi-predicted candidate
     - merge_bits
   * - other h = 0 to 4 of a bi-predicted candidate
     - amvp_bits + bcw_bits(h), where bcw_bits comes from ``BCW_LD`` or
       ``BCW_RA`` by ``low_delay``, and is 0 for a CU under 256 samples
   * - h = 5
     - merge_bits + ``CIIP_BITS``

A hypothesis takes part only if it can be coded:

- h = 1 to 4 of a uni-predicted candidate never take part;
- h = 0 to 4 of a bi-predicted candidate: the inherited index always takes
  part (a merge CU inherits its neighbour's weight at any size), any other
  index only if the CU has at least 256 samples or h = 0, and, when
  ``low_delay`` is clear, only if h is 0, 1 or 2;
- h = 5 only if the CU has at least 64 samples.

The cost is ``(D + (R << 8)) >> 8`` with R = (``LAMBDA`` x bits) >> 8. It is
the SATD estimate in 10-bit units (the shift by 8 removes the factor 8 of the
weighting, the factor 16 of the 14-bit scale and the factor 2 of the
Hadamard gain) plus lambda times the bits. The winner has the smallest cost
of all hypotheses that take part; ties go to the lower candidate, then the
lower h.

The cost leaves out the rounding and clipping of the real blend, and CIIP is
scored against the evaluation set rather than the exact references, so it
is an estimate by definition.

Planar prediction
-----------------

CIIP uses the planar intra prediction of H.266 (8.4.5.2), including the
[1 2 1] reference filter and the position-dependent filter (PDPC). Every
CIIP CU has at least 64 samples, so the filter always applies. For a CU at
(x0, y0) of size W x H, with p(x, y) the reconstructed sample at (x0 + x,
y0 + y), the block needs the corner c = p(-1, -1), the top samples
T[0..W+1] = p(0..W+1, -1) and the left samples L[0..H+1] = p(-1, 0..H+1).

Substitution. The samples form one sequence L[H+1], L[H], ..., L[0], c,
T[0], ..., T[W+1] in five segments, each available or not by its header bit:
L[H..H+1] (``avail_bl``), L[0..H-1] (``avail_l``), c (``avail_al``), T[0..W-1]
(``avail_t``) and T[W..W+1] (``avail_tr``). If no segment is available, every
sample is 512. Otherwise, if L[H+1] is unavailable it takes the first
available sample of the sequence, and then every unavailable sample takes the
value of the one before it in the sequence. This gives the same samples as
the full H.266 process, because bottom-left and top-right availability can
only change at multiples of four samples.

Filtering, with T[-1] = L[-1] = c:

- fT[x] = (T[x-1] + 2 T[x] + T[x+1] + 2) >> 2 for x = 0 to W
- fL[y] = (L[y-1] + 2 L[y] + L[y+1] + 2) >> 2 for y = 0 to H

Planar, for 0 <= x < W and 0 <= y < H, with n = log2 W + log2 H:

- v = ((H - 1 - y) fT[x] + (y + 1) fL[H]) << log2 W
- g = ((W - 1 - x) fL[y] + (x + 1) fT[W]) << log2 H
- planar = (v + g + W H) >> (n + 1)

PDPC, with s = (n - 2) >> 2, wT = 32 >> min(31, (2y) >> s) and
wL = 32 >> min(31, (2x) >> s):

- Q = (wL fL[y] + wT fT[x] + (64 - wL - wT) planar + 32) >> 6

Q never leaves 0 to 1023. Example: an 8x8 CU with every T = 100, every L = 200
and the corner 150 gives planar 106 and Q 103 at x = 7, y = 0.

Reference sets
--------------

The reference set is loaded twice for each evaluated CU.

The evaluation set is loaded when the CU becomes current. If the preceding
CU in coding order was evaluated, its own final prediction (bottom row and
right column, kept by emission) stands for its reconstruction, which may
still be in the residual stage; every other sample comes from the stores,
and the load waits until the reconstruction of every CU before the
preceding one has arrived. If the preceding CU was not evaluated, the load
waits for its reconstruction too.

The emission set is loaded after the decision, once the reconstruction of
every earlier CU has arrived. It gives exactly the references that a decoder
uses, so the emitted CIIP blocks are bit-exact.

Reference stores
----------------

The tile is coded in 64x64 CTUs, row by row. Four stores hold what later CUs
need:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - store
     - where
     - contents
   * - line buffer
     - three 256x64 macros
     - the bottom row of the CTU row above, 4,096 samples, 16 to a word
       (sample k at bits 10k + 9 to 10k of the 192-bit word, address x / 16)
   * - top row
     - registers
     - for each of the 64 columns of the current CTU, the bottom sample of
       the latest CU that covers it (rows 0 to 62 only)
   * - left column
     - registers
     - for each of the 64 rows, the right-hand sample of the latest CU that
       covers it
   * - corner map
     - the 128x64 macro
     - the sample at every (x, y) with x and y both 3 modulo 4, for the
       current and the previous CTU, 4 samples to a word (40 of 64 bits)

Row groups at row 63 go to the line buffer, other row groups to the top row,
and column groups to the left column. Samples of a group at x = 3 modulo 4
and y = 3 modulo 4 (y below 63) are also written to the corner map. Line
buffer and corner map words are merged by read-modify-write, since the
macros have no write mask.

The corner p(x0 - 1, y0 - 1) is always the bottom or right-hand sample of some
earlier CU, but by the time it is needed both the top row and the left column
may have moved past it (32x32 CUs at (0,0), (32,0), (0,32) and (32,32): the
fourth needs (31,31)). The corner map keeps it. Map row 0 of a CTU holds the
line buffer samples above the CTU at x = 3 modulo 4; they are copied from the
line buffer when the CTU's first CU becomes current, before any CU of the CTU
can overwrite them (a vertically split CTU writes its bottom-left CU's row 63
before its top-right CU loads). Map rows 1 to 15 hold rows 3, 7, ..., 59. The
map of a CTU is kept while the next CTU is coded, so that a CU on the next
CTU's left edge finds its corner in column 15 of the previous map.

Address of a map sample: parity = (x div 64) mod 2, row as above, column
c = (x mod 64) div 4; word = parity x 64 + row x 4 + c div 4, slot c mod 4 at
bits 10 slot + 9 to 10 slot.

Sources of a reference sample (x, y) for a CU at (x0, y0), with y counted
inside the CTU:

- top samples (y0 > 0): the top row store at column x mod 64;
- top samples (y0 = 0): the line buffer;
- left samples: the left column store at row y;
- the corner: the corner map (the previous CTU's map when x0 is a multiple
  of 64);
- for the evaluation set, any sample inside the preceding evaluated CU comes
  from its final prediction instead (a CU at x = 0, y = 0 takes the
  preceding CU's row 63 as its row -1).

Winner emission
---------------

For each block the 16 samples of the final prediction are, with P0 and P1 the
stored blocks (for a uni-predicted candidate P its one list):

- uni-predicted, h = 0: clip((P + 8) >> 4)
- bi-predicted, h = 0 to 4 with L1 weight w: clip(((8 - w) P0 + w P1 + 64) >> 7)
- CIIP: (wi Q + (4 - wi) I + 2) >> 2, where I is clip((P + 8) >> 4) for a
  uni-predicted candidate and clip((P0 + P1 + 16) >> 5) for a bi-predicted
  one, and Q is the planar prediction from the emission set

where clip limits to 0 to 1023. These are the weighted sample prediction and
CIIP combination of H.266 (8.5.6.6 and 8.5.6.7) for 10-bit video, on the
samples received. Emission keeps the bottom row and right column of what it
sends, for the next CU's evaluation set.

Throughput and latency
----------------------

``SAMPLES_PER_CYCLE`` is 8: the datapath takes one position every two
cycles, which matches one prediction block per cycle when L0 and L1 of a
position arrive together. The RTL also builds at 4 and 16. For a 32x32 CU
with six bi-predicted candidates, counted from the first block's transfer:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - limit
   * - 768 blocks at one per cycle
     - 768
     -
   * - last block written and its partner read
     - 1
     -
   * - read to decision record
     - 13
     - 14
   * - decision record
     - 782
     - 800
   * - emission set load, 64 blocks, blend register and output register
     - 80
     -
   * - last final block
     - 862
     - 864

The limits hold at 16 as well.

The CU period adds the evaluation set load and the emission set load (about
10 to 20 cycles each), and any wait for reconstruction.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - contents
   * - ``candidate_store``
     - west input register and checks, next-CU and current-CU slots,
       scoreboard, the 12 prediction and 2 original SRAMs, block issue, the
       6:1 read select per list, emission read port
   * - ``planar_generator``
     - reconstructed-sample writes, line buffer, top row, left column,
       corner map, reference load, reference registers, planar and PDPC, 16
       samples per cycle
   * - ``transform_datapath``
     - residuals, the three Hadamard transforms, weighting, absolute values
       and per-hypothesis sums of each position
   * - ``cost_select``
     - bits and masks, lambda times bits, the per-candidate accumulators,
       best hypothesis, decision record
   * - ``winner_emit``
     - emission set request, winner reads, blend, clip, final port, emitted
       edge samples
   * - ``apb_regs``
     - APB4 slave in ``pclk``, register file in ``clk``, four-phase
       handshake between them

SRAMs, clock gates and synchronisers sit behind wrappers: ``sram_64x256``,
``sram_256x64``, ``sram_128x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 52

   * - memory
     - macro
     - count
     - word and address
   * - prediction store
     - fakeram7_64x256
     - 12
     - one 4x4 block of 14-bit samples (224 of 256 bits) at its block index;
       L0 and L1 of candidates 0 to 5
   * - original store
     - fakeram7_64x256
     - 2
     - one 4x4 block of 10-bit samples (160 of 256 bits); one bank per CU,
       alternating between evaluated CUs
   * - line buffer
     - fakeram_256x64
     - 3
     - side by side, 16 samples of the row above the CTU row (160 of 192
       bits), address x / 16
   * - corner map
     - fakeram7_128x64
     - 1
     - four corner samples (40 of 64 bits), two CTUs

Unused data inputs are tied low in the wrappers. Each macro's clock is gated
off in cycles without a request. fakeram7_64x256 and fakeram7_128x64 ship no
simulation model, so ``models/`` holds our own; read data is defined only in
the cycle after a read. ``sram_64x256`` gives zeros in every other cycle, so
the 6:1 select of a list is an OR of its six macros. All macro Liberty views are typical only, so timing
takes a 10% derate on them and figures that rest on them are estimates.

The planar generator drives the line buffer and corner map enables and addresses from
flip-flops, because the macro clocks run ahead of the registers. Each cycle's accesses are decoded
one cycle early from the next state of the arbitration and registered, so the macros and their
clock gates see a flop and at most the wrapper's OR and address mux. The one access that cannot be
known a cycle early is the step 0 read of an emission load that ``em_load`` starts in an idle
cycle. For that case the corner map address, the line buffer address and the line buffer read are
kept ready in window registers, and ``em_load`` selects them over the decoded reads (one AND and a
2:1 mux). Every access happens in the same cycle and at the same address as before, so no latency
is added.

Size
----

The block was planned at about 48,000 cells. The first synthesis at the
planned 8 samples per cycle gave 109,587 cells (commit d420166), so that
count is the planned size from here on. The cell ceiling stays at 96,000,
which puts the size bar (1.5 times the ceiling) at 144,000 cells. Most of the
excess sits in units whose size does not depend on the sample rate. In the
synthesis trials of ``runs/synthesis.rst`` at 8 samples per cycle, the
planar generator took 45,789 cells, the winner emission 33,655, cost
selection 17,439 and the candidate store 12,259, the same at every sample
rate, against 34,966 in the transform datapath, which scales with it.

The sample rate of 4 would come nearest the planned count, but it takes one
position every four cycles, so a 32x32 CU with six bi-predicted candidates
needs about 1,540 cycles against the decision limit of 800. It was not
taken. Cells are neither padded nor cut to reach a count.

Floorplan
---------

The outline is fixed at 52% utilisation of the netlist frozen at commit
d420166 (14,694 um2 of cells after the scan swap and 24,253 um2 of macros),
with the core 1.2 times as wide as it is tall. The macros are 14
fakeram7_64x256 of 1,556.1 um2, 3 fakeram_256x64 of 702.2 um2 and one
fakeram7_128x64 of 361.2 um2. The height is a multiple of 2.16 um (a common
multiple of the 0.27 um row and the 0.048 um M4 pitch, so that a macro flush
with either edge keeps its pins on track). The core is 298.944 x 250.56 um
inside a 2.16 um margin, and the die 303.264 x 254.88 um (77,296 um2). The
floorplan script takes these numbers as they stand, so that closure changes
to the netlist cannot move the outline.

Every fakeram has its pins on its left edge in R0, on M4. The macros stand in
four columns of 33.25 um, flush with the core's top and bottom edges, so that
every pin edge faces open logic:

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - column
     - orientation
     - macros, top to bottom
     - place
   * - A
     - MY
     - L0 of candidates 0 to 2, line buffer 0
     - west edge, pins facing the west bay
   * - B
     - R0
     - L0 of candidates 3 to 5, line buffer 1
     - east side of the west bay, pins facing it
   * - C
     - MY
     - L1 of candidates 0 to 2, original bank 0
     - back to back with B, pins facing the east bay
   * - D
     - R0
     - L1 of candidates 3 to 5, original bank 1
     - east edge, pins facing the east bay

Line buffer 2 and the corner map take the first column with room below its
stack, else the north end of the west bay. The west bay takes a third of the
free width (55.7 um) and holds the west input registers, the L0 writes and the
reconstructed-sample path. The east bay (111.5 um) holds the L1 and original
reads, the planar generator, the datapath, cost selection and emission, which
are most of the logic. Rows stop 2 um short of a macro's sides and 1.08 um
short of its ends, and a soft blockage keeps global placement 5 um clear of each
pin edge, so that the repair and hold buffers of the SRAM inputs can still be
legalised next to the pins.

Pins follow the data flow: ``pred_*`` and ``cand_*`` on the west edge,
``orig_*`` and ``recon_*`` on the north edge, ``final_*`` and ``dec_*`` on the
east edge, and the APB4, clock, reset and scan ports on the south edge. West
and east pins are on M4 and M6, north and south pins on M5. The 16 scan-in and
scan-out pairs stand along the south edge of both bays in chain order.

Power grid and layers
---------------------

Signals and clocks route on M2 to M7. Every third M7 track is reserved for the
encoder top's reference-fetch bus: the technology set-up removes those tracks,
and no signal, clock or supply metal of the block may use them. M1 and M2
rails follow the rows. M5 straps, 0.12 um wide in pairs on a 5.376 um pitch,
take the rails and the macros' M4 supply pins. M8 and M9 straps, 1.6 um wide on
a 21.6 um pitch, form the block mesh, with the block's supply pins on M9. M6
and M7 carry only the via stacks between M5 and M8, each centred on a free M7
track. Static IR drop must stay within 2.5% per rail, 17.5 mV at 0.7 V.

Timing margins
--------------

Each stage must leave setup slack at SS for what the later stages take away.
The table is ``flow/tech/margins.tcl``, and the flow repairs to it. Each
margin is the stage's worst setup slack in run ``route_r9`` less that run's
signed-off -65.3 ps, rounded to 5 ps (``make stage-margins-fit``), so that
every stage's slack less its margin comes within 25 ps of the signed-off
figure. The table is refitted from each signed-off run; the previous fit, from
``route_r6`` (signed off at -132.6 ps), had 290, 275, 130, -65, 0 and 0.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - stage
     - margin (ps)
     - slack in ``route_r9`` (ps)
   * - synthesis
     - 210
     - +145.2, ideal clocks
   * - floorplan
     - 195
     - +131.5, ideal clocks with the scan flops
   * - placement
     - 75
     - +7.5, placement estimate, after the SLVT pass (which keeps its own 130 ps threshold)
   * - clock tree
     - -45
     - -111.0, placement estimate with the built tree
   * - global route
     - 0
     - -65.2, global-route estimate
   * - detailed route
     - 0
     - -67.9, our extraction (the fit gives -5, held at 0 as the ECO's repair target)
   * - sign-off
     - 0
     - -65.3

Hold is repaired at FF with 15 ps at the clock tree, 15 ps at global route and
none after routing, where our extraction and sign-off's read the same -60.7 ps
in ``route_r6``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - everything but the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave, asynchronous to ``clk``

``rst_n`` and ``presetn`` are asserted asynchronously at the pin and released
through a ``reset_sync`` in each domain that uses them: ``rst_n`` in ``clk``
(the core reset) and in ``pclk`` (so that the slave sees a core reset at
once), ``presetn`` in ``pclk`` (the slave reset) and in ``clk`` (so that the
core side of the handshake sees an APB reset at once). ASAP7 has no scan flop
with an asynchronous reset, so every other register resets synchronously. A
synchronous reset needs a clock edge, so ``clock_gate`` ORs the domain's reset
into its enable, and no valid flag sits behind a clock gate.

The APB crossing is a four-phase handshake. The slave captures the access,
raises ``req`` and holds ``pready`` low. The core side performs the access
when it sees ``req`` high and ``ack`` low, holds the read data and raises
``ack``. The slave completes the access when it sees ``ack``, and lowers
``req``; the core lowers ``ack`` when it sees ``req`` low, and the slave
starts the next access only once it sees ``ack`` low. Every signal that
crosses is either a two-flop synchronised level or data held stable for
two cycles of the receiving clock before the level that qualifies it, and
each crossing path is bounded by one ``clk`` period.

A falling ``req`` never starts an access, so an APB reset in mid-transfer
(which forces ``req`` low) cannot create one. After a core reset, and while
the APB reset is seen in ``clk``, the core side is disarmed: ``ack`` is held
low and a new access is taken only after ``req`` has been seen low. The slave
answers every access that meets a core reset with ``pslverr`` and lowers
``req``, so a refused access is never replayed. Because both resets reach the
other domain with an asynchronous assertion, neither minimum length depends
on the other clock: ``rst_n`` needs 16 ``clk`` cycles to clear every pipeline
by synchronous reset, and ``presetn`` needs 2 ``pclk`` cycles.

The sign-off modes are ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and
``shift`` (both 1, both clocks at 100 MHz from the tester, in phase). Full scan has 16 chains. Flops are
swapped to SDFH and stitched after global placement by our own odb script.
Each chain takes its pclk flops first and its clk flops last, so every chain
ends on a clk flop and no pclk register reaches ``scan_out`` in func. A chain
changes clock only through a DLLx lockup latch. The first stage of each
synchroniser (``registers.req_sync.meta``, ``registers.ack_sync.meta``) is
followed on its chain by its own second stage, so its output still feeds that
one flop alone, and it never ends a chain or opens its clock's run. Clock
gates take ``scan_en`` on their SE pin. ``scan_mode`` bypasses the reset
synchronisers.

The stitch script also builds the scan-enable tree, one tree for each chain.
The chain's flops are split into near groups of at most 24 under a leaf
buffer (BUFx4f), the leaves into groups of at most 6 under branch buffers
(BUFx6f) until at most 6 are left, and those hang on the chain buffer
(BUFx12f). Up to 4 chain buffers share a trunk buffer that the port drives.
Groups are cut along the longer side of their box until a leaf group spans at
most 50 um and a branch group 90 um (half perimeter), because with the 37
leaves of a chain on one buffer the far leaf inputs reached 0.331 ns after
routing in run ``route_r6``, over the 0.32 ns limit.

The tester holds ``rst_n`` and ``presetn`` high (deasserted) for the whole of every shift, and the
shift constraints state this by case analysis on both pins. We chose this because the four
``reset_sync`` instances are the only flops with an asynchronous reset, and none of them is on a
chain. In ``shift`` their outputs are bypassed, so a removal check against either clock there
has nothing to protect. Every other register resets synchronously through its D input, which
``scan_en`` deselects while shifting, so the reset pins never act during a shift. A pattern that
exercises a reset pulses it only in capture, with ``scan_en`` low. As a result, ``shift`` times no
path from ``rst_n`` or ``presetn``, and ``func`` bounds both as asynchronous inputs (one ``clk``
period, no hold check).

Because both clocks run in phase in ``shift``, the paths between the two domains, the lockup
latches among them, are timed for hold there. Without help, the ``pclk`` tree reaches its
registers about 500 ps earlier than the core tree reaches its registers (498 ps at SS on the
clock-tree database of run ``route_r6``, placement estimates). The clock-tree stage
therefore puts a line of BUFx4 buffers at the ``pclk`` port. The line is sized by measurement
until the mean register arrival of ``pclk`` at SS lies within 3 ps of that of ``clk``, where the
mean is the one that the port budgets count from. On the ``route_r6`` tree this took 21 buffers,
which left the means 0.1 ps apart at SS and 0.1 ps at FF. Hold in ``shift`` is then repaired with the
shift constraints. In ``func`` the two clocks are asynchronous, so the line only adds latency to
the APB slave, which has a 10 ns period.

Every pin of both clock trees must stay within a slew of 60 ps at every corner in both modes.
This covers the clock ports, the buffers, the clock gates and the register, latch and SRAM clock
pins. The SDC sets the limit with ``set_max_transition -clock_path``, and ``make check-clock-slew``
checks it. The sign-off itself judges the register clock pins at TT against the same 60 ps.

Register clock tree
-------------------

The register tree of clk is built by our own scripts down to one tap per region, and the tree
builder only works below the taps. The scripts find the macro columns from the placed macros
(macros whose x ranges overlap or touch form a column). A column that stands clear of both core
edges is a wall, and its centre line divides the core into bays. On the current floorplan the
columns B and C abut, so there is one wall at x = 124.0 um and two bays, west and east.

Each bay is cut in halves across its longer side until a part holds at most 1,800 register clock
pins, which gives 12 tap regions (4 west, 8 east). A clock gate whose registers fall into several
regions gets a copy in each, placed at the centre of its registers, so that every gate sits on
the same side of the wall as its registers and hangs below their tap. A group of fewer than 24
registers joins the gate's largest group in the same bay. A group that spans more than 60 um in one
region and holds at least 48 registers is cut in halves across its longer side until each part
spans at most 60 um or holds fewer than 48, and each part gets a copy of its own, since the builder's
upper nets across a longer group are set by their wire (100 ps with a BUFx12f over 157 um in run
route_r12). The largest group keeps the original
instance, and a copy is named after it with the suffix ``_copy_N`` (its clock net likewise). A copy
has the same ENA, SE and CLK inputs as the original.

The trunk starts with a BUFx12f (``clock_root``) at the clock port and runs one line into each bay.
Inside a bay, each node splits its taps in halves across their longer extent and sits at their
centre. Nodes and repeaters are BUFx12f (``clock_trunk_N``) every 75 um of M5-estimated wire; a
repeater that would land on a macro moves off it, and a line takes one more repeater until no
segment is longer than 82.5 um (on ``route_r9`` a moved repeater left an 89 um segment that read
105 ps of slew at SS, routed). The global router puts clock nets on M4 to M7. A node
closer than half a step to its parent drives its children from the parent's net. The last buffer
of each line is the tap. A tap net carries the clock pins of its region's gates and one BUFx8
(``clock_free_N``) for the ungated registers. The builder (``clock_tree_synthesis -clk_nets``) then
builds the tap nets, the ungated nets and every gate's net, and nothing above the taps.

After the builder, every tree driver whose pins see more than their limit of slew at SS is sized
up (BUFx4 to BUFx12f, ICGx1 to ICGx5). The driver's own output pin counts as well as its loads:
the SRAM views measure slew between 20% and 80%, so on ``route_r9`` an SRAM gate read 58 ps at the
SRAM's pin and 74 ps at its own output, which the own check and sign-off also read. The limit is 55 ps on nets that feed registers and SRAMs
and 42 ps on nets that feed tree buffers and gates: on ``route_r8`` the routed register clock pins
stayed under the estimate (53.2 ps at worst), while nets between tree cells routed up to 1.38 times
slower (``clknet_0_candidates.orig_clock``, 64.4 ps estimated, 88.8 ps extracted). Where the driver
is already a BUFx12f, the BUFx12f and BUFx8 loads of the net whose own nets have room are sized
down instead, since a BUFx12f input has 2.26 fF against 0.82 fF for a BUFx8; the builder had put
sixteen BUFx12f on such nets. A net that is still over its limit with a BUFx12f driver and at
least four loads is split: the half of its loads farthest from the buffer moves to a copy of the
buffer beside it (``clock_split_N``), fed from the buffer's own input net, where that net is below
80% of its own limit and no port drives it. The balance step follows. A group is the ungated net of a tap
or the net of one gate copy, and its arrival is the mean late arrival at SS of its registers. The
target is the latest group mean before any delay. Delay that all groups of a tap share goes in
as BUFx4 cells at the tap buffer's input (``clock_tap_delay_N``), and the rest at each group's root
pin, the gate's CLK or the ungated buffer's input (``clock_group_delay_N``). After a first round of
BUFx4 cells, each round measures the step of the four delay cells (BUFx2 and BUFx4 in LVT and RVT,
about 22, 30, 27 and 36 ps at SS) and gives each group the set of cells that comes closest to its
gap.

Three register gates take their enable from a data input port (``orig_gate`` from
``orig_valid``, ``skid_gate`` and ``entry_gate`` from ``pred_valid``). Their clock pins sit a
subtree ahead of their registers, while the port budgets count from the register mean, so the
logic between the port and each enable is moved next to its gate after the tree is built, or
copied where a cell also feeds other logic. The registered side inputs of that logic then carry
the long wire (``runs/port_gates_t10.rst``).

Each SRAM gate (ICGx3, placed 7 um in front of its SRAM's clock pin) drives the SRAM's 25 fF clock
pin through a BUFx8 beside it (``sram_drive_N``): driving the pin itself, even an ICGx5 read 73
to 75 ps at its output at SS on every estimate and routed (``route_r9``), over the 60 ps limit. The
gate hangs on the latest trunk net that still reaches the SRAM 55 ps before the earliest register
at FF, by an estimate of 0.22 ps per um of line and 40 ps for the gate and its buffer. A BUFx8 at the trunk buffer starts the line, so
that the trunk net takes one pin and no wire. BUFx4 cells in front of the gates then bring every
SRAM to 55 ps before the earliest register at FF, within 10 ps.

This common lead protects the SRAM inputs, whose hold requirement is 50 ps, but some SRAMs need
less of it and pay with setup at SS on their gate enable and data inputs. An SRAM whose gate
enable or inputs miss setup at SS therefore gets more BUFx4 cells in front of its gate, until the
worse of those two slacks and its read-path slack meet halfway. The move stops earlier where the
SRAM's worst input would fall under the tree stage's hold margin of 15 ps at FF, or where its clock
would pass the mean register arrival at FF. The step of a cell at SS and FF is measured on the
cells already in. On the placement of ``route_r7`` (trial ``cts_t10``) this moved four of the L1
prediction stores, the corner map and the three line buffers by 2 to 4 cells each, which took the worst L1 store enable from -73.6 to +20.7 ps at SS.

.. list-table::
   :header-rows: 1

   * - Target at the CTS stage
     - Limit
     - Measured by
   * - register skew (latest minus earliest arrival) at SS
     - 40 ps
     - cts log, ``balanced`` line
   * - port registers from the mean arrival at SS
     - 45 ps
     - cts log, ``balanced`` line
   * - gated and ungated group means apart, at SS
     - 10 ps
     - cts log, ``balanced`` line
   * - clock-pin slew at SS
     - 60 ps
     - cts log, ``clock slew`` lines
   * - SRAM input hold slack at FF, worst input of each SRAM
     - 15 ps
     - ``make check-sram-branch``
   * - SRAM clock arrival at FF
     - at most the mean register arrival
     - ``make check-sram-branch``


Port registers are the registers that take a data input port through logic or drive an output
port. Clock, reset and scan ports do not count.

RTL status
----------

The RTL was frozen at commit d420166. Later commits change only the testbench,
the flow, the checks and the documents, with two exceptions. The first is the
planar generator's registered macro ports above, whose reason is the setup of
the line buffer and corner map clock gate enables and addresses at run
``route_r7``'s clock tree (``runs/sram_gates_r7.rst``). That change was proved
sequentially equivalent to the frozen generator at its ports and macro pins,
and the bench cycle counts (782 and 862) did not move. The second, commit
6647367, changes the candidate store so that blocks tagged candidate 6 or 7
fail their check and an evaluated CU finishes when its last final block has
been sent (see Operation). With ``dec_ready`` high it leaves the order of
events and the bench cycle counts as they were. A further change to ``rtl/``
needs its reason from a sign-off report, a review case or a failing test, and
restarts the flow from synthesis.

The equivalence with the frozen generator is rerun by ``make check-generator-equiv``
(``tests/equivalence``, part of ``make ci``). Both generators go into one miter with their macro
pins on the boundary and pass-through stand-ins for the reference and the engine, and ABC checks
it in two ways: a BMC of 31 cycles from any starting state with reset held for the first three,
and an unbounded proof (``dprove``) from the all-zero state, in which the flops without a reset
start equal in both designs. Shift mode (``scan_en`` tied low) and unknown values are not covered.
``make check-generator-equiv-bad`` runs the same check on a copy with ``merge_done`` stuck at 1 in
the group hold, a mutant that the bench passes, and expects the BMC to report a line buffer read
enable mismatch.
