Interface
=========

BOUZOUKI-CIIP has one core clock (``clk``, 1.1 GHz) and one APB clock (``pclk``,
100 MHz, asynchronous to ``clk``). Every port except the APB4 slave and the
asynchronous resets is sampled or driven on the rising edge of ``clk``. This
document gives what is seen at the ports and registers, with enough detail to
verify the block from it. The arithmetic behind the words is in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pred_valid``, ``pred_ready``
     - in, out
     - 1, 1
     - prediction block handshake
   * - ``pred_data``
     - in
     - 234
     - tagged 4x4 prediction block
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1, 1
     - CU header and candidate descriptor handshake
   * - ``cand_data``
     - in
     - 32
     - header or descriptor word
   * - ``orig_valid``, ``orig_ready``
     - in, out
     - 1, 1
     - original block handshake
   * - ``orig_data``
     - in
     - 160
     - 4x4 block of 10-bit original samples
   * - ``recon_valid``, ``recon_ready``
     - in, out
     - 1, 1
     - reconstructed sample group handshake
   * - ``recon_data``
     - in
     - 80
     - eight 10-bit reconstructed samples
   * - ``recon_x``
     - in
     - 12
     - tile column of sample 0
   * - ``recon_y``
     - in
     - 6
     - row of sample 0 inside the CTU
   * - ``recon_column``
     - in
     - 1
     - 0: samples run along a row, 1: samples run down a column
   * - ``recon_half``
     - in
     - 1
     - only samples 0 to 3 are valid
   * - ``recon_last``
     - in
     - 1
     - last group of a CU
   * - ``final_valid``, ``final_ready``
     - out, in
     - 1, 1
     - final prediction handshake
   * - ``final_data``
     - out
     - 160
     - 4x4 block of the winner's final prediction
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - decision record handshake
   * - ``dec_data``
     - out
     - 64
     - decision record
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock and reset (active low, asynchronous assertion)
   * - ``paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``pwdata``, ``pstrb``, ``pprot``
     - in
     - 32, 4, 3
     - write data, byte strobes, protection (ignored)
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - APB4 response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable, scan test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain ends

A transfer on a valid/ready port happens on a rising edge of ``clk`` where both
are high. Once valid is high it stays high, with its data unchanged, until the
transfer. No ready output and no valid output of the block depends
combinationally on an input port. A ready may be high with nothing to accept.

Samples in a 4x4 block are in raster order: sample (i, j), column i and row j,
is field 4j + i. In ``pred_data`` a field is 14 bits wide (bits
14(4j+i)+13 down to 14(4j+i)); in ``orig_data`` and ``final_data`` it is 10
bits wide. Prediction samples are unsigned 14-bit values at 16 times the scale
of a 10-bit sample, as H.266 interpolation produces them for 10-bit video
before the weighted sample prediction, clipped by motion compensation to the
range 0 to 16,383.

West: CU headers and candidate descriptors
------------------------------------------

Every CU of the tile, in coding order, is announced by one header word on
``cand_data``. CUs that the block does not evaluate (larger than 32x32, intra,
or chosen elsewhere) get a header with a candidate count of 0 and no
descriptors. An evaluated CU's header is followed by one descriptor for each
candidate, in candidate order.

.. list-table:: Header word (bit 31 = 1)
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 31
     - type
     - 1
   * - 30:28
     - count
     - number of candidates, 0 to 6
   * - 27:26
     - log2w
     - log2 of the width, less 2 (4 to 32 samples)
   * - 25:24
     - log2h
     - log2 of the height, less 2
   * - 23:14
     - x
     - tile column of the top-left sample, divided by 4
   * - 13:10
     - y
     - row of the top-left sample inside the 64x64 CTU, divided by 4
   * - 9:8
     - wi
     - CIIP intra weight, 1 to 3
   * - 7
     - avail_bl
     - bottom-left references (column x - 1, rows H and H + 1) are available
   * - 6
     - avail_l
     - left references (column x - 1, rows 0 to H - 1) are available
   * - 5
     - avail_al
     - the above-left reference is available
   * - 4
     - avail_t
     - top references (row y - 1, columns 0 to W - 1) are available
   * - 3
     - avail_tr
     - top-right references (row y - 1, columns W and W + 1) are available
   * - 2:0
     - reserved
     - ignored

A header with a count of 0 only needs its x and y fields; its other fields are
ignored. The first CU of a CTU is the one at y = 0 and x a multiple of 64.
Availability follows H.266: a reference is available when it lies inside the
tile and its CU precedes the current one in coding order.

