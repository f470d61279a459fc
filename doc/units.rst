Unit interfaces
===============

This page gives the signals between the units of ``bouzouki`` and their
timing. All of them are in the ``clk`` domain except where noted. ``rst`` is
the core's synchronous reset, active high, from the core reset synchroniser.
Packed arrays hold element k at bits [k*N +: N].

Cycle numbering
---------------

A prediction block is taken into the input register of ``candidate_store``
on the edge that ends its transfer. The block is *issued* in a later cycle L
(one cycle after the transfer unless the datapath is busy): in cycle L it is
written to its macro and, if it completes a position, the other list's macro
and the original bank are read at its block index and ``pl_req`` is raised.
The position's operands and its planar samples are valid together in cycle
L + 2. ``transform_datapath`` gives the last partial sums of the position at
most 6 cycles after that, and ``cost_select`` raises ``dec_valid`` at most 5
cycles after the last partial sums of the CU, which it registers on entry. The decision record therefore
leaves at most 14 cycles after the last read.

Current-CU information (candidate_store out)
--------------------------------------------

Registered, stable from ``cu_start`` until the CU is finished.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - width
     - meaning
   * - ``cu_start``
     - 1
     - one-cycle pulse when a CU becomes current (also for a count of 0)
   * - ``cu_count``
     - 3
     - number of candidates
   * - ``cu_log2w``, ``cu_log2h``
     - 2, 2
     - header fields (log2 size less 2)
   * - ``cu_x``, ``cu_y``
     - 10, 4
     - header fields
   * - ``cu_wi``
     - 2
     - CIIP intra weight
   * - ``cu_avail``
     - 5
     - header bits 7:3 (bit 4 bottom-left down to bit 0 top-right)
   * - ``cand_dir``
     - 6 x 2
     - direction of each candidate
   * - ``cand_bcw``
     - 6 x 3
     - inherited BCW index
   * - ``cand_merge_bits``
     - 6 x 8
     - merge bits
   * - ``cand_amvp_bits``
     - 6 x 10
     - AMVP bits

A CU is finished when its count is 0 and ``ref_ready`` has risen after
``cu_start``, or when its count is above 0 and ``em_done`` has been seen. The
next CU's ``cu_start`` comes at the earliest in the cycle after that.

Levels that answer a pulse (``ref_ready``, ``bits_ready``) are low from the
cycle after the pulse until the work is done. The unit that sent the pulse
looks at them from the cycle after its pulse.

candidate_store
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - signal
     - dir
     - width
     - meaning
   * - ``pred_*``, ``cand_*``, ``orig_*``
     - port
     -
     - west and north ports
   * - ``err_header``, ``err_desc``, ``err_block``
     - out
     - 1 each
     - one-cycle pulse per dropped word
   * - ``ref_ready``
     - in
     - 1
     - from ``planar_generator``
   * - ``bits_ready``
     - in
     - 1
     - from ``cost_select``
   * - ``dec_held``, ``em_done``
     - in
     - 1, 1
     - ``dec_valid`` of ``cost_select`` and ``em_done`` of ``winner_emit``
   * - ``pos_valid``
     - out
     - 1
     - position operands valid (cycle L + 2); consecutive pulses are at least
       16 / ``SAMPLES_PER_CYCLE`` cycles apart
   * - ``pos_cand``
     - out
     - 3
     - candidate of the position
   * - ``pos_bi``
     - out
     - 1
     - the candidate is bi-predicted
   * - ``pos_last``
     - out
     - 1
     - the position completes the CU
   * - ``pos_p0``, ``pos_p1``
     - out
     - 224, 224
     - P0 (the one list of a uni-predicted candidate) and P1 (L1 of a
       bi-predicted candidate, else equal to P0). Row group g of the position
       is in the first group's bits g cycles after ``pos_valid``, since
       ``candidate_store`` shifts the later groups into place
   * - ``pos_orig``
     - out
     - 160
     - original block, its row groups shifted in as for ``pos_p0``
   * - ``pl_req``, ``pl_block``
     - out
     - 1, 6
     - planar request in cycle L
   * - ``em_rd_en``, ``em_rd_cand``, ``em_rd_block``
     - in
     - 1, 3, 6
     - emission read of both lists of a candidate
   * - ``em_rd_l0``, ``em_rd_l1``
     - out
     - 224, 224
     - valid two cycles after ``em_rd_en``

transform_datapath
------------------

