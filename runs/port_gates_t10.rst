Enable logic of port-fed clock gates, trial on cts_t10's tree
=============================================================

Three register clock gates of the candidate store take their enable from a data input port:
``orig_gate`` (``orig_valid``), ``skid_gate`` and ``entry_gate`` (``pred_valid``). A gate sits a
subtree ahead of its registers, so its clock pin sees the clock about 150 ps before the register
mean, while the port's budget counts from that mean. On ``cts_t10``'s tree the placer had put the
AO21 that combines ``orig_valid`` with the control state next to that state in the west bay, and
the path ran about 520 um from the port at the top edge to the AO21 and back to the gate.

``flow/scripts/port_gates.tcl`` finds every gate whose enable has a data port in its fan-in, and
moves the combinational cells between port and enable next to the gate, or copies a cell that also
feeds other logic so that the copy serves only the gate. Repair buffers inside that logic are
bypassed, each net that feeds the moved cells gets a BUFx4 at its driver, and ``repair_design`` and
``detailed_placement`` follow. The registered side inputs then carry the long wire, which they can
afford.

Measured on ``cts_t10``'s ``4_cts.odb`` in OpenSTA (func, SS and FF, placement estimates), 3
threads, 3 minutes for the script:

.. list-table::
   :header-rows: 1

   * - gate
     - ENA before (ps)
     - ENA after (ps)
   * - ``orig_gate.icg``
     - -189.4
     - +114.1
   * - ``skid_gate.icg_copy_1``
     - -54.5
     - +44.0
   * - ``skid_gate.icg``
     - -45.0
     - +59.2
   * - ``skid_gate.icg_copy_2``
     - -30.7
     - +74.7
   * - ``entry_gate.icg_copy_1``
     - -17.7
     - +28.2
   * - ``entry_gate.icg``
     - -13.0
     - +48.3


Worst setup at SS moved from -189.4 to -182.7 ps, now ``final_ready`` to
``emission.outstanding[2]`` (behind a shared hold cell, see ``runs/cts_t10.rst``), total negative
slack from -35,179.6 to -34,833.1 ps and failing endpoints from 1,309 to 1,303. No other endpoint
lost more than 1.8 ps, hold at FF stayed at 14.6 ps, and the placement stayed legal (largest move
25.3 um). The edit made 10 copies, 1 move, 9 input buffers and removed 3 dead buffers. Not yet run
inside a whole tree stage or through routing.