.. list-table:: Descriptor word (bit 31 = 0)
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 31
     - type
     - 0
   * - 30:29
     - dir
     - 1: L0 only, 2: L1 only, 3: bi-predicted
   * - 28:26
     - bcw
     - inherited BCW index, 0 to 4 (ignored unless bi-predicted)
   * - 25:18
     - merge_bits
     - estimated bits of the merge coding, in quarter bits
   * - 17:8
     - amvp_bits
     - estimated bits of the AMVP coding without the BCW index, in quarter bits
   * - 7:0
     - reserved
     - ignored

The BCW index selects the L1 weight w of H.266 (index 0 to 4 gives 4, 5, 3,
10 and -2 eighths); the L0 weight is 8 - w.

West: prediction blocks
-----------------------

``pred_data[233:224]`` is the tag: bits 233:231 give the candidate, bit 230 the
list (0 for L0, 1 for L1) and bits 229:224 the block index. Block index b
addresses the 4x4 block at column 4(b mod W/4) and row 4(b div W/4) of the CU.
``pred_data[223:0]`` holds the 16 samples. Blocks belong to the current CU
(the oldest evaluated CU whose decision has not been made) and may arrive in
any order. A uni-predicted candidate sends the blocks of its one list, a
bi-predicted one both lists. The throughput figures assume that L0 and L1 of
each position arrive on consecutive cycles.

North: original blocks
----------------------

The original samples of an evaluated CU arrive as 160-bit blocks in block
index order. ``orig_ready`` is high only while a CU whose header has been
accepted still lacks original blocks, and the blocks go to the oldest such
CU. Originals may therefore arrive before, during or after the previous CU's
evaluation, but never ahead of their CU's header.

North: reconstructed samples
----------------------------

The residual stage returns, for every CU in coding order (including CUs with
a count of 0), the reconstructed samples of its bottom row and of its right
column, in groups of eight or four samples.

- A row group (``recon_column`` = 0) holds the samples at columns
  ``recon_x`` to ``recon_x`` + 7 of row ``recon_y``. A full group starts at a
  multiple of 8 and a half group (``recon_half`` = 1) at a multiple of 4.
- A column group (``recon_column`` = 1) holds the samples at rows ``recon_y``
  to ``recon_y`` + 7 of column ``recon_x``, under the same alignment rules.
- Sample k is ``recon_data[10k+9:10k]``.
- A CU's groups cover its bottom row and its right column exactly once (the
  bottom-right sample may come in both) in any order, and the last group has
  ``recon_last`` = 1. Groups of the next CU follow only after it.

North reconstruction may stall (``recon_ready`` low) while a reference set
is loaded, map row 0 is copied or a group is merged into a store. A group
can wait for one copy and one load before its own merge, so once its CU is
current ``recon_ready`` is low for at most 22 consecutive cycles.
``recon_ready`` can also stay low from a CU's first group until that CU has
become current, that is until its header and descriptors have been accepted
and the CU before it has finished (an evaluated CU when its last final block
has been sent).

East: final prediction
----------------------

After each decision the block sends the winner's final prediction, 10-bit
samples, one 4x4 block per transfer in block index order, W x H / 16 blocks
per CU. Final blocks of one CU are never interleaved with another's.

East: decision record
---------------------

One record per evaluated CU, in CU order.

.. list-table:: Decision record
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 63:38
     - cost
     - the winner's cost (see :doc:`specification`)
   * - 37:35
     - cand
     - winning candidate
   * - 34:32
     - hyp
     - winning hypothesis: 0 to 4 for the BCW indices of a bi-predicted
       candidate (0 alone for a uni-predicted one), 5 for CIIP
   * - 31
     - merge
     - 1 when the winner is coded as merge (inherited weight, uni-predicted
       candidate or CIIP), 0 when coded as AMVP
   * - 30
     - ciip
     - 1 when the winner is CIIP
   * - 29:27
     - bcw
     - BCW index of the winner (0 for uni-predicted and CIIP)
   * - 26:17
     - x
     - the CU's header x
   * - 16:13
     - y
     - the CU's header y
   * - 12:11
     - log2w
     - the CU's header log2w
   * - 10:9
     - log2h
     - the CU's header log2h
   * - 8:0
     - reserved
     - 0

Ties between equal costs go to the lower candidate, then to the lower
hypothesis. ``dec_valid`` is high at the latest on the 15th rising edge of
``clk`` after the edge that transfers the CU's last prediction block.