Inputs ``pos_*``, ``planar`` (160 bits, valid with ``pos_valid``) and
``cu_wi``. It processes ``SAMPLES_PER_CYCLE`` coefficients per cycle, so a
position gives 16 / ``SAMPLES_PER_CYCLE`` partial sums (two at 8).

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - signal
     - dir
     - width
     - meaning
   * - ``sum_valid``
     - out
     - 1
     - partial sums valid
   * - ``sum_cand``
     - out
     - 3
     - candidate
   * - ``sum_last``
     - out
     - 1
     - last partial sums of the last position of the CU
   * - ``sum_h``
     - out
     - 6 x 27
     - sum of abs(C) over this part's coefficients for h = 0 to 5

cost_select
-----------

Inputs ``cu_start`` and the current-CU information (it acts only on CUs with
a count above 0), the register fields ``low_delay``, ``lambda`` (16),
``ciip_bits`` (6), ``bcw_ld`` (30) and ``bcw_ra`` (18), and ``sum_*``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - signal
     - dir
     - width
     - meaning
   * - ``bits_ready``
     - out
     - 1
     - the bits, masks and accumulators of the CU are set up
   * - ``dec_valid``, ``dec_ready``, ``dec_data``
     - port
     - 1, 1, 64
     - decision record
   * - ``dec_done``
     - out
     - 1
     - one-cycle pulse when the record is transferred
   * - ``win_valid``
     - out
     - 1
     - one-cycle pulse once the winner is known (at the latest with
       ``dec_valid``)
   * - ``win_cand``, ``win_h``
     - out
     - 3, 3
     - the winner, held until the next ``win_valid``

winner_emit
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - signal
     - dir
     - width
     - meaning
   * - ``em_load``
     - out
     - 1
     - one-cycle pulse asking for the emission set
   * - ``ref_ready``
     - in
     - 1
     - the emission set is loaded
   * - ``em_pl_req``, ``em_pl_block``
     - out
     - 1, 6
     - planar request, one cycle after the matching ``em_rd_en``; samples on
       ``planar`` two cycles later, together with the registered weighted sum
   * - ``em_rd_*``
     - out/in
     -
     - winner reads through ``candidate_store``
   * - ``final_*``
     - port
     -
     - east port
   * - ``em_done``
     - out
     - 1
     - one-cycle pulse when the CU's last final block is transferred
   * - ``em_bottom``, ``em_right``
     - out
     - 32 x 10, 32 x 10
     - bottom row and right column of the last emitted CU, from its
       ``em_done`` until the next ``em_load``

planar_generator
----------------

Inputs ``cu_start`` with ``cu_x``, ``cu_y``, ``cu_log2w``, ``cu_log2h``,
``cu_avail`` and ``cu_count``; ``em_load``; ``em_bottom`` and ``em_right``;
the north reconstruction port. Two planar request ports (``pl_req`` from
``candidate_store`` and ``em_pl_req`` from ``winner_emit``) never request in
the same cycle; either gives ``planar`` (16 x 10) two cycles later from the
set loaded last.

On ``cu_start`` it counts the CU, copies map row 0 when the CU is the first of
its CTU, and, for a count above 0, loads the evaluation set; ``ref_ready``
rises when all of that is done. On ``em_load`` it loads the emission set.

apb_regs
--------

APB4 port signals in ``pclk``; ``prst`` (``pclk`` domain, synchronous) and
``core_in_reset_p`` (the core reset seen in ``pclk``, asserted asynchronously);
``rst`` and ``apb_in_reset_c`` (the APB reset seen in ``clk``). Outputs in
``clk``: ``low_delay``, ``lambda``, ``ciip_bits``, ``bcw_ld``, ``bcw_ra``.
Inputs in ``clk``: ``err_header``, ``err_desc``, ``err_block``, ``dec_done``.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - ports
   * - ``sram_64x256 #(WIDTH)``
     - ``clk, rst, scan_en, wr_en, wr_addr[5:0], wr_data[WIDTH-1:0], rd_en,
       rd_addr[5:0], rd_data[WIDTH-1:0]``; read data in the cycle after
       ``rd_en`` only; the macro's clock is gated by ``wr_en | rd_en``; an
       assertion fails if ``wr_en`` and ``rd_en`` are both high
   * - ``sram_256x64``, ``sram_128x64``
     - the same with 64-bit data and 8-bit or 7-bit addresses
   * - ``clock_gate``
     - ``clk, en, rst, scan_en, gclk``: ICGx1_ASAP7_75t_R with ENA = en | rst
       and SE = scan_en
   * - ``sync_2ff #(WIDTH)``
     - ``clk, rst, d, q``
   * - ``reset_sync``
     - ``clk, arst_n, scan_mode, rst_n``: two flops with asynchronous reset;
       ``scan_mode`` passes ``arst_n`` straight through
