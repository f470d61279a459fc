Run route_r9
============

``make`` in a clean clone of main at 38abf27 (``PNR_THREADS=8``), pulled to 98fad6b before its
tree stage and to 969aa14 during it (the later commits change only the ECO stage's scripts). It is
the first run with the hold-cell trim (71799b4), the shift repair's one-period bound on the
crossings (b4d9ea2), the global-route slew margin of 30% and shift-crossing repair (38abf27) and
the global-route hold margin of 15 ps (98fad6b). Its checkpoints are kept outside the checkout, and
its detailed route, ECO stage and sign-off are left for a later session.

Synthesis to placement
----------------------

Synthesis, floorplan and power grid took 3 min 24 s and 3 min 14 s (07:42 to 07:46); global
placement and placement 39 minutes. The pull of 98fad6b changed ``flow/tech/margins.tcl``, which
the placement stage's stamp reads, so that stage ran again (17 minutes) before the tree. Placed
worst setup slack +6.0 ps at SS, total 0, as in route_r8: the stages repeat exactly at 8 threads.

Clock tree
----------

The tree stage took 50 minutes (11:29 to 12:19). Skew 39.2 ps at SS (mean 448.5 ps), gated and
ungated means 448.1 and 449.3 ps, the 1,858 port registers within 15.6 ps of the mean, 4,535 hold
cells, and ``orig_gate``'s enable from -198.0 to +35.5 ps, all as in route_r8. The hold-cell trim
downsized 34 cells (TNS -21,773 to -21,627 ps, worst unchanged), and the unsharing moved no load.
Worst setup -62.2 ps at SS, total -18,531 ps (route_r8 -62.2 and -18,589).

The SRAM branch again left the three line buffers' inputs at 13.4 to 14.4 ps of hold at FF after
legalisation, under the 15 ps margin.

The shift-mode crossing repair did not move: ``cts: shift mode before repair: worst hold slack
-59.5 ps`` and after it the same, with 106 hold buffers placed on other endpoints and
``registers.reply_data[9]$_SDFF_PN0_/SI`` left at -59.5 ps. In route_r8 the same repair went from
-49.3 to +15.6 ps. The difference in the repair is the one-period bound on the crossings that
b4d9ea2 keeps during it, first used in this run. Set from clock to clock, it also covered the scan
inputs, which shift times from the clk port with 4 ns of input delay: the path from
``scan_in[14]`` to that SI pin read -3,599.8 ps of setup on the tree's checkpoint, and the repair
does not add delay to a path with negative setup slack. With the bound set from registers to
registers the same path reads +5,869 ps and the crossings from ``registers.request_index[0]`` to
``bcw_ld[22]`` keep it. The change touches the tree and global-route stages' scripts, so this
run's tree and global route are run again from its placement.

Global route (scripts before e9d5e19)
-------------------------------------

The stage started at 12:19 and read -127.2 ps at SS before its repair (total -64,652 ps; route_r8
-126.8 ps). Its slew repair to 70% of the limit and the setup repair were still running when this
record was written; since e9d5e19 changes its scripts, the stage runs again in any case.
