ECO trials on route_r8's routed block
=====================================

Run ``route_r8`` (``runs/route_r8.rst``) routed the block to zero violations, but its ECO stage
could not reroute what it repaired. These trials ran the ECO stage on a copy of that run's
checkpoints (``5_2_route.odb`` and earlier), in a clone of main and a build folder of its own, so
that the run's own folder kept its final block for the sign-off of the unrepaired block. Each trial
changed one thing that the one before had shown; the commits carry the changes.

The repair
----------

Every trial repaired the same extracted block the same way up to the router:

.. code-block:: text

   eco: before: 617 slew and capacitance violations over the corners
   eco: before: SS setup -88.5 ps (total -29730.6), hold 15.9 ps (total 0.0)
   eco: before: TT setup 36.7 ps (total 0.0), hold 8.7 ps (total 0.0)
   eco: before: FF setup 96.5 ps (total 0.0), hold -1.2 ps (total -2.1)
   [INFO RSZ-0038] Inserted 91 buffers in 78 nets.
   eco: after slew repair: 2 slew and capacitance violations, worst setup slack -88.5 ps

The setup repair then took the worst 5% of the 1,298 failing endpoints: with sizing first it
reached -39.9 ps (767 endpoints left, 2,567 threshold-voltage swaps, 79 size-ups, 63 pin swaps);
with the threshold-voltage swap first (commit 38abf27) -39.7 ps (630 left, 2,830 resized of which
2,754 swaps, 41 pin swaps), on the ECO's own timing before the reroute. One delay cell mended
func hold at FF (-1.2 to +0.1 ps), and from commit 38abf27 31 delay cells mended the shift-mode
crossings at FF (-6.7 to +0.1 ps), each where func's setup at the pin kept 60 ps.

The router
----------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - trial
     - what the stage did
     - router
   * - route_r8's own stage (547acd6)
     - extracted and repaired in one session, saved the block for the router
     - 1,883,665 markers at 30% of the first pass at 45 GB, stopped. The block had lost every
       router patch: ``extract_parasitics`` rewrites the wires (197,906 patches in the routed DEF,
       none after extraction, NETS section 2.6 to 0.6 million lines)
   * - 1 (b5a408d)
     - extraction in a session of its own that saves nothing; 5,606 nets to reroute
     - killed by the kernel at 22 GB, with the sign-off run beside it
   * - 2 (b5a408d)
     - the same block, router alone
     - first pass 36 min, 23,568 violations, peak 41.6 GB; second pass 36 min, 6,423; third pass
       stopped after 8 min with DRT-1231: ``datapath.block_intra[113]$_DFF_P_/D`` had no access
       point (80 min in all)
   * - 3 (38abf27 and the access check)
     - threshold-voltage swaps locked in legalisation, swap first; every cell checked for access
       points
     - stopped before routing to take the next change: the nets were still 5,595
   * - 4 (dab85e5)
     - only nets whose pins changed lose their wires, besides the nets of new, moved and resized
       cells: 377 nets
     - 3,466 violations at 90% of the first pass (31 min), stopped
   * - 5 (dab85e5 and a neighbour search that was not committed)
     - also the nets whose wires or vias on M1 and M2 reach within 0.1 um of a new, moved or
       resized cell: 731 nets
     - 4,740 violations at 90% of the first pass (27 min): more, not fewer, so the change was
       taken out again. The router was left to run: first pass 32 min, 6,166 violations (peak
       41.1 GB); second pass 31 min, 1,841 at 90%; third pass stopped after 5 min with DRT-1231 on
       the same D pin as trial 2 (``datapath.block_intra[113]``), after 70 minutes in all

Trial 2 showed why so many nets: the 78 buffered nets had up to 69 loads each, and every net of
every load lost its wires, though the load had only seen one input move to a new net (522 cells
were reconnected in place). Trials 4 and 5 showed that each net laid anew among kept wires leaves
about six markers after the first pass, whether or not the wires beside the new cells are laid
anew too: in its first three passes the router keeps every net that still has wires and visits the
whole block each time. The setup repair therefore swaps threshold voltage only by default
(``PNR_ECO_SETUP_MOVES``), which sends no net to the router. Trial 3's access check flagged the 18 SRAMs, which the routed block stores no access
points for either. The register of trials 2 and 5 was untouched by the repair, kept its master
and place, and had one stored access point on every pin in the repaired block; the router runs
with ``-no_pin_access`` there, on the access points that the routing stage stored, and changed
cells took those of a twin (same master, orientation and track phase). The stage now lets the
router compute its own pin access instead, and the twins are gone (969aa14).

Trial 3 was first started by hand without the stage's ``PNR_REPAIR_SKIP`` setting, which make
passes, and stopped at the setup repair with a Tcl error; it was then run with it.

What the trials leave
---------------------

No trial reached a rerouted block, so route_r8 has no repaired sign-off. The stage as it stands
after them:

* extraction in a session of its own (b5a408d), measured;
* slew repair, setup repair by threshold-voltage swaps alone (``PNR_ECO_SETUP_MOVES``), func hold
  and shift-crossing hold by delay cells, measured up to the router on the ECO's own timing;
* only nets whose pins changed, and those of new, moved or resized cells, rerouted (377 nets where
  there had been 5,606), measured;
* the router's own pin access (969aa14), not yet run: it adds a pin-access pass to a router that
  needed about three passes of 32 to 36 minutes whenever nets were rerouted.

Slew, hold and the shift crossings are therefore repaired upstream as well, so that a run whose
global routes are good sends the ECO no net to reroute: the global-route stage repairs slew to 70%
of the limit (trial ``grt_slew_t11``: 302 nets, 563 buffers, 9.4 minutes), keeps 15 ps of hold
margin instead of 10 (route_r8 lost 11.3 ps from the global routes to the routed block), and
repairs the shift-mode crossings on the global routes. Run ``route_r9`` carries these.
