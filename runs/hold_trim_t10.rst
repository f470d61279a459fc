Hold cells on setup paths, trial on cts_t10's tree
==================================================

The FF hold repair of the tree stage inserts a delay cell at the driver of a net when one of its
loads needs hold, and sizes the cell at FF, where an HB4 costs about a third of its delay at SS.
On ``cts_t10``'s tree 6,819 hold cells went in, most of them in front of scan-in pins, where they
cost nothing. A census of the saved tree found 363 cells with two or more loads, of which one
load failed setup, and 115 single-load cells on failing setup paths, every one of which would pass
setup without its cell, each with 50 to 100 ps of hold slack left at FF.

``flow/scripts/hold_unshare.tcl`` now runs after each hold repair of the tree and global-route
stages. ``trim_hold_cells`` tries, for every hold cell with a load below the setup target at SS,
to remove it or to give it a master with less delay (BUFx2, HB1, HB2, HB3, in that order), and
keeps the first option under which every load keeps the hold margin at FF, measured after the
edit. ``unshare_hold_cells`` then moves a setup-critical load off a shared cell when its hold
allows, or gives it a small cell of its own. Clock, scan-in, SRAM and port pins are left alone.

Measured on ``cts_t10``'s ``4_cts.odb`` (flow constraints after the tree, placement estimates, 3
threads), each line after ``detailed_placement``:

.. list-table::
   :header-rows: 1

   * - variant
     - WNS at SS (ps)
     - TNS at SS (ps)
     - failing endpoints
     - hold at FF (ps)
   * - before
     - -189.4
     - -35,184.6
     - 1,309
     - 14.8
   * - unshare only
     - -189.4
     - -34,267.1
     - 1,300
     - 14.8
   * - trim, then unshare
     - -189.4
     - -33,029.3
     - 1,241
     - 14.8


The trim changed 116 cells (one removed, 100 to HB2, 14 to HB1, one to BUFx2) in 29 s. The worst
path is a port-fed gate enable without a hold cell (``runs/port_gates_t10.rst``), so WNS does not
move. Two cases were seen to be refused: a load whose hold would fall to 8.1 ps is not moved, and
a cell whose removal would leave -39.9 ps of hold is restored. Shift-mode hold after the trim,
hold at TT and the global-route stage's use were not measured.
