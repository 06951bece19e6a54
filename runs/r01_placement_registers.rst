r01: SRAM registers at the macro pins
=====================================

The first placements of the full design left the SRAM-side registers to the
global placer. It pulled the read registers an average of 287 um away from
the dout1 pins, and the half-cycle read path (data driven after the falling
edge) collected eight wire buffers. These runs were made while the flow
hooks were being written, on states of the scripts that were not committed,
so their figures are as the flow reported them and cannot be rebuilt.

Cause and fix
-------------

The read register of each bank has half a cycle from dout1, and the plan
wants it within 50 um of the pin. The placer sees only a full-cycle path on
the register's input and pulls it towards its many loads in the central band.
flow/sram_registers.tcl now follows the SRAM pins to their registers after
global placement and moves the read-address, read and write registers next to
their macro before detailed placement.

Moving the write registers to 5 um from the port 0 edge crowded the routing
cells along that edge, and a trial global route overflowed there (5 GCells on
met2 and met3 at bank 5's din0 edge). At 10 um out the overflow went away.

+---------------------------------------+---------------+-------------+--------------+-------------+
| Register placement                    | Worst func    | SRAM read   | Global-route | Wire length |
|                                       | slack (ns)    | slack (ns)  | overflow     |             |
+=======================================+===============+=============+==============+=============+
| Left to the placer (BEAMS = 5)        | +0.21         | +2.69       | not run      | not read    |
+---------------------------------------+---------------+-------------+--------------+-------------+
| Read registers moved, 5 um out        | +0.012        | +4.86       | 0            | 3.54 m      |
+---------------------------------------+---------------+-------------+--------------+-------------+
| Write registers also moved, 5 um out  | +0.084        | +4.86       | 5            | 3.96 m      |
+---------------------------------------+---------------+-------------+--------------+-------------+
| Both at 10 um out (committed, r02)    | +0.151        | +4.86       | 0            | 3.95 m      |
+---------------------------------------+---------------+-------------+--------------+-------------+

The SRAM read slack rests on the SRAM's typical-only timing view and is an
estimate.

Also decided here
-----------------

* Placement regions for the read-address registers made global placement
  diverge (GPL-0304), so the hook moves those registers by script instead.
* The stock synthesis script with the adder map gave half the cells but left
  a 25.8 ns path in the beam power accumulator at BEAMS = 5. ABC's area script
  (which maps for delay), no adder map and SYNTH_ARGS = -noabc left 2 ns to
  spare before placement, and are the flow's settings.
