A clock lead for each SRAM, trial on route_r7's placed block
=============================================================

In run route_r7 every SRAM clock gate hung on the common early SRAM branch, so the gate enables
and the SRAM data inputs were timed against a clock 80 to 119 ps ahead of the register mean at SS
(``runs/sram_gates_r7.rst``). The L1 prediction stores and the corner map do not need that lead
for their input hold. The tree stage now keeps the common lead and then moves each SRAM whose gate
enable or inputs miss setup at SS later by BUFx4 cells in front of its gate, as far as its input
hold at FF (15 ps margin) and the register mean at FF allow.

Trial ``cts_t10`` ran the tree stage on route_r7's ``3_place.odb`` at 8 threads (flow of commit
bac10c8 with the per-SRAM lead, the stage's other scripts unchanged). It took 30 minutes.

.. code-block:: text

   cts: balanced: registers 418.7 to 469.5 ps at SS (skew 50.8 ps, mean 446.4 ps), group means 442.2 to 454.2 ps
   cts: per-SRAM lead round 0: steps 26.0 ps at SS and 13.4 ps at FF, 22 buffers
   cts: per-SRAM lead round 1: steps 25.8 ps at SS and 13.4 ps at FF, 2 buffers
   cts: legalised: SRAMs 183.6 to 238.4 ps at FF, registers from 228.2 ps (mean 238.5 ps), worst SRAM input hold 17.1 ps, 0 misses
   [INFO RSZ-0032] Inserted 6819 hold buffers.
   timing: worst setup slack -180.0 ps, total negative slack -31071.0 ps

Gate enable slack at SS on the saved tree (OpenSTA, func, placement estimates):

.. list-table::
   :header-rows: 1

   * - gate
     - route_r7 (ps)
     - cts_t10 (ps)
   * - ``line_buffer[0]``
     - -113.8
     - -59.8
   * - ``line_buffer[1]``
     - -106.2
     - -29.4
   * - ``line_buffer[2]``
     - -98.4
     - -21.4
   * - ``candidate[0].list[1]``
     - -73.6
     - +20.7
   * - ``corner_map``
     - -53.4
     - passes (not in the 15 worst)
   * - ``candidate[4].list[1]``
     - -44.0
     - +27.3
   * - ``candidate[3].list[1]``
     - -42.7
     - +29.9
   * - ``candidate[5].list[1]``
     - -23.5
     - passes (not in the 15 worst)
   * - ``candidates.orig_gate`` (port-fed)
     - -190.1
     - -192.5


Total negative slack at the tree fell from -71,312.7 to -31,071.0 ps, and the ``reworked`` group
(planar engine) from -165.4 to -67.3 ps. ``make check-sram-branch`` passes on the saved tree
(SRAMs 183.5 to 239.5 ps at FF, worst input hold 17.1 ps at ``line_buffer[2]``), and its bad case
(two delay cells in front of one gate) fails on the register mean and on input hold.

Left: the line buffers still miss by 21 to 60 ps, because their address and enable decode leaves
too little room between input setup and hold (an RTL change, see ``runs/sram_gates_r7.rst``). The
worst endpoint is now the port-fed ``candidates.orig_gate``, whose enable logic was placed next to
its registered inputs about 260 um from the port and the gate. The worst input path,
``final_ready`` to ``emission.outstanding[2]`` (-175.5 ps), carries a 178.6 ps hold cell that the
FF hold repair put in front of five loads, of which only one needs it.

Also tried in the same trial and dropped: splitting the loads of every tree net over 55 ps of slew
at SS. Each split added a stage below the net, 77 nets were split without lowering the worst net
(92.6 ps), and the register skew rose to 111.5 ps. Placing the port-fed gate copies next to their
enable logic changed ``orig_gate`` by -2.4 ps, and was dropped too.