Input checks
------------

A word that fails a check is dropped with ready high, sets its sticky bit in
``ERROR`` and leaves the block's state as if it had not been sent.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - word
     - fails when
     - ``ERROR`` bit
   * - header
     - count is 7; or count is 1 to 6 and the CU is 4x4, wi is 0, or the CU
       crosses its CTU's right or bottom edge; or it arrives while the
       previous header still expects descriptors
     - 0
   * - descriptor
     - no header expects one, dir is 0, or bcw is above 4 on a
       bi-predicted candidate
     - 1
   * - prediction block
     - its candidate is not below the count, its list is not one of the
       candidate's, its index is not below W x H / 16, or the same block
       has already been accepted for this CU
     - 2

A CU closes when every expected block has been accepted. A dropped block
therefore never opens a hole: the CU waits for the right one.

Ordering rules on shared resources
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - west block write against the partner read of the same position
     - never on one macro: the arriving block is written to its own list's
       macro and passed on from the input register, and only the other list
       is read
   * - west block write against emission reads
     - the next CU's first prediction block is accepted only after emission
       has read the last block of the previous CU, so they never meet
   * - original write against original read
     - writes go to the bank of a CU that is not being evaluated, reads come
       from the current CU's bank
   * - reconstruction write against a reference load
     - the load goes first; ``recon_ready`` stays low until it ends. A load
       waits until the reconstruction it needs has arrived, as given in
       :doc:`specification`, so the order of arrival changes no result
   * - two APB accesses
     - APB4 serialises them
   * - APB access against a core reset
     - see Resets

Registers
---------

Registers sit in the core clock domain and are reached through the APB4
slave. Every access takes several ``pclk`` cycles (``pready`` is low until the
core has answered). Writes honour ``pstrb``. An address that is not listed
returns ``pslverr`` and reads 0; a write there has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 18 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4243_1701
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``low_delay``: every reference picture precedes the current one
       (H.266 NoBackwardPredFlag), so all five BCW weights can be coded
   * - 0x008
     - ``LAMBDA``
     - RW
     - 0x0000_0400
     - bits 15:0, lambda times 64
   * - 0x00C
     - ``CIIP_BITS``
     - RW
     - 0x0000_0004
     - bits 5:0, quarter bits of the CIIP flag
   * - 0x010
     - ``BCW_LD``
     - RW
     - 0x1040_C204
     - quarter bits of BCW indices 0 to 4 when ``low_delay`` is set, six bits
       each from bit 0 up (reset 4, 8, 12, 16, 16)
   * - 0x014
     - ``BCW_RA``
     - RW
     - 0x0000_8204
     - quarter bits of BCW indices 0 to 2 when ``low_delay`` is clear, six
       bits each (reset 4, 8, 8)
   * - 0x018
     - ``ERROR``
     - W1C
     - 0
     - bit 0 bad header, bit 1 bad descriptor, bit 2 bad prediction block
   * - 0x01C
     - ``STATUS``
     - RO
     - 0
     - bits 15:0 decision records sent since reset (modulo 65,536)

Other bits read 0 and ignore writes. A write to a RO register has no effect
and no ``pslverr``.

A register may be written at any time. Every CU that becomes current after
the access completes uses the new value, and one that becomes current during
the access may use either. With a write to ``CTRL``, ``BCW_LD`` or ``BCW_RA``
such a CU may also use the old value for some hypotheses and the new one for
others. ``pclk`` may stop, or never start, outside an access; the core keeps
its register values.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the block. They may be asserted in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - effect
     - minimum low time
   * - ``rst_n`` alone
     - Clears every CU in flight, the stores' state, the registers and the
       error bits. SRAM contents are not cleared and are never read before
       they are written again. While it is low every west and north ready is
       low and both east valids are low, and they stay low until the second
       rising edge of ``clk`` after its release. An access whose ``pready``
       is already high when ``rst_n`` falls completes normally; any other
       access that overlaps the reset ends with ``pslverr`` = 1 and has no
       effect. A refused access is never performed later.
     - 16 ``clk`` cycles
   * - ``presetn`` alone
     - Resets the APB slave. An access in progress is abandoned (its master
       is in reset too); a write that the core had already performed stays
       performed. The core side never performs an access twice or performs
       one that the slave did not issue.
     - 2 ``pclk`` cycles
   * - both
     - As both of the above.
     - both of the above

After either reset ends, the next APB access is answered normally. The first
header after a core reset must be the first CU of a tile. A tile may follow
the previous one without a reset.
